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

<img src="runs/eighth-pass.png" width="600" alt="routed design">

The final layout of the eighth pass: capture SRAMs in the north row, gain SRAMs in the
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

The last full layout is the eighth pass, `make signoff RECORD=1` from a
clean clone of commit 102a28b ([runs/eighth-pass.rst](runs/eighth-pass.rst)).
The clone was moved to commit 54c4d93 before the sign-off step; the commits
between change only the pending list, run records and the specification,
which no flow stage reads.
It ended with SIGNOFF OPEN after 92 minutes in the flow to GDS and 38 in
the sign-off step.
Twenty-five checks passed, drc, lvs, routing, gate-level simulation,
equivalence, rtl, crossings, power and IR drop among them, and antenna,
slack, clocks and electrical are open with the rows of signoff/pending.
The first sign-off step of the pass was stopped after 15 minutes, when its
clocks check failed with no pending row, and was run again from the same
build once signoff/pending named it (commit e1036f2).
Of the project's own checks on the final layout, the scan shift, four-state
reset and floorplan checks and the views passed, and the clock report
failed on the skew at ss (0.675 ns against 0.6 ns) and one ram offset at
ss (cap_obs1's clk1, 0.285 ns against 0.30 to 0.70 ns); clk_core insertion
at ss is within its target (3.461 ns against 3.5 ns).

The seventh pass ([runs/seventh-pass.rst](runs/seventh-pass.rst), commit
6521721) and the eighth carry these changes from the sixth pass:

- The LMS engine's observation words have a register for each observation
  SRAM, selected after the registers, and placement holds them beside
  their macros, so the read after the falling edge no longer crosses the
  die (the sixth pass's only setup misses, -0.197 ns).
  This is an RTL change after the freeze, with its report lines in the
  specification's section "RTL freeze".
- Slew repair frees the test controls in every repair stage, so the scan
  enable nets, constant in func, are repaired (0.92 ns on the sixth pass).
- Ram rows wider than 1 mm have a repeater for each half on a clkbuf_16 at
  the middle of the row, and the tree stage's targets carry the bias that
  the sixth pass's extraction showed against its estimate; the band window
  is 0.35 ns.
- Routed repair puts a buffer beside an antenna pin whose net already has a
  diode, and beside every antenna pin in its last round, and runs three
  rounds.

The seventh pass, with the AXI read registers also held beside their
macros and each split row's repeaters driven from the pin, ended SIGNOFF
OPEN with setup at -0.16 ns, 22 slew pins up to 1.55 ns and 3 antenna
nets; the eighth pass changed those three things.

The RTL is frozen at commit 60893a0 with the outline of the second pass
(die 3029.88 x 2019.92 um, 3:2, starting utilization 44.85%); the
specification's section "RTL freeze" gives the changes made since, each
with the report lines that asked for it.

Open, in the order of the next pass:

- Setup at ss on the final layout, -0.03 ns at two endpoints: the AXI read
  data from ``core_registers.table_addr`` across the die into
  ``access_rdata[1]``, and the Farrow's ``high_square[12]`` (-0.01 ns),
  left after three rounds of routed repair whose own estimate read
  +0.006 ns.
- 13 pins at 0.77 ns against the 0.75 ns slew limit at ss, all on one net
  that carries 12 diodes from global routing's antenna repair; each round
  of routed repair counted slew violations and left this net, and why its
  repair did not take there was not examined (the diodes' detour is a
  guess, not a finding).
- One SRAM read data output (tap 1's dout0[0]) at 28.36 fF against its
  27.56 fF Liberty limit at ss.
- Five clock pins of the advance group over 150 ps at tt (186.8 ps at
  ``farrow.acc[27]``), all on one leaf net whose buf_16 driver has no larger
  size; routed repair only sizes clock drivers up and warned of this net in
  each round, so the leaf needs a split at the tree stage or in routed
  repair.
- One antenna net, the input of a wire buffer that the last round of routed
  repair added (612 against 400); no round checks the last round's routes.
- Clock skew at ss, 0.675 ns against 0.6 ns among the clk_core and clk_cfg
  registers without an offset (0.400 ns at tt, 0.277 ns at ff), and
  cap_obs1's clk1 offset at ss (0.285 ns, plan 0.50 within 0.2 ns).

The figures below come from the eighth pass (commit 102a28b) unless the run
column names another.
The commits after 102a28b change documents, run records, the pending list
and one comment in rtl/adaptation.sv, none of which changes the logic, and
one flow change: routed repair now has a fourth round, which the eighth pass
did not have. On a working build (not a clean clone, no sign-off run; record
"Fourth round of routed repair, and an advance tree trial" in runs/) the
fourth round took the antenna nets from 1 to 0, setup at ss from -0.03 to
-0.02 ns, and the SRAM output capacitance miss out of the final report; the
slew net and the five advance clock pins were unchanged. The next full pass
gives the sign-off verdict on it.

Targets against results
-----------------------

| target | specification | result | state | run |
|---|---|---|---|---|
| throughput | one 14-bit I/Q sample per clk_core cycle | 1.0 sample per cycle (bench_dac_samples_per_cycle) | met | eighth pass, bench workload |
| epoch latency | fixed, at most 32 cycles | 30 cycles in every run and every epoch, spread 0 | met | eighth pass, bench |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 18 of 18 bench items; 28 of 30 (93.3%) and 20 of 20 mutants caught | met | eighth pass |
| coverage | 90% of lines and branches | 98.8% of lines, 98.2% of branches | met | eighth pass |
| gate-level simulation | bench on the synthesized and final netlists | 24 of 24 | met | eighth pass |
| equivalence | final netlist equal to the synthesized one | 6 of 6 items, with scan_en and scan_mode at 0 | met | eighth pass |
| final netlist against the RTL | every register's next state | 7 of 7 items; 448 of 24,836 compare points rest on 20,000 random cycles, not a full proof | met | eighth pass |
| clock-domain crossings | every crossing synchronized or qualified | 12 of 12 items | met | eighth pass |
| placed setup at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | WNS no worse than -0.61 ns at placement | WNS -0.30 ns with ideal clocks | met | eighth pass |
| setup, extracted | WNS 0 at every corner | -0.027 ns at ss (2 endpoints, TNS -0.04 ns; AXI read data into access_rdata[1], Farrow high_square[12]), met at tt and ff (3.73 ns at ff) | open | eighth pass |
| hold, extracted | WNS 0 at every corner | met at every corner (0.23 ns at ss and 0.03 ns at ff on the final stage) | met | eighth pass |
| recovery and removal | WNS 0 | met (6.95 ns of recovery slack at ss) | met | eighth pass |
| starting utilization | reported since the outline was frozen (45% planned) | 45.03% | met | eighth pass |
| outline | frozen at 3029.88 x 2019.92 um (3:2) | die 3029.88 x 2019.92 um, core 2992.76 x 1982.88 um, from the floorplan stage as given | met | eighth pass |
| cell count | about 38,000 (requirements' estimate) | planned size corrected to about 86,000 cells and 0.53 mm2 of standard cells at three taps (first synthesis record: 82,902 cells); 87,275 after synthesis, and the sign-off size check passes | met | first synthesis, eighth pass |
| clk_core insertion delay | at most 3.5 ns at ss | 3.461 ns (clk_cfg 3.354 ns); 3.735 ns on the seventh pass, 3.608 ns on the sixth | met | eighth pass |
| skew without offsets | at most 0.6 ns | 0.675 / 0.400 / 0.277 ns at ss / tt / ff | open at ss | eighth pass |
| scheduled offsets | within 0.2 ns of plan at ss, tt, ff | advance 0.685 to 0.875 ns at ss (plan 0.80), within plan at every corner; ram 0.285 to 0.690 ns at ss (plan 0.50), cap_obs1's clk1 0.015 ns short of the window, and within plan at tt (0.215 to 0.389 ns) and ff (0.151 to 0.262 ns) | open (one ram pin at ss) | eighth pass |
| SRAM output-hold window | margin at every corner (estimate, typical SRAM model) | 0.395 / 0.347 / 0.233 ns at ss / tt / ff | met | eighth pass |
| hold buffers | under 8% of standard-cell area | 0.13% | met | eighth pass |
| layers | signals met1 to met4, grid met4 and met5 | nothing above met4 | met | eighth pass |
| global routing | no overflow | 0 | met | eighth pass |
| detailed routing | no violations | none, and the sign-off's routing check passes | met | eighth pass |
| antennas | none | 1 net (net3183 at wire3192/A, 612 against 400, a wire buffer of the last round of routed repair); 3 on the seventh pass, 11 on the sixth | open | eighth pass |
| slew and capacitance | Liberty and SDC limits | 13 pins at 0.779 ns against 0.75 ns at ss, all on one net with 12 diodes from global routing; one SRAM output (tap 1's dout0[0]) at 28.36 fF against 27.56 fF at ss; met at tt and ff | open | eighth pass |
| clock pin slew | 150 ps at tt | 5 pins over on one advance leaf net, worst 186.8 ps at farrow.acc[27]_reg/CLK (met on the sixth pass) | open | eighth pass |
| power, IR drop | 3% static drop per rail | 153.1 mW (66.9 mW of it the SRAMs' estimate), 0.57% drop | met | eighth pass |
| DRC | clean | 0 violations; density not checked, no metal fill drawn | met | eighth pass |
| LVS | clean | 10 of 10 items (SRAMs as black boxes) | met | eighth pass |
| scan | every chain shifts | 9 chains, 7,455 flip-flops, 2,464 shift cycles without a wrong bit | met | eighth pass |
| four-state reset | no unknown port output after reset | 10 outputs known for 400 cycles on the final netlist | met | eighth pass |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (25 passed; antenna, slack, clocks and electrical open), not signed off | open | eighth pass |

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
A run of `.ci/run` with an empty HOME on a clean clone of commit 102a28b
took 16.9 minutes on this machine (15.3 minutes on commit 2df22dc), 2.1 of
them in global placement, which
places by wirelength only ([runs/global-placement.rst](runs/global-placement.rst)),
and 7.8 in placement, whose repair sees the calibrated wire estimate and
inserts about 14,600 slew buffers.
Its placed timing with ideal clocks was WNS -0.30 ns at ss.

The full sign-off is a separate target, because it routes the whole block:

    make signoff

It builds the flow to GDS (clock trees, repair, routing, three repair rounds on
the routed database with its extracted parasitics, final views and
stream-out) and runs `signoff run signoff/tributary.toml` in both modes,
beside the project's own checks on the final layout: the scan shift
simulation, the four-state reset simulation, the clock report with its
offset table, the floorplan check and the hand-off views
(`scripts/run_signoff.sh`).
The eighth pass took 92 minutes with eight threads in the flow to GDS,
while other runs shared the machine during its clock trees, and the
sign-off step takes about 37 minutes, whose drc check is the longest.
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
holds that of the eighth pass, made by the same script with the run and
commit named.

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
