Clock tree 4: leaf buffers, gates by their roots and finer offset cells
=======================================================================

This run took the placement of commit 2acc7a5 (``make place`` with eight
threads) through ``make cts``, ``make repair`` and ``make clock-report``
with four threads, on the code of commit 4f1d6cc.
That commit only adds a comment to ``flow/offsets.tcl`` after the run, so the
stage stamp differs while the code is the same.
Commit 2acc7a5 also carries the placement changes made after tree 3 (read
data registers beside their SRAMs, a buffer tree on the core reset), so the
two trees were not built on the same placement.
For the middle column of the table below, the scripts of 2acc7a5 took this
placement through the tree and repair stages outside ``make``, with the same
libraries and four threads.
All figures use parasitics estimated from placement.

Cause
-----

The earliest registers at ss in tree 3 hung straight on branch buffers of
the east regions, one to three on a buffer that also drove other buffers
(26 such pins in all)::

    predistorter.tap[2].product_qi[14]_reg/CLK  2.720 ns
       clkbuf_3_0_0_clk_core_south_east (buf_16)  fanout 13, one register
       clkbuf_1_0_0_clk_core_south_east (buf_16)
       clkbuf_0_clk_core_south_east (buf_16)
       clk_core_south_east_root (buf_16)

A leaf level is missing above these registers, so they came 0.6 ns before
the halfband tree.
The tree builder connects a cluster of one sink straight to the branch.
The balancing could not pad them either, because a cell in front of the
branch buffer would have delayed the late leaves below it as well.
The mapper's gate tree has no leaf level at all, and its four lowest buffers
drove 6 to 13 registers up to 800 um apart.
Those two groups (28 mapper and 11 branch pins), four farrow gate registers,
two clk_obs registers and one SRAM gave the 46 clock pins over 150 ps at tt.
The worst, 266 ps, hung on ``clkbuf_2_0_0_mapper.gate.gated_clk``.

On the new placement the tree builder left the farrow gate 600 um from its
tree's root buffer, and the gate drove that wire (cts stage, ss, early)::

     1    0.14    1.14    1.02    2.18 ^ farrow.gate.gate_cell/GCLK (sky130_fd_sc_hd__sdlclkp_2)
    16    0.42    0.64    0.85    3.03 ^ clkbuf_0_farrow.gate.gated_clk/X (sky130_fd_sc_hd__buf_16)

With the code of 2acc7a5 this placement gave a clk_core latency of 2.05 to
4.05 ns at the end of ``flow/cts.tcl``, the latest register being
``farrow.window_mark_reg``.

The gain row's SRAMs came 0.21 ns early because every tuning cell in front
of the row's clkinv_16 repeater overshot.
The input of that inverter is 38 fF, and on the database of tree 3 each cell
in front of it added the following at ss.

.. table:: Delay in front of the gain row's repeater, tree 3, ss

   ===========================  ==========
   cell                         added (ns)
   ===========================  ==========
   clkdlybuf4s15_1              0.78
   clkbuf_1                     0.52
   clkbuf_2                     0.36
   buf_4                        0.28
   ===========================  ==========

Fix
---

In ``flow/cts.tcl`` the registers on any buffer above the leaf level get a
buf_8 for each group within 60 um of its first pin, when the buffer also
drives buffers or its registers do not fit one such group.
That added 95 leaf buffers.
Each clock gate now sits beside its tree's root buffer, and its end inverter
beside the gate.
In ``flow/clock_offsets.tcl`` clkbuf_2 and buf_4 follow clkbuf_1 in the
tuner's cell list.
The gain row took two cells, and the advance group one.
In ``flow/offsets.tcl`` the ram leaves are buf_12.
The leaf of the SRAM whose pins face the die edge was legalized 420 um from
its pin, and as a buf_8 it gave 153 ps at tt.

Results
-------

The clock-pin slew at tt is not in the clock report.
It was measured in an OpenROAD session of its own, which reads the repair
database, the typical Liberty (sky130_fd_sc_hd__tt_025C_1v80) with the SRAM
view, the func SDC with propagated clocks and the wire RC of the flow.
It estimates parasitics from placement and takes the worse of the rise and
fall slew at every pin of ``all_registers -clock_pins`` (7,426 pins, the
SRAM clock pins included).

