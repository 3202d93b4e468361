Release 1.2: mute after a chip fault, core-reset order at the SRAM inputs and the AXI answer
============================================================================================

Release 1.2 mends three faults of the release 1.1 RTL and lays the design
out anew from its RTL, which now holds the release 1.1 change (the patches
of ``eco/`` folded into ``rtl/``, ``model/`` and ``tb/``).

- A chip fault after the retimed epoch let that epoch's mark, already in
  the pipeline, clear the mute that the fault set, so 34 to 56 samples of
  the chips from before the fault reached the port while SYNCED read 0.
  The output stage now counts the marks between R1 and the DAC register,
  copies the count at each fault, and lets only a mark set after the last
  fault clear the mute (specification, "Output stage and mute").
- The SRAM port-0 input registers, which have no reset, sampled registers
  that the core reset clears asynchronously, each on its own leaf of the
  reset tree, so the edge that a reset reached could load select and write
  on with a partly cleared address or word.
  No register that reaches those inputs has an asynchronous clear now: the
  LMS and capture sequencers, the Farrow's advance register, the LMS update
  stages and the memory request take a synchronous reset, and the write
  addresses and data none (specification, "Resets and modes").
- The AXI slave sampled access_rdata and access_error, which the core reset
  cleared asynchronously, at the edge that sampled the ack.
  Both have no reset now and change only with the ack.

The run below, ``make final`` and then ``make signoff RECORD=1`` in a clean
clone of the working commits (the last flow change at e6d37f5) with
eight threads, reached a final layout
that the sign-off does not pass: setup at ss misses by 0.15 ns, four
reset-tree buffer inputs are over the slew limit, the clk_core insertion
delay at ss is 3.702 ns against at most 3.5 ns, and the four-state reset
check of the final netlist sees scan_out unknown.
Release 1.2 is not signed off; the causes found and the fixes they point to
are below, two of which were tried to the repair stage and none routed.
Its figures are not recorded in runs/signoff.csv.


Tests that fail before the mend
-------------------------------

The bench's ``reset_chip`` run now also pulls rst_chip_n low in each cycle
from E-3 to E+31 of a running code period and requires the port to read
0x0000 from the mute to the marked sample of the first epoch after the
release, and the model's stream from there.
On the release 1.1 RTL (commit de72acc, ``signoff run --only
lock,design,bench``, bench 17 of 18) every fall from E+1 to E+23 fails and
the controls pass:

.. code-block:: text

   BENCH FAIL rst_chip_n at E+1: 33 words on the muted port from E+28 to E+61, ahead of the next marked sample at E+116 (cycle 22817, 278789215)
   BENCH FAIL rst_chip_n at E+2: 35 words on the muted port from E+28 to E+62, ahead of the next marked sample at E+116 (cycle 23417, 286120015)
   ...
   BENCH FAIL rst_chip_n at E+23: 54 words on the muted port from E+31 to E+84, ahead of the next marked sample at E+132 (cycle 36193, 442217183)
   BENCH FAIL reset_chip: 1056 failures

On the mended RTL the same run ends with BENCH PASS (1,166 checks).

RTL simulation clears every reset leaf at once, so it cannot show the
other two faults.
``scripts/check_reset_order.py`` reads a gate-level netlist and fails on
any asynchronous clear or set in the data fan-in of a flip-flop that drives
an SRAM port-0 input, and on any such clear on a clk_core flip-flop that a
clk_cfg flip-flop samples, the reset synchronizers and the handshake flags
access_ack and access_busy excepted.
On the synthesized netlist of the release 1.1 RTL it fails:

.. code-block:: text

   FAIL port rule: adaptation.u_lms_engine.update_stage[*]_reg, 2 flip-flops with an asynchronous clear, seen by adaptation.gain_addr0[*]_reg, adaptation.gain_din0[*]_reg, adaptation.gain_idle[*]_reg, predistorter.tap[*].gain.web0_reg
   FAIL port rule: adaptation.mem_wdata[*]_reg, 32 flip-flops with an asynchronous clear, seen by adaptation.capture_din0[*]_reg, adaptation.gain_din0[*]_reg
   FAIL answer rule: access_rdata[*]_reg, 32 flip-flops with an asynchronous clear, seen by s_axi_rdata[*]_reg
   FAIL answer rule: access_error_reg, 1 flip-flop with an asynchronous clear, seen by axi_slave.b_error_reg, axi_slave.r_error_reg
   reset order: FAIL, 7 macros, 301 port registers, 37 answer registers; port rule 29 groups (241 flip-flops) failing, answer rule 2 groups (33 flip-flops) failing, 0 netlist problems (4.1 s)

(four of the 31 failing lines; the commit that adds the check lists all
of them.)
On the mended RTL's synthesized netlist it passes (``reset order: PASS``,
the same 301 port registers and 37 answer registers), and ``make signoff``
runs it on the final netlist.


