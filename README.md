tributary
=========

tributary is the constant-envelope modulator of a navigation satellite's
signal-generator ASIC, in sky130hd.
Four chip streams and the code epoch cross from clk_chip into clk_core
(81.84 MHz), where a mapper, a 47-tap halfband decimator and a cubic Farrow
resampler make one 14-bit I/Q sample per cycle for the transmit DAC.
A three-tap lookup-table predistorter, adapted on chip by LMS from captured
transmit and observation samples, sits ahead of the DAC port.
The block has seven 512x32 SRAMs (three gain tables, four capture memories),
four clocks, an AXI4-Lite control port, and the modes func and scan shift.

<img src="runs/fourteenth-pass.png" width="600" alt="routed design">

The final layout of the fourteenth pass, release 1.0: capture SRAMs in the north row, gain SRAMs in the
middle row, cap_obs1 in the south-east corner, the PLL keep-out in the
north-east corner, logic and its met1 to met4 wiring in the bands between
the rows.

The reference manual is in [doc/](doc/): the specification with clocking
([doc/specification.rst](doc/specification.rst)), the ports and registers
([doc/interface.rst](doc/interface.rst)), the unit interfaces
([doc/units.rst](doc/units.rst)), the verification plan, the integration notes and the design review
table ([doc/design_review.rst](doc/design_review.rst)).
Run records are in [runs/](runs/runs.rst).

Status
------

Closed: releases 1.0 (commit bc98595), 1.0.1 (b64ec13), 1.1 (7e6ca23)
and 1.2 (908580c) are signed off, each by `make signoff` at its own commit
(sections below).

