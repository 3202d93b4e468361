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
and the flow through placement are in place; the function checks of the
sign-off pass and the placed design meets setup at the slow corner with ideal
clocks.
Clock trees with the scheduled offsets, routing, GDS, the full sign-off run,
coverage and the clock report are not built yet, and the RTL is not frozen.

The figures below come from commit f77a347 (the RTL, bench and model are
those of e272ba6), in the runs named.

Targets against results
-----------------------

| target | specification | result | state | run |
|---|---|---|---|---|
| throughput | one 14-bit I/Q sample per clk_core cycle | 1.0 sample per cycle (bench_dac_samples_per_cycle) | met | signoff function run, bench workload |
| epoch latency | fixed, at most 32 cycles | 30 cycles in every run and every epoch, spread 0 | met | signoff function run, 12 bench runs |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 12 of 12 runs pass; 28 of 30 and 20 of 20 caught | met | signoff function run |
| placed setup at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | WNS no worse than -0.61 ns at placement | WNS -0.01 ns, TNS -0.01 ns | met | placement 3 |
| hold (ideal clocks) | positive at ss and ff | 0.24 ns at ss, 0.03 ns at ff | met before the tree | placement 3 |
| starting utilization | 45% | 44.97% | met | placement 3 |
| outline | 3:2 | 3029.88 x 2019.92 um | met, not yet frozen | placement 3 |
| cell count | about 38,000 | 88,995 after synthesis | open | first synthesis record |
| clk_core insertion delay | at most 3.5 ns at ss | no tree yet | open | |
| skew without offsets | at most 0.6 ns | no tree yet | open | |
| scheduled offsets | at most 1.5 ns, within 0.2 ns of plan | not built | open | |
| hold buffers | under 8% of standard-cell area | no tree yet | open | |
| static IR drop | 3% per rail | not run | open | |
| layers | signals met1 to met4, grid met4 and met5 | set in the flow; no routing yet | open | |
| slew | SDC limit 0.75 ns | 180 pins over by up to 0.08 ns at placement | open | placement 3 |
| sign-off | SIGNOFF PASS | not run in full | open | |

Two mutants survive the bench, both lost resets of registers that other
logic clears before any port can see them (halfband delay line, flushed by
the mapper's zeros; the observation restart pulse, reloaded from a reset
register during the core reset); tests aimed at each are in the bench.

Test command
------------

    make ci

It runs the reference model's checks, `signoff run signoff/tributary.toml
--only lock,design,bench,mutants`, the flow through placement (synthesis,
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

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make early`, `make check-floorplan`, `make four-state`, `make vectors`
(regenerates tests/cases from the model), `make model-check`.
Each flow stage saves a database under build/flow/ and is redone only when
the content of its inputs changes.

Tools
-----

The project needs these tools on the build machine:

| tool | use |
|---|---|
| signoff | the project's sign-off: bench, mutants, constraints and, later, layout and decks |
| Yosys with read_slang | synthesis |
| OpenROAD | floorplan, power grid, placement, timing |
| Verilator | testbench and the sign-off's simulations |
| Icarus Verilog | four-state reset simulation and scan shift simulation of netlists |
| Python 3.11 with NumPy | reference model, vectors, checks |
| sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros | cells and SRAM views |
