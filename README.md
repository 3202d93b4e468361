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

<img src="runs/placement-3.png" width="600" alt="placed design">

The placed design: capture SRAMs in the north row, gain SRAMs in the middle
row, cap_obs1 in the south-east corner, the PLL keep-out in the north-east
corner, logic in the bands between the rows.

The reference manual is in [doc/](doc/): the specification with clocking
([doc/specification.rst](doc/specification.rst)), the ports and registers
([doc/interface.rst](doc/interface.rst)), the unit interfaces
([doc/units.rst](doc/units.rst)), the verification plan, the integration notes and the design review
table ([doc/design_review.rst](doc/design_review.rst)).
Run records are in [runs/](runs/runs.rst).

Status
------

The design is not signed off.
The RTL, the reference model, the testbench, the constraints for both modes
and the flow from synthesis to GDS are in place.
The first pass from a clean clone reached detailed routing
([runs/first-pass.rst](runs/first-pass.rst)); the final views, the GDS and
the full `signoff run` of `make signoff` have not yet run on a routed
database, so layout, decks and timing with extracted parasitics are open.
Its routed timing called for one RTL change (the square of mu over two
stages), which has landed, so the RTL is not frozen yet.
The clock report's misses stand in signoff/pending.
Open: the clk_core insertion delay and skew, clock slews on the SRAM branch
and the upper tree levels, the reset tree (a chain of 25 buffers after
repair), timing repair after global routing, and the sign-off run.

The figures below come from the runs named: placement 3 (commit f77a347),
clock tree 1 (fcd79a1) and the first pass (clean clone, 8f723f6 to
dcaee24), all on the RTL of e272ba6; the function figures come from
`signoff run --only lock,design,bench,coverage,mutants` on commit 792f1f2.

Targets against results
-----------------------

| target | specification | result | state | run |
|---|---|---|---|---|
| throughput | one 14-bit I/Q sample per clk_core cycle | 1.0 sample per cycle (bench_dac_samples_per_cycle) | met | signoff function run, bench workload |
| epoch latency | fixed, at most 32 cycles | 30 cycles in every run and every epoch, spread 0 | met | signoff function run, 12 bench runs |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 12 of 12 runs pass; 28 of 30 and 20 of 20 caught | met | signoff function run |
| coverage | 90% of lines and branches | 98.7% of lines, 98.2% of branches | met | signoff function run |
| placed setup at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | WNS no worse than -0.61 ns at placement | WNS -0.01 ns, TNS -0.01 ns | met | placement 3 |
| setup after the tree (estimated parasitics) | WNS 0 | -0.01 ns at ss | open | clock tree 1, first pass |
| setup after global routing | WNS 0 | -2.91 ns at ss (square of mu, since split), recovery -1.11 ns (reset chain) | open | first pass |
| global routing | no overflow | 0 on met1 to met4 | met | first pass |
| hold after the tree | positive at ss and ff | 0.04 ns at ff (func and shift) | met before routing | clock tree 1 |
| starting utilization | 45% | 44.97% | met | placement 3 |
| outline | 3:2 | 3029.88 x 2019.92 um | met | placement 3 |
| cell count | about 38,000 | 86,485 after synthesis of 792f1f2 (88,995 before); the sign-off size check passed on the placed first-pass netlist | open | first synthesis record |
| clk_core insertion delay | at most 3.5 ns at ss | 4.86 ns (clk_cfg 4.41 ns) | open | clock tree 1 |
| skew without offsets | at most 0.6 ns | 0.81 ns at ss, 0.49 ns at tt, 0.34 ns at ff | open | clock tree 1 |
| scheduled offsets | within 0.2 ns of plan at ss, tt, ff | advance met at every corner; ram met at ss, worst pin 0.25 ns off at tt and ff | open | clock tree 1 |
| SRAM output-hold window | margin at every corner | 0.42 / 0.33 / 0.21 ns at ss / tt / ff | met before extraction | clock tree 1 |
| hold buffers | under 8% of standard-cell area | 0.28% | met | clock tree 1 |
| layers | signals met1 to met4, grid met4 and met5 | set in the flow, routed globally on met1 to met4 | met so far | first pass |
| slew | SDC limit 0.75 ns | 77 pins over after the tree, mostly clock pins | open | clock tree 1 |
| sign-off | SIGNOFF PASS | function checks pass; the full run has not run on a routed database | open | first pass |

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
A run of `.ci/run` on a clean clone of commit d5f36b1 took 52 minutes on
this machine, 38 of them in global placement; that is well inside the
180-minute limit but over the 20 minutes that CI aims at.
Its placed timing equalled placement 3 (WNS -0.01 ns, TNS -0.01 ns).

The full sign-off is a separate target, because it routes the whole block:

    make signoff

It builds the flow to GDS (clock trees, repair, routing, final views and
stream-out) and runs `signoff run signoff/tributary.toml` in both modes,
then the project's own checks on the final layout: the scan shift
simulation, the four-state reset simulation, the clock report and the
floorplan check (`scripts/run_signoff.sh`).

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make repair`, `make route`, `make final`, `make clock-report`,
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
