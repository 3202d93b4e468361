Seventh pass: observation words beside their SRAMs
==================================================

This was ``make signoff RECORD=1`` in a clean clone of commit 6521721 with
eight threads and an empty build folder.
It carried, against the sixth pass:

- the LMS engine's observation words, one register for each observation
  SRAM, selected after the registers (an RTL change after the freeze, with
  its report lines in the specification's section "RTL freeze");
- read data registers held beside their SRAMs when the read data load them
  through up to two gates, beyond the 12 um pin strip and over 16 rows;
- slew repair with the test controls freed in the tree repair, global
  route and routed repair stages;
- ram rows wider than 1 mm with a repeater for each half;
- tree targets moved by the bias of the sixth pass's extraction against
  the tree stage's estimate (ram +0.19 ns, advance +0.08 ns, clk_cfg
  0.155 ns before clk_core) and a band window of 0.35 ns;
- a buffer beside each antenna pin whose net already has a diode, and
  beside every antenna pin in the last round of routed repair.

.. table:: Stage times (seventh pass)

   ==========================  ========
   stage                       minutes
   ==========================  ========
   synthesis                   1.8
   floorplan and grid          0.4
   global placement            2.0
   placement                   11.9
   clock trees and offsets     7.9
   repair                      5.1
   global route and detailed   33.4
   routed repair, round 1      14.0
   routed repair, round 2      9.5
   final stage and GDS         2.6
   ==========================  ========

Two other runs shared the machine during the trees and routing, so those
stage times are longer than the flow alone takes.

Synthesis gave 87,275 cells with 7,455 flip-flops.
Placement held 512 cells beside the SRAMs and read -0.55 ns at ss with ideal
clocks (the Farrow's ``mu`` to ``cube`` products); after the trees and
repair, setup at ss read -0.12 ns and hold at ff 0.05 ns on placement
parasitics, with 2.90 mm2 of cells (49%).

Routing
-------

Global routing ended without overflow after 16 extra iterations; setup at
ss on its parasitics read -0.89 ns before and -1.17 ns after slew repair
(the Farrow's ``p1_low`` and the LMS engine's multiplier terms).
Detailed routing ended with no violation and 55 antenna nets.

.. table:: Repair on the routed database (seventh pass)

   ==========================  ============  ============
   figure                      round 1       round 2
   ==========================  ============  ============
   setup at ss, extracted      -0.34 ns      -0.28 ns
   hold at ff, extracted       -0.08 ns      -0.10 ns
   repair's own estimate       -0.07 ns      -0.02 ns
   antenna nets on the routes  55            10
   diodes added                50            0
   buffers added for antennas  8             12
   nets routed again           1,203         1,048
   router violations after     0             0
   antenna nets after          10            3
   ==========================  ============  ============

Of the three antenna nets left, one is the input of a buffer that the
second round added for an antenna (``antenna_buffer_6_eco2_17577/A``, 624
against 400 on met1) and two are nets that the round's own repair had
changed.

Final layout
------------

.. table:: Final stage (seventh pass, extracted)

   ===================  =========================================================
   figure               result
   ===================  =========================================================
   setup at ss          -0.16 ns, TNS -1.29 ns
   setup at ff          3.60 ns
   hold at ss, ff       0.23 ns, 0.03 ns
   slew at ss           22 pins over 0.75 ns, worst 1.55 ns at ``ram0_repeater/A``
   ===================  =========================================================

The setup misses run from ``adaptation.adv_reg`` through the capture
sequencer's store decision to cap_obs1's address registers in the
south-east corner, across the die in two wire runs of 2.3 ns and 4.9 ns:

.. code-block:: text

   Startpoint: adaptation.adv_reg
   Endpoint: adaptation.capture_addr0[32]_reg
     8    0.16    0.26    0.44    9.50 ^ rebuffer17538/X (sky130_fd_sc_hd__buf_16)
     1    0.02    0.06    0.24   14.62 v wire2428/X (sky130_fd_sc_hd__buf_6)
                                 -0.16   slack (VIOLATED)

The worst slews are the inputs of the split ram rows' repeaters: the root
by the clk_core pin drove both repeaters of each row, and the west one of
the north row sits 2 mm from it.
The rest are a scan-enable net's diodes and the clock leaves of the
Farrow's gated clock.

.. image:: seventh-pass.png
   :width: 600
   :alt: final layout of the seventh pass

Clock report
------------

From the final database, extracted at each corner (``scripts/clock_report.py``):

.. table:: Clock report (seventh pass)

   =================================  =================  =====================
   figure                             ss                 tt / ff
   =================================  =================  =====================
   clk_core latest register           3.735 ns (miss)    2.144 ns / n/a
   clk_cfg latest register            3.475 ns           1.997 ns / n/a
   skew, clk_core and clk_cfg         0.755 ns (miss)    0.463 ns / ok
   ram offsets (plan 0.50/0.35/0.25)  -0.143 to 0.705    -0.172 to 0.403 / -0.111 to 0.272
   advance offsets (plan 0.80)        0.686 to 0.725     within plan
   SRAM output hold margin            0.588 ns           0.472 ns / ok
   =================================  =================  =====================

The clk_cfg tree no longer ends after clk_core's (3.475 against 3.735 ns;
on the sixth pass 3.716 against 3.608 ns).
The ram pins behind the east repeaters came within plan at ss (0.447 to
0.465 ns); those behind the west repeaters, late by the slew at their
repeaters' inputs, came 0.1 to 0.6 ns short, which the row driver of
commit 102a28b addresses.