Run
---

The RTL, model, bench and documents were fixed first (commits 504413c to
a942ab1), and the flow ran from a clean clone of each commit that changed
one of its inputs, reusing the stages whose inputs were unchanged.
Synthesis gave 86,724 cells, placement took 506 s and the tree stage with
its offset rounds 736 s.

.. table:: Route stage attempts (eight threads unless named)

   ========  =======  ===============================================================================
   commit    start    result
   ========  =======  ===============================================================================
   504413c   02:40    first global route 0 overflow after about 40 extra iterations, one trunk rule
                      disabled (GRT-0273, net15612); the incremental route after the slew repair
                      stopped: ``[ERROR GRT-0183] Net reset_tree_224485: heap underflow during 3D
                      maze routing.``
   94627b7   03:34    a full route in place of the incremental one stopped the same way on the same
                      net
   8ec6442   04:00    reset tree leaf groups split while longer than 400 um (328 reset buffers, the
                      net had 21 loads below the gain row and 3 above it); placement again, and the
                      route stage stopped on a clock trunk instead: ``Disabled NDR (to reduce
                      congestion) for net: net15627`` then ``Net net15623: heap underflow``
   trials    04:45    from that repair database at seven threads: ``-allow_congestion`` on the
                      incremental route, the rules taken off only between the two routes, and the
                      incremental route kept for a changed repair all stopped on net15623; with
                      every trunk rule off from the first route, both routes and the antenna repair
                      ran through
   e6d37f5   05:12    trunk rules off for global routing and back before antenna repair: route stage
                      536 s, detailed routing 0 violations (65 antenna violations, repaired in the
                      rounds), four routed repair rounds, final stage at 06:18
   ========  =======  ===============================================================================

The leaf split did not cure the stop, which moved to a clock trunk; it
stays in the flow, since no reset leaf net now has to cross an SRAM row.

The final layout (commit e6d37f5, 06:18):

.. code-block:: text

   setup at ss   clk_core -0.15   (tns max -0.22)
   hold at ss    clk_core  0.31
   hold at ff    clk_cfg 0.03, clk_core 0.04
   reset_buffer_84355/A    0.75    1.25   -0.50 (VIOLATED)
   reset_buffer_77348/A    0.75    1.21   -0.46 (VIOLATED)
   reset_buffer_75346/A    0.75    1.21   -0.46 (VIOLATED)
   reset_buffer_76347/A    0.75    1.16   -0.41 (VIOLATED)
   ram1_repeater/A         0.75    0.77   -0.02 (VIOLATED)
   ram1_trim1_delay1/X     0.75    0.77   -0.02 (VIOLATED)

The routed repair rounds measured the latest clk_core register at 3.685,
3.698, 3.695 and 3.695 ns at ss (fourteenth pass: 3.490 ns).

.. image:: release-1.2-first-run.png
   :width: 100%

The picture shows the final layout; the met4 wiring is densest in the two
channels between the gain SRAMs, through which the trunks to the south-west
and north-west regions run.

Sign-off
--------

