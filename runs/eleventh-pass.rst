Eleventh pass: phase-table read in two cycles, trunks routed afresh, row trunk repeaters
========================================================================================

This was ``make signoff RECORD=1`` in a clean clone of commit c8d6281 with
eight threads and an empty build folder (flow 106 minutes, sign-off step
32 minutes); its design inputs are those of commit 0deb8b1, and the commits
between add the proof of the phase-table read exception, its make target
and the specification's text on it. Against the tenth pass (run record "Tenth pass") it carried:

- the phase-table read over the register interface answered one clk_core
  cycle later (phase TABLE_READ after TABLE) and a two-cycle setup
  exception from ``core_registers.table_addr`` to ``access_rdata``, with its
  induction proof (commits 0deb8b1, 90b8a30);
- each round of routed repair takes every trunk net's route away and routes
  it afresh with the clock_trunk rule (commit d82c26c);
- a clkbuf_16 halfway along an SRAM row trunk longer than 800 um that ends
  on a delay cell (commit 6f239c0).

.. table:: Stage times (eleventh pass)

   ==========================  ========
   stage                       minutes
   ==========================  ========
   synthesis                   1.3
   floorplan and grid          0.3
   global placement            1.6
   placement                   11.8
   clock trees and offsets     11.5
   repair                      12.8
   global route and detailed   26.7
   routed repair, 4 rounds     37.8
   final stage and GDS         2.3
   sign-off step               32
   ==========================  ========

