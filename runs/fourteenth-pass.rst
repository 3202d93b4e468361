Fourteenth pass: release 1.0 (SIGNOFF PASS, clock report met)
==============================================================

This was ``make signoff RECORD=1`` in a clean clone of commit bc98595,
eight threads, from an empty build folder. The flow inputs are those of
a7e6238: the commit after it changes only the pending list, which it
empties. The flow to GDS ran from 11:45 to 13:40 (115 minutes), of which
routed repair was 42 minutes. The sign-off step took 34 minutes, and its
drc check 2,015 s of that.

The stages up to detailed routing gave the same results as the eleventh
to thirteenth passes: same stage inputs, same thread count. Routed repair
went as in the thirteenth pass (run record "Thirteenth pass"), with the
same region cells, trims and offsets in every round:

.. table:: Routed repair (fourteenth pass; clk_core setup at ss on each round's input extraction)

   =====  ==========  ========  ==========================  ====================================================
   round  setup (ns)  TNS (ns)  antenna (diodes, buffers)   clock cells
   =====  ==========  ========  ==========================  ====================================================
   1      -0.41       -1.82     55 (51, 11)                 region cells north_west, south_east; ram0 buf_4, ram1 buf_16 trims
   2      -0.05       -0.07     13 (2, 13)                  region cell north_east; ram0 to buf_2, ram2 buf_16, advance buf_16
   3      +0.04       0.00      0                           ram1 to buf_4, advance to clkbuf_16
   4      +0.01       0.00      0                           none
   =====  ==========  ========  ==========================  ====================================================

.. code-block:: text

   (round 2) region north_east: 1225 registers, 2.904 to 3.146 ns at ss, latest register 3.492 ns, a clkbuf_16 behind clkbuf_0_clk_core_north_east
   (round 3) region north_east: 1225 registers, 3.060 to 3.303 ns at ss, latest register 3.490 ns, has its cell
   (round 4) offset group ram0: 6 pins, mean offset 0.560 ns at ss against the plan 0.50 ns, trim sky130_fd_sc_hd__buf_2, left
   (round 4) offset group ram1: 2 pins, mean offset 0.503 ns at ss against the plan 0.50 ns, trim sky130_fd_sc_hd__buf_4, left
   (round 4) offset group ram2: 6 pins, mean offset 0.596 ns at ss against the plan 0.50 ns, trim sky130_fd_sc_hd__buf_16, left
   (round 4) offset group advance: 65 pins, mean offset 0.874 ns at ss against the plan 0.80 ns, trim sky130_fd_sc_hd__clkbuf_16, left

Verdict
-------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 251 s
   PASS  slack        48 of 48 items passed, 252 s
   PASS  clocks       28 of 28 items passed, 398 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  ir           2 of 2 items passed, 601 s
   PASS  lvs          10 of 10 items passed, 976 s
   PASS  drc          3 of 3 items passed, 2015 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tributary: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   every sign-off step passed

- Setup at ss +0.006 ns (``farrow.mu[11]_reg`` to
  ``farrow.rail[0].cube[5]_reg``, 5.7 ps). The twelfth pass had +0.089 ns
  here. The region cells and trims moved the clk_core registers' arrivals,
  and the fourth round's repair ended with that much left. Setup is
  +2.56 ns at tt and +3.56 ns at ff. Hold in func is +0.265 ns at ss,
  +0.103 ns at tt and +0.031 ns at ff (``predistorter.tap[1].partial_ii[6]``
  to a scan input of the same tap). Recovery is +6.41 ns at ss, removal
  +0.080 ns at ff. Shift mode: setup +4.32 / +8.11 / +9.91 ns and hold
  +0.285 / +0.103 / +0.031 ns at ss / tt / ff. An earlier text of this record
  gave the shift mode's +0.285 ns as the hold figure at ss.
- Routing: 0 of 105,210 signal nets open, 0 router violations, nothing
  above met4. Antenna: no net.
- lvs compared 429,455 instances, 105,291 nets and 201 ports, with the
  SRAMs as black boxes. drc: 0 violations over 236 KLayout rules. Density
  was not checked, and no metal fill is drawn.
- Electrical: no pin over its limit at any corner. Worst slew 0.544 ns at
  ss (limit 0.75), on the tap 0 gain SRAM's addr0[3]. Worst SRAM output
  load 24.46 fF (limit 27.56).
- Clock pin slew 129.5 ps at tt (limit 150). Power 152.9 mW (tt,
  workload). IR drop 0.567% on VPWR and 0.551% on VGND.
- Cell area 846,783 um2 (48.8% of the core with the SRAMs), 106,800 placed
  cells, 4.23 m of wire.

Project checks on the final layout:

.. code-block:: text

   scan shift check: PASS, 9 chains of 7456 flip-flops shift 2466 cycles without a wrong bit (36 s)
   four-state reset check: PASS, 10 outputs known for 400 clk_core cycles after reset (14 s)
   floorplan check: 0 misses
   views: 199 signal pins in 38 rows written to build/views/pins.rst
   clock report: PASS, 0 misses

The clock report, with parasitics extracted from the final database at each
corner:

.. code-block:: text

   clk_core  7009       3.490        <= 3.5  ok      mapper.table_flops.entry[588]_reg/CLK
   clk_cfg   118        3.366        <= 3.5  ok      axi_slave.ar_addr[12]_reg/CLK
   clk_core and clk_cfg  7062       2.925          3.490        0.565        <= 0.6  ok
   clk_core mean arrival without offsets: 3.218 ns over 6944 registers
   ram      14       0.50       0.459       0.669      0.169        +/- 0.2, <= 1.5  ok      predistorter.tap[2].gain.u_macro/clk1
   advance  65       0.80       0.786       0.905      0.105        +/- 0.2, <= 1.5  ok      farrow.acc[14]_reg
   SRAM output hold: window 1.429 ns, 448 registers, 549 pairs, worst margin 0.461 ns, ok
   (tt) skew 0.367, ram 0.283 to 0.375, advance 0.464 to 0.530, output-hold 0.388
   (ff) skew 0.272, ram 0.202 to 0.262, advance 0.331 to 0.371, output-hold 0.251
   hold-buffer area (%)            -       0.18 (157 hold* cells, 1538 of 846783 um2)  < 8.0            ok

These figures are the same as the thirteenth pass's, whose sign-off step did
not finish. The skew target, open since the second pass, is met at every
corner: 0.565 / 0.367 / 0.272 ns at ss / tt / ff. On the twelfth pass it
was 0.624 ns at ss. The offset table in the document "Scheduled clock
offsets" comes from this pass.

Release run
-----------

``signoff run signoff/tributary.toml --release`` on this pass's build, in
the same clone (14:24 to 14:57):

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 921 s
   PASS  drc          3 of 3 items passed, 1947 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tributary: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with the runs/signoff.csv that
this pass wrote, which is the one committed with this record. This pass is
release 1.0, commit bc98595.

Weakness: the setup margin at ss is 5.7 ps. It is met, but a change that
moves the Farrow's clock arrivals or its placement can take it below zero.
The path runs from the Farrow's ``mu`` register, a member of the advance
group, into the cubic datapath; beyond the sign-off's line above, the path
was not read out.

.. image:: fourteenth-pass.png
   :width: 600
   :alt: final layout of the fourteenth pass
