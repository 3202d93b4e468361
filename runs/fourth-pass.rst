Fourth pass: routed with the SRAM pin edges kept clear
=======================================================

This run carried placement trial D of the third-pass record through
detailed routing and repair on the routed database.
It ran in a clone of commit a5c24b7 whose synthesis, floorplan and power
grid folders were copied from the third pass, which make accepted as
unchanged; every later stage ran here, global placement to detailed route
with five threads and the rest with eight.
The repair stage on the routed database stopped in its incremental global
route (GRT-0232), and commit 0d953fd let that route allow congestion and
the detailed router judge it; the repair stage then ran again from the
same routed database.
A start of the final stage first began global placement again, because the
clone had been moved to commit 1ddee30, which changes a comment in the
global placement script.
It was stopped after 14 seconds, the script was set back to its a5c24b7
content and that stage's input stamp was rewritten to match, so that make
went on from the saved placement; the placement log of the stage was lost
in the restart.
The sign-off command did not run on this layout.

.. table:: Stage times (fourth pass)

   ==========================  ========
   stage                       minutes
   ==========================  ========
   global placement            1.8
   placement                   3.0
   clock trees and offsets     5.4
   repair                      2.2
   global route and repair     10.1
   detailed route              28.0
   ==========================  ========

Placement and trees
-------------------

Global placement held 104 address, mask and select drivers beside the SRAM
pins, and placement built the two reset trees (602 buffers).
With ideal clocks the placed design met setup at ss (WNS 0.00 ns).
After the trees and repair, on placement parasitics, setup at ss missed by
0.04 ns and hold met at ss (0.31 ns) and ff (0.05 ns), and the clock report
passed every target:

.. table:: Clock report, repair stage (placement parasitics) and routed database (extracted)

   ===============================  ==============  ==============  ==============  ==============
   figure                           repair, ss      routed, ss      routed, tt      routed, ff
   ===============================  ==============  ==============  ==============  ==============
   clk_core latest (ns)             3.396           3.278           1.864           1.245
   clk_cfg latest (ns)              3.296           3.309           1.911           1.272
   skew, clk_core and clk_cfg (ns)  0.498           0.620 (MISS)    0.376           0.257
   ram offset, least (ns)           0.383           0.156 (MISS)    0.104 (MISS)    0.088
   ram offset, most (ns)            0.580           0.540           0.343           0.230
   advance offset, least (ns)       0.710           0.581 (MISS)    0.351           0.251
   advance offset, most (ns)        0.760           0.649           0.395           0.280
   SRAM output-hold margin (ns)     0.692           0.715           0.518           0.345
   ===============================  ==============  ==============  ==============  ==============

The routed figures come from the clock report on the routed database
before repair, with each corner extracted by OpenRCX in a session of its own
(max, nom and min rules).

Insertion now meets 3.5 ns at ss on the extracted routed database.
Routing made the offset branches later against the register tree: the
advance group ends 0.15 to 0.22 ns short of its 0.80 ns plan at ss, and the
clk0 of gain0, whose pins face the die edge, only 0.16 ns early, and the
skew misses by 0.02 ns.

Routing
-------

Global routing ended without overflow after 17 extra iterations (met1
37.5%, met2 28.0%, met3 16.4%, met4 7.9%), slew repair on its parasitics
inserted 348 buffers for 1,057 slew violations, the incremental route
passed, and antenna repair went from 1,180 violations to 19.
Detailed routing ended with no violation after 28 minutes, with 115 antenna
violations left for the repair on the routed database.

With the routed database's extracted parasitics, setup at ss read far worse
than the repair stage's estimate, while hold met everywhere::

    setup at ss   clk_core -2.25   asynchronous 5.61   clk_cfg 6.14
    hold at ss    clk_core 0.39
    hold at ff    clk_core 0.06   asynchronous 0.08
    tns max -193.89

.. table:: Worst setup endpoint groups at ss, routed database before repair

   ================================================  ==========  =========
   endpoints                                         worst (ns)  failing
   ================================================  ==========  =========
   core_registers.access_rdata                       -2.25       32
   adaptation.u_lms_engine.obs_data                  -1.68       30
   farrow.low_square, high_square, cross_term        -1.51       26
   adaptation.capture_rdata                          -1.35       4
   adaptation.g_obs                                  -1.26       26
   core_registers.ratio, start_phase                 -1.16       48
   predistorter.tap[].held_gain                      -0.97       25
   ================================================  ==========  =========

The read data registers beside the SRAMs were not held there in this
placement (only the address, mask and select drivers were), so the read
from an SRAM to its register and the OR of the seven registers to
``access_rdata`` by the AXI slave both cross the die.
The gap between the repair stage's -0.04 ns and the routed -2.25 ns shows
that the wire model used before routing is far too optimistic for the
long nets of this die.

.. image:: fourth-pass.png
   :width: 600
   :alt: routed fourth pass before repair

The routed database before repair: the logic sits in two compact bands
above and below the gain row, leaving the west end of the middle band and
the area under the keep-out nearly empty, so the paths to the AXI pins on
the west edge and the reads from cap_obs1 in the south-east corner cross
the die.

Repair on the routed database
-----------------------------

The first repair round found 75 slew and 9 capacitance violations (49
cells resized, 8 buffers) and 302 setup endpoints.
Sizing alone, judged by its wire-load estimate of the changed nets, took
setup at ss from -2.25 to -0.91 ns and the failing endpoints from 302 to
12, and found no hold violation::

        0* |  0 |   0 |  0 | 0 |   0 | +0.0% | -2.247 | -85.7 | -192.5 | 302 | access_rdata\[2\]_reg/D
     final |  0 | 864 |  0 | 9 | 107 | +0.1% | -0.906 | -59.3 |   -3.5 |  12 | adaptation.u_lms_engine
    [WARNING RSZ-0062] Unable to repair all setup violations.

With the incremental global route allowed to congest (commit 0d953fd), the
931 changed cells' 2,957 nets were routed again and detailed routing
converged to no violation.
Antenna repair on the detailed routes then routed its diodes' nets
globally once more, and the detailed router refused the result::

    [ERROR DRT-0352] Input route guides are congested.
    detailed routing stopped: DRT-0352

So the run ended without a final database, GDS or sign-off verdict.
The antenna repair's own incremental route needs the same allowance as the
repair's, or the diodes must go in before that route.

Open after this run
-------------------

- The routed setup at ss (-2.25 ns before repair, about -0.9 ns estimated
  after sizing): the read data registers need holding beside their SRAMs,
  as commit 01fcd66 did before it was reverted, and the wire model before
  routing needs calibrating against the extracted parasitics.
- The clock offsets after routing: the advance group and gain0's ram branch
  come out later than placed, and the skew misses by 0.02 ns at ss.
- The antenna repair on the detailed routes (DRT-0352).
