Verification plan
=================

The RTL is checked against the reference model in ``model/``, which is
cycle-exact from the retimed epoch and bit-exact in every unit.
The model writes the expected streams into ``tests/cases/``, and the
top-level testbench ``tb/tributary_tb.sv`` drives only the ports, computes the
retimed epoch from the chip and clock edges it drives, and compares the DAC
port and the memories read back over AXI with those streams.
Every run ends with ``BENCH PASS`` or prints ``BENCH FAIL`` with the cycle and
the values, and each run has a watchdog.


Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it checks
     - review findings
   * - workload
     - sustained 3:4 traffic with the predistorter on, DAC bit-exact over 16,384 cycles, a capture whose 1,024 transmit slots equal the model and whose observation slots are consecutive, ``dac_samples_per_cycle`` and the power activity
     - R1, R2, R8
   * - start_phase
     - DAC bit-exact with START_PHASE 0x12345678, which sets the low bits of the Farrow's squared fraction; RATIO written to 0x90000000 in traffic, read back and restored to 0xC0000000 before the next epoch load, with the DAC stream unchanged (the step takes RATIO only at the epoch load)
     -
   * - phase_a, phase_b
     - clk_chip phases and a period off by a few hundred ppm, so that epoch words appear one cycle early or late against the advance pattern; faults and resets make new muted epochs, each with its latency; an off-nominal RATIO reaches CHIP_UNDERFLOW, mutes the DAC and recovers at the next epoch
     - R2, R3, C1
   * - reset_chip
     - rst_chip_n in traffic: CHIP_RESTART, muted DAC, recovery and latency at the next epoch, access in the first cycle after the reset; rst_chip_n at each cycle from E-3 to E+31 of a code period, with the port at zero until the marked sample of the first epoch after release, also while the earlier epoch's marked sample is in flight
     - R3
   * - reset_cfg
     - rst_cfg_n in the middle of AXI writes: the DAC stays bit-exact, settings are unchanged, ready signals drop and return
     - R4, C3
   * - reset_obs
     - rst_obs_n in traffic: OBS_RESTART, the observation stream resumes with constant latency; a core reset swept across an observation reset leaves every sticky bit at 0
     - R6
   * - reset_core
     - rst_core_n during an LMS pass: every gain entry holds a whole value of its own update sequence, the DAC is zero in reset, AXI gets SLVERR, the mapper waits for an epoch; a short core reset followed quickly by an epoch
     - R7
   * - lms
     - two LMS passes on captures and tables written over AXI, tables read back bit-exact; LMS_SHIFT and G_OBS rewritten during a pass have no effect; partial-strobe gain writes get SLVERR and change nothing
     - R9, C2
   * - axi
     - back-pressure on B and R, AW before W and W before AW, a read and a write together, unmapped addresses, byte strobes on every setting and on the STATUS clear, start bits written without their byte, address bits 1:0 ignored, the last entry of the phase table, gain tables and capture memories, full gain writes that collide with predistorter reads (each DAC sample equals the old-table or new-table prediction), bank swap at the epoch
     - R9
   * - obs_drift
     - clk_obs phase wandering by 0.2 cycle in both directions: no observation overflow or underflow, constant latency
     - R6, C4
   * - adapt
     - closed loop through a compressing amplifier model with a loop delay: the bench measures the delay from a capture in bypass, programs LOOP_DELAY and G_OBS, and the error power falls over four passes
     -

The SRAM simulation model (``tb/sram_model.v``) follows the kit's model and
returns the complement of the stored word on a port-1 read that collides
with a port-0 write, so that a missing collision bypass changes the DAC in a
two-state simulator.


Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - check
     - what it holds
     - state
   * - ``model/test_model.py``
     - advance pattern, latency, bypass, LMS with a perfect loop, halfband response, vectors equal to a fresh run
     - in CI
   * - ``scripts/four_state_sim.py``
     - no control output unknown after reset, in a four-state simulation of a netlist
     - in CI on the synthesized netlist
   * - ``scripts/check_reset_order.py``
     - in a gate-level netlist, no flip-flop with an asynchronous clear or set reaches an SRAM port-0 input register's data input, nor is one, but for the reset synchronizers (the deselect); no clk_core flip-flop that a clk_cfg register samples has one, but for the handshake flags access_ack and access_busy and the core reset synchronizer
     - in CI on the synthesized netlist and in ``make signoff`` on the final netlist; fails on the RTL of commit de72acc (29 groups of 241 flip-flops before the SRAM inputs, access_rdata and access_error before the AXI answer), with the same lines on netlists written from the placed, clock-tree and repaired databases (scan flip-flops, clock buffers and gates, hold buffers), and passes on the RTL of commit 504413c
   * - ``scripts/check_floorplan.py``
     - the frozen outline (3029.88 x 2019.92 um), keep-out, pin sides, macro orientations and rows, chains, routing layers, and a report of the starting utilization
     - in CI on the placed database; seen to fail on a copy of the placed database with its die 4.6 um wider
   * - ``scripts/scan_shift_sim.py``
     - a pattern flushed through every chain of the stitched netlist
     - in ``make signoff`` on the final netlist; passed on that of release 1.2 (nine chains, 7,465 flip-flops, 2,468 shift cycles; ``make signoff RECORD=1`` at commit 908580c)
   * - clock report (``scripts/clock_report.py``)
     - insertion delay, skew, scheduled offsets, SRAM output hold, hold-buffer area and utilization (see Clock report)
     - on the clock-tree database with placement parasitics, and in ``make signoff`` on the final database extracted at each corner
   * - hand-off views (``make views``)
     - abstract, timing models and SPEF at ss, tt and ff, netlists, the SDC of each mode and the pin table, written from the final database (see Hand-off views)
     - in ``make signoff``
   * - coverage
     - 90% of lines and branches over all runs
     - in CI through the sign-off command's coverage check: 98.8% of lines and 98.4% of branches on the release 1.2 RTL (the sign-off run of commit 908580c, and the same with the bench of commit 12c9417 in ``make function-signoff`` and ``make signoff`` at that commit)


