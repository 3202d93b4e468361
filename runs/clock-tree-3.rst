Clock tree 3: regions, inverter pairs and a second port buffer
===============================================================

This run took the placement of the current floorplan (``make place`` with four
threads, rows 2 um short of the PLL keep-out) through the tree and repair
stages at commit b5186c5 with four threads, and ran ``make clock-report`` on
the repair stage.
The trials on the way ran the tree stage alone on the placement of commit
fa5c43c, which differs only in those rows.
All figures use parasitics estimated from placement.

Cause
-----

Tree 2's path to its latest register at the tree stage shows where the time
went (ss, early delays)::

     9    0.106    0.183    0.294    0.368 ^ clk_core_port_buffer37185/X (sky130_fd_sc_hd__buf_16)
     1    0.588    0.886    0.725    1.058 ^ clk_core_south_root/X (sky130_fd_sc_hd__buf_16)
     2    0.106    0.190    0.621    1.679 ^ clkbuf_0_clk_core_south/X (sky130_fd_sc_hd__buf_16)
     2    0.112    0.191    0.315    1.994 ^ clkbuf_1_0_0_clk_core_south/X (sky130_fd_sc_hd__buf_16)
     4    0.177    0.284    0.377    2.372 ^ clkbuf_2_1_0_clk_core_south/X (sky130_fd_sc_hd__buf_16)
    16    0.488    0.739    0.703    3.075 ^ clkbuf_4_6_0_clk_core_south/X (sky130_fd_sc_hd__buf_16)
     5    0.052    0.150    0.477    3.552 ^ clkbuf_leaf_135_clk_core_south/X (sky130_fd_sc_hd__buf_8)

The 2.7 mm south trunk left a 0.89 ns edge, which cost the tree root
0.62 ns, about twice its delay with a sharp input.
The tree builder clustered the sinks by ten over 50 um, which gave 332 leaf
buffers in the north band and a path depth of six below each band root.
Repeaters on the trunk were not tried, since by the Liberty tables a buf_16
stage costs about 0.3 ns at ss before any load, about what the slow edge
costs the stage after it.
clkinv_16 is the cheaper stage, 0.37 ns against 0.56 ns for buf_16 into
0.3 pF with a 0.3 ns input, and takes a slow input edge better.

Fix
---

``flow/cts.tcl`` splits each band at x = 1,200 um into a far west and a near
east region, four trees in all.
The far regions and the three gate trunks are driven by a clkinv_16 by the
pin and ended by a second clkinv_16 (the tree builder's root buffer at the far
end of a region trunk, and an inverter beside each gate, placed after the
builder has moved the gate).
The sinks are clustered by 15 over 60 um.
Clusters of 30 over 100 um gave the same insertion delay within 0.02 ns but
left 4,743 clock pins over 150 ps at tt.
In ``flow/offsets.tcl`` the ram row roots and repeaters are inverter pairs as
well.

Two steps did not hold at first.
With eleven roots on one port buffer it drove 0.39 pF with a 0.59 ns edge,
and the offset stage of commit d8b85eb then put the latest register at
3.56 ns at ss, against 3.31 ns at its tree stage.
The near regions, the advance root and the ram roots now hang on a second
buf_16 by the pin (``clk_core_near_buffer``), and the balancing starts from
the port net.
A balance cell in front of a clkinv_16 drives 38 fF in place of the 13 fF in
its table and came out up to 0.26 ns slower, so one whole region passed the
latest register and the next passes padded the rest up to it.
``balance_tree`` in ``flow/clock_offsets.tcl`` now puts no cell in front of
an inverter, and the tree walk follows inverters.

Results
-------

.. table:: Before and after, clock report after repair

   =======================================  =============================  =============================
   figure                                   clock tree 2 (fa5c43c)         this run (b5186c5)
   =======================================  =============================  =============================
   clk_core insertion, ss / tt / ff (ns)    3.730 / 2.188 / 1.502          3.323 / 1.971 / 1.422
   clk_cfg insertion, ss (ns)               3.576                          3.106
   skew without offsets, ss / tt / ff (ns)  0.487 / 0.339 / 0.249          0.603 / 0.368 / 0.317
   ram offset, ss (plan 0.50)               0.376 to 0.643                 0.448 to 0.719
   ram offset, tt (plan 0.35)               0.217 to 0.390                 0.324 to 0.409
   ram offset, ff (plan 0.25)               0.149 to 0.282                 0.231 to 0.296
   advance offset, ss (plan 0.80)           0.767 to 0.814                 0.904 to 0.955
   advance offset, tt (plan 0.55)           0.464 to 0.497                 0.552 to 0.588
   advance offset, ff (plan 0.40)           0.315 to 0.341                 0.408 to 0.437
   SRAM output-hold margin, ss / tt / ff    0.599 / 0.450 / 0.294          0.483 / 0.357 / 0.220
   clock pins over 150 ps at tt (worst)     54 (0.306 ns)                  46 (0.266 ns)
   hold buffers inserted, func + shift      33 + 4                         161 + 4
   hold cells in all, area                  136, 1,341 um2 (0.18%)         165, 1,629 um2 (0.22%)
   setup WNS at ss after repair (ns)        0.00                           0.00
   hold WNS at ff, func / shift (ns)        0.05 / 0.05                    0.04 / 0.04
   tree stage, cts.tcl + offsets.tcl (s)    43 + 443                       44 + 605
   =======================================  =============================  =============================

The clock-pin slew at tt is not in the clock report.
It was read with the typical Liberty on the same database, with a session of
its own that takes the worse of rise and fall at every register clock pin.

Open
----

The insertion delay meets its limit with 0.18 ns to spare and the 3.35 ns
aim at this stage by 0.03 ns, which will not survive routing.
The halfband gate's branch is the latest (port 0.12 ns, port buffer 0.40 ns,
its trunk 0.51 ns, then the gate and four tree stages), and its tree has a
level with a fanout of two.
The clk_core pin was not moved, and the move along the north edge was not
evaluated.

The clock report fails twice at ss.
The skew misses by 3 ps (0.603 ns), from the east regions' earliest registers
against the halfband tree.
The gain row's SRAMs arrive 0.72 ns early against a 0.50 ns plan, since
every delay cell in front of the row's repeater inverter overshot by more
than the 0.21 ns shortfall and the tuner kept none.
A delay cell that is close to 0.2 ns into a 38 fF input, or a buffered
repeater for that row alone, would be the next step.
The advance offset reads 0.90 to 0.96 ns at ss, within its tolerance, where
the tuner kept no delay cell either.

Hold repair inserted 161 buffers in func mode against 33 for tree 2, and the
SRAM output-hold margins fell by 0.07 to 0.12 ns, all still positive.
The 46 clock pins over 150 ps at tt hang on upper tree buffers and on the
mapper gate's tree, which has no leaf buffers.
Global routing, detailed routing, extraction and the sign-off checks were not
run on this tree.
