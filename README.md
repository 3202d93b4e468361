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

<img src="runs/release-1.2-third-run.png" width="600" alt="routed design">

The final layout of release 1.2 (commit 908580c): capture SRAMs in the
north row, gain SRAMs in the middle row, cap_obs1 in the south-east corner,
the PLL keep-out in the north-east corner, logic and its met1 to met4
wiring in the bands between the rows.

The reference manual is in [doc/](doc/): the specification with clocking
([doc/specification.rst](doc/specification.rst)), the ports and registers
([doc/interface.rst](doc/interface.rst)), the unit interfaces
([doc/units.rst](doc/units.rst)), the verification plan
([doc/verification.rst](doc/verification.rst)), the integration notes
([doc/integration.rst](doc/integration.rst)) and the design review table
([doc/design_review.rst](doc/design_review.rst)).
Run records are in [runs/](runs/runs.rst).

Status
------

Closed: releases 1.0 (commit bc98595), 1.0.1 (b64ec13), 1.1 (7e6ca23)
and 1.2 (908580c) are signed off, each by `make signoff` at its own commit
(sections below).
Release 1.2 is the delivered design.
The flow, constraints and RTL at the head of the tree are those of
908580c, so `make` builds its layout again; the picture above and the
table "Targets against results" are of that layout.
The earlier releases stay buildable at their own commits.

The sign-off run of release 1.2: `make signoff RECORD=1` in a clean clone
of 17a8fd1 at eight threads built stages 1 to 6_eco4 from an empty build
folder; the clone was then brought to 908580c, whose flow inputs to those
stages are byte-equal (their stamps matched and make reused them), and the
same make ran the chain stage, the final stage, the views and the
sign-off.
The sign-off command gave SIGNOFF PASS (29 checks passed), and every
project check on the final layout passed: the clock report (0 misses), scan
shift, the four-state reset check, the reset-order check, the floorplan
check and the abstract check of the views, with signoff/pending empty.
`signoff run signoff/tributary.toml --release` on that build then gave
SIGNOFF PASS (30 passed, the record check among them).
The run record is "Release 1.2", section "Third run"
([runs/release-1.2.rst](runs/release-1.2.rst)).

The figures in this README come from that run, at commit 908580c, unless a
row names another source: the sign-off command's log and its report on the
run's build (the report was written by the release run, whose figures the
record check found equal to those of `make signoff RECORD=1`), and the
run's clock report, scan shift, four-state and views steps.
The commits after 908580c change the documents, the run records, the
run's rows in runs/signoff.csv and, at 12c9417, the bench, and no input of
the flow.

