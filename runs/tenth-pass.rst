Tenth pass: advance leaf cut, buffers on nets round a macro and on SRAM outputs, per-row ram targets
=====================================================================================================

This was ``make signoff RECORD=1`` in a clean clone of commit 7890eef with
eight threads and an empty build folder. The clone was moved to commit
bbb1e0d during its tree stage, before any routed repair stage ran, and to
b33c19f during detailed routing; the commits between change flow/eco.tcl
(the SRAM output loads read from the STA, since the first version's report
redirect cannot run inside the stage's report tee), the pending list and
run records, so every stage ran the scripts of b33c19f.
Against the ninth pass (run record "Ninth pass") it carried:

- advance leaves wider than 250 um cut at their widest gap, the far part on
  a copy of the leaf driver (commit f4f06b3);
- in each round of routed repair, a buffer halfway along the global route
  of each net whose extracted slew is over the repair target and whose
  route runs more than twice its driver-to-load distance, a buffer beside
  each SRAM output over 90% of its capacitance limit, and a setup margin of
  0.08 ns (commits d9e55d2, 7890eef, bbb1e0d);
- a ram offset target for each SRAM row with that row's own bias
  (commit 7890eef).

.. table:: Stage times (tenth pass)

   ==========================  ========
   stage                       minutes
   ==========================  ========
   synthesis                   1.4
   floorplan and grid          0.3
   global placement            1.6
   placement                   6.0
   clock trees and offsets     10.4
   repair                      3.8
   global route and detailed   25.3
   routed repair, 4 rounds     32.6
   final stage and GDS         2.4
   ==========================  ========

.. table:: Routed repair (tenth pass; setup at ss on each round's input extraction)

   =====  ==========  ==========  ==========  =============  ============  ===========  =============
   round  setup (ns)  TNS (ns)    antenna     round a macro  SRAM outputs  cells        antenna after
   =====  ==========  ==========  ==========  =============  ============  ===========  =============
   1      -0.35       -4.74       77 nets     24 buffers     3 buffers     526 changed  11
   2      -0.24       -0.46       11 nets     3 buffers      1 buffer      147 changed  1
   3      -0.15       -0.25       1 net       2 buffers      0             55 changed   1
   4      -0.14       -0.14       1 net       0              0             13 changed   0
   =====  ==========  ==========  ==========  =============  ============  ===========  =============

Verdict
-------

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail ss_100C_1v60: 1 of 104783 loaded nets have no or partial parasitics (unrouted or open?): net15954
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 56 pins over; worst ANTENNA_1756/DIODE 0.7799 ns (at most 0.75)
   OPEN  slack        47 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.093901 ns (at least 0), core_registers.table_addr[1]_reg/Q to access_rdata[1]_reg/D
   FAIL  clocks       28 of 29 items passed
           fail pending/*: nothing fails under the pending row tributary:clocks: remove the row
   FAIL  routing      5 of 6 items passed
           fail opens: 1 of 104915 signal nets open: net15954 (clkbuf_0_clk_core_south_west/A on met1 at 729.100 327.837 um does not reach wire15964/X)
   FAIL  lvs          9 of 10 items passed
           fail opens: 1 opens: net15954 is in 2 pieces
   SIGNOFF FAIL tributary (not signed off): 23 passed; failed: routing, lvs, parasitics, clocks; open: slack, electrical

What held:

- Clock pin slew at tt now passes in both modes (the ninth pass had five
  advance pins at 186.8 ps), so the pending row for it had nothing under
  it; no round warned of a slow clock net (FLW-0012).
- The SRAM output capacitance check passes (tap 1's dout0[0] was 28.36 fF).
- The slew net of the ninth pass (``net6969`` round tap 1's gain SRAM) is
  gone, and so are the antenna nets (none after the fourth round).
- Hold 0.032 ns at ff, power 153.02 mW, IR drop within its limit.

What did not hold:

- Setup at ss -0.094 ns (ninth pass -0.025 ns) on the same path,
  ``core_registers.table_addr[1]`` to ``access_rdata[1]``: eleven slew
  buffers in series on the address fan-out, the read mux, and four wire
  buffers to a register whose clock arrives 0.38 ns before the launching
  one (2.72 against 3.10 ns). The clocks are as in the ninth pass; the data
  path is 0.06 ns slower after the rounds' new routes. The round 4 repair
  ended at +0.035 ns on its estimates with one endpoint left, so the larger
  margin did not give the routes room; the path needs the fan-out structure
  named in the closure plan (a select register for each slice of the
  table), which is an RTL change.
- 56 slew pins at 0.78 ns at ss, all on ``ram0_clk``, the north SRAM row's
  1.3 mm trunk from its root by the clk_core pin to two delay cells (a
  clkbuf_1 first) in front of the row driver, with 55 antenna diodes from
  global routing. The ninth pass had the same two delay cells, the same 55
  diodes and about the same load (0.39 against 0.37 pF), and 0.47 ns of
  slew there; why this pass's net is slower is not yet found (one
  candidate: a routed repair round routed the trunk again at default
  width, since the rounds take the trunk rule off). The routed repair's
  slew handling looks only at register clock pins and at signal nets.
- Ram offsets at ss from 0.226 to 0.833 ns (ninth pass 0.285 to
  0.690 ns): the north row about 0.25 ns later, behind that slow trunk,
  and cap_obs1's row 0.46 ns earlier where the per-row target had moved
  its estimate 0.18 ns. The per-row targets are taken back out (commit
  f8c00d4).
- Advance offsets at ss from 0.541 to 0.816 ns: the registers of the leaf
  beside the cut one (``farrow.acc[16]`` and others) arrive about 0.15 ns
  later than on the ninth pass, since the copy of the cut leaf's driver, placed at
  its far part, adds about 290 um of wire to the net that both leaves hang
  on. The cut needs its copy driven from higher up the tree, or placed
  beside the original driver.
- Skew at ss 0.692 ns (0.676 ns on the ninth pass).
- One open net, ``net15954``, the south-west region's trunk between the
  tree stage's wire buffer ``wire15964`` and the region root's input
  (``clkbuf_0_clk_core_south_west/A``). Neither the detailed router nor
  any routed repair round reported it (no DRT-0206 and no unvisited pin
  in any session output); which round left it open was not found.

The project's clock report failed (skew, ram and advance offsets at ss and
tt); the scan shift, four-state reset, floorplan and views steps passed.

.. image:: tenth-pass.png
   :width: 600
   :alt: final layout of the tenth pass

Working build of f8c00d4 (one ram bias again)
----------------------------------------------

From the tenth pass's placed database, ``make final`` with six threads
(not eight, so its results are not those that eight threads give) on
commit f8c00d4, then the clock report on its final database with
extraction. No sign-off run.

- Setup at ss -0.04 ns at one endpoint (table_addr[0] to access_rdata[1]);
  no antenna net and no router violation after the fourth round.
- The same 56 slew pins on ``ram0_clk``, at 0.80 ns: with one bias again
  the north row keeps its two delay cells, as on the ninth pass, so the
  per-row targets are not the cause of that net's slew.
- Skew 0.543 / 0.314 / 0.195 ns at ss / tt / ff, within 0.6 ns.
- Ram offsets 0.186 to 0.620 ns at ss: cap_obs1 at 0.355 and 0.462 ns,
  the gain row 0.531 to 0.620 ns, the north row 0.186 to 0.223 ns behind
  its slow trunk.
- Advance offsets 0.520 to 0.799 ns at ss, the late leaf as on the tenth
  pass.
