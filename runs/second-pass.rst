Second pass: make signoff from a clean clone
============================================

This run is ``make signoff RECORD=1`` in a fresh clone of commit 48565ce,
with eight threads, from an empty build folder to the sign-off verdict.
Its RTL is that of commit 60893a0, which the specification freezes.
No stage was taken from another folder, and every stage ran once.

.. table:: Stage times

   ==========================  ========
   stage                       minutes
   ==========================  ========
   synthesis                   2.0
   floorplan and grid          0.4
   global placement            27.5
   placement                   5.1
   clock trees and offsets     4.1
   repair                      3.4
   global route and repair     22.5
   detailed route              29.2
   repair on the routed block  29.9
   final views, GDS            3.3
   sign-off                    53
   own checks                  4.4
   whole make signoff          184.7
   ==========================  ========

Synthesis gave 86,429 cells, and the floorplan check measured a starting
utilization of 44.85% on the 3029.88 x 2019.92 um die.
Placement buffered every switching port (113 input and 78 output buffers)
and repaired slew with a margin of 30% for the wire that routing adds,
inserting 9,282 buffers; with ideal clocks it met setup at ss (WNS 0.00 ns)
and hold at ff (0.07 ns).
``signoff run --early`` on this database, copied into a checkout of the
same commit, passed (lock, exceptions, constrained, sdc, placement).

The tree stage set the offsets at ss against the mean clk_core arrival::

    ram: 14 sinks, 3 delay cells, 3.709 ns against 3.784 ns
    advance: 65 sinks, 3 delay cells, 3.442 ns against 3.484 ns
    cfg_balance: 115 sinks, 4 delay cells, 4.308 ns against 4.284 ns
    after legalization: clk_core 4.206 ns, clk_cfg 4.391 ns, ram 3.931 ns, advance 3.520 ns

