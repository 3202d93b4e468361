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
SRAM pin edges, and a fourth run from its repair database stopped in the
incremental route after slew repair
([runs/third-pass.rst](runs/third-pass.rst)).
Four placement trials judged at global route traced the overflow to the
SRAM data drivers held in one row at the pin edges; commit a5c24b7 holds
only the address, mask and select drivers, spread over eight rows, and
keeps other logic out of a 12 um strip along each pin edge.

The fourth pass carried that placement with clock tree 4 through detailed
routing ([runs/fourth-pass.rst](runs/fourth-pass.rst)), in a clone of
commit a5c24b7 with the third pass's synthesis, floorplan and grid.
Global routing had no overflow and detailed routing no violation.
On the routed database, extracted at each corner, clk_core insertion is
3.28 ns at ss and hold is met, but setup at ss is -2.25 ns (reads from the
SRAMs to the AXI read register across the die), the skew misses by 0.02 ns
and the advance and one ram offset come out later than planned.
Repair on the routed database sized 864 cells (about -0.9 ns by its own
estimate) and routed them cleanly, and then the antenna repair's route
gave the detailed router congested guides, so the run ended without a final
database and the sign-off command did not run on it.

Clock tree 4 ([runs/clock-tree-4.rst](runs/clock-tree-4.rst)) is the tree
of that pass; a move of the clk_core pin towards its sinks
([runs/clock-pin-move.rst](runs/clock-pin-move.rst)) saved about 0.3 ns on
placement parasitics but broke the skew target and was not merged.

The RTL is frozen at commit 60893a0 with the outline of the second pass
(die 3029.88 x 2019.92 um, 3:2, starting utilization 44.85%); the
specification's section "RTL freeze" gives the figures, the two RTL
changes that routed runs asked for before it and the three timing changes
after it (commits c35f21e, 811a1e8 and a404f5a), each with the report lines
that asked for it.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

Open, in the order of the next pass: the setup paths that cross the die
after routing (the read data registers held beside their SRAMs, and a wire
model before routing that matches the extraction), the antenna repair on
the detailed routes, the skew and the advance and gain0 ram offsets after
routing, then a full `make signoff` from a clean clone with the sign-off
verdict, the offset table and the views of its final layout.

The figures below come from the second pass (commit 48565ce, RTL of
60893a0) unless the run column names another; the fourth pass ran at
commit a5c24b7 and its repair stage at 0d953fd.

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
| setup, extracted | WNS 0 at every corner | -1.59 ns at ss (mapper table select), 1.76 ns at tt, 3.00 ns at ff on the second pass; -2.25 ns at ss on the fourth pass before repair | open | second pass, fourth pass |
| hold, extracted | WNS 0 at every corner | -0.43 / -0.34 / -0.17 ns at ss / tt / ff on the second pass (farrow.window_mark); 0.39 / 0.06 ns at ss / ff on the fourth pass before repair | open | second pass, fourth pass |
| recovery | WNS 0 | -0.06 ns at ss, reset chain | open | second pass |
| starting utilization | reported since the outline was frozen (45% planned) | 44.85% on the second pass, 44.96% on the third | met | second pass, third pass |
| outline | frozen at 3029.88 x 2019.92 um (3:2) | die 3029.88 x 2019.92 um, core 2992.76 x 1982.88 um, from the floorplan stage as given | met | second pass, third pass |
| cell count | about 38,000 (requirements' estimate) | planned size corrected to about 86,000 cells and 0.53 mm2 of standard cells at three taps (first synthesis record: 82,902 cells); 86,429 after synthesis, and the sign-off size check passes (85,005 without buffers and ties, at most 114,000) | met | first synthesis, second pass |
| clk_core insertion delay | at most 3.5 ns at ss | 5.65 ns on the second pass (clk_cfg 4.48 ns); 3.28 ns (clk_cfg 3.31 ns) on the fourth pass, routed and extracted before repair | open until a final layout meets it | second pass, fourth pass |
| skew without offsets | at most 0.6 ns | 2.02 / 0.84 / 0.68 ns at ss / tt / ff on the second pass; 0.62 / 0.38 / 0.26 ns on the fourth pass before repair | open | second pass, fourth pass |
| scheduled offsets | within 0.2 ns of plan at ss, tt, ff | second pass: advance 0.53 to 0.58 ns at ss (plan 0.80), ram -0.75 to 0.23 ns at ss (plan 0.50); fourth pass before repair: advance 0.58 to 0.65 ns at ss, ram 0.16 to 0.54 ns at ss and 0.10 to 0.34 ns at tt, ff within plan | open | second pass, fourth pass |
| SRAM output-hold window | margin at every corner | 0.82 / 0.48 / 0.40 ns at ss / tt / ff | met | second pass |
| hold buffers | under 8% of standard-cell area | 0.43% | met | second pass |
| layers | signals met1 to met4, grid met4 and met5 | nothing above met4 | met | second pass |
| global routing | no overflow | 0 | met | second pass |
| detailed routing | no violations | 2 met1 spacings at the PLL keep-out on the second pass; none on the fourth pass before repair, whose rows stop 2 um short of the keep-out | open until a final layout | second pass, fourth pass |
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
floorplan, power grid, global placement, scan stitching,
reset trees, repair and legalization), the four-state reset simulation of the
synthesized netlist, the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed
database.
`.ci/run` calls it.
A run of `.ci/run` with an empty HOME on a clean clone of commit 0d953fd
took 9 minutes on this machine, 1.7 of them in global placement, which
places by wirelength only ([runs/global-placement.rst](runs/global-placement.rst));
the earlier timing-driven placement took 27 of 39 minutes.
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
