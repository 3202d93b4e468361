First pass: the trial netlist from a clean clone to routing and sign-off
=========================================================================

This run built the design in a fresh clone of the repository with ``make``
and eight threads, taking each stage as it landed: synthesis to placement
at commit 8f723f6, from the floorplan on again at 4b82cd1 (gain row moved),
the clock-tree and repair stages at 9db94bc, global routing at 6a44584 and
detailed routing at dcaee24, which ran the saved global route again after
the fill step had stopped the first attempt.
The flow inputs of the earlier stages did not change between those commits,
so no stage was taken from another folder.
The RTL is that of e272ba6; the square of mu was split over two stages
afterwards (commit 792f1f2) because of this run's routed timing.

.. table:: Stage times

   ==================  ========
   stage               minutes
   ==================  ========
   synthesis           3.7
   floorplan and grid  0.8
   global placement    38.2
   placement           4.7
   clock trees         7.6
   repair              5.9
   global route        16.9
   detailed route      53.4
   final views, GDS    4.6
   ==================  ========

Placement with the moved gain row gave the same slack as placement 3
(WNS -0.01 ns, TNS -0.01 ns at ss, hold 0.03 ns at ff with ideal clocks).
The offsets after the tree, at ss::

    ram: 14 sinks, 2 delay cells, 3.840 ns against 3.979 ns
    advance: 65 sinks, 2 delay cells, 3.593 ns against 3.679 ns
    cfg_balance: 115 sinks, 5 delay cells, 4.528 ns against 4.479 ns
    after legalization: clk_core 4.379 ns, clk_cfg 4.596 ns, ram 3.916 ns, advance 3.628 ns

After repair with parasitics estimated from placement the block met hold
(0.05 ns at ff) and missed setup by 0.01 ns; 95 pins exceeded the SDC's
slew limit, most of them on the clock tree.
Global routing had no overflow on any layer (met1 37.6%, met2 28.3%, met3
18.9%, met4 8.1% of the tracks), and five rounds of antenna repair took the
violations from 1,430 to 29.

Timing with the global route's parasitics was far worse than the estimate::

    clk_core                               -2.91
    asynchronous                           -1.11
    clk_cfg                                -0.61
    tns max -490.85
    hold at ff: clk_core -0.15

The worst path runs inside the advance group, from ``farrow.acc[23]`` to
``farrow.mu_square[13]``: a 16 x 16 square in one stage (about 13 ns at
ss, with 1.8 ns of wire buffers on acc[23]), which the estimate had passed
at -0.01 ns.
It is the RTL change of commit 792f1f2.
The worst recovery path is the synchronized core reset, which repair laid as
a chain of 25 buffers in series, each driving about 35 flip-flops (12 ns)::

    core_reset_sync.second_reg/Q ... load_slew29129/X ... wire29077/X (25 buffers)
    mapper.table_flops.entry[671]_reg/RESET_B   recovery   -1.11

No timing repair runs between global and detailed routing yet.

Detailed routing converged in eight iterations (44,844, 18,279, 16,464,
1,646, 82, 5, 5 and 0 violations) and left the router's checker clean::

    router violations 0
    antenna violations 69

The antenna violations are long met1 runs into single flip-flop inputs
that the detailed route made after the repair on the global route, for
example::

    Net: _000075_
      Pin:   predistorter.square_q\[24\]_reg/D (sky130_fd_sc_hd__sdfrtp_1)
        Layer: met1
          Partial area ratio:  410.55
          Required ratio:  400.00 (Side area) (VIOLATED)

A repair after detailed routing (diodes and an incremental route) is not in
the flow yet.

The final stage (at commit d29f28a, after the layout picture was mended;
the clone's ``rtl/farrow.sv`` was held at its version before 792f1f2 so that
the RTL change did not restart the flow) wrote the views, extracted
parasitics at ss and ff and streamed the GDS, in which every signal via of
the DEF is present::

    mcon     317421 vias on signal nets,    317421 cut shapes in the stream  ok
    via3       6464 vias on signal nets,    199848 cut shapes in the stream  ok

With the extracted parasitics::

    setup at ss   clk_core -2.65   asynchronous -0.06   clk_cfg 0.10
    wns max -2.65
    tns max -174.73
    hold at ff    clk_core -0.06   clk_cfg 0.04   asynchronous 0.14

The layout picture is ``first-pass.png`` (cells green, met1 to met4 wires
shaded by layer, macros blue, the PLL keep-out pink).
The routed wire is 4.03 m: met1 1.66 m, met2 1.24 m, met3 0.87 m, met4
0.25 m and nothing on met5.

