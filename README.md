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

<img src="runs/tenth-pass.png" width="600" alt="routed design">

The final layout of the tenth pass: capture SRAMs in the north row, gain SRAMs in the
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
the flow from synthesis to GDS with four rounds of repair on the routed
database, the hand-off views and the clock report with its offset table are
in place.

The last full pass is the tenth, `make signoff RECORD=1` from a clean clone
of commit 7890eef ([runs/tenth-pass.rst](runs/tenth-pass.rst)); the clone
was moved to b33c19f before its routed repair ran, and the commits between
change only the routed repair script, the pending list and run records.
It ended with SIGNOFF FAIL: 23 checks passed, among them drc, gate-level
simulation, equivalence, rtl, crossings, antenna, power and IR drop, and,
for the first time, clock pin slew at tt and the SRAM output capacitance;
slack and electrical are open with rows in signoff/pending; routing, lvs and
parasitics failed on one open net, and clocks failed because its pending
row had nothing under it.
The best verdict so far is the eighth pass's SIGNOFF OPEN (commit 102a28b,
[runs/eighth-pass.rst](runs/eighth-pass.rst)); the ninth pass, the same
flow with a fourth round of routed repair (commit a5e63b4,
[runs/ninth-pass.rst](runs/ninth-pass.rst)), took the antenna nets to none;
its one failed check was antenna, on the pending row that still listed
them, with slack, clocks and electrical open.

The tenth pass carried, against the ninth:

- Advance clock leaves wider than 250 um are cut at their widest gap, the
  far part on a copy of the leaf driver; the five advance clock pins at
  186.8 ps at tt are gone.
- Each round of routed repair puts a buffer halfway along the global route
  of a net that the router took round a macro (route more than twice the
  driver-to-load distance, extracted slew over the repair target), which
  the repair's own estimate, a Steiner tree through the macro, cannot see;
  the ninth pass's slew net is gone.
- Each round buffers every SRAM output whose extracted load is over 90% of
  its Liberty limit; tap 1's dout0[0] (28.36 fF) is within its limit.
- Routed repair aims at 0.08 ns of setup margin (0.02 ns before).
- Each SRAM row had an offset target with its own bias; cap_obs1's row
  came out 0.46 ns earlier where its estimate had moved 0.18 ns, and the
  per-row targets are taken out again at commit f8c00d4, which no full pass
  has run.

Open, in the order of the next pass (rows of signoff/pending):

- Setup at ss, -0.094 ns at one endpoint (-0.025 ns on the ninth pass):
  the AXI read of the mapper table, from ``core_registers.table_addr[1]``
  through eleven slew buffers in series on the address fan-out and the read
  mux to ``access_rdata[1]``, whose clock arrives 0.38 ns before the
  launching register's. Routed repair cannot shorten it; a select register
  for each slice of the table is an RTL change, with the bench, coverage,
  mutants, gate-level simulation and equivalence to pass again.
- One open net after routed repair (routing, lvs, parasitics): the
  south-west region's clock trunk ``net15954`` between a wire buffer of the
  tree stage and the region root; no router message named it, and the round
  that left it open is not yet found.
- 56 slew pins at 0.78 ns at ss on the north row's clock trunk
  (``ram0_clk``, 55 antenna diodes); the ninth pass had the same net, the
  same diodes and about the same load at 0.47 ns, and the cause of the
  difference is not yet found. The north row's ram offsets (about 0.2 ns
  at ss, plan 0.50) come late behind it.
- Clock report: skew at ss 0.692 ns against 0.6 ns (three attempts
  recorded: band windows of 0.5 and 0.35 ns, and a region-bias balance
  stopped at the tree stage), ram offsets at ss and tt (the north row
  behind its slow trunk, cap_obs1 from its per-row target), and advance
  offsets at ss and tt, where the leaf beside the cut
  one arrives about 0.15 ns late because the copied driver adds about
  290 um of wire to their common input net.

The RTL is frozen at commit 60893a0 with the outline of the second pass
(die 3029.88 x 2019.92 um, 3:2, starting utilization 44.85%); the
specification's section "RTL freeze" gives the changes made since, each
with the report lines that asked for it.

