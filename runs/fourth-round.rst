Fourth round of routed repair, and an advance tree trial
=========================================================

Both runs were made in a working build, not a clean clone, at commit
8403995 with the change to ``flow/route.mk`` and ``flow/eco.tcl`` that this
record lands. That build ran synthesis to the third round of routed repair
with eight threads; its figures after the third round equal the eighth
pass's (setup -0.03 ns at ss, TNS -0.04 ns, one antenna net, 13 slew pins at
0.77 ns on one net, five advance clock pins over the tree's limit).

Fourth round
------------

The eighth pass's final layout kept what the third round's own routes had
broken, and no round checked them. A fourth round now starts from the third
round's extraction, and the fourth is the last round (a buffer, not a diode,
beside each antenna pin). Run by hand on the third round's database
(``flow/eco_extract.tcl`` then ``flow/eco.tcl`` with the stage folder
``6_eco4``, then ``flow/final.tcl``), eight threads:

.. table:: Fourth round, working build

   ===============================  ===============  ===============
   figure                           after round 3    after round 4
   ===============================  ===============  ===============
   antenna nets on the routes       1                0
   router violations                0                0
   cells added or changed           n/a              15
   nets routed again                38               71
   setup at ss, extracted (final)   -0.03 ns         -0.02 ns
   hold at ss, ff (final)           0.23, 0.03 ns    0.46, 0.03 ns
   slew pins at ss (final)          13 at 0.77 ns    13 at 0.77 ns
   SRAM output capacitance at ss    1 over           none reported
   ===============================  ===============  ===============

The worst setup paths after the fourth round:

.. code-block:: text

   core_registers.table_addr[1]_reg  access_rdata[1]_reg  -0.02
   core_reset_sync.second_reg        farrow.acc[11]_reg   -0.02 (recovery)

The antenna net is gone and the SRAM output capacitance no longer shows in
the final stage's report. The slew net (``_128188_/A`` and its 12
global-route diodes) is unchanged after four rounds, so its cause is not the
last round's routes: the routed repair does not act on that net, and why is
not yet found. The five advance clock pins stay (FLW-0012 again). The
sign-off command was not run on this layout; its verdict on the fourth
round waits for the next full pass.

.. image:: fourth-round.png
   :width: 600
   :alt: final layout after the fourth round, working build

Advance tree with sink clustering (not merged)
----------------------------------------------

The advance group's tree was built with the same sink clustering as the
register trees (``-sink_clustering_enable -sink_clustering_size 15
-sink_clustering_max_diameter 60``), from the working build's placement with
four threads. The tree builder made the same tree as without it: an H-tree
of 13 buffers over three levels, fanout 5 to 12, 65 sinks, since its own
stop criterion is already 15 sinks. The change gains nothing and was not
kept; the slow leaf needs a split of its own (a second driver for part of
its sinks), which has not been tried.