Sign-off
--------

The sign-off checks ran on this layout as groups side by side, each with an
output folder of its own (``signoff run signoff/tributary.toml --only GROUP
--out build/signoff/GROUP``), rather than as the single run that
``make signoff`` makes, to have their results sooner.

.. table:: Sign-off checks on the first pass

   ===========  ========  ===============================================================================
   check        result    figure or failing item
   ===========  ========  ===============================================================================
   design       pass      14 of 14
   bench        pass      18 of 18, epoch latency 30 cycles, 1.0 sample per cycle
   coverage     pass      lines 98.7%, branches 98.2%
   mutants      pass      28 of 30 and 20 of 20
   gatesim      pass      24 of 24 items, on the synthesized and the final netlist
   goals        pass      3 of 3
   size         pass      2 of 2, within 1.5 times the planned cells
   structure    pass      7 of 7, with the two constant response bits and the ignored address bits listed
   equiv        pass      final netlist equal to the synthesized one
   crossings    fail      chain 3 ended on stage 2 of the observation pointer synchronizer (fixed in 73c1f96)
   rtl          fail      36 of 8,029 registers' next states differ from the RTL: the LMS step register (adaptation.u_lms_engine.step_i)
   placement    pass      utilization 47.0%, 102,961 cells
   macros       pass      7 of 7
   grid         pass      7 of 7
   routing      pass      0 router violations, 4.03 m of wire, 659,495 vias
   antenna      fail      69 nets, worst ratio 802 against 400 on met1
   power        pass      150.4 mW on the workload (macros 67.0 mW, clock 27.1 mW)
   ir           pass      0.55% (9.9 mV) fed at the met5 strap ends
   corners      pass      12 of 12
   parasitics   pass      3 of 3
   slack        fail      setup -2.65 ns at ss (acc to mu_square), recovery -0.05 ns (reset chain), hold -0.06 ns at ff (capture_din0 to cap_obs0 din0)
   clocks       fail      12 of 7,139 clock pins over 150 ps at tt (worst 363 ps, mapper.r1_phase[2]_reg)
   electrical   fail      10,333 pins over the 0.75 ns slew limit at ss (worst 2.56 ns), 115 over capacitance, SRAM dout pins over 27.6 fF
   sdc          pass      25 of 25
   constrained  pass      19 of 19
   exceptions   pass      3 of 3
   lvs          pass      10 of 10, Magic's extraction of the GDS against the database
   ===========  ========  ===============================================================================

The project's own checks on the final netlist: the scan shift simulation
passed (nine chains of 7,139 flip-flops, no wrong bit) and the four-state
reset simulation passed (every control output known for 400 cycles after
reset).
The floorplan check failed on the same chain end that the crossings check
found, and passed every other item, signal wires on met1 to met4 included.
The clock report with the extracted parasitics::

    insertion delay clk_core (ns)   ss      4.786                  <= 3.5           MISS
    skew clk_core and clk_cfg (ns)  ss      0.981                  <= 0.6           MISS
    ram offset (ns)                 ss      -0.103 to 0.327, plan 0.50              MISS
    advance offset (ns)             ss      0.594 to 0.697, plan 0.80               MISS
    SRAM output-hold margin (ns)    ff      0.389                  >= 0             ok
    hold-buffer area (%)            -       0.27 (200 hold* cells) < 8.0            ok

Its first run also counted the antenna diodes on the SRAM outputs as
capture pins and failed on them; the report now skips diode cells, and its
run again on the same layout gave eight misses, those above and the skew at
tt (0.607 ns) and the ram offset at tt and ff.

The rtl failure is not understood yet.
The final netlist equals the synthesized one (equiv), and the bench passes
on both netlists (gatesim), so the difference lies between the RTL as the
sign-off reads it and as synthesis read it, in ``doubled_step`` of the LMS
engine, whose shift selects are one-hot in operation; the multiplier's
square registers beside it are undecided.
It stands as a listed weakness until the cause is found.
Frozen had nothing to compare (no start database is configured).

Not run to the end: drc, which was still running when this record was
written (the second pass ran it to the end); rebuilt, levels, faults
and record have nothing configured.

Open after this pass, in the order the next pass takes them: the RTL change
of 792f1f2 through the whole flow, timing repair after global routing and
antenna repair after detailed routing, a buffer tree for the synchronized
reset, slew repair on the SRAM outputs and the clock branches, and the clock
tree's insertion delay, skew and ram branch.
