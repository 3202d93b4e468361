Sixth pass: register copies and routed repair by placement estimates
====================================================================

This was ``make signoff RECORD=1`` in a clean clone of commit 479b669 with
eight threads and an empty build folder.
Before the sign-off step the clone was moved to commit 610bb89, whose
changes after 479b669 are the pending list, run records and the
specification, none of which a flow stage reads.
It carried, against the fifth pass, the register copies for the three
broadcast registers of the fourth pass (gain_csb1 per tap, epoch_load per
unit, the AXI write flag per use), routed repair that judges the nets it
adds by placement estimates, trunk nets routed without their rule in
routed repair, open nets routed again, and buffer names apart from their
nets.

.. table:: Stage times (sixth pass)

   ==========================  ========
   stage                       minutes
   ==========================  ========
   synthesis                   1.5
   floorplan and grid          0.3
   global placement            1.7
   placement                   11.5
   clock trees and offsets     4.5
   repair                      4.2
   global route and repair     8.9
   detailed route              19.6
   routed repair, round 1      9.3
   routed repair, round 2      9.2
   final stage and GDS         2.7
   ==========================  ========

Synthesis gave 86,913 cells.
Slew repair at placement inserted 14,582 buffers (6.4% of cell area), and
setup repair took the placed design from -6.75 ns (the Farrow's cube
products) to -0.07 ns; with ideal clocks the placed design read -0.12 ns at
ss.
After the trees and repair, on placement parasitics, setup at ss missed by
0.09 ns and hold met at ff (0.05 ns).

Routing
-------

Global routing ended without overflow after 13 extra iterations.
Setup at ss on its parasitics read -1.00 ns before and -1.04 ns after slew
repair, now in the Farrow's squares and the LMS engine's multipliers
(``farrow.cross_term[14]`` -1.04 ns, ``u_multiplier.quadrature_term[31]``
-0.87 ns), while the broadcast paths of the fourth pass no longer show
among the worst.
Detailed routing ended with no violation after 16 minutes and 65 antenna
nets.

.. table:: Repair on the routed database (sixth pass)

   ==========================  ============  ============
   figure                      round 1       round 2
   ==========================  ============  ============
   setup at ss, extracted      -0.28 ns      -0.34 ns
   hold at ff, extracted       -0.07 ns      0.04 ns
   repair's own estimate       -0.23 ns      -0.22 ns
   antenna nets on the routes  65            21
   diodes added                74            22
   nets routed again           719           148
   router violations after     0             0
   antenna nets after          21            11
   ==========================  ============  ============

Neither round stopped in the router, and no net was left open.

Final layout
------------

.. table:: Final stage (sixth pass, extracted)

   ===================  =========================================================
   figure               result
   ===================  =========================================================
   setup at ss          -0.20 ns, TNS -1.11 ns
   setup at ff          3.36 ns
   hold at ss / ff      0.28 / 0.04 ns
   routing              no violation
   cell area            5.47 mm2 with decap and fill, 92% of the rows
   ===================  =========================================================

The worst setup path at ss reads ``adaptation.u_cap_obs1.u_macro/dout0[7]``
from the falling edge, through 15 wire buffers (3.9 ns) from the south-east
corner to ``adaptation.u_lms_engine.obs_data[7]`` in the band north of the
gain row::

    adaptation.u_cap_obs1.u_macro/clk0 (fall)          9.35
    adaptation.u_cap_obs1.u_macro/dout0[7]             9.86
    wire12282 ... wire12250 (15 buffers)              13.91
    adaptation.u_lms_engine.obs_data[7]_reg/D         14.19
    slack (VIOLATED)                                  -0.20

The LMS engine's registers sit in the band north of the gain row around
x = 900 um, while cap_obs1 sits at x = 2,328 um in the south-east corner,
so its read crosses the die in the half cycle after the falling edge.

