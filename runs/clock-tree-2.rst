Clock tree 2: band trees, roots by the pin and balanced subtrees
=================================================================

This run took the placed database of a clean run of commit 48565ce through
the clock-tree and repair stages with four threads, first unchanged and then
with the changes below.
All figures are at ss_100C_1v60 with parasitics estimated from placement,
unless a corner is named.

Cause
-----

The unchanged tree put the latest clk_core register at 4.73 ns and spread
clk_core and clk_cfg over 1.00 ns.
The tree stage's path to the latest register (early delays) shows where the
time goes::

     2    0.507    0.764    0.663    0.711 ^ clk_core_port_buffer37185/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.013    0.072    0.558    1.268 ^ clkbuf_regs_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.191    0.302    0.392    1.661 ^ clkbuf_0_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.093    0.167    0.394    2.055 ^ clkbuf_1_0_0_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.099    0.174    0.344    2.398 ^ clkbuf_2_1_0_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.093    0.166    0.342    2.740 ^ clkbuf_3_2_0_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)
     4    0.358    0.547    0.580    3.320 ^ clkbuf_4_5_0_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)
    18    0.299    0.458    0.741    4.061 ^ clkbuf_6_20_0_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)
    12    0.047    0.106    0.411    4.472 ^ clkbuf_leaf_167_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)

The tree builder centres its H-tree on the middle of the sink region,
(1535, 800), in the channel between gain1 and gain2 halfway up the gain row.
The port buffer drove the whole 2.3 mm trunk to that point, and its 0.76 ns
slew cost the root buffer another 0.3 ns.
Below the port buffer came eight clkbuf_16 stages, most of them 0.34 to
0.41 ns, which is the cell's intrinsic delay at ss.
Worse, the H-tree's lower levels split regions whose middles fall inside the
gain row, so their buffers were legalized to the wrong side of it.
clkbuf_4_5_0 sat at (1103, 554) below the row and drove buffers above it
through 0.36 pF, which made the mapper table and its neighbours, about 500
registers, the latest in the block.

The skew had the same source.
Below each buffer that drives leaf buffers the registers spread by 0.03 ns
(median, 0.18 ns at most), but those 86 subtrees differed by up to 0.95 ns.
The ram branch had one buffer for each half of the die, each driving seven
SRAM clock pins through wires averaging 1.5 mm, so the pins spread by
0.38 ns and saw up to 1.58 ns of slew.
The offsets were tuned before legalization, which then moved the ram group
0.22 ns later::

    ram: 14 sinks, 3 delay cells, 3.709 ns against 3.784 ns
    after legalization: clk_core 4.206 ns, clk_cfg 4.391 ns, ram 3.931 ns, advance 3.520 ns

Fix
---

The tree stage (``flow/cts.tcl``) now splits clk_core's registers at the
middle of the gain row into a north band of 3,304 clock pins and a south
band of 1,963, and the tree builder gets one net for each band and one for
each gated clock.
Each band root and each clock gate's root is a buf_16 placed by the pin,
driving a trunk of its own to its band or gate, and the trunks get the
non-default rule ``clock_trunk`` (double width and spacing on met3 and met4).
A first try with one shared trunk to roots in the bands loaded the port
buffer with 0.59 pF and put 1.2 ns between it and the band roots.
The trees use buf_8, buf_12 and buf_16, which at ss are 0.05 to 0.09 ns
faster a stage than clkbuf_16 with rise and fall as close.

The offset stage (``flow/offsets.tcl``, ``flow/clock_offsets.tcl``) hangs
the advance branch and one ram root for each SRAM row on the port buffer,
all placed by the pin.
Each SRAM clock pin gets a buf_8 beside it and each row a buf_16 repeater in
its middle.
Then ``balance_tree`` puts a delay cell in front of the highest subtrees
that reach more than 0.5 ns before the latest register and can take the cell
without passing it (0.15 ns for the pins of a ram row), in three passes, each
legalized before the next is measured.
The groups are tuned at ss as before, with the delay cells behind each group
root, because a cell in front of a root takes 11 fF off the port buffer and
moved every band by 0.08 ns.
After legalization the groups are measured and trimmed once more.
The tuner now has clkdlybuf4s15 between clkdlybuf4s25 and clkbuf_1, and
keeps its last small cell when the overshoot is nearer the target than the
shortfall was.

Results
-------

