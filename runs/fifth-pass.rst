Fifth pass: calibrated wire estimate and diodes on the routed wires
===================================================================

This was ``make signoff RECORD=1`` in a clean clone of commit 00b7ee8 with
eight threads.
It carried two changes against the fourth pass: the wire estimate before
routing calibrated on the fourth pass's extraction, and antenna repair on the
routed database by a diode beside each violating pin, routed with the other
nets that the repair stage changes.
The second round of repair on the routed database stopped in detailed
routing (DRT-0206), so make ended there.
That round was finished from its saved database in a session of its own with
the repair-stage scripts of commit ad6b395, and ``make signoff THREADS=6`` in
the same clone then ran the final stage, the stream-out and every sign-off
step on it.
The run is a development pass, not a release run.

Wire estimate
-------------

On the fourth pass's routed database, the placement estimate of the 357
endpoints within 0.3 ns of failing at ss was compared with their extracted
slack for several wire models:

.. table:: Placement estimate against extraction, fourth pass's routed database

   ======================================  ===========================  ==========
   signal wire model                       estimate minus extracted     std. dev.
   ======================================  ===========================  ==========
   met2 (0.136 fF/um, 0.89 ohm/um)         1.31 ns                      0.52 ns
   0.184 fF/um                             0.47 ns                      0.40 ns
   0.204 fF/um                             0.11 ns                      0.37 ns
   0.204 fF/um, 0.54 ohm/um                0.13 ns                      0.38 ns
   0.238 fF/um                             -0.48 ns                     0.38 ns
   ======================================  ===========================  ==========

The extracted capacitance of a sample of 2,530 nets was 1.06 times the
estimate below 20 um, 1.36 times at 100 to 300 um and 1.6 times at 300 to
1,000 um (detours and coupling).
Commit 00b7ee8 estimates signal wires at 0.204 fF/um with met2's resistance.

Stages
------

.. table:: Stage times (fifth pass)

   ==========================  ========
   stage                       minutes
   ==========================  ========
   synthesis                   1.4
   global placement            1.9
   placement                   7.6
   clock trees and offsets     5.1
   repair                      3.5
   global route and repair     7.2
   detailed route              19.0
   routed repair, round 1      8.4
   ==========================  ========

With the calibrated estimate, slew repair at placement inserted 14,210
buffers (6.3% of cell area) for 10,233 slew and 1,229 capacitance
violations, and setup repair took the placed design from -4.69 ns to
-0.03 ns at ss, which is why placement took 7.6 minutes against 3.0 on the
fourth pass.
After the trees and repair, on placement parasitics, setup at ss missed by
0.05 ns and hold met at ss (0.35 ns) and ff (0.04 ns).

Global routing ended without overflow after 13 extra iterations.
On its parasitics setup at ss read -0.77 ns before and -0.84 ns after the
slew repair on the routes, against -2.08 and -2.06 ns on the fourth pass.
Detailed routing ended with no violation after five iterations and 59
antenna nets.

Repair on the routed database
-----------------------------

Round 1 read setup at ss of -0.59 ns on the extraction (62 endpoints, the
worst at ``predistorter.tap[0].held_gain[2]``), put 65 diodes on the 59
antenna nets, and its own estimate ended at -0.02 ns.
Its detailed route passed with no violation and left 15 antenna nets.

Round 2 read -2.91 ns at ss and a slew of 4.07 ns on the extraction of round
1's result: slew repair in round 1 had judged the nets it added by a
wire-load model (EST-0027), and a buf_12 that it added drove 1,000 um.
The round added 15 diodes and took its estimate to -0.27 ns, but its
detailed route stopped with DRT-0206 after three iterations:

::

    Error: clk_core_north_east 1 pin not visited #guides = 23
    Error: clk_core_farrow_gate 2 pin not visited #guides = 26
    Error: net15312 2 pin not visited #guides = 92
    [ERROR DRT-0206] checkConnectivity error.

Every net that the router left open was a clock trunk with the
``clock_trunk`` rule (the region and gate trunks and the wire buffers on the
south-west trunk), ripped up beside repaired cells.
New global routes for those nets alone did not hold: the next attempt left
two other trunk nets open.
With the trunk rule taken off every net before routing, the attempt after
that routed with no violation and 9 antenna nets.
Commit ad6b395 does both in the repair stage.

Final layout
------------

.. table:: Final stage (fifth pass, extracted)

   ===================  =========================================================
   figure               result
   ===================  =========================================================
   setup at ss          -1.97 ns, 14 endpoints, TNS -7.64 ns (``u_cap_obs1`` to ``obs_data[27]``)
   setup at ff          2.96 ns
   hold at ss / ff      0.34 / 0.03 ns
   slew at ss           194 pins over 0.75 ns, worst 2.97 ns at ``wire12495/A``
   routing              no violation
   cell area            5.47 mm2 with decap and fill, 92% of the rows
   ===================  =========================================================

The setup miss and most slew misses sit on two nets from round 2's slew
repair: a clkbuf_1 driving 800 um to ``wire12495`` and another to
``wire12560``, judged again by the wire-load model.
Commit 479b669 estimates the nets that repair adds from their placement,
under the extracted parasitics.
Round 1 repeated with it from this pass's routed database gave, extracted
at ss, setup -0.27 ns (TNS -3.55 ns), worst slew 0.90 ns, no router
violation and 16 antenna nets.

.. table:: Clock report, final layout (fifth pass, extracted at each corner)

   ===============================  ===========  ===========  ===========
   figure                           ss           tt           ff
   ===============================  ===========  ===========  ===========
   clk_core latest (ns)             3.443        1.992        1.354
   clk_cfg latest (ns)              3.652 MISS   2.091        1.391
   skew, clk_core and clk_cfg (ns)  0.924 MISS   0.553        0.371
   ram offset (ns)                  0.212-0.498  0.141-0.346  0.120-0.235
                                    MISS         MISS
   advance offset (ns)              0.595-0.658  0.362-0.403  0.268-0.297
                                    MISS
   SRAM output-hold margin (ns)     0.608        0.440        0.277
   ===============================  ===========  ===========  ===========

The clk_cfg tree ends 0.2 ns later than clk_core's, at
``axi_slave.write_issued_reg``, and sets the skew; the advance group misses
its plan at ss by 5 ps.
Hold buffers are 0.19% of cell area.

The final netlist did not compile for the four-state reset simulation or
the sign-off's gate-level simulation: four ram leaf buffers and the three
gate-end inverters had the names of their nets
(``Cannot add cell `\clk_core_farrow_gate_end' because a signal with the
same name was already created``).
Commit 64cb875 names those buffers apart from their nets.
The scan shift simulation passed (9 chains, 7,412 flip-flops, 2,452 shift
cycles) and so did the floorplan check.

The sign-off command (``signoff run signoff/tributary.toml``, 00b7ee8's
configuration and pending list) ended with SIGNOFF FAIL: 17 checks passed,
drc (32 minutes) and lvs among them.
The netlist checks (rtl, structure, crossings, equiv, gatesim, power, ir)
stopped on the name clash above.
Clock pin slew and routing passed, so their pending rows failed as stale and
were removed.
Slack, electrical and antenna stayed open with the figures above, and the
record check failed against the second pass's figures, as a run without
``RECORD=1`` does.

.. image:: fifth-pass.png
   :width: 600
   :alt: final layout of the fifth pass

The final layout: placement and routing look much like the fourth pass's,
with the logic in the two bands above and below the gain row.