``make signoff RECORD=1`` in the clean clone (06:20 to 06:52, eight
threads; its runs/signoff.csv rows are not committed):

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 226 s
           fail slew/func/ss_100C_1v60: 6 pins over; worst reset_buffer_84355/A 1.25 ns (at most 0.75), reset_buffer_77348/A 1.212 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 4 pins over; worst reset_buffer_84355/A 0.8704 ns (at most 0.75), reset_buffer_77348/A 0.8422 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 6 pins over; worst reset_buffer_84355/A 1.25 ns (at most 0.75), reset_buffer_77348/A 1.212 ns (at most 0.75)
           fail slew/shift/tt_025C_1v80: 4 pins over; worst reset_buffer_84355/A 0.8704 ns (at most 0.75), reset_buffer_77348/A 0.8422 ns (at most 0.75)
   FAIL  slack        47 of 48 items passed, 232 s
           fail setup/func/ss_100C_1v60: -0.14689 ns (at least 0), adaptation.u_cap_obs1.u_macro/dout0[25] to adaptation.u_lms_engine.obs_words[25]_reg/D; 3 of 15247 endpoints miss, by 0.2166 ns in all
   PASS  clocks       28 of 28 items passed, 335 s
   PASS  gatesim      24 of 24 items passed, 365 s
   PASS  routing      6 of 6 items passed, 430 s
   PASS  rtl          7 of 7 items passed, 682 s
   PASS  lvs          10 of 10 items passed, 937 s
   PASS  drc          3 of 3 items passed, 1903 s
   figures: bench_epoch_latency_cycles=30 bench_dac_samples_per_cycle=1 synth_cells=86717 die_area_um2=6.1201e+06 core_area_um2=5.9343e+06 cell_area_um2=8.3506e+05 wire_length_um=4.1323e+06 power_mw=152.5 period_ns=12.218 setup_slack_ns=-0.14689 hold_slack_ns=0.026831 timed_endpoints=37011 exceptions=1
   SIGNOFF FAIL tributary (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(the other 18 checks passed, design, bench, crossings, equiv, mutants and
coverage among them.)
The project's checks on the final layout:

.. code-block:: text

   scan shift check: PASS, 9 chains of 7465 flip-flops shift 2468 cycles without a wrong bit (24 s)
   four-state reset check: FAIL, X or Z on scan_out after reset (12 s)
   reset order: PASS, 7 macros, 301 port registers, 37 answer registers; port rule 0 groups (0 flip-flops) failing, answer rule 0 groups (0 flip-flops) failing, 0 netlist problems (2.8 s)
   clock report: FAIL, 2 misses
     insertion delay clk_core (ns) at ss: 3.702 (<= 3.5)
     insertion delay clk_cfg (ns) at ss: 3.638 (<= 3.5)
   floorplan check: 0 misses
   views: written, pin table 199 signal pins in 38 rows

The clock report's other figures met their targets: skew among the clk_core
and clk_cfg registers 0.526 / 0.348 / 0.252 ns at ss / tt / ff, ram offsets
0.330 to 0.588 ns and advance offsets 0.805 to 0.833 ns at ss, SRAM
output-hold margin 0.437 ns at ss, 137 hold buffers (0.16% of the cell
area).
Against release 1.0.1: cell area 835,060 um2 (846,783), wire length
4,132,300 um (4,224,829), power 152.5 mW (152.914), hold +0.0268 ns
(+0.0306).


Placement trial of the next changes
-----------------------------------

From the first layout's floorplan, at six threads in a build of its own,
with read-data registers held up to four gates deep and each scan chain
ended on a flip-flop with a reset pin (commits 0b2c80b and f80462d), to
the repair stage:

.. table:: First layout against the trial

   ==================================  ============  =========
   figure                              first layout  trial
   ==================================  ============  =========
   cells held beside the SRAMs         191           232
   placement WNS at ss, ideal clocks   -0.14 ns      -0.20 ns
   repair-stage setup at ss            -0.02 ns      +0.01 ns
   four-state check, repair netlist    FAIL          PASS
   ==================================  ============  =========

The same trial, continued at eight threads (global placement again for a
comment change, the later placement stages reused), was routed and ran its
first repair round before it was stopped for the end of the run window:

.. code-block:: text

   route stage 591 s, detailed routing 0 router violations, 65 antenna violations
   round 1, routed, before repair: setup at ss clk_core -1.03 ns, hold at ff -0.01 ns
   region south_west: 1739 registers, 3.154 to 3.437 ns at ss, latest register 3.437 ns
   round 1 repair: final WNS -0.838 ns at adaptation.capture_rdata[127]_reg/D, 10 endpoints left

The latest clk_core register is at 3.437 ns there, inside the limit, so the
first layout's 3.70 ns depends on its placement more than on the trunk
routing.
The worst path moved to an AXI read-data register of cap_obs1, which global
placement leaves to the placer; the 41 more registers now held beside the
SRAMs may have taken its room, which was not checked.
Rounds 2 to 4 did not run, so neither layout is a candidate for sign-off.

Causes and next steps
---------------------

Setup at ss: the worst path runs from cap_obs1, after its falling edge,
through 13 wire buffers to ``adaptation.u_lms_engine.obs_words[25]_reg``.
This record first gave the cause as the depth of the gates in front of some
observation-word registers, which global placement then held beside their
SRAM only up to two gates deep; the flow now looks four gates deep (trial
below), which did not mend it.
The cause is in the RTL: ``obs_words[25]`` belongs to cap_obs0's bank,
and the RTL wrote ``obs_words[slot[9]]`` from ``obs_dout[slot[9]]``, so
synthesis gave every word register a multiplexer on both SRAMs' read data
and each register a half-cycle path from the other bank's SRAM across the
die (second run, below).

Slew: the four reset buffers are loads of net16032, which a slew buffer of
the third repair round (``load_slew16041``, above the gain row) drives
across the gain row to loads below it (460 by 457 um), and which the last
round does not route again.
The leaf split does not reach the upper levels of the reset tree.

Insertion delay: the latest clk_core register is
``mapper.r1_chip_low[1]_reg`` behind the mapper's clock gate, and the mean
arrival of the registers without an offset is 3.436 ns at ss against
3.218 ns on the fourteenth pass, so the whole tree arrives about 0.2 ns
later, not one branch.
The trunk lengths after the first repair round are near their Manhattan
lengths except net15623 (1,556 um against 1,175 um).
The cause has not been found; whether the trunks' global routes without
their rule are part of it was not tried.

Four-state reset: chain 5 ends on ``adaptation.capture_addr0[26]_reg``,
whose input is the memory request's address when no capture or LMS access
is selected.
The address has no reset now and loads only with a memory request, which
the simulation does not make, so the chain's output stays unknown.
The synthesized netlist, whose scan outputs are tied to 0, passes the same
check.
Scan stitching now ends each chain on a flip-flop with a reset pin where
the chain has one (trial below).


Second run
----------

Three changes answer the first layout's misses, each from a report of that
layout or of a trial:

- RTL (commit 317850c): each observation word register is written from its
  own SRAM only (specification, "RTL freeze").
  Synthesis gives 86,878 cells; ``make function-signoff`` passes (bench 18
  of 18, coverage 3 of 3, mutants 2 of 2).
  On placement at four threads (ideal clocks, ss) the worst
  observation-word path has 3.06 ns of slack.
- Routed repair (317850c): a net over the 0.75 ns limit itself gets a
  buffer halfway along its route when the route is 1.25 times the distance
  to its farthest load (net16032 ran 1,094 um against 730 um); the driver
  of a clock cell input over 0.6 ns at ss is sized up; and an offset group
  more than 0.10 ns later than its plan has its delay cells swapped for
  faster ones, each swap measured on the round's extraction (on the trial's
  second-round database, ram1 went from 0.12 to 0.407 ns against 0.50 ns
  with two clkbuf_1 to clkbuf_4 swaps).