Commit 12c9417 adds a check to the bench's start_phase run: RATIO written
in traffic and restored before the next epoch load must leave the DAC
stream bit-exact, since the step takes RATIO only at the epoch load.
Before it, a step register that takes RATIO outside the epoch load (the
Farrow's step load condition inverted) passed every run; with the check the
start_phase run fails on it (run record "Bench check of the step's load",
[runs/ratio-check.rst](runs/ratio-check.rst)).
`make function-signoff` at 12c9417 gives the bench, coverage and mutant
figures of the table below unchanged.
`make signoff` in a clean clone of 12c9417 at eight threads rebuilt the
release 1.2 layout from an empty build folder (the final picture is
byte-equal to the one above, and the record check found the figures equal
to release 1.2's rows of runs/signoff.csv) and gave SIGNOFF PASS (29
checks passed, the gate-level simulation of both netlists with the new
check among them), with every project step passed; the run record gives
the excerpts.

Open and weak points of release 1.2, none of which fails a target:

- The skew among the clk_core and clk_cfg registers without an offset is
  0.595 ns at ss against 0.6 ns, and setup at ss is met by 39 ps
  (``adaptation.u_lms_engine.rounding_reg`` to
  ``adaptation.gain_din0[93]_reg``); a change that moves the placement or
  the clock arrivals can take either over its limit.
- The chain stage and the global placement's hold of the observation words
  were each judged on this one layout; a change that moves the placement
  can leave another long chain or move the words' paths.
- Three mutants survive the bench, and one of them has no test aimed at it
  (section "Targets against results", below the table).
- The final netlist's comparison with the RTL rests on random simulation for
  450 of 24,863 compare points, and both netlist comparisons hold scan_en
  and scan_mode at 0; the scan paths are checked by the scan shift
  simulation only.
- Figures that touch the SRAMs rest on its typical-only timing view and are
  estimates; power comes from an activity run without cell delays, so
  glitch power is left out; metal density is not checked and no fill is
  drawn (integration notes).

The RTL is frozen at commit 60893a0 with the outline of the second pass
(die 3029.88 x 2019.92 um, 3:2, starting utilization 44.85%); the
specification's section "RTL freeze" gives the changes made since, each
with the report lines that asked for it.

Release 1.0
-----------

Release 1.0 is commit bc98595.
Its build is the fourteenth pass: `make signoff RECORD=1` in a clean clone
of that commit with an empty build folder, eight threads.
`signoff run signoff/tributary.toml --release` then ran on that build. Its
verdict was SIGNOFF PASS: 30 checks passed, record among them, and frozen,
rebuilt, levels and faults did not apply.
No item stayed listed: signoff/pending was empty.
Its figures are in its run record
([runs/fourteenth-pass.rst](runs/fourteenth-pass.rst)).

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
project check on its layout passed; the ECO's configuration gave SIGNOFF
PASS (29 passed, frozen and goals among them) and every project check on
the ECO's layout passed.
`signoff run --release` of each configuration, from a checkout of 7e6ca23
beside the lock, gave SIGNOFF PASS: tributary-eco 31 passed (frozen,
goals, lock and record among them), tributary 30 passed.
The ECO's cell and net counts against its goals, and its figures against
release 1.0.1, are in the run record.

From release 1.2 on, the sources hold the release 1.1 change and `make`
builds one design from them.
eco/ and signoff/tributary_eco.toml stay in the tree, outside the build and
CI: they run at commit 7e6ca23, where `make ci` and `make signoff` apply
the patches to a copy of the sources with GNU patch, and `make signoff`
builds release 1.0.1 and the ECO and signs off both.

Release 1.2
-----------

Release 1.2 mends three faults of the release 1.1 RTL, each shown by a test
that fails on that RTL and passes on the mended one:

| fault | mend | test |
|---|---|---|
| a chip fault after the retimed epoch let that epoch's mark, already in the pipeline, clear the mute, and 34 to 56 samples of the old chips reached the port | the output stage counts the marks between R1 and the DAC register and lets only a mark set after the last fault clear the mute | bench `reset_chip`: rst_chip_n at each cycle from E-3 to E+31 of a code period, port at zero until the marked sample of the first epoch after release |
| the SRAM port-0 input registers sampled registers that the core reset clears asynchronously, unordered against the deselect, so a reset could write a partly cleared word or address | no register that reaches those inputs has an asynchronous clear: sequencers, advance register, update stages and memory request take a synchronous reset, write addresses and data none | `scripts/check_reset_order.py` (`make check-reset-order` in CI, and on the final netlist in `make signoff`) |
| the AXI slave sampled access_rdata and access_error, which the core reset cleared asynchronously, with the ack | both have no reset and change only with the ack | the same check |

It is a new layout from the RTL, which holds the release 1.1 change, and
the chip takes its whole GDS and abstract (integration notes, "Layout of
release 1.2").
The documents state the mended rules (specification, "Output stage and
mute" and "Resets and modes").
The changes to the RTL and the flow that the layout needed, each with the
report that asked for it (run record "Release 1.2", where the layouts of
commits e6d37f5 and 8ee406f, which are not signed off, are recorded):

| change | report that asked for it |
|---|---|
| reset tree leaf groups are split while longer than 400 um, so that no reset leaf net crosses an SRAM row | first route of the release: the incremental route after the slew repair stopped on a reset tree net with 21 loads below the gain row and 3 above it (GRT-0183, heap underflow); the split moved the stop to a clock trunk |
| global routing runs with the clock trunks' rule taken off | the route after the slew repair stopped on a clock trunk (GRT-0183, heap underflow, after GRT-0273 disabled the rule on one trunk) |
| each observation word register is written from its own SRAM only (RTL; specification, "RTL freeze") | first layout, setup at ss: cap_obs1 to a register of cap_obs0's bank through the bank multiplexer, -0.147 ns |
| global placement holds SRAM read registers behind up to four gates, and a register that several SRAMs reach (the LMS gain word) beside the one nearest their common centre | the gain word held beside tap 0's SRAM, 1.5 mm from tap 2's; -2.16 ns on a routed run of 317850c |
| global placement holds each observation word register halfway from its SRAM to the centre of its loads | second layout, setup at ss: -0.158 ns from a cap_obs1 word held in the south-east corner into the multiplier |
| the offset stage's clock net repair has no length limit, and a routed repair round but the last gives a trunk over 0.70 ns of slew one buffer halfway | the repair had put 2 and 3 buf_16 stages on the mapper gate's and the south-west region's trunks; latest register 3.807 ns at the tree stage of 317850c |
| a ram row wider than 1 mm is driven by an inverter at its middle behind a second inverter halfway along its trunk | second layout, slew at ss: 0.889 ns on ram2_row_driver/A, and the gain row 0.14 ns late with no delay cell |
| routed repair: a net over the slew limit itself gets a buffer halfway along its route from a 1.25 times detour, and any clock net over the 0.75 ns limit a buffer halfway along its route; the driver of a slow clock cell input is sized up, and a late offset group has its delay cells swapped for faster ones | first layout: net16032 at 1.25 ns (1,094 um route against 730 um), ram1_trim1_delay1 at 0.77 ns; a trial's ram1 group at 0.12 ns against its 0.50 ns plan; second layout: the ram2 row slew above, which no round could mend by sizing |
| scan chains end on a flip-flop that a four-valued analysis finds known after reset | first and second layouts, four-state check: chain 5 ended on a capture address register without reset, chain 3 on a flip-flop that loads a register without reset |
| after the rounds, a serial chain of ten or more buffers on a path that misses setup is rebuilt with buffers every 250 um (`make chains`) | third layout before the stage: -0.438 ns behind 18 wire buffers from cap_obs1's dout0[20] |

Targets against results
-----------------------

The run column names the run that made each figure; "release 1.2" is the
sign-off run of commit 908580c described under "Status".

| target | specification | result | state | run |
|---|---|---|---|---|
| throughput | one 14-bit I/Q sample per clk_core cycle | 1.0 sample per cycle (bench_dac_samples_per_cycle, the same in every run) | met | release 1.2, bench |
| epoch latency | fixed, at most 32 cycles | 30 cycles in every run and every epoch, spread 0 | met | release 1.2, bench |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 18 of 18 bench items; 28 of 30 (93.3%) and 19 of 20 (95%) in control logic caught | met | release 1.2 |
| coverage | 90% of lines and branches | 98.8% of lines (1,025 of 1,037), 98.4% of branches (363 of 369) | met | release 1.2 |
| gate-level simulation | bench on the synthesized and final netlists | 24 of 24 | met | release 1.2 |
| equivalence | final netlist equal to the synthesized one | 6 of 6 items (69 outputs, 7,465 registers, 413 macro inputs), with scan_en and scan_mode at 0 | met | release 1.2 |
| final netlist against the RTL | every register's next state | 7 of 7 items; 450 of 24,863 compare points rest on 64 random runs of 20,000 cycles (no difference), not a full proof | met | release 1.2 |
| clock-domain crossings | every crossing synchronized or qualified | 12 of 12 items | met | release 1.2 |
| placed setup at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | WNS no worse than -0.61 ns at placement | WNS -0.04 ns with ideal clocks | met | release 1.2, placement stage |
| setup, extracted | WNS 0 at every corner | func +0.039 ns at ss (adaptation.u_lms_engine.rounding_reg to adaptation.gain_din0[93]_reg), +2.63 ns at tt, +3.55 ns at ff; shift +4.89 / +8.41 / +10.02 ns | met | release 1.2 |
| hold, extracted | WNS 0 at every corner | func +0.286 ns at ss, +0.109 ns at tt, +0.042 ns at ff; shift +0.286 / +0.109 / +0.042 ns | met | release 1.2 |
| recovery and removal | WNS 0 | recovery +3.58 ns at ss, removal +0.067 ns at ff (func) | met | release 1.2 |
| starting utilization | reported since the outline was frozen (45% planned) | 44.97% | met | release 1.2, clock report |
| outline | frozen at 3029.88 x 2019.92 um (3:2) | die 3029.88 x 2019.92 um, core 2992.76 x 1982.88 um, from the floorplan stage as given | met | release 1.2 |
| cell count | about 38,000 (requirements' estimate) | planned size corrected to about 86,000 cells and 0.53 mm2 of standard cells at three taps (first synthesis record: 82,902 cells); 86,871 after synthesis, and the sign-off size check passes (85,461 cells without buffers and ties, at most 114,000) | met | first synthesis, release 1.2 |
| clk_core insertion delay | at most 3.5 ns at ss | 3.297 ns (clk_cfg 3.218 ns), mean 3.017 ns | met | release 1.2, clock report |
| skew without offsets | at most 0.6 ns | 0.595 / 0.382 / 0.286 ns at ss / tt / ff | met | release 1.2, clock report |
| scheduled offsets | within 0.2 ns of plan at ss, tt, ff | ram 0.409 to 0.672 / 0.229 to 0.396 / 0.162 to 0.264 ns (plan 0.50 / 0.35 / 0.25); advance 0.845 to 0.887 / 0.497 to 0.525 / 0.350 to 0.370 ns (plan 0.80 / 0.55 / 0.40); table in [doc/offsets.rst](doc/offsets.rst) | met | release 1.2, clock report |
| SRAM output-hold window | margin at every corner (estimate, typical SRAM model) | 0.474 / 0.400 / 0.278 ns at ss / tt / ff | met | release 1.2, clock report |
| hold buffers | under 8% of standard-cell area | 0.18% (141 cells) | met | release 1.2, clock report |
| layers | signals met1 to met4, grid met4 and met5 | no net above met4, no supply above met5 | met | release 1.2 |
| global routing | no overflow | 0 | met | release 1.2, route stage |
| detailed routing | no violations, no opens | 0 router violations, 0 shorts, 0 of 104,325 signal nets open | met | release 1.2 |
| antennas | none | 0 nets break a rule | met | release 1.2 |
| slew and capacitance | Liberty and SDC limits | no pin over at any corner; worst slew 0.537 ns at ss (limit 0.75), worst SRAM output load 24.59 fF (limit 27.56) | met | release 1.2 |
| clock pin slew | 150 ps at tt | 133.2 ps, both modes | met | release 1.2 |
| power, IR drop | 3% static drop per rail | 152.58 mW, 0.570% drop on VPWR and 0.553% on VGND | met | release 1.2 |
| DRC | clean | 0 violations over 236 rules; density not checked, no metal fill drawn | met | release 1.2 |
| LVS | clean | 10 of 10 items, 429,482 instances, 104,406 nets and 201 ports compared (SRAMs as black boxes) | met | release 1.2 |
| scan | every chain shifts | 9 chains, 7,465 flip-flops, 2,468 shift cycles without a wrong bit | met | release 1.2, scan shift |
| four-state reset | no unknown port output after reset | 10 outputs known for 400 cycles on the final netlist | met | release 1.2, four-state |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed; the release run 30), clock report PASS with 0 misses | met | release 1.2 |

Three mutants survive the bench on the release 1.2 RTL.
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
A run of `.ci/run` with an empty HOME on a clean clone of commit ca17c9a
took 16.3 minutes (exit status 0) with no other run beside it; on the
machine of release 1.2 a run at f5e2ae5 took 12.0 minutes, and beside a
run of the flow a run has taken up to 18.3 minutes (commit 94627b7).
The commits after ca17c9a change the README only.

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
