Release 1.2: mute after a chip fault, core-reset order at the SRAM inputs and the AXI answer
=========================================================================================

Release 1.2 mends three faults of the release 1.1 RTL and lays the design
out anew from its RTL, which now holds the release 1.1 change (the patches
of ``eco/`` folded into ``rtl/``, ``model/`` and ``tb/``).

- A chip fault after the retimed epoch let that epoch's mark, already in
  the pipeline, clear the mute that the fault set, so 34 to 56 samples of
  the chips from before the fault reached the port while SYNCED read 0.
  The output stage now counts the marks between R1 and the DAC register,
  copies the count at each fault, and lets only a mark set after the last
  fault clear the mute (specification, "Output stage and mute").
- The SRAM port-0 input registers, which have no reset, sampled registers
  that the core reset clears asynchronously, each on its own leaf of the
  reset tree, so the edge that a reset reached could load select and write
  on with a partly cleared address or word.
  No register that reaches those inputs has an asynchronous clear now: the
  LMS and capture sequencers, the Farrow's advance register, the LMS update
  stages and the memory request take a synchronous reset, and the write
  addresses and data none (specification, "Resets and modes").
- The AXI slave sampled access_rdata and access_error, which the core reset
  cleared asynchronously, at the edge that sampled the ack.
  Both have no reset now and change only with the ack.

The run below, ``make final`` and then ``make signoff RECORD=1`` in a clean
clone of the working commits (the last flow change at e6d37f5) with
eight threads, reached a final layout
that the sign-off does not pass: setup at ss misses by 0.15 ns, four
reset-tree buffer inputs are over the slew limit, the clk_core insertion
delay at ss is 3.702 ns against at most 3.5 ns, and the four-state reset
check of the final netlist sees scan_out unknown.
Release 1.2 is not signed off; the causes found and the fixes they point to
are below, two of which were tried to the repair stage and none routed.
Its figures are not recorded in runs/signoff.csv.


Tests that fail before the mend
-------------------------------

The bench's ``reset_chip`` run now also pulls rst_chip_n low in each cycle
from E-3 to E+31 of a running code period and requires the port to read
0x0000 from the mute to the marked sample of the first epoch after the
release, and the model's stream from there.
On the release 1.1 RTL (commit de72acc, ``signoff run --only
lock,design,bench``, bench 17 of 18) every fall from E+1 to E+23 fails and
the controls pass:

.. code-block:: text

   BENCH FAIL rst_chip_n at E+1: 33 words on the muted port from E+28 to E+61, ahead of the next marked sample at E+116 (cycle 22817, 278789215)
   BENCH FAIL rst_chip_n at E+2: 35 words on the muted port from E+28 to E+62, ahead of the next marked sample at E+116 (cycle 23417, 286120015)
   ...
   BENCH FAIL rst_chip_n at E+23: 54 words on the muted port from E+31 to E+84, ahead of the next marked sample at E+132 (cycle 36193, 442217183)
   BENCH FAIL reset_chip: 1056 failures

On the mended RTL the same run ends with BENCH PASS (1,166 checks).

RTL simulation clears every reset leaf at once, so it cannot show the
other two faults.
``scripts/check_reset_order.py`` reads a gate-level netlist and fails on
any asynchronous clear or set in the data fan-in of a flip-flop that drives
an SRAM port-0 input, and on any such clear on a clk_core flip-flop that a
clk_cfg flip-flop samples, the reset synchronizers and the handshake flags
access_ack and access_busy excepted.
On the synthesized netlist of the release 1.1 RTL it fails:

.. code-block:: text

   FAIL port rule: adaptation.u_lms_engine.update_stage[*]_reg, 2 flip-flops with an asynchronous clear, seen by adaptation.gain_addr0[*]_reg, adaptation.gain_din0[*]_reg, adaptation.gain_idle[*]_reg, predistorter.tap[*].gain.web0_reg
   FAIL port rule: adaptation.mem_wdata[*]_reg, 32 flip-flops with an asynchronous clear, seen by adaptation.capture_din0[*]_reg, adaptation.gain_din0[*]_reg
   FAIL answer rule: access_rdata[*]_reg, 32 flip-flops with an asynchronous clear, seen by s_axi_rdata[*]_reg
   FAIL answer rule: access_error_reg, 1 flip-flop with an asynchronous clear, seen by axi_slave.b_error_reg, axi_slave.r_error_reg
   reset order: FAIL, 7 macros, 301 port registers, 37 answer registers; port rule 29 groups (241 flip-flops) failing, answer rule 2 groups (33 flip-flops) failing, 0 netlist problems (4.1 s)

(four of the 31 failing lines; the commit that adds the check lists all
of them.)
On the mended RTL's synthesized netlist it passes (``reset order: PASS``,
the same 301 port registers and 37 answer registers), and ``make signoff``
runs it on the final netlist.


Run
---

