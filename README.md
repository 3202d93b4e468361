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

<img src="runs/twelfth-pass.png" width="600" alt="routed design">

The final layout of the twelfth pass: capture SRAMs in the north row, gain SRAMs in the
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

The twelfth pass ended with SIGNOFF PASS from the sign-off command at
``tributary`` in both modes (29 checks passed, among them
slack, clocks, electrical, antenna, routing, lvs, drc, parasitics, power,
IR drop, gate-level simulation and equivalence;
[runs/twelfth-pass.rst](runs/twelfth-pass.rst)).
The closure work is not finished, and the block is not handed off as
released: the project's own clock report misses
one target, the skew among the clk_core and clk_cfg registers without an
offset at ss, 0.624 ns against 0.6 ns (0.387 ns at tt and 0.287 ns at ff
are within it), which stays listed in signoff/pending with its cause.
The other project checks on that final layout pass: scan shift, four-state
reset, floorplan and scan, the hand-off views, and the clock report's
insertion delay, ram and advance offsets at ss, tt and ff, SRAM output-hold
margins and hold-buffer area.
Release 1.0, a pass from an empty build folder with nothing open, has not
been run.

The twelfth pass was ``make signoff RECORD=1`` in a clean clone of commit
0c7d748 (moved to 812c0e3, which changes only the pending list, before its
sign-off step), eight threads, with the eleventh pass's stages from
synthesis to detailed routing in its build folder; those stages' inputs are
the same in both commits, so the run redid routed repair onward.
The eleventh pass ([runs/eleventh-pass.rst](runs/eleventh-pass.rst)),
``make signoff RECORD=1`` from an empty build folder on commit c8d6281,
passed every item of the sign-off's checks and failed only on the tenth
pass's pending rows, which had nothing under them; its clock report missed
the skew (0.625 ns at ss) and the north SRAM row's offset (0.84 ns at ss
against 0.50 ns), which the routed offset trim of 0c7d748 closes.

What closed the tenth pass's misses:

- Setup at ss: the AXI read of the phase table takes its data one cycle
  after the table address (phase TABLE_READ), with a two-cycle exception
  proven by induction (``make prove-table-read``); setup at ss is now
  +0.089 ns on an LMS multiplier path.
- The open clock trunk: each round of routed repair routes every trunk net
  afresh with its rule, instead of repairing its old wires.
- The north row's trunk slew: a clkbuf_16 halfway along a row trunk over
  800 um; the trunk now runs on met3 and met4 with one diode.
- Ram offsets: routed repair measures each row's offset on its extraction
  and trims a row that is early.

Open:

- Skew at ss, 0.624 ns: on the routed wires the south-west region arrives
  about 0.35 ns after the north-west and south-east regions, behind three
  wire buffers on its trunk; the tree stage's estimate balanced it within
  0.43 ns. A skew trim in the first round of routed repair (commit 6ad3d1e,
  a clkbuf_4 in front of the north-west and south-east region roots) moved
  the north-west region by 0.62 ns where 0.225 ns had been measured for that
  cell, took the insertion delay to 3.84 ns, and was reverted. A clkbuf_16
  behind the north-west and south-east region roots instead (commit
  d048222) met the skew at every corner (0.500 ns at ss, insertion
  3.490 ns), but its clkbuf_16 trims behind the SRAM row drivers added
  about 0.3 ns where 0.12 ns was assumed and left the ram offsets at 0.130
  to 0.559 ns at ss, so it was reverted too (run record "Twelfth pass").
- Release 1.0 from an empty build folder.

The RTL is frozen at commit 60893a0 with the outline of the second pass
(die 3029.88 x 2019.92 um, 3:2, starting utilization 44.85%); the
specification's section "RTL freeze" gives the changes made since, each
with the report lines that asked for it.

The commits after 812c0e3 add run records and documents, and two skew
trims that were reverted; the flow, constraints and RTL at the head are those of
0c7d748.
The figures below come from the twelfth pass (commits 0c7d748 and 812c0e3)
where the run column says so, and from the eighth pass (commit 102a28b)
otherwise; the RTL checks that name the eighth pass ran again on the twelfth
and passed.

Targets against results
-----------------------