.. table:: Clock report, final layout (sixth pass, extracted at each corner)

   ===============================  ===========  ===========  ===========
   figure                           ss           tt           ff
   ===============================  ===========  ===========  ===========
   clk_core latest (ns)             3.608 MISS   2.021        1.352
   clk_cfg latest (ns)              3.716 MISS   2.127        1.412
   skew, clk_core and clk_cfg (ns)  0.835 MISS   0.489        0.332
   ram offset (ns)                  0.062-0.448  0.076-0.270  0.084-0.194
                                    MISS         MISS
   advance offset (ns)              0.714-0.763  0.433-0.466  0.312-0.338
   SRAM output-hold margin (ns)     0.769        0.497        0.309
   ===============================  ===========  ===========  ===========

The advance offset now meets its plan at every corner.
Insertion at ss is 0.17 ns later than on the fifth pass, and the clk_cfg
tree again ends latest and sets the skew at ss.
The smallest ram offset is that of gain0's clk0, whose pin faces the west
die edge.
Hold buffers are 0.21% of cell area.

Clock estimate against extraction
---------------------------------

After the run, the clock arrivals of the final database at ss were read
once with the placement estimate that the tree stage tunes with (met3 for
clock wires) and once with the final extraction:

.. table:: Clock arrivals at ss, final database of the sixth pass

   =================================  ========  =========  =========  =========
   clock wire estimate                clk_core  clk_cfg    advance    ram
                                      mean      minus      offset     offset,
                                      (ns)      clk_core   (ns)       least (ns)
   =================================  ========  =========  =========  =========
   met3 (0.215 fF/um), as tuned       3.449     0.233      0.779      0.348
   1.25 times met3's capacitance      3.765     0.044      0.867      0.323
   1.5 times met3's capacitance       4.079     -0.142     0.954      0.292
   extracted                          3.205     0.388      0.739      0.062
   =================================  ========  =========  =========  =========

The estimate makes the register tree 0.24 ns later than extracted, and
clk_cfg and gain0's clk0 earlier, so no single wire capacitance brings the
offsets and the clk_cfg balance to their extracted values, as a larger one
makes clk_core later still.
The clk_cfg gap is already in the tree stage's own figures: after its last
trim and legalization the means were 3.651 ns for clk_cfg and 3.441 ns for
clk_core, so that trim did not reach its target.
The balance and the offsets therefore need a trim that converges at the
tree stage and another on the routed database with its extraction (delay
cells resized in the repair stage), which is not yet in the flow.

Sign-off
--------

The sign-off step took 37 minutes, nearly all of it in the drc check
(2,221 s), and ended with::

    SIGNOFF OPEN tributary (not signed off): 26 passed; open: antenna, slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off checks left open (sixth pass)

   ==========  ==============================================================================
   check       result
   ==========  ==============================================================================
   slack       setup at ss -0.197 ns, 13 of 15,165 endpoints, 1.122 ns in all; tt 2.31 ns,
               ff 3.35 ns, hold 0.27 / 0.09 / 0.03 ns at ss / tt / ff, shift mode met
   electrical  192 pins over the 0.75 ns slew limit at ss, worst 0.951 ns at
               ``ram_leaf_buffer15887/A``; tt, ff and capacitance met
   antenna     11 nets over the met1 side-area ratio, worst 840 against 400 at
               ``output_stage.y_i[11]_reg/D``; each received a diode in round 2
   ==========  ==============================================================================

Every other check passed: drc (0 violations, density not checked), lvs (10
items, the SRAMs as black boxes), routing, clocks (clock pin slew 130 ps at
tt), power (152.3 mW, 66.9 mW of it the SRAMs' estimate), IR drop (0.56%),
gate-level simulation (24 items), equivalence, rtl (448 of 24,737 compare
points on random cycles), crossings, bench, coverage (98.8% of lines, 98.2%
of branches) and mutants (28 of 30 and 20 of 20).
The record check wrote the run's 17 main figures to runs/signoff.csv.
Of the project's own checks, the scan shift simulation (9 chains, 7,422
flip-flops, 2,454 cycles), the four-state reset simulation (10 outputs
known for 400 cycles), the floorplan check and the views passed, and the
clock report failed on the five misses above.

.. image:: sixth-pass.png
   :width: 600
   :alt: final layout of the sixth pass

The final layout: the capture SRAMs in the north row, the gain SRAMs in the
middle row, cap_obs1 in the south-east corner and the PLL keep-out in the
north-east corner, with the logic in the bands above and below the gain
row.