The RTL, model, bench and documents were fixed first (commits 504413c to
a942ab1), and the flow ran from a clean clone of each commit that changed
one of its inputs, reusing the stages whose inputs were unchanged.
Synthesis gave 86,724 cells, placement took 506 s and the tree stage with
its offset rounds 736 s.

.. table:: Route stage attempts (eight threads unless named)

   ========  =======  ===============================================================================
   commit    start    result
   ========  =======  ===============================================================================
   504413c   02:40    first global route 0 overflow after about 40 extra iterations, one trunk rule
                      disabled (GRT-0273, net15612); the incremental route after the slew repair
                      stopped: ``[ERROR GRT-0183] Net reset_tree_224485: heap underflow during 3D
                      maze routing.``
   94627b7   03:34    a full route in place of the incremental one stopped the same way on the same
                      net
   8ec6442   04:00    reset tree leaf groups split while longer than 400 um (328 reset buffers, the
                      net had 21 loads below the gain row and 3 above it); placement again, and the
                      route stage stopped on a clock trunk instead: ``Disabled NDR (to reduce
                      congestion) for net: net15627`` then ``Net net15623: heap underflow``
   trials    04:45    from that repair database at seven threads: ``-allow_congestion`` on the
                      incremental route, the rules taken off only between the two routes, and the
                      incremental route kept for a changed repair all stopped on net15623; with
                      every trunk rule off from the first route, both routes and the antenna repair
                      ran through
   e6d37f5   05:12    trunk rules off for global routing and back before antenna repair: route stage
                      536 s, detailed routing 0 violations (65 antenna violations, repaired in the
                      rounds), four routed repair rounds, final stage at 06:18
   ========  =======  ===============================================================================

The leaf split did not cure the stop, which moved to a clock trunk; it
stays in the flow, since no reset leaf net now has to cross an SRAM row.

The final layout (commit e6d37f5, 06:18):

.. code-block:: text

   setup at ss   clk_core -0.15   (tns max -0.22)
   hold at ss    clk_core  0.31
   hold at ff    clk_cfg 0.03, clk_core 0.04
   reset_buffer_84355/A    0.75    1.25   -0.50 (VIOLATED)
   reset_buffer_77348/A    0.75    1.21   -0.46 (VIOLATED)
   reset_buffer_75346/A    0.75    1.21   -0.46 (VIOLATED)
   reset_buffer_76347/A    0.75    1.16   -0.41 (VIOLATED)
   ram1_repeater/A         0.75    0.77   -0.02 (VIOLATED)
   ram1_trim1_delay1/X     0.75    0.77   -0.02 (VIOLATED)

The routed repair rounds measured the latest clk_core register at 3.685,
3.698, 3.695 and 3.695 ns at ss (fourteenth pass: 3.490 ns).

.. image:: release-1.2-first-run.png
   :width: 100%

The picture shows the final layout; the met4 wiring is densest in the two
channels between the gain SRAMs, through which the trunks to the south-west
and north-west regions run.

Sign-off
--------

