Repair round 2: a second repair on the routed database
=======================================================

The second pass ended with hold misses that its own repair stage had
caused and not seen.
That stage gave eight slow clock pins a buffer of their own and then judged
every net it had added by a wire-load model (``EST-0027 no estimated
parasitics. Using wire load models``), so its hold repair passed the paths
behind those buffers, and the final extraction read::

    hold at ss    clk_core -0.43    farrow.hb_mark_reg/Q to farrow.window_mark_reg/D
    hold at ff    clk_core -0.17

Placement estimates for the new nets beside the extracted ones are not
possible in one session (``estimate_parasitics -placement`` ahead of
``read_spef`` stops repair with ``EST-0104 inconsistent parasitics
state``).
The repair stage therefore runs twice, and the second round starts from the
extraction of the first one's routed result.

This run took the final database of the second pass (commit 48565ce)
through ``flow/eco.tcl`` once more with six threads, with the second pass's
final ss and ff parasitics as its input, and wrote and extracted the result
with ``flow/final.tcl``.
The new 6_eco2 stage of ``flow/route.mk`` does the same from the 6_eco
database.
Run by ``make`` with four threads on the second pass's 6_eco database, it
took 44 minutes and gave the same figures as below to the last digit, and
the final stage after it took 3 minutes.

The round resized four clock drivers for slew and added no clock buffer,
fixed 41 slew and 6 capacitance violations, upsized 463 cells for setup
and inserted 45 hold buffers.
It took 744 cells as changed and 334 as their neighbours, routed 2,452 nets
again, and put 34 diodes on eight antenna nets.
Detailed routing ended at the same keep-out spacings as before (three
markers in the router's report, six after the antenna pass), with one
antenna net left.

.. table:: Final extraction before and after the second round

   ====================  =====================  =====================
   figure                second pass            after round 2
   ====================  =====================  =====================
   setup at ss (ns)      -1.58                  -1.19
   setup TNS at ss (ns)  -39.57                 -15.75
   recovery at ss (ns)   -0.06                  -0.02
   clk_cfg setup (ns)    -0.16                  -0.01
   hold at ss (ns)       -0.43                  0.07
   hold at ff (ns)       -0.17                  0.04
   ====================  =====================  =====================

The worst setup path is now an SRAM read, from cap_obs1 in the south-east
corner to ``adaptation.mem_rdata[26]``, which crosses the die through 17
wire buffers (5.3 ns) in the half cycle after the SRAM's falling edge, with
the SRAM clocked 0.04 ns after the capturing register instead of the
planned 0.5 ns before it::

                          6.11    6.11   clock clk_core (fall edge)
                          3.73    9.84   clock network delay (propagated)
                  1.82    0.00    9.84 v adaptation.u_cap_obs1.u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
    ...
                  0.32    0.00   15.98 v adaptation.mem_rdata[26]_reg/D (sky130_fd_sc_hd__sdfrtp_1)
                                 -1.19   slack (VIOLATED)

The mapper's table select (``mapper.r2_first[1]``) follows at -1.1 ns.

The clock report on the stage's final database, extracted at ss and ff,
still shows the second pass's tree, since the round resized four clock
drivers and added no clock buffer::

    insertion delay clk_core (ns)   ss      5.440                          <= 3.5           MISS
    skew clk_core and clk_cfg (ns)  ss      1.808                          <= 0.6           MISS
    ram offset (ns)                 ss      -0.748 to 0.223, plan 0.50     +/- 0.2, <= 1.5  MISS
    advance offset (ns)             ss      0.526 to 0.572, plan 0.80      +/- 0.2, <= 1.5  MISS
    skew clk_core and clk_cfg (ns)  ff      0.601                          <= 0.6           MISS
    hold-buffer area (%)            -       0.48 (376 hold* cells)         < 8.0            ok

The sign-off checks were not run on this database.
