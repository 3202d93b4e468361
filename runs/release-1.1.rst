Release 1.1: DAC word format select as an ECO on release 1.0.1
==============================================================

Release 1.1 adds CONTROL bit 2, OFFSET_BINARY, its epoch-load copy, the
output stage's copy of the format in use and STATUS bit 14, FORMAT
(interface reference, section "DAC word format").
It is made as an ECO on the routed database of release 1.0.1: the frozen
design is unchanged, ``eco/`` holds the RTL, model and bench patches, and
``eco/flow.mk`` turns the 1.0.1 final database into the ECO's.

This record is of an unfinished release run: release 1.1 is not signed
off.
The run was ``make signoff RECORD=1`` in a clean clone of commit 395db29,
eight threads, from an empty build folder, started at 00:32.
It built release 1.0.1's database (flow to GDS 00:32 to 04:21) and the ECO
(04:21 to 05:19), whose final layout had one antenna violation (below),
and its recipe started the 1.0.1 sign-off script at 05:19.
The recipe's shell was then held stopped so that it would not start the
ECO's sign-off on that layout.
The antenna stage came in commit a884501, which the clone took with
``git pull``; ``make eco-final`` then ran the new stage and the final stage
on the same build (05:38 to 06:00).
No stage before it was redone: their inputs' content had not changed.
The recipe's second command,
``RECORD=1 eco/run_signoff.sh build/flow build/eco build/signoff/eco-steps``,
was started by hand at 06:00 beside the 1.0.1 sign-off.
Started outside make, it lacked make's exported variables, and its clock
report step failed at once on them (``MISS SRAM_LIB is not set``, ``MISS
SDC is not set``, ``MISS FLOW_DIR is not set``, no Liberty file for ss and
ff).

At 06:51 every process of the session's shell was ended, among them the
1.0.1 sign-off in its drc check, the ECO's sign-off, a record run of the
ECO configuration and the clock report started again under make.
What had finished by then is given below as it stands; what had not is
listed as not run.
After that, the ECO configuration was run again on the same build from a
checkout of a884501 beside the lock, split in two: every check but drc
with ``--record``, and drc alone; and the ECO's clock report and views were
made under make in the clone.

The machine of this run was a new one (Debian 13, OpenROAD 26Q2, Yosys
0.69, KLayout 0.30.8), and its stages ran about 1.5 to 2 times longer
than on the machine of release 1.0.1 (placement 1,427 s, detailed routing
2,539 s); the layout picture of the 1.0.1 build is byte for byte that of
the fourteenth pass, and the figures of the release run on it equal
runs/signoff.csv.


The change
----------

``eco/compare.py`` compares the released and the patched synthesized
netlists register by register:

.. code-block:: text

   22195 inputs of registers, clock gates, macros and output ports compared, 4 differ
   changed	access_rdata[14]_reg	D
   changed	access_rdata[2]_reg	D
   changed	dac_i[13]_reg	D
   changed	dac_q[13]_reg	D
   added	core_registers.control[2]_reg	sky130_fd_sc_hd__dfrtp_1
   added	core_registers.format_reg	sky130_fd_sc_hd__dfrtp_1
   added	core_registers.offset_binary_reg	sky130_fd_sc_hd__dfrtp_1

The patched synthesis has 87,086 cells (release 87,189: ABC maps the
changed logic anew, and the cones that the ECO copies are small).
``eco/patch.py`` copies the fan-in cones of the four changed and three new
registers into the 1.0.1 database: 36 cells (the three new flip-flops as
sdfrtp_1 scan flip-flops and 33 gates) on 121 nets, and removes the 46
cells of the old cones that are left without a load (the list is the
``except`` list of the sign-off configuration).
Each new flip-flop takes its clock from the leaf of the nearest plain
clk_core register (no scheduled-offset branch) and goes into the clk_core
scan chain where it adds the least wire:

.. code-block:: text

   core_registers.control[2]_reg: clock clknet_leaf_181_clk_core_north_west, from a register 81.2 um away
   core_registers.format_reg: clock clknet_leaf_94_clk_core_south_west, from a register 16.2 um away
   core_registers.offset_binary_reg: clock clknet_leaf_67_clk_core_south_west, from a register 50.5 um away
   core_registers.control[2]_reg: scan chain 3 between adaptation.gain_din0\[30\]_reg and adaptation.gain_din0\[13\]_reg, 154.2 um more wire
   core_registers.format_reg: scan chain 2 between predistorter.tap\[1\].partial_qq\[6\]_reg and predistorter.tap\[1\].partial_qq\[48\]_reg, 19.5 um more wire
   core_registers.offset_binary_reg: scan chain 3 between predistorter.tap\[0\].gain_q\[13\]_reg and mapper.table_flops.entry\[71\]_reg, 90.1 um more wire