| target | specification | result | state | run |
|---|---|---|---|---|
| throughput | one 14-bit I/Q sample per clk_core cycle | 1.0 sample per cycle (bench_dac_samples_per_cycle) | met | eighth pass, bench workload |
| epoch latency | fixed, at most 32 cycles | 30 cycles in every run and every epoch, spread 0 | met | eighth pass, bench |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 18 of 18 bench items; 28 of 30 (93.3%) and 20 of 20 mutants caught | met | twelfth pass |
| coverage | 90% of lines and branches | 98.8% of lines, 98.2% of branches | met | twelfth pass |
| gate-level simulation | bench on the synthesized and final netlists | 24 of 24 | met | twelfth pass |
| equivalence | final netlist equal to the synthesized one | 6 of 6 items, with scan_en and scan_mode at 0 | met | twelfth pass |
| final netlist against the RTL | every register's next state | 7 of 7 items; 447 of 8,352 registers' next states rest on 64 random runs of 20,000 cycles, not a full proof | met | twelfth pass |
| clock-domain crossings | every crossing synchronized or qualified | 12 of 12 items | met | twelfth pass |
| placed setup at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | WNS no worse than -0.61 ns at placement | WNS -0.30 ns with ideal clocks | met | eighth pass |
| setup, extracted | WNS 0 at every corner | +0.089 ns at ss (LMS multiplier in_phase_b[13] to in_phase_term[26]), +2.66 ns at tt, +3.59 ns at ff; the tenth pass's -0.094 ns on the phase-table read is gone with the two-cycle read | met | twelfth pass |
| hold, extracted | WNS 0 at every corner | +0.285 ns at ss, +0.097 ns at tt, +0.038 ns at ff | met | twelfth pass |
| recovery and removal | WNS 0 | met (6.42 ns of recovery slack at ss, removal +0.08 ns at ff) | met | twelfth pass |
| starting utilization | reported since the outline was frozen (45% planned) | 45.03% | met | eighth pass |
| outline | frozen at 3029.88 x 2019.92 um (3:2) | die 3029.88 x 2019.92 um, core 2992.76 x 1982.88 um, from the floorplan stage as given | met | eighth pass |
| cell count | about 38,000 (requirements' estimate) | planned size corrected to about 86,000 cells and 0.53 mm2 of standard cells at three taps (first synthesis record: 82,902 cells); 87,275 after synthesis, and the sign-off size check passes | met | first synthesis, eighth pass |
| clk_core insertion delay | at most 3.5 ns at ss | 3.491 ns (clk_cfg 3.366 ns), mean 3.161 ns | met | twelfth pass |
| skew without offsets | at most 0.6 ns | 0.624 / 0.387 / 0.287 ns at ss / tt / ff (0.625 ns at ss on the eleventh pass, 0.692 ns on the tenth) | open at ss | twelfth pass |
| scheduled offsets | within 0.2 ns of plan at ss, tt, ff | ram 0.410 to 0.673 / 0.228 to 0.409 / 0.157 to 0.278 ns (plan 0.50 / 0.35 / 0.25); advance 0.764 to 0.884 / 0.457 to 0.523 / 0.330 to 0.370 ns (plan 0.80 / 0.55 / 0.40); table in [doc/offsets.rst](doc/offsets.rst) | met | twelfth pass |
| SRAM output-hold window | margin at every corner (estimate, typical SRAM model) | 0.427 / 0.377 / 0.247 ns at ss / tt / ff | met | twelfth pass |
| hold buffers | under 8% of standard-cell area | 0.18% | met | twelfth pass |
| layers | signals met1 to met4, grid met4 and met5 | nothing above met4 | met | twelfth pass |
| global routing | no overflow | 0 | met | eleventh pass (same route as the twelfth) |
| detailed routing | no violations, no opens | 0 router violations, 0 of 105,190 signal nets open | met | twelfth pass |
| antennas | none | none | met | twelfth pass |
| slew and capacitance | Liberty and SDC limits | no pin over at any corner; worst slew 0.544 ns at ss (limit 0.75), worst SRAM output load 24.37 fF (limit 27.56) | met | twelfth pass |
| clock pin slew | 150 ps at tt | 129.5 ps, both modes | met | twelfth pass |
| power, IR drop | 3% static drop per rail | 152.8 mW, 0.57% drop on VPWR and 0.55% on VGND | met | twelfth pass |
| DRC | clean | 0 violations over 236 rules; density not checked, no metal fill drawn | met | twelfth pass |
| LVS | clean | 10 of 10 items, 429,450 instances and 105,271 nets compared (SRAMs as black boxes) | met | twelfth pass |
| scan | every chain shifts | 9 chains, 7,456 flip-flops, 2,466 shift cycles without a wrong bit | met | twelfth pass |
| four-state reset | no unknown port output after reset | 10 outputs known for 400 cycles on the final netlist | met | twelfth pass |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed); the project's clock report misses skew at ss | met (sign-off command); clock report open | twelfth pass |

Two mutants survive the bench, both lost resets of registers that other
logic clears before any port can see them (halfband delay line, flushed by
the mapper's zeros; the observation restart pulse, reloaded from a reset
register during the core reset); tests aimed at each are in the bench.

Test command
------------

    make ci

It runs the reference model's checks, the induction proof of the phase-table
read exception (`make prove-table-read`), `signoff run signoff/tributary.toml
--only lock,design,bench,mutants,coverage`, the flow through placement (synthesis,
floorplan, power grid, global placement, scan stitching,
reset trees, repair and legalization), the four-state reset simulation of the
synthesized netlist, the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed
database.
`.ci/run` calls it.
A run of `.ci/run` with an empty HOME on a clean clone of commit 812c0e3
took 21.2 minutes on this machine while a routed repair run shared it
(16.9 minutes alone on commit 102a28b), about 2 of them in global placement, which
places by wirelength only ([runs/global-placement.rst](runs/global-placement.rst)),
and 7.8 in placement, whose repair sees the calibrated wire estimate and
inserts about 14,600 slew buffers.
Its placed timing with ideal clocks was WNS -0.30 ns at ss.

The full sign-off is a separate target, because it routes the whole block:

    make signoff

It builds the flow to GDS (clock trees, repair, routing, four repair rounds on
the routed database with its extracted parasitics, final views and
stream-out) and runs `signoff run signoff/tributary.toml` in both modes,
beside the project's own checks on the final layout: the scan shift
simulation, the four-state reset simulation, the clock report with its
offset table, the floorplan check and the hand-off views
(`scripts/run_signoff.sh`).
The eleventh pass took 106 minutes with eight threads in the flow to GDS
from an empty build folder (the tenth 89), and the sign-off step takes 32
to 40 minutes, whose drc check is the longest.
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
offsets to build/signoff/steps/offsets.rst; [doc/offsets.rst](doc/offsets.rst)
holds that of the twelfth pass, made by the same script from the
parasitics that the pass's clock report extracted, with the run and commit
named.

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
