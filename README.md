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

<img src="runs/second-pass.png" width="600" alt="routed design">

The routed second pass: capture SRAMs in the north row, gain SRAMs in the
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

The design is not signed off.
The RTL, the reference model, the testbench, the constraints for both modes,
the flow from synthesis to GDS with repair on the routed database, the
hand-off views and the clock report with its offset table are in place.

The last full layout is the second pass: `make signoff` from a clean clone
of commit 48565ce ([runs/second-pass.rst](runs/second-pass.rst)) ran in 185
minutes and ended with SIGNOFF FAIL.
Twenty-one checks passed, drc and lvs among them, while slack, clocks,
electrical, antenna and routing stayed open, and the clock report missed its
insertion, skew and offset targets.
Every miss stands in signoff/pending with its figure from that run.

The third pass, `make signoff` from a clean clone of commit 2acc7a5, carries
the changes since: the frozen outline, three post-freeze RTL changes for
setup (see the specification's section "RTL freeze"), global placement by
wirelength with the SRAM input drivers held at their pins, buffer trees on
the reset nets, clock tree 3, and routed repair that sizes clock drivers
only.
It stopped in global routing with 67 overflows in the strips beside the
SRAM pin edges, and a fourth run from its repair database, with met3's
routing adjustment removed, stopped in the incremental route after slew
repair ([runs/third-pass.rst](runs/third-pass.rst)).
Neither reached detailed routing, so no figure below comes from them except
where the run column says so.
Before routing, the third pass met setup with ideal clocks at placement and
missed it by 0.36 ns after repair, and its clock report missed only
insertion (clk_core 3.82 ns at ss on placement parasitics).
Clock tree 4 ([runs/clock-tree-4.rst](runs/clock-tree-4.rst)) brings that
to 3.62 ns with skew and offsets within plan and no clock pin over 150 ps at
tt; a move of the clk_core pin towards its sinks
([runs/clock-pin-move.rst](runs/clock-pin-move.rst)) saved about 0.3 ns but
broke the skew target and was not merged.

The RTL is frozen at commit 60893a0 with the outline of the second pass
(die 3029.88 x 2019.92 um, 3:2, starting utilization 44.85%); the
specification's section "RTL freeze" gives the figures and the two RTL
changes that routed runs asked for before it.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

The figures below come from the second pass (commit 48565ce, RTL of
60893a0) unless the run column names another.

Targets against results
-----------------------

| target | specification | result | state | run |
|---|---|---|---|---|
| throughput | one 14-bit I/Q sample per clk_core cycle | 1.0 sample per cycle (bench_dac_samples_per_cycle) | met | second pass, bench workload |
| epoch latency | fixed, at most 32 cycles | 30 cycles in every run and every epoch, spread 0 | met | second pass, bench |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 12 of 12 runs pass (18 of 18 bench items); 28 of 30 and 20 of 20 caught | met | second pass |
| coverage | 90% of lines and branches | 98.8% of lines, 98.2% of branches | met | second pass |
| gate-level simulation | bench on the synthesized and final netlists | 24 of 24 | met | second pass |
| equivalence | final netlist equal to the synthesized one | proved | met | second pass |
| final netlist against the RTL | every register's next state | every register matches; 448 of 24,005 compare points rest on 20,000 random cycles, not a full proof | met | second pass |
| clock-domain crossings | every crossing synchronized or qualified | 12 of 12 items | met | second pass |
| placed setup at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | WNS no worse than -0.61 ns at placement | WNS 0.00 ns on the second pass and on the third pass (RTL with the timing changes, placement by wirelength) | met | second pass, third pass |
| setup, extracted | WNS 0 at every corner | -1.59 ns at ss (mapper table select), 1.76 ns at tt, 3.00 ns at ff | open | second pass |
| hold, extracted | WNS 0 at every corner | -0.43 / -0.34 / -0.17 ns at ss / tt / ff (farrow.window_mark) | open | second pass |
| recovery | WNS 0 | -0.06 ns at ss, reset chain | open | second pass |
| starting utilization | reported since the outline was frozen (45% planned) | 44.85% on the second pass, 44.96% on the third | met | second pass, third pass |
| outline | frozen at 3029.88 x 2019.92 um (3:2) | die 3029.88 x 2019.92 um, core 2992.76 x 1982.88 um, from the floorplan stage as given | met | second pass, third pass |
| cell count | about 38,000 (requirements' estimate) | planned size corrected to about 86,000 cells and 0.53 mm2 of standard cells at three taps (first synthesis record: 82,902 cells); 86,429 after synthesis, and the sign-off size check passes (85,005 without buffers and ties, at most 114,000) | met | first synthesis, second pass |
| clk_core insertion delay | at most 3.5 ns at ss | 5.65 ns at the latest register, mean 3.97 ns (clk_cfg 4.48 ns); before routing, on placement parasitics, 3.82 ns with clock tree 3 and 3.62 ns with clock tree 4 | open | second pass, third pass, clock tree 4 |
| skew without offsets | at most 0.6 ns | 2.02 ns at ss, 0.84 ns at tt, 0.68 ns at ff | open | second pass |
| scheduled offsets | within 0.2 ns of plan at ss, tt, ff | advance 0.53 to 0.58 ns at ss (plan 0.80), met at tt; ram -0.75 to 0.23 ns at ss (plan 0.50) | open | second pass |
| SRAM output-hold window | margin at every corner | 0.82 / 0.48 / 0.40 ns at ss / tt / ff | met | second pass |
| hold buffers | under 8% of standard-cell area | 0.43% | met | second pass |
| layers | signals met1 to met4, grid met4 and met5 | nothing above met4 | met | second pass |
| global routing | no overflow | 0 | met | second pass |
| detailed routing | no violations | 2 met1 spacings at the PLL keep-out | open | second pass |
| antennas | none | 2 nets | open | second pass |
| slew and capacitance | Liberty and SDC limits | 397 slew pins over at ss (SRAM clock and address nets), one clock buffer over capacitance | open | second pass |
| clock pin slew | 150 ps at tt | 24 of 7,178 pins over, worst 544 ps | open | second pass |
| power, IR drop | 3% static drop per rail | 152.3 mW, 0.56% drop | met | second pass |
| DRC | clean | 0 violations of 236 rules; density not checked, no metal fill drawn | met | second pass |
| LVS | clean | 10 of 10 items | met | second pass |
| scan | every chain shifts | 9 chains, 7,178 flip-flops, no wrong bit | met | second pass |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, not signed off | open | second pass |

Two mutants survive the bench, both lost resets of registers that other
logic clears before any port can see them (halfband delay line, flushed by
the mapper's zeros; the observation restart pulse, reloaded from a reset
register during the core reset); tests aimed at each are in the bench.

Test command
------------

    make ci

It runs the reference model's checks, `signoff run signoff/tributary.toml
--only lock,design,bench,mutants,coverage`, the flow through placement (synthesis,
floorplan, power grid, timing-driven global placement, scan stitching,
repair and legalization), the four-state reset simulation of the
synthesized netlist, the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed
database.
`.ci/run` calls it.
A run of `.ci/run` with an empty HOME on a clean clone of commit a65d554
took 15 minutes on this machine, 2.5 of them in global placement, which
places by wirelength only since that commit's parent
([runs/global-placement.rst](runs/global-placement.rst)); the earlier
timing-driven placement took 27 of 39 minutes.
Its placed timing with ideal clocks was WNS 0.00 ns at ss.

The full sign-off is a separate target, because it routes the whole block:

    make signoff

It builds the flow to GDS (clock trees, repair, routing, two repair rounds on
the routed database with its extracted parasitics, final views and
stream-out) and runs `signoff run signoff/tributary.toml` in both modes,
beside the project's own checks on the final layout: the scan shift
simulation, the four-state reset simulation, the clock report with its
offset table, the floorplan check and the hand-off views
(`scripts/run_signoff.sh`).
The second pass took 185 minutes with eight threads and one repair round,
53 of them in the sign-off's drc check.
`make signoff RECORD=1` also writes the run's main figures to
runs/signoff.csv, which the sign-off's record check compares later runs
with.

`make views` writes the hand-off views from the final database into
build/views/, none of which is committed:

| view | file | made by |
|---|---|---|
| layout | tributary.gds | copy of the final stage's stream-out |
| abstract | tributary.lef | OpenROAD write_abstract_lef |
| timing models, func mode | tributary_ss.lib, tributary_tt.lib, tributary_ff.lib | OpenROAD write_timing_model, one session a corner |
| parasitics | tributary_ss.spef, tributary_tt.spef, tributary_ff.spef | OpenRCX with the kit's max, nom and min rules |
| netlists | tributary.v, tributary_supplies.v | the final stage |
| constraints | tributary_func.sdc, tributary_shift.sdc | OpenROAD write_sdc on the final database |
| pin table | pins.rst | scripts/pin_table.py |

The clock report writes the table of planned against extracted clock
offsets to build/signoff/steps/offsets.rst; the release run's copy goes to
doc/offsets.rst.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make repair`, `make route`, `make eco`, `make final`, `make views`, `make clock-report`,
`make early`, `make check-floorplan`, `make four-state`, `make vectors`
(regenerates tests/cases from the model), `make model-check`.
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
