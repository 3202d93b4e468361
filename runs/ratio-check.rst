Bench check of the step's load (commit 12c9417)
================================================

The specification (section "Phase accumulator and advance") makes the step
a shadow setting that becomes active at the epoch load edge, and the
interface (register map, RATIO) says that a write takes effect at the next
epoch.
Up to commit 9be3450 no bench run wrote RATIO while the DAC stream was being
compared: the axi run writes it with no epoch before the restore, and the
phase runs write it after an off-grid epoch has ended the comparison.
So a step register that takes RATIO outside the epoch load passed every
run.
The fault used here inverts the load condition of the step in the Farrow
(``rtl/farrow.sv``, ``if (epoch_load[1]) begin`` made
``if (!(epoch_load[1])) begin``): the step then follows RATIO one cycle
behind in every cycle but the load cycle.

Commit 12c9417 adds to the ``start_phase`` run, after the STATUS.FORMAT read
32 cycles after the stream's third epoch: RATIO written to 0x90000000 from
68 cycles after that epoch (line 1092 of the stream), read back, written
back to 0xC0000000, and a stimulus check that the restore ended more than
80 cycles before the next epoch.
The stream comparison runs on, so the DAC must stay bit-exact.
The change adds eight lines to ``tb/tributary_tb.sv`` and removes none; the
RTL, model, vectors, constraints and flow are those of release 1.2
(908580c).

Fault runs
----------

``signoff run signoff/tributary.toml --only design,bench`` in a clone of
each commit with the fault applied to ``rtl/farrow.sv`` (line 60) and
nothing else changed:

.. table:: The fault against the bench before and after the check

   ========  ==================================  =========================================
   commit    bench                               start_phase run
   ========  ==================================  =========================================
   9be3450   PASS, 18 of 18 items                BENCH PASS
   12c9417   FAIL, 17 of 18 items                BENCH FAIL, 478 failures
   ========  ==================================  =========================================

Excerpt of the failing run's log (12c9417 with the fault)::

   BENCH FAIL dac: stream 3 line 1116 expected 660a258 seen 63c23e5 (cycle 12471)
   BENCH FAIL dac: stream 3 line 1117 expected 773e501 seen 6e1dfd8 (cycle 12472)
   BENCH FAIL dac: stream 3 line 1118 expected 860716e seen 7b7a899 (cycle 12473)
   ...
   start_phase: 869 checks, 16384 dac samples compared, 33 epochs (0 early, 0 late), 27752 cycles
   BENCH FAIL start_phase: 478 failures

The first wrong sample is line 1116 of the stream, 24 cycles after the
RATIO write starts.

The same fault also makes a changed RATIO take effect one cycle after the
epoch load instead of at it.
The phase runs compare the DAC across an epoch that changes the ratio (the
epoch after the ratio fault, where RATIO is back at 0xC0000000 from an
off-nominal value), but under this fault the step has already followed the
restoring write before that epoch, so they cannot show it.
A fault with only that effect, tried on a copy of the 12c9417 RTL (the
step loaded from RATIO in the cycle after ``epoch_load[1]``, through an
added register), fails both phase runs at that epoch, from the bench built
and run as the bench check builds and runs it:

.. code-block:: text

   phase_a: BENCH FAIL dac: stream 0 line 31 expected 8006001 seen 8002000 (cycle 13939)
   phase_a: BENCH FAIL phase_a: 501 failures
   phase_b: BENCH FAIL latency: 29 cycles from the epoch at 13417, the vectors give 30 (cycle 13446, 164294337)
   phase_b: BENCH FAIL phase_b: 481 failures
   start_phase: BENCH PASS

Function sign-off of 12c9417
----------------------------

``make function-signoff`` (``signoff run signoff/tributary.toml --only
lock,design,bench,mutants,coverage``) at 12c9417, without the fault::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 146 s
           note: survivor 2 (all): rtl/halfband.sv:67: halfband.rail[0].even_tap is never reset
           note: survivor 10 (all): rtl/obs_crossing.sv:98: obs_crossing.restart is never reset
           note: survivor 97 (control): rtl/core_registers.sv:358: core_registers.answer stuck at 1 as the condition of 'if (answer) begin', in the logic of core_registers.access_rdata

Coverage 98.843% of lines (1,025 of 1,037) and 98.374% of branches (363 of
369), mutants 28 of 30 and 19 of 20 in control logic, with the same three
survivors: the figures of release 1.2's sign-off run at 908580c.
The fault above is not one of the sign-off's drawn mutants, so its figures
do not change.

Full sign-off at 12c9417
------------------------

``make signoff`` (without ``RECORD``) in a clean clone of 12c9417 at eight
threads, from an empty build folder, took 158 minutes, with a run of
``.ci/run`` beside it for 15 minutes.
Its flow inputs are those of 908580c, and the run rebuilt the release 1.2
layout: the final stage's picture is byte-equal to the committed picture
of release 1.2 (``release-1.2-third-run.png``), and the sign-off command's
record check found its figures equal to the release 1.2 rows of
``runs/signoff.csv``.
The routed repair stage's first session stopped on a pin without an access
point (``DRT-1231`` on
``adaptation.u_lms_engine.u_multiplier.quadrature_term[18]_reg/RESET_B``,
exit status 3), and the stage's second session routed on from the saved
database, as the flow provides.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 201 s
   PASS  slack        48 of 48 items passed, 286 s
   PASS  gatesim      24 of 24 items passed, 423 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_epoch_latency_cycles=30 bench_dac_samples_per_cycle=1 synth_cells=86871 die_area_um2=6.1201e+06 core_area_um2=5.9343e+06 cell_area_um2=8.3014e+05 wire_length_um=4.1134e+06 power_mw=152.58 period_ns=12.218 setup_slack_ns=0.038722 hold_slack_ns=0.042138 timed_endpoints=37011 exceptions=14 excepted_endpoints=455 max_delays_ns=12.218 multicycles=3 epoch_latency_spread_cycles=0 die_aspect_ratio=1.5
   SIGNOFF PASS tributary: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   scan shift check: PASS, 9 chains of 7465 flip-flops shift 2468 cycles without a wrong bit (61 s)
   clock report: PASS, 0 misses
   every sign-off step passed

The gate-level check ran the bench, with the new check in ``start_phase``,
on the synthesized and final netlists (12 runs each).
The clock report gives the release 1.2 figures (skew 0.595 / 0.382 /
0.286 ns, ram offsets 0.409 to 0.672 / 0.229 to 0.396 / 0.162 to 0.264 ns,
advance offsets 0.845 to 0.887 / 0.497 to 0.525 / 0.350 to 0.370 ns, SRAM
output-hold margin 0.474 / 0.400 / 0.278 ns, 141 hold buffers), as do the
four-state, reset-order, floorplan and views steps.
The lock check reads N/A in the clone, which is outside the project's
working folder; ``make function-signoff`` in the working folder passed it.
