First synthesis and the tap count
=================================

The first synthesis of the complete RTL was run by ``make synth`` (Yosys,
``flow/synth.tcl``, mapped to sky130hd at ss_100C_1v60 with delay-oriented
ABC mapping and Kogge-Stone adders).
The same script was run again with ``DPD_TAPS`` set to 2 and 4 on the same
RTL to obtain the cost of a tap.

.. table:: Cells after synthesis

   ========  ======  ====================  ======================
   DPD_TAPS  cells   standard-cell area    macros
   ========  ======  ====================  ======================
   2         76,516  0.20 mm2 less than 3  6
   3         82,902  0.53 mm2              7 (1.99 mm2)
   4         88,664  0.33 mm2 more than 3  8
   ========  ======  ====================  ======================

The tool's own lines for three taps::

    82902 2.52E+06 cells
       7 1.99E+06   sky130_sram_2kbyte_1rw1r_32x512_8
   Chip area for module '\tributary': 2516717.785200

A tap costs about 6,100 cells, against the plan's 3,600, and the whole design
is about 2.2 times the planned 38,000 cells at every tap count.
The standard-cell area of 0.53 mm2 is within 6% of the 0.50 mm2 that the plan
sized the die for, so the count is high because the mapping uses many small
cells (7,254 two-input XOR gates in the multipliers and adders alone), not
because the logic is larger than planned.

The sizing rule of the plan sets ``DPD_TAPS`` to the value nearest 38,000
cells, which on these figures is 2.
No tap count brings the design near 38,000 cells, however, and two taps would
still be twice the plan while giving up the seventh SRAM macro that the
requirements name.
``DPD_TAPS`` therefore stays at 3, the floorplan keeps its seven macros, and
the cell count stands as an open item against the requirements' figure of
about 38,000 cells (and above the 76,000 that the limits note as twice the
plan); the sign-off's size check, which allows 1.5 times the limits' figure,
passes.

Unit counts, each synthesized alone with the same steps (the flat run
merges and renames logic, so its total is not the sum):

.. table:: Cells by unit, synthesized alone

   ====================  ======  ==================
   unit                  cells   plan's estimate
   ====================  ======  ==================
   mapper, phase table   2,900   4,000
   halfband              10,100  5,000
   Farrow                13,900  8,000
   predistorter          14,100  12,500
   adaptation            17,400  7,100
   ====================  ======  ==================
