Release 1.1: DAC word format select as an ECO on release 1.0.1
==============================================================

Release 1.1 adds CONTROL bit 2, OFFSET_BINARY, its epoch-load copy, the
output stage's copy of the format in use and STATUS bit 14, FORMAT
(interface reference, section "DAC word format").
It is made as an ECO on the routed database of release 1.0.1: the frozen
design is unchanged, ``eco/`` holds the RTL, model and bench patches, and
``eco/flow.mk`` turns the 1.0.1 final database into the ECO's.

The release run is ``make signoff RECORD=1`` in a clean clone of commit
7e6ca23 with an empty build folder and eight threads, started at 09:37 on
the machine described below.
It built release 1.0.1's database (09:37 to 13:25), ran release 1.0.1's
sign-off with the project's checks (13:25 to 14:34) beside the ECO's build
(13:25 to 14:19), and then the ECO's sign-off with the project's checks
(from 14:19).
Both configurations gave SIGNOFF PASS and every project check on both
final layouts passed; the run ended at 15:57 with exit status 0, and the
runs/signoff.csv that it wrote equals the committed one.

The release runs, ``signoff run signoff/tributary.toml --release`` and
``signoff run signoff/tributary_eco.toml --release``, ran from a checkout
of 7e6ca23 beside the lock, on the build of an earlier clean clone (of
395db29, with the antenna stage of a884501 run on the same build; its
history is in "Earlier build" below), while the release run was going on.
Both gave SIGNOFF PASS.
That build's final databases, DEFs, netlists and SDCs are byte for byte
those of the release run, for release 1.0.1 and for the ECO, and so is the
ECO's synthesized netlist; the two GDS files differ only in the dates of
their library and structure headers (a hash of each with those dates
zeroed is the same for both builds).

The machine is the one of release 1.0.1's second build (Debian 13,
OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8), on which stages run about 1.5
to 2 times longer than on the machine of release 1.0 (placement 1,456 s,
detailed routing 2,212 s in the release run).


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

.. table:: ECO stages (release run, eight threads)

   ==========  =======  ==============================================================================
   stage       time     result
   ==========  =======  ==============================================================================
   synthesis   160 s    87,086 cells
   patch       191 s    4 registers changed, 3 added; 36 cells added, 46 removed, 121 nets changed
   placement   61 s     36 cells placed with every other cell locked; 3,402 decap and fill cells out
   route       603 s    121 nets and the 10 clock trunks routed again; 0 router, 4 antenna violations
   repair      1,226 s  4 diodes; 51 buffers in 34 nets, 24 cells resized, 2 released cells sized back
   antenna     698 s    1 diode (net18024), its net and the trunks routed again; 0 router, 0 antenna
   final       285 s    extraction, reports, layout picture and GDS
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

In the earlier build (below), the ECO's final layout of commit 395db29
broke the antenna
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

Release 1.0.1's configuration in the release run (``make signoff
RECORD=1``, step ``signoff`` of ``scripts/run_signoff.sh``), 13:25 to
14:34:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 70 s
   PASS  crossings    12 of 12 items passed, 158 s
   PASS  antenna      1 of 1 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  slack        48 of 48 items passed, 387 s
   PASS  gatesim      24 of 24 items passed, 605 s
   PASS  clocks       28 of 28 items passed, 611 s
   PASS  routing      6 of 6 items passed, 741 s
   PASS  ir           2 of 2 items passed, 999 s
   PASS  rtl          7 of 7 items passed, 1133 s
   PASS  lvs          10 of 10 items passed, 1636 s
   PASS  drc          3 of 3 items passed, 4082 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tributary: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   (lines of the other passing checks left out: size, structure, mutants,
   coverage, parasitics, electrical, grid, placement, macros, corners,
   constrained, exceptions, sdc, power, goals)

The project's checks on release 1.0.1's final layout in the same run:

.. code-block:: text

   scan shift check: PASS, 9 chains of 7456 flip-flops shift 2466 cycles without a wrong bit (80 s)
   four-state reset check: PASS, 10 outputs known for 400 clk_core cycles after reset (26 s)
   clock report: PASS, 0 misses
   floorplan check: 0 misses
   abstract check passed (views step)
   every sign-off step passed

Its offset table equals doc/offsets.rst but for the header lines that name
the run.

The ECO configuration in the same run (step ``signoff`` of
``eco/run_signoff.sh``), 14:22 to 15:57:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  antenna      1 of 1 items passed, 475 s
   PASS  slack        48 of 48 items passed, 608 s
   PASS  frozen       6 of 6 items passed, 890 s
   PASS  clocks       28 of 28 items passed, 900 s
   PASS  routing      6 of 6 items passed, 1079 s
   PASS  lvs          10 of 10 items passed, 2934 s
   PASS  drc          3 of 3 items passed, 5890 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tributary-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   (lines of the other passing checks left out)

