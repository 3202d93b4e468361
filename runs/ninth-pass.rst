Ninth pass: four rounds of routed repair
========================================

This was ``make signoff RECORD=1`` in a clean clone of commit a5e63b4 with
eight threads and an empty build folder, on a machine whose build folder
had been emptied. Against the eighth pass (run record "Eighth pass") it
carried only the fourth round of routed repair (run record "Fourth round").
Every stage before the fourth round gave the eighth pass's figures again.

.. table:: Stage times (ninth pass)

   ==========================  ========
   stage                       minutes
   ==========================  ========
   synthesis                   1.3
   floorplan and grid          0.3
   global placement            1.5
   placement                   5.5
   clock trees and offsets     9.8
   repair                      3.4
   global route and detailed   23.9
   routed repair, 4 rounds     28.8
   final stage and GDS         2.2
   ==========================  ========

Verdict
-------

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row tributary:antenna: remove the row
   OPEN  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 13 pins over; worst _128188_/A 0.7787 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst predistorter.tap[1].gain.u_macro/dout0[0] 28.36 fF (at most 27.56)
   OPEN  slack        47 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.024738 ns (at least 0), core_registers.table_addr[1]_reg/Q to access_rdata[1]_reg/D; 1 of 15227 endpoints miss
   OPEN  clocks       26 of 28 items passed
           fail slew/func/tt_025C_1v80: 186.79 ps (at most 150), farrow.acc[27]_reg/CLK; 5 of 7455 pins over
   SIGNOFF FAIL tributary (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical

The fourth round took the antenna nets to none, so the pending row for
antenna had nothing under it, which the sign-off command counts as a
failure; the row is removed for the next pass. The project's clock report
failed on the same two figures as the eighth pass (skew 0.676 ns at ss,
cap_obs1's clk1 offset 0.285 ns at ss); the scan shift, four-state reset,
floorplan and views steps passed. Power 153.07 mW; hold 0.029 ns at ff.

Causes found on this pass's databases
-------------------------------------

Slew net. ``_128188_/A`` is the load of ``net6969``, driven by
``wire6979`` (a buf_12 that placement's repair put above tap 1's gain SRAM,
at 1127, 1013 um), with its load below the SRAM (1121, 581 um). Its global
route runs 1,521 um round the macro through the channel at x = 780 um,
against 453 um straight; its 0.29 pF of wire put 0.51 ns of slew on the
driver's output on the global route's estimate and 0.78 ns at the load
after extraction. Routed repair judges each net by a placement estimate,
a Steiner tree through the macro, so none of the four rounds saw it. The
first round of this pass's routed repair, extracted, found 32 such nets
over the repair target (0.675 ns) whose route ran more than twice the
distance from driver to farthest load. Fix (commit d9e55d2): each such net
gets a buffer halfway along its global route. A trial of round 1 with the
fix from this pass's routed database: 32 buffers, no slew violator in the
extraction after the round (one at 0.81 ns without the fix), setup at ss
-0.20 ns against -0.29 ns, TNS -0.75 ns against -1.32 ns.

SRAM output capacitance. ``predistorter.tap[1].gain.dout0[0]`` reads
28.36 fF in this stage's own extraction too (0.025 pF of wire), but the
flow's capacitance report did not list it after the first round. Fix
(commit 7890eef): each SRAM output whose extracted load is over 90% of the
macro's Liberty limit gets a buffer beside the pin; on the third round's
extraction of this pass five outputs qualify.

Advance clock leaf. The tree builder's H-tree put five advance registers
(``adaptation.adv_reg`` and four ``farrow.acc`` bits) on one buf_16 leaf
across 654 um. Fix (commit f4f06b3): a leaf whose sinks span more than
250 um is cut at its widest gap (370 um here), the far part on a copy of
the leaf driver on the same input net. On this pass's placement the
estimated clock slew at ss of those pins fell from 0.280 ns to under
0.175 ns (the routed repair uses 0.22 ns at ss for the 150 ps limit at tt).

Setup. The fourth round's repair ended at +0.028 ns on its estimates and
the final extraction read -0.025 ns; the routed repair's setup margin goes
from 0.02 to 0.08 ns (commit d9e55d2).

Ram offsets. Extracted at ss the three SRAM rows' mean offsets fell short
of the tree stage's estimate by 0.196 ns (north row), 0.094 ns (gain
tables) and 0.364 ns (cap_obs1), against the one bias of 0.19 ns that the
tree stage applied to all. Fix (commit 7890eef): each row's target carries
its own bias. A tree-stage trial on this pass's tree put cap_obs1's row at
2.500 ns against 2.678 ns (0.18 ns earlier), and left the other two rows
where they were.

Skew (not merged). Register arrivals at ss, extracted less estimated, by
region tree: south-west -0.125 ns, north-west -0.295 ns (-0.44 to
-0.13 ns within it), north-east -0.249 ns, south-east -0.335 ns, halfband
gate -0.235 ns. The earliest registers (2.786 ns) are on north-west leaves
and the latest (3.462 ns) on a south-west leaf. A tree-stage trial that
moved each register's arrival by its region's bias before the balance and
narrowed the window from 0.35 to 0.30 ns added 322 delay cells (90
before), raised the clk_core mean on the estimate from 3.400 to 3.516 ns,
and then the advance group and two ram rows could no longer reach their
offsets, since the offset trim only adds delay. It was stopped and not
merged; skew at ss stays open.

.. image:: ninth-pass.png
   :width: 600
   :alt: final layout of the ninth pass