Cause and the change that followed
-----------------------------------

Commit 102a28b, on the evidence of this pass and a routed trial of the
same commit at eight threads:

- only read words that a register holds stay beside the SRAMs (the AXI read
  registers are left to the placer, since held beside the macros their OR
  into ``access_rdata`` crossed the die and missed by 0.16 ns on the trial);
- each split ram row's repeaters hang on a clkbuf_16 at the middle of the
  row, so the root drives one load there as before;
- a third round of routed repair starts from the second round's extraction.

Sign-off
--------

``signoff run signoff/tributary.toml --record``, in the same make after the
flow, took 37 minutes and ended with SIGNOFF OPEN: 26 checks passed
(drc, lvs, routing, clocks, gate-level simulation, equivalence, rtl,
crossings, power and IR drop among them), and three are open:

.. code-block:: text

   OPEN  antenna      3 nets break an antenna rule: net7151 on met2 at
                      antenna_buffer_6_eco2_17577/A (ratio 624.34, at most 400.00), ...
   OPEN  electrical   slew/func/ss_100C_1v60: 22 pins over; worst ram0_repeater/A 1.553 ns
   OPEN  slack        setup/func/ss_100C_1v60: -0.1627 ns, adaptation.adv_reg/Q to
                      adaptation.capture_addr0[32]_reg/D; 14 of 15227 endpoints miss

Power was 153.1 mW.
Of the project's checks, scan shift (9 chains, 7,455 flip-flops), the
four-state reset, the floorplan check and the views passed, and the clock
report failed on clk_core insertion and skew at ss and the ram offsets.
The pending list of the clone still named the sixth pass's figures, which
the sign-off printed beside each open item.
Trials before the pass
----------------------

Observation words (commit 868ec0e, main build, eight threads).
With each observation SRAM's word in a register of its own and the read
data registers held beside their macros through their gates (512 cells
held, 104 on the sixth pass), the placed design read -0.35 ns at ss with
ideal clocks, now from ``obs_words[51]`` beside cap_obs1 to the
multiplier's pre-add ``quadrature_b[3]`` in a full cycle, and -0.06 ns
after the trees and repair (sixth pass -0.09 ns).
Global routing of that placement ended after 50 extra iterations with 62
overflows, all in the strip above cap_obs1's pins (x 2,300 to 2,800 um,
y 434 to 441 um) and two GCells in the gain row band:

.. code-block:: text

   met2   616953   190656   30.90%   0 /  1 / 23
   met3   743518   144910   19.49%   2 /  0 / 26
   [ERROR GRT-0116] Global routing finished with congestion.

All 64 of cap_obs1's read data registers had gone into the first eight
rows above its pins, where its 32 read data wires leave the macro.
Commit 6521721 puts read data registers beyond the 12 um pin strip, over
16 rows.

Routing layer adjustment (sixth pass's tree-stage database, two threads
each).
Global routing of the sixth pass put 38% of met1's capacity to use
(227,137 of 590,627), more than any other layer, and found 946 antenna
violations before its own repair; the net left worst on the final layout
runs 172 um on met1.
Two trials held back 80% of met1 (and 35% or 60% of met2) to move the long
wires up to met3 and met4. Both were still in extra iteration 27 of 50
after 30 minutes, against 13 iterations and 78 seconds for the whole
global route of the sixth pass, and were stopped; the adjustment stays at
45% for met1 and 35% for met2.

Antenna buffers (sixth pass's final database, four threads).
A third round of routed repair with commit f5163d4's rule, a buffer
(``buf_6``) beside each antenna pin whose net already has a diode, took
the 11 antenna nets of the sixth pass to none (12 buffers); one new net
of that round's own slew repair (``farrow.gate.gate_cell/SCE``, 4,737
against 4,026 on met1 with its driver's diffusion) was over the limit
after it, so the last round now buffers every antenna pin.

Tree stage (sixth pass's placement, four threads), with the ram rows over
1 mm split in two and the targets moved by the sixth pass's extraction
bias: clk_core mean 3.437 ns, clk_cfg 3.297 ns (0.14 ns before
clk_core, target 0.155 ns), ram mean 2.736 ns (offset 0.70 ns, target
0.69 ns), advance 2.546 ns (offset 0.89 ns, target 0.88 ns), all on
placement parasitics at ss.

Routed trial of commit 6521721 (main build, eight threads, run beside the
pass): setup at ss -0.16 ns on its final layout (TNS -1.21 ns), from
``adaptation.capture_rdata[96]_reg`` beside cap_obs1 through the read data
OR to ``access_rdata[0]_reg`` (25 wire buffers and an ``or4_4`` of 1.47 ns)
and from the capture sequencer to cap_obs1's address registers; hold met
(0.03 ns at ff); no antenna net after the second round; 66 pins over the
slew limit at ss, worst 1.53 ns at ``ram0_repeater/A``.