Repair with propagated clocks and placement parasitics met setup at ss
(WNS 0.00 ns) and hold at ff (0.05 ns) in func, with 58 hold buffers, and 4
more for shift.
The clk_core latencies at ss spread from 3.29 ns (the advance group) to
4.96 ns (the mapper's table).

Global routing had no overflow (met1 37.6%, met2 28.6%, met3 17.1%, met4
7.5% of the tracks).
Repair on the global route's parasitics fixed 983 slew and 70 capacitance
violations with 355 buffers, and antenna repair took the violations from
1,208 to 6.
With those parasitics the timing read far worse than placement's estimate::

    setup at ss   clk_core -2.41   asynchronous -1.51   clk_cfg -0.75
    hold at ss    clk_core -0.31
    hold at ff    clk_core -0.23   clk_obs -0.08

Detailed routing went from 41,877 violations to 3 in six iterations and
stayed at 3 or 4 through the remaining 43 iterations, leaving 54 antenna
nets for the repair stage.
The three are met1 spacing to the PLL keep-out's routing obstruction at the
output pins of two flip-flops (``farrow.rail[1].p1_high[0]`` and ``[1]``)
whose right edge lies 0.165 um from it::

    violation type: Metal Spacing
        srcs: obstruction: ... net:farrow.rail\[1\].p1_high\[0\]
        bbox = (2423.6550, 1445.0550) - (2423.9050, 1445.2850) on Layer met1

The rows end at the last whole site before the keep-out (2423.905 um), so
a cell can be placed against it with its pins closer than the met1 spacing
of 0.14 um.
Commit 3aa2bb4 ends the rows 2 um short of the keep-out.

The repair stage extracted the routed block at ss and ff and read::

    setup at ss   clk_core -2.19   asynchronous -0.31   clk_cfg -0.08
    hold at ss    clk_core -0.22   asynchronous -0.16
    hold at ff    clk_core -0.14   clk_obs -0.03
    max slew      adaptation.u_cap_tx0.u_macro/clk0   0.75   2.20   -1.45 (VIOLATED)

It gave eight clock pins that were slower than 0.22 ns at ss a buffer of
their own, fixed 47 slew and 6 capacitance violations, and ran setup repair
(1,348 cells upsized, 14 cloned, WNS -2.17 to -0.84 ns on its estimate) and
hold repair (166 buffers).
It took 1,724 cells as changed and 812 as their neighbours, and routed
5,624 nets again.
Detailed routing ended at the same three keep-out violations, antenna repair
put 134 diodes on 65 nets, and the second routing ended with six (the three
and their copies on the rerouted nets) and two antenna nets, both on ram
clock branches at SRAM clock pins.

With the final extraction the block misses setup at ss by 1.58 ns and
hold at ss by 0.43 ns::

    setup at ss   clk_core -1.58   clk_cfg -0.16   asynchronous -0.06   tns -39.57
    hold at ss    clk_core -0.43
    hold at ff    clk_core -0.17

The worst setup path starts at the mapper's phase register
``mapper.r1_phase[1]``, which selects among the flip-flop table's entries.
Placement's slew repair buffered it as a chain of 14 buffers in series, each
driving about eight loads (5.3 ns), and the path then crosses the block
through six wire buffers to ``mapper.r2_first[1]``.
The launch clock arrives 1.18 ns after the capture clock (4.92 against 3.74
ns at ss), because the table sits under the tree's latest leaves::

     6    0.06    0.75    1.46    6.38 ^ mapper.r1_phase[1]_reg/Q (sky130_fd_sc_hd__sdfrtp_1)
     6    0.04    0.11    0.46    6.83 ^ load_slew30704/X (sky130_fd_sc_hd__buf_12)
     ...
     8    0.03    0.18    0.40   11.45 ^ load_slew30660/X (sky130_fd_sc_hd__clkbuf_4)
     ...
                  0.09    0.00   17.21 ^ mapper.r2_first[1]_reg/D (sky130_fd_sc_hd__sdfrtp_1)
                                 -1.58   slack (VIOLATED)

The worst hold path ends at ``farrow.window_mark``, a leaf of the Farrow
unit's gated clock, whose clock arrives at 5.94 ns against 3.70 ns at the
launching ``farrow.hb_mark``.
The repair stage had given that leaf a clock buffer of its own and judged
the new nets by a wire-load model, so its hold repair did not see the
added latency.

The final stage wrote the views, the ss and ff parasitics and the GDS, in
which every signal via of the DEF is present.
The routed wire is 3.95 m: met1 1.67 m, met2 1.27 m, met3 0.79 m, met4
0.23 m.
The layout picture is ``second-pass.png``.

Sign-off
--------

``signoff run signoff/tributary.toml --record`` ran every check in both
modes at ss, tt and ff with the final extraction, and ended::

    SIGNOFF FAIL tributary (not signed off): 21 passed; failed: rtl, crossings, routing;
    open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The rtl and crossings checks passed every item and failed only because
their rows from the first pass still stood in signoff/pending (``nothing
fails under the pending row tributary:rtl: remove the row``); both rows are
removed.
The LMS engine's overflow mask of commit 60893a0 cleared the rtl check's
36 registers, and the chain stitching of 73c1f96 cleared crossings.
The record check wrote ``runs/signoff.csv``, which later runs are compared
with; lock was not applicable in the clone.

.. table:: Sign-off checks on the second pass

   ===========  ========  ===============================================================================
   check        result    figure or failing item
   ===========  ========  ===============================================================================
   design       pass      14 of 14
   bench        pass      18 of 18, epoch latency 30 cycles (spread 0), 1.0 sample per cycle
   coverage     pass      lines 98.8%, branches 98.2%
   mutants      pass      28 of 30 (93.3%) and 20 of 20 control mutants
   gatesim      pass      24 of 24, on the synthesized and the final netlist
   size         pass      85,005 cells without buffers and ties (at most 114,000)
   structure    pass      7 of 7
   equiv        pass      6 of 6, final netlist equal to the synthesized one
   rtl          fail      7 of 8; the eighth item is the stale pending row, every register matches
   crossings    fail      12 of 13; the thirteenth item is the stale pending row
   placement    pass      4 of 4, utilization 47.5%, 100,300 cells, taps within 13.8 um
   macros       pass      7 of 7
   grid         pass      7 of 7
   routing      fail      2 met1 spacing violations at the PLL keep-out; 0 opens, 0 shorts, nothing above met4
   antenna      open      2 nets (a ram clock branch at cap_obs1, ratio 11,287 against 9,784; one met1 net, 498 against 400)
   power        pass      152.3 mW on the workload at tt (macros 66.9 mW, clock 27.7 mW)
   ir           pass      0.56% (10.1 mV) on VPWR, 0.54% on VGND
   corners      pass      12 of 12
   parasitics   pass      3 of 3
   slack        open      setup -1.59 ns at ss (122 endpoints), hold -0.43 / -0.34 / -0.17 ns at ss / tt / ff, recovery -0.06 ns
   clocks       open      24 of 7,178 clock pins over 150 ps at tt, worst 544 ps (mapper.r1_phase[2])
   electrical   open      397 slew pins at ss, worst 3.16 ns at SRAM clock pins; one ram clock buffer 29 fF over its capacitance
   sdc          pass      25 of 25
   constrained  pass      19 of 19
   exceptions   pass      3 of 3
   lvs          pass      10 of 10, Magic's extraction of the GDS against the database
   drc          pass      236 KLayout rules, 0 violations, every database shape in the GDS; density not checked
   goals        pass      3 of 3
   ===========  ========  ===============================================================================

The slack items are the paths described above.
Of the 397 slew pins at ss, 298 are antenna diodes and the rest mostly SRAM
clock and address pins: the ram branch of the tree has no leaf buffers, and
the address nets run from registers in the logic bands to the macros' pins.
The drc check took 53 minutes, as long as the whole sign-off, whose checks
run side by side; lvs took 26.
DRC density was not checked, since the configuration does not ask for it
and no metal fill is drawn.

The project's own checks followed in the same ``make signoff``:

.. table:: Own checks on the second pass

   ==================  ======  ===============================================================
   check               result  figure
   ==================  ======  ===============================================================
   scan shift          pass    9 chains of 7,178 flip-flops shift 2,374 cycles without a wrong bit
   four-state reset    pass    10 outputs known for 400 clk_core cycles after reset
   floorplan and scan  pass    0 misses on the final database
   clock report        fail    10 misses, below
   ==================  ======  ===============================================================

The clock report, with the final extraction at ss and ff (tt is estimated
from placement)::

    insertion delay clk_core (ns)   ss      5.653                          <= 3.5           MISS
    insertion delay clk_cfg (ns)    ss      4.475                          <= 3.5           MISS
    skew clk_core and clk_cfg (ns)  ss      2.023                          <= 0.6           MISS
    ram offset (ns)                 ss      -0.745 to 0.228, plan 0.50     +/- 0.2, <= 1.5  MISS
    advance offset (ns)             ss      0.530 to 0.576, plan 0.80      +/- 0.2, <= 1.5  MISS
    SRAM output-hold margin (ns)    ss      0.820                          >= 0             ok
    skew clk_core and clk_cfg (ns)  tt      0.835                          <= 0.6           MISS
    ram offset (ns)                 tt      -0.177 to 0.308, plan 0.35     +/- 0.2, <= 1.5  MISS
    advance offset (ns)             tt      0.440 to 0.471, plan 0.55      +/- 0.2, <= 1.5  ok
    SRAM output-hold margin (ns)    tt      0.476                          >= 0             ok
    skew clk_core and clk_cfg (ns)  ff      0.677                          <= 0.6           MISS
    ram offset (ns)                 ff      -0.393 to 0.072, plan 0.25     +/- 0.2, <= 1.5  MISS
    advance offset (ns)             ff      0.196 to 0.216, plan 0.40      +/- 0.2, <= 1.5  MISS
    SRAM output-hold margin (ns)    ff      0.400                          >= 0             ok
    hold-buffer area (%)            -       0.43 (331 hold* cells)         < 8.0            ok
    starting utilization (%)        -       44.85                          planned 45       info

The latest clk_core register is ``farrow.window_mark`` behind the repair
stage's clock buffer, and without it the mean arrival of the registers
without an offset is 3.97 ns at ss.
The ram branch spreads its 14 pins over almost 1 ns at ss, because its long
wires carry no leaf buffers (the same pins lead the slew list).

.. table:: First and second pass

   ============================  ====================  ====================
   figure                        first pass            second pass
   ============================  ====================  ====================
   setup at ss (ns)              -2.65                 -1.59
   hold at ff (ns)               -0.06                 -0.17
   hold at ss (ns)               met                   -0.43
   slew pins over at ss          10,333                397
   antenna nets                  69                    2
   router violations             0                     2
   clock pins over 150 ps (tt)   12                    24
   clk_core insertion, ss (ns)   4.79                  5.65
   rtl check                     36 registers differ   pass
   crossings                     chain end on stage 2  pass
   DRC                           not run to the end    pass
   ============================  ====================  ====================

Open after this pass, in the order the next pass takes them: a margin
between the keep-out's placement blockage and its routing obstruction;
parasitics for the nets that the repair stage adds (so its hold repair
sees the new clock buffers); a buffer tree in place of the serial slew
buffers on the mapper's table select and the core reset; leaf buffers on
the ram branch; and the clock tree's insertion delay, skew and offsets.
A first try at the buffer tree, ``set_max_fanout 12`` ahead of placement's
``repair_design`` on this run's global placement, had not finished its first
8,500 nets after 16 minutes (the whole stage takes 5) and was stopped, and
``repair_design -buffer_gain`` is deprecated in this OpenROAD and stopped
with ``EST-0104``.