Clock report
------------

``scripts/clock_report.py`` times the database at ss, tt and ff and writes a
table for each corner and a summary.
Each corner is timed in an OpenROAD session of its own with only that
corner's Liberty view and the SRAM's typical view loaded, because the latency
of a generated clock mixes the corners when several are loaded.
The clocks are propagated.
In ``make signoff`` the report extracts the final database in each corner's
session with the kit's OpenRCX rules (max at ss, nom at tt, min at ff),
writes the SPEF beside its results and reads it back, so every check,
those at tt included, uses extracted parasitics.
A given SPEF (``--spef``) is read instead, and without either the
parasitics are estimated from placement, as ``make clock-report`` does on
the clock-tree database.
A clock arrival is the latency at a clock pin midway between early and late.

.. list-table:: Clock report checks
   :header-rows: 1
   :widths: 22 54 24

   * - check
     - measured
     - limit
   * - insertion delay
     - latest register clock-pin arrival of each clock
     - 3.5 ns at ss
   * - skew
     - spread of the register arrivals of clk_core and clk_cfg together without the advance registers, of clk_chip and of clk_obs
     - 0.6 ns at each corner
   * - scheduled offsets
     - mean arrival of the clk_core registers without an offset, less the arrival of each member
     - every member within 0.2 ns of the plan at each corner, none over 1.5 ns
   * - SRAM output hold
     - margin of every register behind an SRAM data output
     - 0 ns or more at each corner
   * - hold-buffer area
     - cells named hold followed by a number, against the standard cells other than taps, fillers and decaps
     - under 8%
   * - starting utilization
     - standard cells, tap cells and macros over the core at the end of the floorplan stage
     - reported against the 45% plan

The ram group is clk0 and clk1 of every SRAM.
The advance group is the Farrow's acc, mu and mu_square registers and the
adv flip-flop, which synthesis names after a unit that it feeds
(``adaptation.adv_reg``).

Every register whose D input is reached from dout0 or dout1 through
combinational logic is paired with clk0 or clk1 of the same SRAM.
Its margin is the corner's window less the capture arrival after the SRAM's,
5% of both arrivals for the derates, the 0.05 ns hold uncertainty and the
flip-flop's Liberty hold time at the corner, the larger of rise and fall.
The window is the SRAM's typical output hold of 1.0 ns scaled like the ram
offset: 1.43 ns at ss, 1.0 ns at tt and 0.71 ns at ff.
No credit is taken for the logic between the SRAM and the flip-flop or for
the part of the tree that both clock branches share.

A missing file, an empty group, a member without a clock arrival, a register
without a hold check or a result line that does not parse fails the report,
which then exits with 1.
The report was seen to fail on a group that matches no register, on a
database without a clock tree and on a missing parasitics file.

It was also seen to fail on moved offsets, with extraction at every corner.
The input was a copy of the final database of a build from commit 48565ce
in which two clock buffers were swapped for
``sky130_fd_sc_hd__clkdlybuf4s50_1``, the one on the clk0 pin of
``predistorter.tap[2].gain.u_macro`` and the one on
``farrow.mu[5]_reg``.
That database misses both offset plans already, so the advance plan was set
to 0.55, 0.30 and 0.21 ns (``--plan advance=0.55/0.30/0.21``), under which
the unchanged database passes the advance check.
The copy failed it at every corner.