- Tree stage (7817a14): the offset stage's tree call repaired long clock
  wires, which also took the trunks from the roots by the pin and put
  buf_16 stages on the mapper gate's trunk (2) and the south-west
  region's (3).
  Those branches then came 0.4 to 0.55 ns later at ss, and the other
  branches were balanced to them: on the placement of 317850c the latest
  clk_core register stood at 3.807 ns at the tree stage, against 3.434 ns
  as the tree builder left it.
  The repair now has no length limit, and a routed repair round but the
  last gives a trunk whose far load has more than 0.70 ns of extracted
  slew one buf_16 halfway along its route.

A global placement change (3941ab9) holds a read register that several
SRAMs reach beside the SRAM nearest their common centre: the LMS engine's
gain word, loaded from the gain SRAM of whichever tap it reads, was held
beside tap 0's, and its half-cycle path from tap 2's SRAM ran about
1.5 mm.

.. table:: Runs of the second layout (``make signoff RECORD=1`` in a clean clone)

   =========  =======  =====================================================================================
   commit     threads  result
   =========  =======  =====================================================================================
   317850c    8        tree stage: clk_core mean 3.613 ns at ss, latest register 3.807 ns (mapper gate);
                       routed round 1: latest register 3.669 ns, setup after repair -0.163 ns
                       (``adaptation.u_lms_engine.gain_data``); round 2 before repair -6.45 ns at
                       ``gain_data[18]``, whose o21ai to o22a connection of 120 um the round's
                       incremental global route had taken on a detour of 151 guides (0.668 pF,
                       6.97 ns of slew), -1.654 ns after repair; round 3 -2.164 ns after repair;
                       stopped
   0ae3743    7        7817a14 at seven threads (9474dc5, 317850c at seven threads, had given the
                       run above's databases byte for byte to the repair stage); tree stage
                       clk_core mean 3.241 ns; routed round 1: latest register 3.394 ns, the
                       south-west trunk 1.224 ns of slew at ss on a 3,133 um route and the mapper
                       gate's 0.703 ns, each given a buffer halfway; setup after repair -0.023 ns;
                       round 2: the south-west region 3.352 to 3.663 ns behind its trunk buffer;
                       the round stopped on an existing instance name (``invalid command name
                       "NULL"``), mended in 1c6a95e and 8ee406f
   1c6a95e    7        the same from the first repair round, with the mend: round 2 gave the
                       south-west trunk's near half (0.726 ns on 1,687 um) a second buffer, and
                       round 3 measured that region at 3.607 to 3.920 ns; stopped
   8ee406f    8        3941ab9 with the mend (and signoff/pending emptied): tree stage clk_core mean
                       3.282 ns; routed round 1: latest register 3.272 ns, the south-west trunk
                       0.751 ns on a 2,508 um route and given a buffer, setup after repair
                       +0.058 ns; round 2: latest register 3.284 ns, no region cell, setup after
                       repair +0.063 ns; rounds 3 and 4: latest register 3.278 ns, setup -0.126 and
                       -0.141 ns after their sizing repair; final layout below
   =========  =======  =====================================================================================

The makes of 317850c and 0ae3743 were stopped once while their route
stage's detailed route ran (a stop meant for another run); the detailed
route process ran to its end, the stage's last step (the constraint copy)
was done by hand, and the make went on from the first repair round.
The run of 8ee406f ran as one make from global placement on: stages 1 to 3
(synthesis, floorplan, power grid), whose inputs it shares with 9474dc5,
were copied into its empty build folder from that commit's run at seven
threads, their stamps matched, and the run of 317850c at eight threads had
given byte-equal databases to the repair stage.

The trunk buffer moves its region later by what the halves and the buffer
add: 0.27 ns on the south-west trunk of 0ae3743 (1.224 ns of slew on 3,133
um), 0.16 ns on that of 8ee406f (0.751 ns on 2,508 um), whose route is
shorter because the gain word's registers moved to tap 1.
Without the buffer the latest register is 0.16 to 0.27 ns earlier, but the
far inverter's input is over the 0.75 ns slew limit.

Final layout of 8ee406f
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   setup at ss   clk_core -0.16   (tns max -0.22)
   hold at ss    clk_core  0.38
   hold at ff    clk_cfg 0.03
   ram2_row_driver/A          0.75    0.89   -0.14 (VIOLATED)
   antenna_6_eco_62/DIODE     0.75    0.89   -0.14 (VIOLATED)
   round 4: router violations 0, antenna violations 0

.. image:: release-1.2-second-run.png
   :width: 100%

The project's checks on it (``scripts/run_signoff.sh``):

.. code-block:: text

   clock report: FAIL, 1 miss
     ram offset (ns) at tt: 0.138 to 0.371, plan 0.35 (+/- 0.2, <= 1.5)
   clk_core latest register 3.278 ns at ss (<= 3.5), clk_cfg 3.273 ns; skew among the
     clk_core and clk_cfg registers 0.500 ns at ss; clk_core mean 3.076 ns; ram offsets
     0.358 to 0.594 ns and advance offsets 0.781 to 0.957 ns at ss; SRAM output-hold
     margin 0.492 ns at ss and 0.287 ns at ff; 167 hold buffers (0.21% of the cell area)
   scan shift check: PASS, 9 chains of 7465 flip-flops shift 2468 cycles without a wrong bit (23 s)
   four-state reset check: FAIL, X or Z on scan_out after reset (11 s)
   reset order: PASS, 7 macros, 301 port registers, 37 answer registers; port rule 0 groups (0 flip-flops) failing, answer rule 0 groups (0 flip-flops) failing, 0 netlist problems (2.8 s)
   floorplan check: 0 misses

``make signoff RECORD=1`` in the clean clone (12:29 to 13:04, eight
threads; its runs/signoff.csv rows are not committed, and the record check
after it did not run, since the make stops at the failed steps):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 220 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst ram2_row_driver/A 0.8885 ns (at most 0.75), antenna_6_eco_62/DIODE 0.8885 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 2 pins over; worst ram2_row_driver/A 0.8885 ns (at most 0.75), antenna_6_eco_62/DIODE 0.8885 ns (at most 0.75)
   FAIL  slack        47 of 48 items passed, 222 s
           fail setup/func/ss_100C_1v60: -0.15758 ns (at least 0), adaptation.u_lms_engine.obs_words[32]_reg/Q to adaptation.u_lms_engine.u_multiplier.quadrature_b[10]_reg/D; 2 of 15248 endpoints miss, by 0.2207 ns in all
   PASS  rtl          7 of 7 items passed, 641 s
   PASS  lvs          10 of 10 items passed, 871 s
   PASS  drc          3 of 3 items passed, 1720 s
   figures: bench_epoch_latency_cycles=30 bench_dac_samples_per_cycle=1 synth_cells=86871 die_area_um2=6.1201e+06 core_area_um2=5.9343e+06 cell_area_um2=8.405e+05 wire_length_um=4.2001e+06 power_mw=152.54 period_ns=12.218 setup_slack_ns=-0.15758 hold_slack_ns=0.045786 timed_endpoints=37012 ...
   SIGNOFF FAIL tributary (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

(the other 22 checks passed, antenna, routing, clocks, gatesim, crossings,
equiv, mutants and coverage among them.)
Against the first layout: cell area 840,500 um2 (835,060), wire length
4,200,100 um (4,132,300), power 152.54 mW (152.5), hold +0.0458 ns
(+0.0268).

Causes of the misses left
~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at ss: the worst paths run from the observation words of cap_obs1's
bank, held beside that SRAM in the south-east corner, through 16 wire
buffers across the die and the bank multiplexer into the multiplier's
pre-add logic (``adaptation.u_lms_engine.obs_words[32]_reg ...
adaptation.u_lms_engine.u_multiplier.quadrature_b[10]_reg/D``, -0.149 ns
on the third round's database with the fourth round's extraction), and the
launching register's clock arrives 0.45 ns after the capturing one's.
This full-cycle path is the one the release 1.0 RTL change meant the word
to cross; with each register now holding its own SRAM's word, the cap_obs1
words start in the corner.
A trial stage after the last round that took 62 cells out of 18 serial
chains of rebuffer cells (one of which, 14 cells and 3.1 ns, lay on the
third round's worst path, to ``quadrature_b[1]``) ended its repair at
-0.147 ns on ``quadrature_b[10]``, which has no chain, and was not kept.

Slew at ss: ``ram2_row_driver``, the buffer in the middle of the gain row
that drives the row's two repeaters, takes the ram2 trunk straight from its
root by the pin; the tree stage gives a ram trunk a repeater only when the
trunk ends on a delay cell, and ram2 has none.
The routed rounds saw its input over 0.6 ns and could not size the root, a
clkinv_16 (``FLW-0014``), and the trunk buffers of the rounds are given to
trunks with the trunk rule only.
The antenna diode on the same net reads the same slew.

Ram offset at tt: tap 0's clk0 arrives 0.138 ns before the register mean
at tt against a plan of 0.35 ns and a tolerance of 0.2 ns, while the same
pin is 0.358 ns at ss (plan 0.50 ns); the rounds measure and trim the
offsets at ss only, and the ram2 group (the gain row) ended 0.09 to 0.12 ns
late at ss in rounds 2 to 4 with no delay cell to swap.

Four-state reset: chain 3 now ends on ``adaptation.pending_read[0]_reg``,
which has a reset but loads ``!mem_write`` at every edge, and
``mem_write`` has no reset in release 1.2, so the chain's output is unknown
from the first edge after the release until the first memory request; the
chain-end rule (a flip-flop with a reset pin) is not enough.


Next steps as they stood after the second layout (each tried in the third
run, below):

- Setup: hold the observation words of cap_obs1's bank between the SRAM and
  the LMS engine rather than beside the SRAM, so that the half-cycle read
  (with the ram offset) and the full-cycle path to the multiplier share the
  distance, or give the multiplier's operand registers a later clock.
- Slew: give every ram trunk longer than 800 um a repeater halfway, not only
  one that ends on a delay cell.
- Four-state reset: end a scan chain on a flip-flop whose data input does
  not depend on a flip-flop without reset.
- Ram offset at tt: measure the offset groups at tt as well as ss in the
  routed rounds and trim to the worse of the two.


Third run
---------

Four changes answer the second layout's misses (commit 17a8fd1 for the
flow, 9ec92fb for the specification):

- Global placement holds each observation word register halfway from its
  place beside its capture SRAM to the centre of its loads in the first
  placement, 30 um clear of every macro.
  On 8ee406f's synthesis at seven threads the placement's worst clk_core
  setup (ideal clocks, ss) went from -0.20 to -0.05 ns, with 0.43 ns on the
  words' paths to the multiplier and 0.20 ns on their inputs.
- The tree stage drives a ram row wider than 1 mm from a clkinv_16 at the
  row's middle, behind a second clkinv_16 halfway along the trunk from the
  pin, in place of a clkbuf_16 at the end of the trunk.
  On 8ee406f's tree-stage database this made the gain row's pins 0.127 ns
  earlier (tap 0's clk0 2.666 against 2.793 ns at ss) and the row driver's
  input slew 0.36 ns, on placement estimates; a clkbuf_16 halfway made the
  row 0.194 ns later, and a pair of clkinv_16 at a third and two thirds
  0.094 ns later.
- A routed round gives any clock net without the trunk rule whose far load
  is over 0.75 ns at ss the halfway buffer that the trunks get.
- Scan stitching ends each chain on a flip-flop that a four-valued analysis
  of the netlist finds known in every cycle after reset with the inputs
  held as the four-state check holds them (specification, "Resets and
  modes"). On 8ee406f's global placement it counts 450 of 7,465 flip-flops
  as possibly unknown, ``adaptation.pending_read[0]`` among them, and every
  chain ends on a known one; the four-state check passed on that stitched
  netlist (12 s).

.. table:: Runs of the third layout (``make signoff RECORD=1`` in clean clones)

   =========  =======  =====================================================================================
   commit     threads  result
   =========  =======  =====================================================================================
   17a8fd1    8        placement: clk_core -0.04 ns at ss (ideal clocks); tree stage: clk_core mean
                       3.238 ns, ram2 2.599 ns against 2.548 ns with no delay cell (0.14 ns late
                       on 8ee406f); route stage -1.08 ns; routed round 1: ram2 mean offset 0.504 ns
                       at ss, the south-west trunk (0.806 ns) and ram1's delay-cell net (0.777 ns,
                       a clkbuf_1 in front of ram1's repeater) each given a buffer, setup -0.74 ns
                       before and -1.03 ns after repair at ``adaptation.capture_rdata[116]``;
                       rounds 2 to 4: -0.505, -0.433 and -0.447 ns after repair at
                       ``adaptation.u_lms_engine.obs_words[52]``; sign-off below
   a9237b6    7        17a8fd1 with the words a fifth of the way to their loads, from 17a8fd1's
                       stages 1 to 3: placement clk_core 0.00 ns (ideal clocks), the words' paths
                       0.09 ns out and 2.56 ns in, capture_rdata 1.02 ns; tree stage: the advance
                       group 2.654 ns against 2.341 ns with no delay cell; routed round 1: the
                       advance group's mean offset 0.421 ns at ss against 0.80 ns, and the round
                       stopped in its incremental global route on GRT-0183 (heap underflow) on
                       net1779, to which the detour rule had given a buffer (route 1,428 um
                       against 497 um); not continued, and its global placement change reverted
                       (c3c0e79)
   =========  =======  =====================================================================================

Sign-off of 17a8fd1 (``make signoff RECORD=1``, 15:52 to 16:28):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 250 s
           fail pending/slew/*: nothing fails under the pending row tributary:electrical:slew/*: remove the row
   OPEN  slack        47 of 48 items passed, 253 s
           fail setup/func/ss_100C_1v60: -0.43838 ns (at least 0), adaptation.u_cap_obs1.u_macro/dout0[20] to adaptation.u_lms_engine.obs_words[52]_reg/D; 2 of 15247 endpoints miss, by 0.8539 ns in all
   SIGNOFF FAIL tributary (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record
   clock report: PASS, 0 misses
     clk_core insertion 3.296 ns at ss (clk_cfg 3.218 ns); skew 0.594 ns at ss, 0.382 ns at tt,
     0.286 ns at ff; ram offsets 0.409 to 0.672 ns at ss, 0.229 to 0.393 ns at tt, 0.162 to
     0.262 ns at ff; advance offsets 0.845 to 0.887 ns at ss; SRAM output-hold margin 0.475 ns
     at ss and 0.278 ns at ff; 141 hold buffers (0.18% of the cell area)
   scan shift check: PASS, 9 chains of 7465 flip-flops shift 2468 cycles without a wrong bit (37 s)
   four-state reset check: PASS, 10 outputs known for 400 clk_core cycles after reset (13 s)
   reset order: PASS, 7 macros, 301 port registers, 37 answer registers
   floorplan check: 0 misses

The slew, four-state and ram-offset misses of the second layout are gone;
the electrical check failed only because signoff/pending still held the
slew row.
The two setup misses lie behind one read data bit of cap_obs1: the SRAM
pin ``dout0[20]`` reaches the inverter that it shares among the gates of
``obs_words[52]`` and ``capture_rdata[116]`` through 18 wire buffers
(4.6 ns at ss), since the words now stand between cap_obs1 and the LMS
engine and the inverter went with them; the other 31 bits kept at least
0.09 ns.
On the fourth round's extraction the paths from the two registers had 1.01
and 5.21 ns to spare, so a scripted stage after the fourth round first gave
a flip-flop that still missed setup delay cells in front of its clock pin
(commits a010dd1 and 2a7aec3).
Its first version judged the misses with the test controls free, which
took in 21 predistorter registers that miss only through scan paths, and it
had no cell between 0.43 and 0.74 ns; it was stopped before routing.
The second met setup on the extraction of its own stage
(``obs_words[52]`` -0.438 to +0.140 ns behind a clkdlybuf4s25_1 and a
clkbuf_2, ``capture_rdata[116]`` -0.417 to +0.157 ns, with a clkbuf_2 on
its scan input for hold), but on its final layout the clock report missed
three targets (the sign-off command was stopped then):

.. code-block:: text

   insertion delay clk_core (ns) at ss: 3.660 (<= 3.5), at adaptation.capture_rdata[116]_reg/CLK
   skew clk_core and clk_cfg (ns) at ss: 0.958 (<= 0.6)
   SRAM output-hold margin (ns) at ss: -0.026 (>= 0)

Both registers take SRAM read data, whose hold window after the SRAM's
edge bounds how late they may capture, and the skew among the registers
without an offset was 0.594 ns before the stage, so no register had room
for a later clock.
The stage was replaced (commits 1a74646, 1c9fd63 and 9f62e2f)
by one that rebuilds the chain itself (``make chains``, flow/chains.tcl;
specification, "Clocking"): a path that still misses setup at ss in func
and runs through a serial chain of ten or more single-load buffers has the
chain taken out and new buffers put every 250 um or less along an L-shaped
path clear of the macros.
On 17a8fd1's fourth-round database:

.. code-block:: text

   adaptation.u_lms_engine.obs_words[52]_reg/D: -0.438 ns at ss, longest serial buffer chain 18
   adaptation.capture_rdata[116]_reg/D: -0.417 ns at ss, longest serial buffer chain 18
   paths missing setup at ss in func: 2, chains of 10 buffers or more on them: 1
   chain from adaptation.u_cap_obs1.u_macro: 18 buffers (wire15926 ... wire13183) and 1 diodes replaced by 5 buffers along 1266 um (vertical first corner at 2721, 1019 um)
   paths missing setup at ss in func after the change, new nets without parasitics: 0
   router violations 0, antenna violations 0 (302 s)
   final stage: setup at ss clk_core +0.04 ns, hold at ff clk_core +0.04 ns

Its first two versions found no chain (a path lists its pins from the
endpoint back) and no path (a 15 um clearance shut the second leg, which
runs 16 um above tap 2's gain SRAM).
The third (9f62e2f) met setup at sign-off (+0.0387 ns at ss, 28 checks
passed), but the electrical check read 52.21 fF at ss on cap_obs1's
``dout0[20]`` against its 27.56 fF limit: its first new buffer stood 211 um
from the pin, and the diode that had stood beside the old first buffer,
80 um east, stayed on the net.
The fourth (908580c) puts the first buffer 20 um from the driver, spreads
the others evenly over the rest, and takes the driver net's diodes out too
(2 diodes, 5 buffers along 1,266 um; router violations 0, antenna
violations 0).

Sign-off of the third layout (``make signoff RECORD=1`` in the clone of
17a8fd1 brought to 908580c: stages 1 to 6_eco4 from 17a8fd1's run, whose
inputs are byte-equal at 908580c, then 6_chains, final views and the
sign-off; 18:48 to 19:20):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 223 s
   PASS  slack        48 of 48 items passed, 225 s
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1882 s
   figures: bench_epoch_latency_cycles=30 bench_dac_samples_per_cycle=1 synth_cells=86871 cell_area_um2=8.3014e+05 wire_length_um=4.1134e+06 power_mw=152.58 period_ns=12.218 setup_slack_ns=0.038722 hold_slack_ns=0.042138 timed_endpoints=37011 ...
   SIGNOFF PASS tributary: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   every sign-off step passed
   record check: tributary: the file holds the run's 18 figures
   clock report: PASS, 0 misses
     clk_core latest register 3.297 ns at ss (clk_cfg 3.218 ns); clk_core mean 3.017 ns; skew
     0.595 ns at ss, 0.382 ns at tt, 0.286 ns at ff; ram offsets 0.409 to 0.672 ns at ss,
     0.229 to 0.396 ns at tt, 0.162 to 0.264 ns at ff; advance offsets 0.845 to 0.887 ns at
     ss; SRAM output-hold margin 0.474 ns at ss and 0.278 ns at ff; 141 hold buffers (0.18%
     of the cell area)
   scan shift check: PASS, 9 chains of 7465 flip-flops shift 2468 cycles without a wrong bit (33 s)
   four-state reset check: PASS, 10 outputs known for 400 clk_core cycles after reset (12 s)
   reset order: PASS, 7 macros, 301 port registers, 37 answer registers
   floorplan check: 0 misses

.. image:: release-1.2-third-run.png
   :width: 100%

Release 1.2 is signed off at 908580c, with signoff/pending empty; its rows
of runs/signoff.csv are those of this run.
``signoff run signoff/tributary.toml --release`` on the same build, after
the run (19:20 to 19:55): ``SIGNOFF PASS tributary: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` (the record check compared
the figures with the rows just written).
Against the second layout: cell area 830,140 um2 (840,500), wire length
4,113,400 um (4,200,100), power 152.58 mW (152.54), hold +0.0421 ns
(+0.0458).
Weak points: the skew among the registers without an offset is 0.595 ns
against 0.6 ns, setup is met by 39 ps, and the chain stage and the words'
placement were judged on this layout alone.

The clock report lines above summarize the report's own summary table of
this run (``clock_report.txt``), from which the offset table of the
documents was also written.
An earlier version of this record gave the upper ends of the ram offsets
at tt and ff as 0.394 and 0.263 ns; the report prints 0.396 and 0.264 ns.

Abstract trial
--------------

``scripts/abstract_trial.tcl``, with the environment that ``make
abstract-trial`` gives it (kit technology LEF, four threads), on the
abstract that the views step of the sign-off run above wrote (SHA-256
5803ffa1...):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   7 nets routed, 0 not

The abstract check of the same views step printed these clearances from
the keep-out to the nearest shape of the final database:

.. code-block:: text

   info nwell: nearest shape 2.005 um west of the keep-out, 2.265 um south of it
   info pwell: nearest shape 2.005 um west of the keep-out, 2.265 um south of it
   info li1: nearest shape 2.005 um west of the keep-out, 2.265 um south of it
   info met1: nearest shape 0.695 um west of the keep-out, 1.285 um south of it
   info met2: nearest shape 0.725 um west of the keep-out, 0.380 um south of it
   info met3: nearest shape 0.895 um west of the keep-out, 0.400 um south of it
   info met4: nearest shape 0.920 um west of the keep-out, 2.025 um south of it
   info met5: nearest shape 2.815 um west of the keep-out, 6.905 um south of it
   abstract check passed