The figures below come from the tenth pass (commit 7890eef moved to
b33c19f) where the run column says so, and from the eighth pass (commit
102a28b) otherwise; the RTL, the bench and the checks on it are the same in
both.
The commits after b33c19f change run records, documents and the pending
list, and one flow change, the per-row ram targets taken out (f8c00d4).
A working build of f8c00d4 from the tenth pass's placement, with six
threads and no sign-off run (record "Tenth pass"), gave setup -0.04 ns at
ss, skew 0.543 ns at ss (within 0.6 ns), ram offsets 0.186 to 0.620 ns at
ss with the north row late, the same slew net, and the advance offsets of
the tenth pass.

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
| setup, extracted | WNS 0 at every corner | -0.094 ns at ss (1 endpoint; AXI read of the mapper table into access_rdata[1]); -0.025 ns on the ninth pass, -0.027 ns on the eighth; met at tt and ff (3.68 ns at ff) | open | tenth pass |
| hold, extracted | WNS 0 at every corner | met at every corner (0.23 ns at ss and 0.03 ns at ff on the final stage) | met | tenth pass |
| recovery and removal | WNS 0 | met (6.94 ns of recovery slack at ss) | met | tenth pass |
| starting utilization | reported since the outline was frozen (45% planned) | 45.03% | met | eighth pass |
| outline | frozen at 3029.88 x 2019.92 um (3:2) | die 3029.88 x 2019.92 um, core 2992.76 x 1982.88 um, from the floorplan stage as given | met | eighth pass |
| cell count | about 38,000 (requirements' estimate) | planned size corrected to about 86,000 cells and 0.53 mm2 of standard cells at three taps (first synthesis record: 82,902 cells); 87,275 after synthesis, and the sign-off size check passes | met | first synthesis, eighth pass |
| clk_core insertion delay | at most 3.5 ns at ss | 3.325 ns (clk_cfg 3.474 ns); 3.461 ns on the eighth pass | met | tenth pass |
| skew without offsets | at most 0.6 ns | 0.692 / 0.401 / 0.245 ns at ss / tt / ff (0.675 ns at ss on the eighth pass) | open at ss | tenth pass |
| scheduled offsets | within 0.2 ns of plan at ss, tt, ff | ram 0.226 to 0.833 ns at ss (plan 0.50) and 0.091 to 0.496 ns at tt (plan 0.35), the north row late behind its slow clock trunk and cap_obs1 early from its per-row target, taken out since; advance 0.541 to 0.816 ns at ss (plan 0.80) and 0.327 to 0.486 ns at tt (plan 0.55); both within plan at ff. Eighth pass: advance within plan at every corner, ram 0.285 to 0.690 ns at ss | open | tenth pass |
| SRAM output-hold window | margin at every corner (estimate, typical SRAM model) | 0.312 / 0.290 / 0.211 ns at ss / tt / ff | met | tenth pass |
| hold buffers | under 8% of standard-cell area | 0.13% | met | eighth pass |
| layers | signals met1 to met4, grid met4 and met5 | nothing above met4 | met | eighth pass |
| global routing | no overflow | 0 | met | tenth pass |
| detailed routing | no violations, no opens | no router violation; the sign-off's routing check finds one open net (net15954, the south-west clock trunk after routed repair); none on the eighth and ninth passes | open | tenth pass |
| antennas | none | none (1 net on the eighth pass, 3 on the seventh) | met | tenth pass |
| slew and capacitance | Liberty and SDC limits | 56 pins at 0.78 ns against 0.75 ns at ss, all on the north SRAM row's clock trunk (ram0_clk); capacitance met (tap 1's dout0[0] 28.36 fF against 27.56 fF on the eighth and ninth passes); met at tt and ff | open | tenth pass |
| clock pin slew | 150 ps at tt | met in both modes (5 advance pins at 186.8 ps on the eighth and ninth passes) | met | tenth pass |
| power, IR drop | 3% static drop per rail | 153.0 mW, 0.57% drop on VPWR and 0.55% on VGND | met | tenth pass |
| DRC | clean | 0 violations; density not checked, no metal fill drawn | met | tenth pass |
| LVS | clean | 9 of 10 items: the open net15954 is in two pieces (SRAMs as black boxes); 10 of 10 on the eighth pass | open | tenth pass |
| scan | every chain shifts | 9 chains, 7,455 flip-flops, 2,464 shift cycles without a wrong bit | met | tenth pass |
| four-state reset | no unknown port output after reset | 10 outputs known for 400 cycles on the final netlist | met | tenth pass |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (23 passed; routing, lvs, parasitics and clocks failed, slack and electrical open); the eighth pass's SIGNOFF OPEN is the best so far | open | tenth pass |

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

It builds the flow to GDS (clock trees, repair, routing, four repair rounds on
the routed database with its extracted parasitics, final views and
stream-out) and runs `signoff run signoff/tributary.toml` in both modes,
beside the project's own checks on the final layout: the scan shift
simulation, the four-state reset simulation, the clock report with its
offset table, the floorplan check and the hand-off views
(`scripts/run_signoff.sh`).
The tenth pass took 89 minutes with eight threads in the flow to GDS
(the ninth 81), and the sign-off step takes about 40 minutes, whose drc
check is the longest.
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