.. table:: Offsets at tt before and after the swap (example from the build of commit 48565ce)

   ===========================================  ===============  ===========
   item                                         unchanged        swapped
   ===========================================  ===============  ===========
   ``predistorter.tap[2].gain.u_macro/clk0``    0.099 ns         -0.731 ns
   ``farrow.mu[5]_reg``                         0.284 ns         -0.133 ns
   advance check at ss, tt and ff               ok               MISS
   clock report                                 FAIL, 8 misses   FAIL, 11 misses
   ===========================================  ===============  ===========

With ``--offsets`` the report also writes the offset table as a document of
its own (Scheduled clock offsets).
It gives the clk_core reference at each corner, the clk_core and clk_cfg
insertion delays, each group's least and most offset, the offset of every member and its difference from the plan at
each corner, and the SRAM output-hold margins marked as estimates.
A member or a corner without a result is written as not measured.
The first line names the generator, and the source table gives the run from
``--run`` or ``RUN_NAME`` and the commit from ``--commit``, ``RUN_COMMIT``
or ``git describe`` of the checkout.
``make signoff`` writes it to ``build/signoff/steps/offsets.rst``, and the
copy among the documents is taken from the release run.


Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views/`` from the
final database, and ``make signoff`` runs it as its last step.
The content of each view is given in the integration notes (section
"Hand-off views").
A missing input fails its target, as does an OpenROAD session that stops
or a timing model written without its SPEF, and the step then fails in
``make signoff``.
The abstract is checked when it is written (``scripts/check_abstract.py``):
no obstruction or pin in the PLL keep-out, no pin under an obstruction,
every pin at the die edge and every pin shape of the database in the
abstract, and every cell, wire, via and supply shape of the final database
under an obstruction or pin of its layer (cells by their outlines, on the
layers of their masters and, for core cells, the wells).
It failed on the abstract of release 1.0 (the keep-out obstructed on all
eight layers and all 693 pin shapes under obstructions) and passed on the
new one, both from the final database of release 1.0 (run record "Release
1.0.1"), and it passed on the abstract of release 1.2 in the views step of
that release's signed-off run.
The other views are not checked against anything else, since the sign-off
judges the database that they are written from.


DAC word format checks
----------------------

The DAC word format of release 1.1 is checked by the top-level testbench
``tb/tributary_tb.sv`` in the runs of the table below, so ``make ci`` runs
these checks through the sign-off command's bench check, and ``make
signoff`` runs them on the RTL and on the synthesized and final netlists.
The testbench of release 1.2 is that of commit 7e6ca23 with
``eco/bench.patch`` applied and lines added (the chip fault sweep of
``reset_chip``); commit 12c9417 adds the RATIO check of ``start_phase``
(run record "Bench check of the step's load").
A diff of the bench at 12c9417 against the patched bench of 7e6ca23 shows
80 added lines and no changed or removed line.
``eco/bench.patch`` itself runs only at commit 7e6ca23, where ``make ci``
and ``make signoff`` apply it to a copy of the sources and run it with the
sign-off configuration ``signoff/tributary_eco.toml``; from release 1.2 on
no target applies it.
The bench keeps its own copy of CONTROL.OFFSET_BINARY, taken from each
write answered with OKAY, copies it at each epoch it drives and expects it at
the port from that epoch's first marked sample.
Every DAC comparison, the mute words and the latency measurement decode the
port word by the format expected, and every STATUS read checks FORMAT.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it adds
     - review findings
   * - axi
     - CONTROL read-back of bits 2 to 0 with and without byte strobe 0, bits 31:3 read 0
     -
   * - start_phase
     - switches in both directions in mid-traffic, written well before a load and just after one, STATUS.FORMAT read before and after each marked edge
     - F6
   * - phase_a
     - the ratio and chip-gap faults with offset binary in use, 0x2000 while muted
     - F3
   * - reset_chip
     - rst_chip_n with offset binary in use, a mute that starts exactly at a switching marked edge, and two epochs 24 cycles apart whose later load sets the bit
     - F3, F4, F5, F6
   * - reset_cfg, reset_obs
     - CONTROL as the first access after the reset, unchanged, and the DAC stream unchanged in offset binary
     - F6
   * - reset_core
     - rst_core_n with offset binary in use: 0x0000 during reset, two's complement after it, offset binary again from the first marked sample after CONTROL is written again
     - F1, F2, F6
   * - workload
     - a capture with offset binary in use whose transmit slots still equal the model's two's complement samples
     -

Each of these checks failed on the RTL of release 1.0.1, and each of the
following copies of the release 1.1 RTL failed at least one of them: the format applied at
the write, the epoch-load copy applied at once, FORMAT not wired to STATUS,
STATUS showing the epoch-load copy, the copy taken only when the port is not
muted, the copy not cleared by rst_core_n, the copy cleared by a chip fault,
the format delayed with the epoch mark, and a capture of the port word.
