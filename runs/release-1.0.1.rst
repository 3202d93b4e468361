Release 1.0.1: abstract with the PLL keep-out open
==================================================

Release 1.0.1 changes only the hand-off views and the notes of release 1.0.
The abstract of release 1.0 (``write_abstract_lef -bloat_occupied_layers``)
obstructed the whole outline on the wells, li1 and met1 to met5, so it
closed the PLL keep-out and covered every pin.
``flow/abstract.py`` now writes the obstructions as the die less the
keep-out square, found by the floorplan's own rule (a fifth of the die
width, checked against the database's placement blockage), and leaves a
strip along each edge open beside the pins: three minimum spacings at each
pin's sides, as deep as the pins.
Block wires of another net in that clearance stay obstructed, and those of
the pin's own net (vias at the pin's inner end, jogs beside it) join the pin's
port.
The views step then runs ``scripts/check_abstract.py`` on the written LEF.

The run was ``make signoff RECORD=1`` in a clean clone of commit b64ec13,
eight threads, from an empty build folder.
The flow to GDS took 136 minutes (19:09 to 21:25, 46 minutes of them in
routed repair), longer than the 115 minutes of the fourteenth pass because
ECO trials ran beside it; the sign-off step took 41 minutes.
``signoff run signoff/tributary.toml --release`` then ran on the same build,
from a checkout of b64ec13 in the project's usual place, since the clean
clone's folder had no lock to compare and its sign-off reported lock as not
applicable.


Abstract
--------

Three trials of the obstructions were routed in a chip of their own
(``make abstract-trial``: a die 203.32 um larger on every side, the block
placed from its LEF, a 560 um stand-in macro in the keep-out, nets from the
chip's edges to clk_core, chip_epoch (west), clk_obs (east), dac_i[0]
(south), scan_en (north), to the stand-in's input and from its output).

.. table:: Abstract trials (final database of release 1.0)

   ==============================================  ====================================================
   obstructions                                    router
   ==============================================  ====================================================
   release 1.0: whole outline, every layer         GRT-0116, global routing ends with congestion
   one spacing beside each pin                     DRT-0073, no access point for modulator/chip_epoch
   one spacing, 2 um beyond the pins' inner ends   DRT-0073, no access point for modulator/chip_epoch
   three spacings, 2 um beyond the inner ends      7 nets routed, 0 violations
   three spacings beside each pin (released)       7 nets routed, 0 violations, 0 antenna violations
   ==============================================  ====================================================

The router's pin access needs room beside a pin, not beyond it, so the
released abstract keeps three spacings at the pins' sides and stops the
clearance at the pins' own depth.
``place_macro`` refused the stand-in inside the block's outline (MPL-0041),
since a LEF outline is a rectangle, so the trial places both macros in the
database, and the integration notes say so.

The release run's own trial, on its views:

.. code-block:: text

   [INFO GRT-0014] Routed nets: 7
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   7 nets routed, 0 not
   [INFO GRT-0240] Net pll_clock detailed route wire length: 1027.36um
   [INFO GRT-0240] Net core_clock detailed route wire length: 202.84um

The abstract check of the views step, on the release run's database:

.. code-block:: text

   pass no obstruction or pin in the keep-out (0 found)
   pass no pin under an obstruction (0 found)
   pass every pin reaches the die edge (0 not)
   pass the database's 446 pin shapes are among the abstract's 699
   pass 1717820 cell shapes under an obstruction or pin of their layer (0 not)
   pass 2071411 wire shapes under an obstruction or pin of their layer (0 not)
   pass 408738 supply shapes under an obstruction or pin of their layer (0 not)
   pass 693 pin shapes under an obstruction or pin of their layer (0 not)
   info met2: nearest shape 2.845 um west of the keep-out, 0.380 um south of it
   abstract check passed

The same check on the abstract of release 1.0, written from the same
database, failed:

.. code-block:: text

   FAIL no obstruction or pin in the keep-out (8 found: nwell obstruction, pwell obstruction, li1 obstruction, met1 obstruction)
   FAIL no pin under an obstruction (693 found: chip_data_a on met3, chip_data_b on met3, chip_epoch on met3, chip_pilot_a on met3)
   abstract check FAILED: 2 items

In its first form the check also failed on the new abstract, on 32 wire
shapes beside the met3 and met2 pins (via pads 15 nm past a pin's side at
its inner end, and dac_i[0]'s route, which jogs 0.46 um sideways inside the
edge strip). That is why the pin's own wires in the clearance join its port.
The check reads cells by their outlines, vias by their metal shapes, and no
cut layer, which the abstract does not obstruct.


Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2433 s
   PASS  lvs          10 of 10 items passed, 1192 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tributary: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   every sign-off step passed

``signoff run signoff/tributary.toml --release`` on the same build gave
SIGNOFF PASS with 30 checks passed, lock (2 of 2) and record (20 of 20)
among them, and frozen, rebuilt, levels and faults not applicable; drc took
2,567 s and lvs 1,265 s in that run.

The project's checks on the final layout passed: scan shift (9 chains,
7,456 flip-flops, 2,466 cycles), four-state reset (10 outputs known for 400
cycles), the clock report (0 misses), the floorplan and scan check, and the
views with the abstract check.


Against the fourteenth pass
---------------------------

The flow inputs are those of release 1.0, and the build reproduced it.
The final database, DEF, both netlists and the SDC are byte for byte those
of a clean build of bc98595 with the same thread count, and the GDS and
SPEF differ only in their date records and date line.
Of the 106 figures in the sign-off's report, only the bench's simulation
time differs (4.72 s against 4.45 s).
The offset table is line for line that of doc/offsets.rst but for the
commit, and the pin table equals the earlier one in doc/pins.rst but for its
source line.

.. table:: Release 1.0.1 against the fourteenth pass (release 1.0)

   ================================================  =======================  =======================
   figure                                            fourteenth pass          release 1.0.1
   ================================================  =======================  =======================
   setup at ss, func                                 +0.005657 ns             +0.005657 ns
   setup at tt / ff, func                            +2.564 / +3.561 ns       +2.564 / +3.561 ns
   hold at ss / tt / ff, func                        +0.265 / +0.103 / +0.031  +0.265 / +0.103 / +0.031
   hold at ss / tt / ff, shift                       +0.285 / +0.103 / +0.031  +0.285 / +0.103 / +0.031
   synthesized cells                                 87,189                   87,189
   cell area                                         846,783 um2              846,783 um2
   wire length                                       4,225,383 um             4,225,383 um
   power (tt, workload)                              152.914 mW               152.914 mW
   clock report                                      0 misses                 0 misses
   bench, latency, throughput                        18/18, 30, 1.0           18/18, 30, 1.0
   sign-off                                          SIGNOFF PASS, 29 passed  SIGNOFF PASS, 28 passed
   ================================================  =======================  =======================

The one check fewer is lock, which the fourteenth pass ran from a checkout
beside the lock and this clean clone could not; the release run compared
it.
The layout picture is that of the fourteenth pass (runs/fourteenth-pass.png),
which this run's final stage wrote again byte for byte.