Stages
------

.. table:: ECO stages (clean clone, eight threads)

   ==========  =======  ==============================================================================
   stage       time     result
   ==========  =======  ==============================================================================
   synthesis   192 s    87,086 cells
   patch       308 s    4 registers changed, 3 added; 36 cells added, 46 removed, 121 nets changed
   placement   88 s     36 cells placed with every other cell locked; 3,402 decap and fill cells out
   route       794 s    121 nets and the 10 clock trunks routed again; 0 router, 4 antenna violations
   repair      1,727 s  4 diodes; 51 buffers in 34 nets, 24 cells resized, 2 released cells sized back
   antenna     855 s    1 diode (net18024), its net and the trunks routed again; 0 router, 0 antenna
   final       298 s    extraction, reports, layout picture and GDS
   ==========  =======  ==============================================================================

Routed, before repair, the new cones missed setup at ss by up to 2.11 ns
(``access_rdata[14]_reg/D``) with a 5.34 ns slew at ``eco_157306/A``: the
patch places the copied gates at their fan-in's centre and gives them the
synthesized drive strengths, which are sized for the patched netlist's own
placement.
Repair on the extracted parasitics (func, then shift for the scan paths)
left no setup or hold miss:

.. code-block:: text

   [INFO RSZ-0034] Found 37 slew violations.
   [INFO RSZ-0036] Found 6 capacitance violations.
   [INFO RSZ-0039] Resized 24 instances.
   [INFO RSZ-0038] Inserted 51 buffers in 34 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   _136431_ back to sky130_fd_sc_hd__nor2_1, since sky130_fd_sc_hd__nor2_2 does not fit at its place
   _136639_ back to sky130_fd_sc_hd__inv_1, since sky130_fd_sc_hd__inv_2 does not fit at its place
   released cells sized back: 2

The picture marks the ECO's cells on the final layout: new flip-flops
red, cone gates magenta, repair buffers blue, antenna diodes cyan,
released cells that repair resized orange, removed cells as grey dots.
The cones sit in the west halves of the two logic bands, where the core
registers and the output stage are.

.. image:: release-1.1.png
   :width: 100%


What failed on the way
----------------------

In this run, the ECO's final layout of commit 395db29 broke the antenna
rule on one net, which the repair stage's buffers had made and its last
incremental route had routed.
The flow's check after that route counted it (``antenna violations 1``),
and a sign-off run of the ECO configuration with ``--only
antenna,frozen,goals`` on that layout failed on it:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 397 s
           fail nets: 1 nets break an antenna rule: net18024 on met2 at wire18033/A (ratio 1020.54, at most 400.00)
   PASS  frozen       6 of 6 items passed, 456 s
           note: placement: frozen.except allows 46 changes
           note: clock_tree: frozen.except allows 3 changes

(goals reported errors in that run only because ``--only`` left out the
checks that measure its other figures.)
The antenna stage (``eco/antenna.tcl``) now puts a diode beside each pin
that check_antennas reports, legalizes it with every other cell locked,
routes its net again, and repeats while a violation is left, at most three
rounds; here one round cleared it.

An earlier trial of the ECO on the 1.0.1 database, on the machine of
release 1.0.1, failed ``frozen`` on two released cells that repair had
sized up and detailed placement had then moved (``_136431_`` and
``_136639_``), besides an ``except`` list that was still empty.
Repair now sizes a released cell back where its new size does not fit at
its place, and locks every released cell while it legalizes.
That trial's logs were lost with its machine, so its tool lines are not
given here.


Frozen figures and goals
------------------------

The goals' bounds were written before the run from the patch's size (the
derivations are in ``signoff/tributary_eco.toml``).
The comment for cells added allows the 36 cone cells and at most two repair
cells on each of the 33 new gate outputs, which is 102; the bound was
written as 100, two below its own derivation, and is left as written.

The figures of the layout before the antenna stage (the ``--only
antenna,frozen,goals`` run above) were cells added 87, removed 46, resized
2, moved 0 and nets rerouted 374, against the bounds 100, 46, 25, 0 and
400. The antenna stage adds one diode and reroutes its net and the ten
clock trunks, which were rerouted already.
The figures of the final layout are in the table of the sign-off section.


Sign-off
--------