Its rtl check rested on random simulation for 671 of 24,845 compare points
in this run, against 450 in the earlier build's run of the same layout;
the check's proofs are bounded in time, and the run shared the machine
with the ECO's views.

The project's checks on the ECO's final layout, and the record check:

.. code-block:: text

   scan shift check: PASS, 9 chains of 7459 flip-flops shift 2470 cycles without a wrong bit (111 s)
   four-state reset check: PASS, 10 outputs known for 400 clk_core cycles after reset (37 s)
   clock report: PASS, 0 misses
   floorplan check: 0 misses
   abstract check passed (views step)
   every ECO sign-off step passed
   record check: tributary: the file holds the run's 18 figures
   record check: tributary-eco: the file holds the run's 18 figures

The ECO's views (build/eco/views) have the same pin table as release
1.0.1's.

Release runs
------------

From a checkout of 7e6ca23 beside the lock, on the earlier build (whose
databases equal the release run's, as said above):

.. code-block:: text

   signoff run signoff/tributary_eco.toml --release   (09:37 to 11:03)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 894 s
   PASS  lvs          10 of 10 items passed, 2433 s
   PASS  drc          3 of 3 items passed, 5130 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tributary-eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/tributary.toml --release       (11:04 to 12:22)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 2190 s
   PASS  drc          3 of 3 items passed, 4683 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tributary: 30 passed; not applicable: frozen, rebuilt, levels, faults

(every other check of each run passed; the lines are left out here.)
The ECO configuration's figures in its release run were synth_cells 87079,
cell_area_um2 8.4726e+05, wire_length_um 4.2355e+06, power_mw 152.95,
setup_slack_ns 0.005835, hold_slack_ns 0.031355, timed_endpoints 37307,
equal to its rows of runs/signoff.csv (record 20 of 20).


Earlier build
-------------

The ECO's stages were first run in ``make signoff RECORD=1`` in a clean
clone of commit 395db29 from an empty build folder, started at 00:32.
It built release 1.0.1's database (00:32 to 04:21) and the ECO (04:21 to
05:19), whose final layout had the antenna violation above, and its
recipe started the 1.0.1 sign-off script at 05:19.
The recipe's shell was then held stopped so that it would not start the
ECO's sign-off on that layout.
The antenna stage came in commit a884501, which the clone took with ``git
pull``; ``make eco-final`` then ran the new stage and the final stage on
the same build (05:38 to 06:00); no stage before it was redone, since
their inputs' content had not changed.
The ECO's sign-off script was started by hand at 06:00 beside the 1.0.1
sign-off; started outside make, it lacked make's exported variables, and
its clock report step failed at once on them (``MISS SRAM_LIB is not
set``, ``MISS SDC is not set``, ``MISS FLOW_DIR is not set``, no Liberty
file for ss and ff).
At 06:51 every process of that session's shell was ended, among them the
1.0.1 sign-off in its drc check (every other check had passed) and the
ECO's sign-off.
On that build the ECO configuration then passed every check in two runs
from a checkout of a884501 (all but drc with ``--record``, 29 passed, and
drc alone, 4,281 s), and ``signoff run signoff/tributary.toml --release``
from a checkout of 395db29 gave SIGNOFF PASS (30 passed).
The tributary-eco rows of runs/signoff.csv come from that ``--record``
run; the release run wrote the same figures.
``make signoff`` ran the two configurations one after the other then;
from 7e6ca23 it runs release 1.0.1's sign-off beside the ECO's build, which
is what let the release run fit in a session.


Against release 1.0.1
---------------------

The figures of the ECO configuration's release run against those of
release 1.0.1 (its rows of runs/signoff.csv, which its release run
matched), and the flow's final report and the clock report on each layout
in the release run:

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
   power (tt, workload)                            152.914 mW               152.951 mW
   clk_core insertion at ss                        3.490 ns                 3.489 ns
   skew without offsets at ss / tt / ff            0.565 / 0.367 / 0.272    0.565 / 0.366 / 0.272
   advance offset at ss                            0.786 to 0.905 ns        0.786 to 0.906 ns
   scan flip-flops                                 7,456                    7,459
   bench latency, throughput                       30, 1                    30, 1      
   cells added / removed / resized / moved         n/a                      87 / 46 / 2 / 0
   nets rerouted                                   n/a                      372
   ==============================================  =======================  =======================
