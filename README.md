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

<img src="runs/first-pass.png" width="600" alt="routed design">

The routed first pass: capture SRAMs in the north row, gain SRAMs in the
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
The RTL, the reference model, the testbench, the constraints for both modes
and the flow from synthesis to GDS are in place.
The first pass from a clean clone ran every stage to a routed layout and a
GDS and then the sign-off checks ([runs/first-pass.rst](runs/first-pass.rst)):
routing, LVS, power, IR drop, grid, macros, placement, constraints,
equivalence, gate-level simulation and the bench pass; slack, clocks,
electrical, antenna, crossings and rtl fail (the last on the LMS step
register, cause not yet found), and drc did not run to the end within the
session.
Its routed timing called for one RTL change (the square of mu over two
stages), which has landed, so the RTL is not frozen yet.
Every miss stands in signoff/pending.
`make signoff` has not yet run as one command from a clean checkout.

The figures below come from the runs named: placement 3 (commit f77a347),
clock tree 1 (fcd79a1) and the first pass (a clean clone taken through
commits 8f723f6 to d29f28a), all on the RTL of e272ba6; the function
figures also hold on commit 792f1f2 (`signoff run --only
lock,design,bench,coverage,mutants`).

Targets against results
-----------------------

| target | specification | result | state | run |
|---|---|---|---|---|
| throughput | one 14-bit I/Q sample per clk_core cycle | 1.0 sample per cycle (bench_dac_samples_per_cycle) | met | first pass, bench workload |
| epoch latency | fixed, at most 32 cycles | 30 cycles in every run and every epoch, spread 0 | met | first pass, 12 bench runs |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 12 of 12 runs pass; 28 of 30 and 20 of 20 caught | met | first pass |
| coverage | 90% of lines and branches | 98.7% of lines, 98.2% of branches | met | first pass |
| gate-level simulation | bench on the synthesized and final netlists | 24 of 24 | met | first pass |
| equivalence | final netlist equal to the synthesized one | proved | met | first pass |
| final netlist against the RTL | every register's next state | 36 of 8,029 differ, all in the LMS step register | open | first pass |
| placed setup at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | WNS no worse than -0.61 ns at placement | WNS -0.01 ns | met | placement 3, first pass |
| setup, extracted | WNS 0 at every corner | -2.65 ns at ss in the square of mu (split since), 2.25 ns at tt | open | first pass |
| hold, extracted | WNS 0 at every corner | -0.06 ns at ff, 35 endpoints | open | first pass |
| starting utilization | 45% | 44.97% | met | first pass |
| outline | 3:2 | 3029.88 x 2019.92 um, core 2992.76 x 1982.88 um | met | first pass |
| cell count | about 38,000 | 86,485 after synthesis of 792f1f2 (88,995 before); the sign-off size check passes | open | first synthesis record |
| clk_core insertion delay | at most 3.5 ns at ss | 4.79 ns (clk_cfg 4.56 ns) | open | first pass |
| skew without offsets | at most 0.6 ns | 0.98 ns at ss, 0.61 ns at tt, 0.36 ns at ff | open | first pass |
| scheduled offsets | within 0.2 ns of plan at ss, tt, ff | advance 0.59 to 0.70 ns at ss (plan 0.80); ram -0.10 to 0.33 ns (plan 0.50) | open | first pass |
| SRAM output-hold window | margin at every corner | 0.62 / 0.27 / 0.39 ns at ss / tt / ff | met | first pass |
| hold buffers | under 8% of standard-cell area | 0.27% | met | first pass |
| layers | signals met1 to met4, grid met4 and met5 | signal wires on met1 to met4 only, 0 router violations | met | first pass |
| global routing | no overflow | 0 | met | first pass |
| antennas | none | 69 nets after detailed routing | open | first pass |
| slew and capacitance | Liberty and SDC limits | 10,333 slew pins over at ss, SRAM outputs over capacitance | open | first pass |
| power, IR drop | 3% static drop per rail | 150.4 mW, 0.55% drop | met | first pass |
| LVS | clean | 10 of 10 items | met | first pass |
| DRC | clean | not run to the end | open | |
| sign-off | SIGNOFF PASS | not signed off | open | first pass |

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
A run of `.ci/run` on a clean clone of commit c70b36c took 60 minutes on
this machine, 38 of them in global placement; that is well inside the
180-minute limit but over the 20 minutes that CI aims at.
Its placed timing with ideal clocks was WNS 0.00 ns at ss on the RTL with
the split square.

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