The ECO configuration was run on the final layout from a checkout of
a884501 beside the lock, with every check but drc and ``--record`` in one
run and drc alone in another (started 06:52).

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  bench        18 of 18 items passed, 116 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 302 s
   PASS  grid         7 of 7 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 359 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  macros       7 of 7 items passed, 426 s
   PASS  antenna      1 of 1 items passed, 467 s
   PASS  parasitics   3 of 3 items passed, 480 s
   PASS  crossings    12 of 12 items passed, 481 s
   PASS  electrical   19 of 19 items passed, 483 s
   PASS  slack        48 of 48 items passed, 492 s
   PASS  corners      12 of 12 items passed, 535 s
   PASS  placement    4 of 4 items passed, 711 s
   PASS  frozen       6 of 6 items passed, 724 s
   PASS  clocks       28 of 28 items passed, 725 s
   PASS  constrained  19 of 19 items passed, 725 s
   PASS  exceptions   3 of 3 items passed, 725 s
   PASS  sdc          25 of 25 items passed, 727 s
   PASS  gatesim      24 of 24 items passed, 765 s
   PASS  routing      6 of 6 items passed, 912 s
   PASS  power        6 of 6 items passed, 965 s
   PASS  ir           2 of 2 items passed, 1268 s
   PASS  rtl          7 of 7 items passed, 1471 s
   PASS  lvs          10 of 10 items passed, 2218 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL tributary-eco (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc
   (drc, run alone)
   PASS  drc          3 of 3 items passed, 4281 s
   SIGNOFF PARTIAL tributary-eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Between the two runs every check of the ECO configuration passed, drc in
4,281 s, but no single run gave SIGNOFF PASS and no ``--release`` run of
the ECO configuration was made, so release 1.1 is not signed off.
The figures that the first run wrote with ``--record`` are the
tributary-eco rows of runs/signoff.csv.

The project's checks on the ECO's final layout, in the clean clone:

.. code-block:: text

   scan shift check: PASS, 9 chains of 7459 flip-flops shift 2470 cycles without a wrong bit (146 s)
   four-state reset check: PASS, 10 outputs known for 400 clk_core cycles after reset (45 s)
   clock report: PASS, 0 misses
   floorplan check: 0 misses
   abstract check passed (views step, exit 0)

The clock report is the one started again under make (the first one, of
the hand-started script, failed on the missing variables as said above).
The ECO's views (build/eco/views) have the same pin table as release
1.0.1's, and its abstract check measured on every layer the same
clearance from the keep-out to the nearest block shape as the integration
notes give for release 1.0.1.

For release 1.0.1's configuration on the same build, the clean clone's
sign-off passed every check but drc, which was running when it was ended,
and the project's checks all passed (scan shift 9 chains of 7,456
flip-flops in 2,466 cycles, four-state reset, clock report 0 misses with
the offset table equal to doc/offsets.rst but for the commit, floorplan
check, views with the abstract check).
``signoff run signoff/tributary.toml --release`` from a checkout of 395db29
on the same build passed: SIGNOFF PASS, 30 passed, lock 2 of 2 and record
20 of 20 among them; drc took 5,638 s and lvs 2,323 s beside the other runs.


Against release 1.0.1
---------------------

The figures of the ECO's sign-off run (every check but drc) against those
of release 1.0.1 (runs/signoff.csv, release run of this build), and the
flow's final report and the clock report on each layout:

.. table:: Release 1.1 (ECO) against release 1.0.1

   ==============================================  =======================  =======================
   figure                                          release 1.0.1            release 1.1 (ECO)
   ==============================================  =======================  =======================
   setup at ss, func (sign-off)                    +0.005657 ns             +0.005835 ns
   hold, worst of all corners and modes            +0.030631 ns             +0.031355 ns
   clk_core setup at ss / ff (flow report)         +0.01 / +3.56 ns         +0.01 / +3.56 ns
   clk_core hold at ss / ff (flow report)          +0.32 / +0.03 ns         +0.32 / +0.03 ns
   synthesized cells                               87,189                   87,079
   cell area                                       846,783 um2              847,258 um2
   wire length (router, met1 to met4)              4,224,829 um             4,234,935 um
   power (tt, workload)                            152.914 mW               152.95058943837998 mW
   clk_core insertion at ss                        3.490 ns                 3.489 ns
   skew without offsets at ss / tt / ff            0.565 / 0.367 / 0.272    0.565 / 0.366 / 0.272
   advance offset at ss                            0.786 to 0.905 ns        0.786 to 0.906 ns
   scan flip-flops                                 7,456                    7,459
   bench latency, throughput                       30, 1                    30.0, 1.0
   cells added / removed / resized / moved         n/a                      87 / 46 / 2 / 0
   nets rerouted                                   n/a                      372
   ==============================================  =======================  =======================