.. table:: Routed repair (eleventh pass; setup at ss on each round's input extraction)

   =====  ==========  ==========  ==========  =============  ============  ===========  =============
   round  setup (ns)  TNS (ns)    antenna     round a macro  SRAM outputs  cells        antenna after
   =====  ==========  ==========  ==========  =============  ============  ===========  =============
   1      -0.41       -1.82       55 nets     16 buffers     6 buffers     363 changed  13
   2      -0.05       -0.08       13 nets     1 buffer       0             96 changed   1
   3      +0.04       0.00        1 net       0              0             2 changed    0
   4      +0.08       0.00        0           0              0             0 changed    0
   =====  ==========  ==========  ==========  =============  ============  ===========  =============

Every round's detailed route ended with 0 router violations; each round
routed the 10 trunk nets again.

Verdict
-------

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed
           fail pending/*: nothing fails under the pending row tributary:parasitics: remove the row
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row tributary:electrical: remove the row
   FAIL  slack        48 of 49 items passed
           fail pending/*: nothing fails under the pending row tributary:slack: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row tributary:routing: remove the row
   FAIL  lvs          10 of 11 items passed
           fail pending/*: nothing fails under the pending row tributary:lvs: remove the row
   PASS  drc          3 of 3 items passed, 1908 s
   SIGNOFF FAIL tributary (not signed off): 24 passed; failed: routing, lvs, parasitics, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every item of the sign-off's own checks passed; the five failed checks
failed only on their pending rows from the tenth pass, which had nothing
under them. The pending list at commit 812c0e3 drops those rows.

- Setup at ss +0.084 ns (``adaptation.u_lms_engine.u_multiplier``
  in_phase_b[13] to in_phase_term[26]); the phase-table read is no longer
  the worst path. Hold +0.033 ns at ff, recovery and removal met.
- No open net (the tenth pass's ``net15954`` is gone), 0 router
  violations, lvs compared 429,450 instances and 105,268 nets with no open
  or short, 0 drc violations over 236 rules.
- Electrical: 0 pins over at any corner; worst slew 0.544 ns at ss
  (tap 0's addr0[3]), worst SRAM output load 24.37 fF against 27.56 fF.
  The north row's trunk ``ram0_clk`` now has one diode and runs on met3
  and met4 (guides 478 and 233 um behind the repeater).
- Clock pin slew at tt 129.5 ps (limit 150). Power 152.82 mW, IR drop
  0.566% (limit 3%).

Project checks: scan shift, four-state reset, floorplan and scan, and views
passed. The clock report failed with two misses:

.. code-block:: text

   clk_core  7009       3.491        <= 3.5  ok      mapper.table_flops.entry[588]_reg/CLK
   clk_core and clk_cfg  7062       2.866          3.491        0.625        <= 0.6  MISS
   ram      14       0.50       0.490       0.844      0.344        +/- 0.2, <= 1.5  MISS    adaptation.u_cap_tx0.u_macro/clk0
   advance  65       0.80       0.760       0.883      0.083        +/- 0.2, <= 1.5  ok      farrow.acc[14]_reg
   (tt) ram 0.266 to 0.470, advance 0.454 to 0.523; (ff) ram 0.185 to 0.314, advance 0.329 to 0.370

- Ram offsets: the north row (cap_tx0, cap_tx1, cap_obs0) 0.82 to 0.84 ns
  early at ss against its 0.50 ns plan. The trunk repeater took the trunk's
  slow wire away, and the tree stage's trims, which judge on placement
  estimates, had left the row with no delay cell; cap_obs1 0.60 and 0.68 ns,
  the gain row 0.50 to 0.65 ns.
- Skew 0.625 ns at ss (0.387 at tt, 0.287 at ff): on the detailed route the
  south-west region arrives at a mean of 3.40 ns behind three wire buffers
  on its trunk, the north-west and south-east regions at 3.05 and 3.01 ns;
  the earliest registers are in tap 2 of the predistorter and the
  ``x_history`` registers, the latest in the mapper's table
  (``mapper.table_flops.entry``, 562 of its 768 registers after 3.40 ns).
- Advance offsets within their plans at every corner (the tenth pass had
  0.541 ns at ss).

.. image:: eleventh-pass.png
   :width: 600
   :alt: final layout of the eleventh pass

Advance tree by clusters (tree-stage trial, not merged)
--------------------------------------------------------

On a working build of commit c8d6281 (four threads, from synthesis), the
advance H-tree below its root was replaced by clusters of at most 150 um and
12 registers, each with a buf_16, under one buf_16. On the same tree
database, placement estimates at ss: clusters 0.842 to 0.997 ns, the
committed tree with its leaf cut 0.853 to 0.979 ns (plan 0.80); tt 0.509 to
0.614 against 0.514 to 0.586. The clusters were not better, and the pass
above then showed the committed tree within its plan on the extracted final
layout, so the change was not merged.

Routed offset trim (first round from this pass's detailed route)
-----------------------------------------------------------------

Commit 0c7d748 measures each SRAM row's and the advance group's mean offset
at ss on each routed repair round's extraction and puts the balance cell
nearest the shortfall in front of a group more than 0.1 ns early. One round
run by hand from this pass's detailed route (six threads, so not the
results that eight threads give), then the clock report with extraction:

.. code-block:: text

   offset group ram0: 6 pins, mean offset 0.836 ns at ss against the plan 0.50 ns, sky130_fd_sc_hd__clkbuf_2 in front of ram0_row_driver
   offset group ram1: 2 pins, mean offset 0.640 ns at ss against the plan 0.50 ns, left
   offset group ram2: 6 pins, mean offset 0.581 ns at ss against the plan 0.50 ns, left
   offset group advance: 65 pins, mean offset 0.863 ns at ss against the plan 0.80 ns, left
   ram offset (ns)      ss 0.490 to 0.673   tt 0.266 to 0.409   ff 0.185 to 0.278   ok
   advance offset (ns)  ss 0.763 to 0.882   tt 0.456 to 0.522   ff 0.330 to 0.370   ok
   skew clk_core and clk_cfg (ns) at ss: 0.626 (<= 0.6)   MISS

The first version measured the groups one after another and inserted as it
went; the cell made the offset procedures estimate the parasitics again
from placement, so the groups after the first were judged on estimates
(ram1 0.377 ns where the extraction reads 0.640 ns). All groups are now
measured before any cell goes in.