Release 1.2 mends three faults of the release 1.1 RTL (section "Release
1.2"): the mute after a chip fault, and the core reset's order at the SRAM
port-0 inputs and at the AXI answer.
The bench passes on the mended RTL (18 of 18) and fails on the release 1.1
RTL, and the reset-order check passes on the mended synthesized and final
netlists and fails on the release 1.1 netlist.
Its third layout ends with SIGNOFF PASS from the sign-off command
(29 checks passed, among them slack with +0.039 ns of setup at ss and +0.042 ns of hold, electrical, clocks, antenna, routing, lvs, drc, IR drop, gate-level simulation and equivalence), and every project check on its final layout passes: the
clock report (clk_core insertion 3.297 ns at ss, skew among the clk_core
and clk_cfg registers 0.595 ns, ram offsets 0.409 to 0.672 ns at ss and
0.229 to 0.394 ns at tt), scan shift (9 chains, 7,465 flip-flops), the
four-state reset check, the reset-order check and the floorplan check, with
signoff/pending empty (run record "Release 1.2", section "Third run",
[runs/release-1.2.rst](runs/release-1.2.rst)).
The run: `make signoff RECORD=1` in a clean clone of 17a8fd1 at eight
threads built stages 1 to 6_eco4 from an empty build folder; the clone was
then brought to 908580c, whose flow inputs to those stages are byte-equal
(their stamps matched and make reused them), and the same make ran the new
chain stage, the final views and the sign-off; `signoff run
signoff/tributary.toml --release` on that build then gave SIGNOFF PASS (30
passed).
The flow, constraints and RTL at the head of the tree are those of
908580c, so `make` builds that layout again.
The first and second layouts (commits e6d37f5 and 8ee406f) are not signed
off; the run record gives their misses and the changes that answer them.
The released design of release 1.1 is unchanged: its layout is built at
commit 7e6ca23, and its ECO stays in eco/.

Open and weak points of release 1.2, none of which fails a target:

- The skew among the clk_core and clk_cfg registers without an offset is
  0.595 ns at ss against 0.6 ns, and setup at ss is met by 39 ps.
- The chain stage and the global placement's hold of the observation words
  were each judged on this one layout; a change that moves the placement
  can leave another long chain or move the words' paths.
- The third surviving mutant (below).

The fourteenth pass, `make signoff RECORD=1` from an empty build folder in a
clean clone of commit bc98595 with eight threads, ended with SIGNOFF PASS
from the sign-off command at ``tributary`` in both modes (29 checks passed,
among them slack, clocks, electrical, antenna, routing, lvs, drc,
parasitics, power, IR drop, gate-level simulation and equivalence), and
every project check on its final layout passed: the clock report with
its offset table, scan shift, four-state reset, floorplan and scan, and the
hand-off views ([runs/fourteenth-pass.rst](runs/fourteenth-pass.rst)),
with signoff/pending empty.

What closed the last miss, the skew among the clk_core and clk_cfg
registers without an offset at ss (0.624 ns on the twelfth pass, now
0.565 ns): routed repair puts a clkbuf_16 behind the root of each clk_core
region that is more than 0.55 ns early against the latest register, in
every round but the last and judged on that round's extraction, and trims
each offset group between the clock entry net and the group's root from a
table of delays measured there (commits 07909f1, b3cfc0a, a7e6238; run
record "Thirteenth pass", which also records a trial in which the region
check ran in the first round only and the skew ended at 0.632 ns).

Open and weak points of the released layouts (releases 1.0 to 1.1), none of
which fails a target:

- Setup at ss is met by 5.7 ps (``farrow.mu[11]_reg`` to
  ``farrow.rail[0].cube[5]_reg``), against 89 ps on the twelfth pass; a
  change that moves the Farrow's placement or clock arrivals can take it
  below zero.
- Three mutants survive the bench on the release 1.2 RTL (below).
- The final netlist's comparison with the RTL rests on random simulation for
  448 of 24,836 compare points.
- Figures that touch the SRAMs rest on its typical-only timing view and are
  estimates; metal density is not checked and no fill is drawn (integration
  notes).

The RTL is frozen at commit 60893a0 with the outline of the second pass
(die 3029.88 x 2019.92 um, 3:2, starting utilization 44.85%); the
specification's section "RTL freeze" gives the changes made since, each
with the report lines that asked for it.

The figures below come from the fourteenth pass (commit bc98595, whose
flow, constraints and RTL are those of a7e6238) where the run column says
so, and from the eighth pass (commit 102a28b) otherwise.
The commits after bc98595 add this pass's run records and documents and
change no input of the flow or the sign-off.

Release 1.0
-----------

Release 1.0 is commit bc98595.
Its build is the fourteenth pass: `make signoff RECORD=1` in a clean clone
of that commit with an empty build folder, eight threads.
`signoff run signoff/tributary.toml --release` then ran on that build. Its
verdict was SIGNOFF PASS: 30 checks passed, record among them, and frozen,
rebuilt, levels and faults did not apply.
No item stays listed: signoff/pending is empty.
Every figure in this README that names the fourteenth pass, and the offset
table, comes from that run.
The figures named for the eighth pass and the first synthesis come from
earlier runs; the table says which.

Release 1.0.1
-------------

Release 1.0.1 is commit b64ec13. It changes the abstract
(flow/abstract.py, checked by scripts/check_abstract.py in the views step,
and seen to fail on the abstract of release 1.0), the pin table in
[doc/pins.rst](doc/pins.rst), the integration notes' section on the PLL
keep-out and the hold figures by mode; no input of the flow changes.
Its build was `make signoff RECORD=1` in a clean clone of b64ec13 with an
empty build folder and eight threads: SIGNOFF PASS with 28 checks passed
(lock not applicable in the clone's folder) and every project check
passing, with the final database, DEF, netlists and SDC byte for byte
those of release 1.0.
`signoff run signoff/tributary.toml --release` on that build gave SIGNOFF
PASS, 30 checks passed, lock and record among them
([runs/release-1.0.1.rst](runs/release-1.0.1.rst)).
`make abstract-trial` routes the abstract in a small chip with a stand-in
for the PLL: 7 nets, 0 violations, where the abstract of release 1.0 stops
in global routing (GRT-0116).

Release 1.1
-----------

Release 1.1 adds CONTROL bit 2, OFFSET_BINARY: while it is 1, dac_i and
dac_q carry offset-binary words (bit 13 inverted), and STATUS bit 14,
FORMAT, shows the format in use ([doc/interface.rst](doc/interface.rst),
section "DAC word format").
It is made as an ECO on the routed database of release 1.0.1, so that the
frozen design is unchanged and `make` still builds release 1.0.1:

- eco/rtl.patch, eco/model.patch and eco/bench.patch change a copy of the
  sources in build/eco/src/;
- eco/flow.mk synthesizes the patched RTL, copies the changed registers'
  fan-in cones into the 1.0.1 final database and removes what is left dead
  (eco/compare.py, eco/patch.py), places only the new cells with every
  released cell locked (eco/place.tcl), routes incrementally
  (eco/route.tcl), repairs on extracted parasitics (eco/repair.tcl) and
  mends the antennas of the repair's own routes (eco/antenna.tcl);
- signoff/tributary_eco.toml is its sign-off configuration, with a
  `[frozen]` table on the 1.0.1 final database and goals on the cells
  added, removed, resized and moved and the nets rerouted.

Release 1.1 is commit 7e6ca23 (run record "Release 1.1",
[runs/release-1.1.rst](runs/release-1.1.rst)).
Its release run, `make signoff RECORD=1` in a clean clone of 7e6ca23 with
an empty build folder and eight threads, built release 1.0.1's database,
the ECO and their sign-offs: release 1.0.1's configuration gave SIGNOFF
PASS (28 passed, lock not applicable in the clone's folder) and every
project check on its layout passed; the ECO's configuration gave SIGNOFF PASS (29 passed, frozen and goals
among them) and every project check on the ECO's layout passed (scan
shift through 9 chains of 7,459 flip-flops, four-state reset, clock report
0 misses, floorplan, views with the abstract check).
`signoff run --release` of each configuration, from a checkout of 7e6ca23
beside the lock, gave SIGNOFF PASS: tributary-eco 31 passed (frozen,
goals, lock and record among them), tributary 30 passed.
Those two runs read an earlier clean clone's build, whose final
databases, DEFs, netlists and SDCs are byte for byte the release run's
(the GDS files differ only in their header dates).

The ECO: 36 cone cells (3 scan flip-flops, 33 gates), 46 removed cells,
51 repair buffers and 5 antenna diodes, with every released cell at its
place.
Frozen figures: 87 cells added, 46 removed, 2 resized, 0 moved, 372 nets
rerouted, within every goal (bounds 100, 46, 25, 0 and 400; the bound on
cells added is two below its own derivation, 102, and stands as written).
Figures that moved against release 1.0.1: setup at ss +0.005835 ns
(+0.005657 ns), hold +0.031355 ns at ff (+0.030631 ns), synthesized cells
87,079 (87,189), cell area 847,258 um2 (846,783), wire length 4,234,935 um
(4,224,829), power 152.951 mW (152.914), clk_core insertion at ss 3.489 ns
(3.490), scan flip-flops 7,459 (7,456), skew without offsets at ss / tt /
ff 0.565 / 0.366 / 0.272 ns (0.565 / 0.367 / 0.272); the clock report has
0 misses.
The base layers change, since the 1.0 layout has no spare cells; the
integration notes say so.

From release 1.2 on, the sources hold the release 1.1 change and `make`
builds one design from them.
eco/ and signoff/tributary_eco.toml stay in the tree, outside the build and
CI: they run at commit 7e6ca23, where `make signoff` builds release 1.0.1
and the ECO and signs off both, and GNU patch applies the patches.

Release 1.2
-----------

Release 1.2 mends three faults of the release 1.1 RTL, each shown by a test
that fails on that RTL and passes on the mended one:

| fault | mend | test |
|---|---|---|
| a chip fault after the retimed epoch let that epoch's mark, already in the pipeline, clear the mute, and 34 to 56 samples of the old chips reached the port | the output stage counts the marks between R1 and the DAC register and lets only a mark set after the last fault clear the mute | bench `reset_chip`: rst_chip_n at each cycle from E-3 to E+31 of a code period, port at zero until the marked sample of the first epoch after release |
| the SRAM port-0 input registers sampled registers that the core reset clears asynchronously, unordered against the deselect, so a reset could write a partly cleared word or address | no register that reaches those inputs has an asynchronous clear: sequencers, advance register, update stages and memory request take a synchronous reset, write addresses and data none | `scripts/check_reset_order.py` (`make check-reset-order` in CI, and on the final netlist in `make signoff`) |
| the AXI slave sampled access_rdata and access_error, which the core reset cleared asynchronously, with the ack | both have no reset and change only with the ack | the same check |

It is a new layout from the RTL, which now holds the release 1.1 change;
the ECO of release 1.1 stays in eco/ and runs at commit 7e6ca23.
The flow changes on the way: reset tree leaf groups are split while longer
than 400 um, and global routing runs with the clock trunks' rule taken off,
since the route after the slew repair otherwise stopped (GRT-0183, heap
underflow, after GRT-0273 disabled the rule on one trunk).
The documents state the mended rules (specification, "Output stage and
mute" and "Resets and modes") and carry the corrections and additions of
this release to the interface, specification and integration notes.
Its first layout (commit e6d37f5) is not signed off (section "Status" and
the run record).
The second layout (commit 8ee406f) follows these changes, each from a
report of the first layout or of a trial:

| change | report that asked for it |
|---|---|
| each observation word register is written from its own SRAM only (RTL; specification, "RTL freeze") | first layout, setup at ss: cap_obs1 to a register of cap_obs0's bank through the bank multiplexer, -0.147 ns |
| global placement holds SRAM read registers behind up to four gates, and a register that several SRAMs reach (the LMS gain word) beside the one nearest their common centre | the gain word held beside tap 0's SRAM, 1.5 mm from tap 2's; -2.16 ns on a routed run of 317850c |
| scan chains end on a flip-flop with a reset pin where the chain has one | first layout, four-state check: chain 5 ended on a capture address register without reset |
| the offset stage's clock net repair has no length limit, and a routed repair round but the last gives a trunk over 0.70 ns of slew one buffer halfway | the repair had put 2 and 3 buf_16 stages on the mapper gate's and the south-west region's trunks; latest register 3.807 ns at the tree stage of 317850c |
| routed repair: a net over the slew limit itself gets a buffer halfway along its route from a 1.25 times detour, the driver of a slow clock cell input is sized up, and a late offset group has its delay cells swapped for faster ones | first layout: net16032 at 1.25 ns (1,094 um route against 730 um), ram1_trim1_delay1 at 0.77 ns; a trial's ram1 group at 0.12 ns against its 0.50 ns plan |

The second layout met the insertion delay and missed setup, one slew,
the four-state check and one ram offset at tt.
The third layout (17a8fd1, with the chain stage of 908580c) follows these
changes, and is signed off (section "Status"):

| change | report that asked for it |
|---|---|
| global placement holds each observation word register halfway from its SRAM to the centre of its loads | second layout, setup at ss: -0.158 ns from a cap_obs1 word held in the south-east corner into the multiplier |
| a ram row wider than 1 mm is driven by an inverter at its middle behind a second inverter halfway along its trunk | second layout, slew at ss: 0.889 ns on ram2_row_driver/A, and the gain row 0.14 ns late with no delay cell |
| a routed round gives any clock net over the 0.75 ns limit a buffer halfway along its route | the same slew, which no round could mend by sizing |
| scan chains end on a flip-flop that a four-valued analysis finds known after reset | second layout, four-state check: chain 3 ended on a flip-flop that loads a register without reset |
| after the rounds, a serial chain of ten or more buffers on a path that misses setup is rebuilt with buffers every 250 um | third layout before the stage: -0.438 ns behind 18 wire buffers from cap_obs1's dout0[20] |

Targets against results
-----------------------

| target | specification | result | state | run |
|---|---|---|---|---|
| throughput | one 14-bit I/Q sample per clk_core cycle | 1.0 sample per cycle (bench_dac_samples_per_cycle) | met | fourteenth pass, bench workload |
| epoch latency | fixed, at most 32 cycles | 30 cycles in every run and every epoch, spread 0 | met | fourteenth pass, bench |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 18 of 18 bench items; 28 of 30 (93.3%) and 20 of 20 mutants caught | met | fourteenth pass |
| coverage | 90% of lines and branches | 98.8% of lines, 98.2% of branches | met | fourteenth pass |
| gate-level simulation | bench on the synthesized and final netlists | 24 of 24 | met | fourteenth pass |
| equivalence | final netlist equal to the synthesized one | 6 of 6 items, with scan_en and scan_mode at 0 | met | fourteenth pass |
| final netlist against the RTL | every register's next state | 7 of 7 items; 448 of 24,836 compare points rest on 20,000 random cycles, not a full proof | met | fourteenth pass |
| clock-domain crossings | every crossing synchronized or qualified | 12 of 12 items | met | fourteenth pass |
| placed setup at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | WNS no worse than -0.61 ns at placement | WNS -0.30 ns with ideal clocks | met | eighth pass |
| setup, extracted | WNS 0 at every corner | func +0.006 ns at ss (farrow.mu[11] to farrow.rail[0].cube[5]), +2.56 ns at tt, +3.56 ns at ff; shift +4.32 / +8.11 / +9.91 ns | met | fourteenth pass |
| hold, extracted | WNS 0 at every corner | func +0.265 ns at ss, +0.103 ns at tt, +0.031 ns at ff; shift +0.285 / +0.103 / +0.031 ns | met | fourteenth pass |
| recovery and removal | WNS 0 | met (6.41 ns of recovery slack at ss, removal +0.080 ns at ff) | met | fourteenth pass |
| starting utilization | reported since the outline was frozen (45% planned) | 45.02% | met | fourteenth pass |
| outline | frozen at 3029.88 x 2019.92 um (3:2) | die 3029.88 x 2019.92 um, core 2992.76 x 1982.88 um, from the floorplan stage as given | met | fourteenth pass |
| cell count | about 38,000 (requirements' estimate) | planned size corrected to about 86,000 cells and 0.53 mm2 of standard cells at three taps (first synthesis record: 82,902 cells); 87,189 after synthesis, and the sign-off size check passes | met | first synthesis, fourteenth pass |
| clk_core insertion delay | at most 3.5 ns at ss | 3.490 ns (clk_cfg 3.366 ns), mean 3.218 ns | met | fourteenth pass |
| skew without offsets | at most 0.6 ns | 0.565 / 0.367 / 0.272 ns at ss / tt / ff (0.624 ns at ss on the twelfth pass) | met | fourteenth pass |
| scheduled offsets | within 0.2 ns of plan at ss, tt, ff | ram 0.459 to 0.669 / 0.283 to 0.375 / 0.202 to 0.262 ns (plan 0.50 / 0.35 / 0.25); advance 0.786 to 0.905 / 0.464 to 0.530 / 0.331 to 0.371 ns (plan 0.80 / 0.55 / 0.40); table in [doc/offsets.rst](doc/offsets.rst) | met | fourteenth pass |
| SRAM output-hold window | margin at every corner (estimate, typical SRAM model) | 0.461 / 0.388 / 0.251 ns at ss / tt / ff | met | fourteenth pass |
| hold buffers | under 8% of standard-cell area | 0.18% (157 cells) | met | fourteenth pass |
| layers | signals met1 to met4, grid met4 and met5 | nothing above met4 | met | fourteenth pass |
| global routing | no overflow | 0 | met | fourteenth pass |
| detailed routing | no violations, no opens | 0 router violations, 0 of 105,210 signal nets open | met | fourteenth pass |
| antennas | none | none | met | fourteenth pass |
| slew and capacitance | Liberty and SDC limits | no pin over at any corner; worst slew 0.544 ns at ss (limit 0.75), worst SRAM output load 24.46 fF (limit 27.56) | met | fourteenth pass |
| clock pin slew | 150 ps at tt | 129.5 ps, both modes | met | fourteenth pass |
| power, IR drop | 3% static drop per rail | 152.9 mW, 0.567% drop on VPWR and 0.551% on VGND | met | fourteenth pass |
| DRC | clean | 0 violations over 236 rules; density not checked, no metal fill drawn | met | fourteenth pass |
| LVS | clean | 10 of 10 items, 429,455 instances and 105,291 nets compared (SRAMs as black boxes) | met | fourteenth pass |
| scan | every chain shifts | 9 chains, 7,456 flip-flops, 2,466 shift cycles without a wrong bit | met | fourteenth pass |
| four-state reset | no unknown port output after reset | 10 outputs known for 400 cycles on the final netlist | met | fourteenth pass |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed), clock report PASS with 0 misses | met | fourteenth pass |

The table gives the figures of release 1.0 (fourteenth pass) where its run
column says so; release 1.2's third layout meets every one of them (section
"Status" and the run record).

On the release 1.2 RTL the mutants check catches 28 of 30 and 19 of 20 in
control logic, and coverage is 98.8% of lines and 98.4% of branches
(`signoff run --only lock,design,bench,mutants,coverage` on commit
61199f6, and the same in the first layout's sign-off).
Three mutants survive the bench.
Two are lost resets of registers that other logic clears before any port
can see them (halfband delay line, flushed by the mapper's zeros; the
observation restart pulse, reloaded from a reset register during the core
reset); tests aimed at each are in the bench.
The third holds the load enable of access_rdata and access_error at 1, so
that they take zero in the cycle after the answer.
By reasoning, not by a run: clk_cfg rises with every other clk_core edge,
an access is taken at the clk_core edge after a clk_cfg edge, and its answer
comes 0, 2 or 4 cycles after it, so the next clk_cfg edge always samples the
answer before the first cycle in which this mutant changes it; no test
under the specified clocks can see it, and the bench has no run aimed at it.

Test command
------------

    make ci

It runs the reference model's checks, the induction proof of the phase-table
read exception (`make prove-table-read`), `signoff run signoff/tributary.toml
--only lock,design,bench,mutants,coverage`, the reset-order check of the
synthesized netlist (`make check-reset-order`), the flow through placement
(synthesis, floorplan, power grid, global placement, scan stitching, reset
trees, repair and legalization), the four-state reset simulation of the
synthesized netlist, the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed
database.
`.ci/run` calls it.
A run of `.ci/run` with an empty HOME on a clean clone of commit 3e172cf
took 11.5 minutes (exit status 0) on the machine of release 1.2 beside the
sign-off of the third layout, and one of 9ec92fb 12.0 minutes beside that
layout's flow; one of 6fefd2a took 11.5 minutes with no other run beside
it, one of b0b04bb took 17.0 minutes at the lowest
priority beside two runs of the flow, one of f80462d 13.7 minutes beside
the drc step of the first layout's sign-off, and one of 94627b7 18.3
minutes beside the flow.
The commits after 3e172cf change the run records, the generated offset
and pin tables and the README only.
Earlier times: 20.2 minutes on a clean clone of bc98595 and 18.8 minutes on
one of 1363e2f on the machine of release 1.0, and 40.8 minutes on one of
395db29, which also ran the patched bench of release 1.1, on the slower
machine of release 1.1.

The full sign-off is a separate target, because it routes the whole block:

    make signoff

It builds the flow to GDS (clock trees, repair, routing, four repair rounds on
the routed database with its extracted parasitics, a stage that rebuilds
long serial buffer chains on paths still missing setup, final views and
stream-out) and runs `signoff run signoff/tributary.toml` in both modes,
beside the project's own checks on the final layout: the scan shift
simulation, the four-state reset simulation, the reset-order check, the
clock report with its offset table, the floorplan check and the hand-off
views (`scripts/run_signoff.sh`).
`make signoff RECORD=1` also writes the run's main figures to
runs/signoff.csv, which the sign-off's record check compares later runs
with, and its last step (`scripts/check_record.py`) checks that the file
holds the figures as the run printed them.

`make views` writes the hand-off views from the final database into
build/views/, none of which is committed:

| view | file | made by |
|---|---|---|
| layout | tributary.gds | copy of the final stage's stream-out |
| abstract | tributary.lef | flow/abstract.py: obstructions over the die less the PLL keep-out, clear beside each pin, checked by scripts/check_abstract.py |
| timing models, func mode | tributary_ss.lib, tributary_tt.lib, tributary_ff.lib | OpenROAD write_timing_model, one session a corner |
| parasitics | tributary_ss.spef, tributary_tt.spef, tributary_ff.spef | OpenRCX with the kit's max, nom and min rules |
| netlists | tributary.v, tributary_supplies.v | the final stage |
| constraints | tributary_func.sdc, tributary_shift.sdc | OpenROAD write_sdc on the final database |
| pin table | pins.rst | scripts/pin_table.py |

The clock report writes the table of planned against extracted clock
offsets to build/signoff/steps/offsets.rst; [doc/offsets.rst](doc/offsets.rst)
holds that of release 1.2's final layout, written by the same script from
the parasitics that the run's clock report extracted, with the run and
commit named.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make repair`, `make route`, `make eco` (the routed repair rounds), `make chains` (long buffer chains on failing paths rebuilt), `make final`, `make views`, `make clock-report`,
`make early`, `make check-floorplan`, `make four-state`, `make check-reset-order`, `make vectors`
(regenerates tests/cases from the model), `make model-check`, `make abstract-trial`
(the abstract routed in a small chip with a stand-in for the PLL, outside CI).
Each flow stage saves a database under build/flow/ and is redone only when
the content of its inputs changes.

Tools
-----

The project needs these tools on the build machine:

| tool | use |
|---|---|
| signoff | the project's sign-off: bench, coverage, mutants, constraints, logic, timing, layout and decks |
| Yosys with read_slang | synthesis |
| OpenROAD | floorplan, power grid, placement, clock trees, routing, extraction, timing |
| KLayout with its Python module | stream-out and the via check of the GDS |
| Verilator | testbench and the sign-off's simulations |
| Icarus Verilog | four-state reset simulation and scan shift simulation of netlists |
| Python 3.11 with NumPy | reference model, vectors, checks |
| sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros | cells and SRAM views |