``make signoff RECORD=1`` in the clean clone (06:20 to 06:52, eight
threads; its runs/signoff.csv rows are not committed):

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 226 s
           fail slew/func/ss_100C_1v60: 6 pins over; worst reset_buffer_84355/A 1.25 ns (at most 0.75), reset_buffer_77348/A 1.212 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 4 pins over; worst reset_buffer_84355/A 0.8704 ns (at most 0.75), reset_buffer_77348/A 0.8422 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 6 pins over; worst reset_buffer_84355/A 1.25 ns (at most 0.75), reset_buffer_77348/A 1.212 ns (at most 0.75)
           fail slew/shift/tt_025C_1v80: 4 pins over; worst reset_buffer_84355/A 0.8704 ns (at most 0.75), reset_buffer_77348/A 0.8422 ns (at most 0.75)
   FAIL  slack        47 of 48 items passed, 232 s
           fail setup/func/ss_100C_1v60: -0.14689 ns (at least 0), adaptation.u_cap_obs1.u_macro/dout0[25] to adaptation.u_lms_engine.obs_words[25]_reg/D; 3 of 15247 endpoints miss, by 0.2166 ns in all
   PASS  clocks       28 of 28 items passed, 335 s
   PASS  gatesim      24 of 24 items passed, 365 s
   PASS  routing      6 of 6 items passed, 430 s
   PASS  rtl          7 of 7 items passed, 682 s
   PASS  lvs          10 of 10 items passed, 937 s
   PASS  drc          3 of 3 items passed, 1903 s
   figures: bench_epoch_latency_cycles=30 bench_dac_samples_per_cycle=1 synth_cells=86717 die_area_um2=6.1201e+06 core_area_um2=5.9343e+06 cell_area_um2=8.3506e+05 wire_length_um=4.1323e+06 power_mw=152.5 period_ns=12.218 setup_slack_ns=-0.14689 hold_slack_ns=0.026831 timed_endpoints=37011 exceptions=1
   SIGNOFF FAIL tributary (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(the other 18 checks passed, design, bench, crossings, equiv, mutants and
coverage among them.)
The project's checks on the final layout:

.. code-block:: text

   scan shift check: PASS, 9 chains of 7465 flip-flops shift 2468 cycles without a wrong bit (24 s)
   four-state reset check: FAIL, X or Z on scan_out after reset (12 s)
   reset order: PASS, 7 macros, 301 port registers, 37 answer registers; port rule 0 groups (0 flip-flops) failing, answer rule 0 groups (0 flip-flops) failing, 0 netlist problems (2.8 s)
   clock report: FAIL, 2 misses
     insertion delay clk_core (ns) at ss: 3.702 (<= 3.5)
     insertion delay clk_cfg (ns) at ss: 3.638 (<= 3.5)
   floorplan check: 0 misses
   views: written, pin table 199 signal pins in 38 rows

The clock report's other figures met their targets: skew among the clk_core
and clk_cfg registers 0.526 / 0.348 / 0.252 ns at ss / tt / ff, ram offsets
0.330 to 0.588 ns and advance offsets 0.805 to 0.833 ns at ss, SRAM
output-hold margin 0.437 ns at ss, 137 hold buffers (0.16% of the cell
area).
Against release 1.0.1: cell area 835,060 um2 (846,783), wire length
4,132,300 um (4,224,829), power 152.5 mW (152.914), hold +0.0268 ns
(+0.0306).


Placement trial of the next changes
-----------------------------------

From the first layout's floorplan, at six threads in a build of its own,
with read-data registers held up to four gates deep and each scan chain
ended on a flip-flop with a reset pin (commits 0b2c80b and f80462d), to
the repair stage:

.. table:: First layout against the trial

   ==================================  ============  =========
   figure                              first layout  trial
   ==================================  ============  =========
   cells held beside the SRAMs         191           232
   placement WNS at ss, ideal clocks   -0.14 ns      -0.20 ns
   repair-stage setup at ss            -0.02 ns      +0.01 ns
   four-state check, repair netlist    FAIL          PASS
   ==================================  ============  =========

The same trial, continued at eight threads (global placement again for a
comment change, the later placement stages reused), was routed and ran its
first repair round before it was stopped for the end of the run window:

.. code-block:: text

   route stage 591 s, detailed routing 0 router violations, 65 antenna violations
   round 1, routed, before repair: setup at ss clk_core -1.03 ns, hold at ff -0.01 ns
   region south_west: 1739 registers, 3.154 to 3.437 ns at ss, latest register 3.437 ns
   round 1 repair: final WNS -0.838 ns at adaptation.capture_rdata[127]_reg/D, 10 endpoints left

The latest clk_core register is at 3.437 ns there, inside the limit, so the
first layout's 3.70 ns depends on its placement more than on the trunk
routing.
The worst path moved to an AXI read-data register of cap_obs1, which global
placement leaves to the placer; the 41 more registers now held beside the
SRAMs may have taken its room, which was not checked.
Rounds 2 to 4 did not run, so neither layout is a candidate for sign-off.

Causes and next steps
---------------------

Setup at ss: the worst path runs from cap_obs1, after its falling edge,
through 13 wire buffers to ``adaptation.u_lms_engine.obs_words[25]_reg``.
Global placement holds a read-data register beside its SRAM only when at
most two gates lie between the read data pin and the register.
In the synthesis of the release 1.2 RTL, 8 of the 64 observation-word
registers sit behind four gates (the release 1.1 synthesis: none beyond
three), so they were placed beside the LMS engine.
The flow now looks four gates deep for these registers (trial below).

Slew: the four reset buffers are loads of net16032, which a slew buffer of
the third repair round (``load_slew16041``, above the gain row) drives
across the gain row to loads below it (460 by 457 um), and which the last
round does not route again.
The leaf split does not reach the upper levels of the reset tree.

Insertion delay: the latest clk_core register is
``mapper.r1_chip_low[1]_reg`` behind the mapper's clock gate, and the mean
arrival of the registers without an offset is 3.436 ns at ss against
3.218 ns on the fourteenth pass, so the whole tree arrives about 0.2 ns
later, not one branch.
The trunk lengths after the first repair round are near their Manhattan
lengths except net15623 (1,556 um against 1,175 um).
The cause has not been found; whether the trunks' global routes without
their rule are part of it was not tried.

Four-state reset: chain 5 ends on ``adaptation.capture_addr0[26]_reg``,
whose input is the memory request's address when no capture or LMS access
is selected.
The address has no reset now and loads only with a memory request, which
the simulation does not make, so the chain's output stays unknown.
The synthesized netlist, whose scan outputs are tied to 0, passes the same
check.
Scan stitching now ends each chain on a flip-flop with a reset pin where
the chain has one (trial below).