.. table:: Before and after, clock report after repair

   =======================================  =====================  ======================  =====================
   figure                                   tree 3, its placement  tree 3, this placement  this run (4f1d6cc)
   =======================================  =====================  ======================  =====================
   clk_core insertion, ss / tt / ff (ns)    3.323 / 1.971 / 1.422  3.824 / 2.273 / 1.620   3.623 / 2.104 / 1.479
   clk_cfg insertion, ss (ns)               3.106                  3.672                   3.656
   skew without offsets, ss / tt / ff (ns)  0.603 / 0.368 / 0.317  0.577 / 0.367 / 0.315   0.536 / 0.310 / 0.260
   ram offset, ss (plan 0.50)               0.448 to 0.719         0.414 to 0.528          0.442 to 0.547
   ram offset, tt (plan 0.35)               0.324 to 0.409         0.282 to 0.370          0.263 to 0.398
   ram offset, ff (plan 0.25)               0.231 to 0.296         0.202 to 0.279          0.194 to 0.301
   advance offset, ss (plan 0.80)           0.904 to 0.955         0.847 to 0.881          0.788 to 0.822
   advance offset, tt (plan 0.55)           0.552 to 0.588         0.532 to 0.556          0.502 to 0.526
   advance offset, ff (plan 0.40)           0.408 to 0.437         0.390 to 0.410          0.378 to 0.398
   SRAM output-hold margin, ss / tt / ff    0.483 / 0.357 / 0.220  0.623 / 0.407 / 0.247   0.571 / 0.373 / 0.220
   clock pins over 150 ps at tt (worst)     46 (0.266 ns)          35 (0.308 ns)           0 (0.118 ns)
   hold buffers inserted, func + shift      161 + 4                11 + 5                  33 + 4
   setup WNS at ss after repair (ns)        0.00                   -0.02                   -0.02
   tree stage, cts.tcl + offsets.tcl (s)    44 + 605               n/a                     62 + 497
   =======================================  =====================  ======================  =====================

Skew is within 0.55 ns at every corner, and both offset groups lie within
0.09 ns of their plan at ss, tt and ff.

Open
----

The clock report fails twice at ss, on insertion delay.
The latest clk_core register is ``halfband.rail[1].pre_sum[140]_reg`` at
3.623 ns.
The halfband tree's branch buffers carry it, as the clock path of a register
on the same branch shows (cts stage, ss, early, 3.81 ns late)::

     2    0.14    0.23    0.32    1.96 ^ clkbuf_0_halfband.gate.gated_clk/X (sky130_fd_sc_hd__buf_16)
     4    0.17    0.28    0.39    2.35 ^ clkbuf_1_1_0_halfband.gate.gated_clk/X (sky130_fd_sc_hd__buf_16)
    15    0.43    0.65    0.64    3.00 ^ clkbuf_3_6_0_halfband.gate.gated_clk/X (sky130_fd_sc_hd__buf_16)
    15    0.05    0.16    0.44    3.44 ^ clkbuf_leaf_3_halfband.gate.gated_clk/X (sky130_fd_sc_hd__buf_8)

On this placement the code of tree 3 gave 3.824 ns, with the farrow gate's
registers the latest, so the later insertion comes with the placement, and
this change takes 0.20 ns off it.
A twin for every branch buffer with 12 buffers or more below it (23 of
them) did not hold.
The parent buffer then drove 0.36 pF in place of 0.17 pF, and the latest
clk_core register at the end of ``flow/cts.tcl`` moved from 3.81 to 3.88 ns
(late), so the twins were taken out again.
The latest clk_cfg register (``axi_slave.ar_held_reg``, 3.656 ns) comes from
the clk_cfg balance.
Its cells reached 3.365 ns against a clk_core mean of 3.320 ns, and after
legalization the trim measured 3.537 ns, which the tuner cannot take back
since it only adds cells.
Why legalization cost 0.17 ns there was not looked into.
That register also sets the skew.

Setup at ss misses by 0.02 ns after repair on
``adaptation.u_lms_engine.u_multiplier.in_phase_term[30]_reg``, whose clock
arrives 0.30 ns before its launch register's.
The code of tree 3 missed by as much in the same multiplier on this
placement.
Global routing, detailed routing, extraction and the sign-off checks were not
run on this tree.
