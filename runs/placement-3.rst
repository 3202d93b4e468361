Placement 3: two-stage products and setup repair at placement
=============================================================

This run placed the RTL with two-stage products in the Farrow and the
predistorter and the reworked LMS step (synthesis of commit e272ba6's RTL,
88,995 cells), first with the flow as it stood and then with
``repair_timing -setup`` added after legalization in ``flow/place.tcl``,
restarting from the saved global placement.

Before the repair step the predistorter and the LMS step were clean and the
Farrow's cube register missed::

    clk_core                               -1.21
    wns max -1.21
    tns max -32.09

The failing path starts at the ``mu`` register, which drives the cube
multiplier and the per-rail copies through a chain of five slew buffers
(1.9 ns) that repair_design laid along the net, and then takes about 9 ns in
the 16 x 16 product.
repair_timing replaced such chains and sized up the drivers on the 69
failing endpoints in under a minute::

    [INFO RSZ-0059] Removed 24 buffers.
    [INFO RSZ-0040] Inserted 3 buffers.
    [INFO RSZ-0051] Resized 100 instances: 100 up, 0 up match, 0 down, 0 VT

After it, at ss_100C_1v60 with ideal clocks::

    clk_core                               -0.01
    wns max -0.01
    tns max -0.01
    hold at ff
    clk_chip                                0.03
    Design area 2747131 um^2 46% utilization.

.. table:: Before and after

   ===========================  ==========  ==========  ==========
   figure                       run 2       run 3,      run 3,
                                            before      after
                                            repair      repair
   ===========================  ==========  ==========  ==========
   WNS at ss (ns)               -2.56       -1.21       -0.01
   TNS at ss (ns)               -196.80     -32.09      -0.01
   worst hold at ff (ns)        0.02        0.03        0.03
   floorplan utilization        45.0%       45.0%       45.0%
   ===========================  ==========  ==========  ==========

The remaining -0.01 ns is the same cube path, which the planned advance
offset (the fraction register clocked 0.80 ns early at ss) is there to
relieve once the tree is built.
The floorplan and scan check passed with 0 misses (utilization 44.97% at the
end of the floorplan, die 3029.88 by 2019.92 um, nine chains), and the early
sign-off run on this database passed lock, sdc, constrained, exceptions and
the tap rule.

Open after this run: 180 pins exceed the SDC's 0.75 ns transition limit by
up to 0.08 ns (repaired after the tree, not yet run); hold is judged with
ideal clocks only; no clock tree, global route or congestion figure exists
yet.
The global placement took 39 minutes of the run's 47.
The layout picture of this run is ``placement-3.png``.
