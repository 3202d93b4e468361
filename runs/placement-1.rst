Placement 1: first placed timing
================================

The first complete RTL was taken through ``make place`` (synthesis,
floorplan, power grid, timing-driven global placement, scan stitching,
repair_design and detailed placement) with ideal clocks, 5% derates and
0.37 ns setup uncertainty at ss_100C_1v60.

::

    setup at ss
    clk_core                               -3.35
    wns max -3.35
    tns max -385.97
    hold at ff
    clk_core                                0.17
    Design area 2675498 um^2 46% utilization.

Worst slack and failing endpoints by unit, from the placed database:

.. table:: Failing endpoints at ss

   ============  ===========  ========
   unit          worst (ns)   failing
   ============  ===========  ========
   farrow        -3.35        127
   adaptation    -2.04        86
   predistorter  -1.88        120
   ============  ===========  ========

The Farrow's nested form put a 20 x 16 product and an add in each of three
stages in series, and the fraction register drove both rails through a chain
of eight buffers (3 ns) that repair_design built along the spread-out
multiplier.
The predistorter's four 16 x 14 products were one stage per tap.
In the LMS engine the shift register drove about 100 loads into a rounding
add, a variable shift and a clamp in one stage.

Fixes, each in the RTL: the Farrow was rewritten in power form, with the
square of the fraction formed beside the accumulator and the cube beside F1,
so the three products run side by side and the Farrow needs five stages
instead of six; the predistorter got that stage back for its products (D5
and D6), so the epoch latency is unchanged (28 to the mark, 30 to the first
non-zero sample); the LMS rounding term moved into the carry-in of the gain
adder and the shift became one-hot selects taken at pass start.
The model, the specification and the vectors were updated with them.

Not checked in this run: clock trees (ideal clocks), routing, hold with a
real tree.
