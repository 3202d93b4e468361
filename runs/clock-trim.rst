Clock trim after legalization
=============================

On the sixth pass, the tree stage tuned the clk_cfg tree to the clk_core
mean (3.479 ns against 3.441 ns at ss on placement parasitics), and the
legalization after it moved the three delay cells in front of the clk_cfg
port buffer so that the clk_cfg mean ended at 3.651 ns.
The trim that followed could only add cells, so it left that group 0.21 ns
late, and the final layout carried the gap into its skew at ss (0.835 ns,
clk_cfg latest at 3.716 ns).

Commit 1316708 trims up to three times after legalization, and a group
that legalization made late first loses the delay cell in front of its
driver before the trim tunes it again.

The trial ran the tree stage (cts.tcl and offsets.tcl with six threads) on
the sixth pass's placed database.
Each trim found the clk_cfg group late after legalization, replaced one
delay cell and reached 3.438 ns against 3.441 ns before the next
legalization moved it again:

.. table:: Tree stage at ss, placement parasitics

   ===============================  ==============  ==============
   figure                           sixth pass      trim trial
   ===============================  ==============  ==============
   clk_core mean (ns)               3.441           3.441
   clk_cfg mean (ns)                3.651           3.497
   clk_cfg minus clk_core (ns)      0.210           0.056
   ram mean (ns)                    2.957           2.957
   advance mean (ns)                2.618           2.618
   ===============================  ==============  ==============

The gap fell by 0.15 ns, but the loop did not converge: the third trim
still found the group 0.056 ns late, because legalization moves the new
delay cell each time.
The trial was judged at the tree stage only, with no routed pass, so its
effect on the extracted skew is not measured.