The last run, after repair::

    clk_core  6734       3.730        <= 3.5  MISS    adaptation.capture_idle[3]_reg/CLK
    clk_core and clk_cfg  6784       3.243          3.730        0.487        <= 0.6  ok
    ram      14       0.50       0.376       0.643      0.143        +/- 0.2, <= 1.5  ok
    advance  65       0.80       0.767       0.814      0.033        +/- 0.2, <= 1.5  ok
    after legalization: clk_core 3.489 ns, clk_cfg 3.545 ns, ram 2.959 ns, advance 2.676 ns

.. table:: Before and after, parasitics estimated from placement

   =======================================  ========================  ========================
   figure                                   unchanged flow            this change
   =======================================  ========================  ========================
   clk_core insertion, ss / tt / ff (ns)    4.73 / 2.77 / 1.93        3.73 / 2.19 / 1.50
   clk_cfg insertion, ss (ns)               4.39                      3.58
   skew without offsets, ss / tt / ff (ns)  1.00 / 0.60 / 0.42        0.49 / 0.34 / 0.25
   ram offset, ss (plan 0.50)               0.14 to 0.51              0.38 to 0.64
   ram offset, tt (plan 0.35)               -0.02 to 0.31             0.22 to 0.39
   ram offset, ff (plan 0.25)               -0.07 to 0.23             0.15 to 0.28
   advance offset, ss (plan 0.80)           0.66 to 0.71              0.77 to 0.81
   advance offset, tt (plan 0.55)           0.41 to 0.44              0.46 to 0.50
   advance offset, ff (plan 0.40)           0.31 to 0.33              0.32 to 0.34
   SRAM output-hold margin, ss / tt / ff    0.61 / 0.45 / 0.23        0.60 / 0.45 / 0.29
   hold buffers inserted, func + shift      58 + 4                    33 + 4
   hold cells in all, area                  165, 1,632 um2 (0.22%)    136, 1,341 um2 (0.18%)
   setup WNS at ss after repair (ns)        0.00                      0.00
   hold WNS at ff, func / shift (ns)        0.05 / 0.05               0.05 / 0.05
   tree stage, cts.tcl + offsets.tcl (s)    50 + 271                  47 + 510
   repair, repair.tcl + shift_hold.tcl (s)  109 + 45                  103 + 51
   =======================================  ========================  ========================

Three tries on the way did not stand.
Band roots in the bands, fed by one shared trunk, gave 4.38 ns and 1.54 ns of
skew, and a single ram tree with a buffer at each pin was 0.4 ns too late
for the ram offset.
With the delay cells in front of the group roots, every group moved late by
0.08 ns at the final legalization and the ram group missed at ss (0.24 to
0.53 ns).

Open
----

The insertion delay still misses the limit by 0.23 ns at ss, and clk_cfg,
balanced to the clk_core mean, by 0.08 ns.
The roots by the pin reach 0.90 ns, and the first tree buffer in the middle
of each band 1.47 ns (north, 1.6 mm of trunk) and 1.77 ns (south, 2.7 mm),
which leaves 2.1 to 2.3 ns for the six stages of each band tree.
The trunks cost about 0.27 ns a millimetre at ss here.
A clk_core pin in the north-row channel beside cap_tx1 (x about 1,520 um)
would shorten both trunks by about 0.85 mm, worth about 0.23 ns, which
covers the miss but leaves no margin.
The pin sits beside the PLL keep-out by the integration plan, so a move is
for the chip team to weigh.
The tree builder offers no inverter trees, which would halve the stage delay.

The clock nets still have 21 pins over the SDC's 0.75 ns slew limit.
The ram leaf inputs and row repeaters see 1.08 ns (the SRAM pins saw up to
1.58 ns before), and the far ends of the south, gate and ram trunks 0.76 to
0.96 ns.
The gain row's ram root ended 0.14 ns early, since no delay cell fits a
step that small at ss.
The offset stage takes twice as long, mostly for the legalization passes.

Global routing of this result (``flow/route.tcl`` with six threads, 19
minutes) took the ``clock_trunk`` rule without overflow (met1 37.7%, met2
28.4%, met3 17.5%, met4 7.4% of the tracks), and its repair fixed 979 slew
and 71 capacitance violations with 355 buffers and left five antenna
violations.
With the global route's parasitics, against the second pass at the same
point::

    setup at ss   clk_core -2.34 (-2.41)   asynchronous -1.67 (-1.51)   clk_cfg -1.05 (-0.75)
    hold at ss    clk_core  0.28 (-0.31)
    hold at ff    clk_core  0.03 (-0.23)   clk_obs 0.03 (-0.08)

Detailed routing, extraction, the clock report on extracted parasitics and
the sign-off checks were not run on this tree.
The offsets are tuned at ss only, and meet their tt and ff plans here
because the delay cells scale with the tree.
