Design review
=============

The plan was reviewed against the requirements before the RTL was written,
and a second set of cases was worked through the revised plan afterwards.
Each row gives the failing case, its severity, the fix that the
specification now carries (or the reason for none) and the test or run that
covers it.
Bench runs are named by their ``+test`` argument.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A capture clocked by the advance signal skips every fourth sample at 3:4, so taps 1 and 2 adapt on wrong regressors.
     - Both capture streams are written on every cycle, and the advance signal only fixes the start cycle.
     - bench ``workload``: every slot of cap_tx compared with the model, cap_obs checked for 1,024 consecutive samples
   * - R2
     - high
     - Latency counted from the mapper's pop hides up to 15 cycles of wait that depends on the reset release.
     - The retimed epoch is the cycle the flagged word becomes visible, and the pop, reload and forced advance follow it by a fixed two cycles.
     - ``FIGURE epoch_latency_cycles`` in every run, goals on its maximum (32) and spread (0)
   * - R3
     - high
     - With no fill policy a slightly high ratio drains the chip FIFO, and after rst_chip_n alone the mapper reads stale words.
     - Pops on empty and pushes on full are blocked, set sticky status, mute the DAC and wait for the next epoch.
     - bench ``reset_chip`` (rst_chip_n mid-traffic, and at each cycle from E-3 to E+31 of a code period with the port at zero until the marked sample of the first epoch after release) and the off-nominal ratio check in ``phase_b``
   * - R4
     - high
     - Settings held in clk_cfg flip-flops change the running datapath when rst_cfg_n is pulsed alone.
     - Every setting lives in clk_core and is reset only by rst_core_n; signal-shaping settings apply at the epoch.
     - bench ``reset_cfg``: DAC stream bit-exact with the model through the pulse
   * - R5
     - high
     - An SRAM clocked 1 ns early drives its read data to X before the late capture flip-flop samples it; static timing has no arc for it.
     - The ram offset is 0.5 ns at ss, and the clock report checks the capture window at every corner (see C5).
     - clock report at ss, tt and ff on the final layout extracted at each corner: output-hold margin 0.474, 0.400 and 0.278 ns on that of release 1.2 (``make signoff RECORD=1`` at commit 908580c); the margin rests on the SRAM's typical-only model and is an estimate, and the figures of earlier layouts are in their run records
   * - R6
     - high
     - Observation words become visible after 2 or 3 cycles, so a read-when-not-empty reader slips a sample silently.
     - The read side starts at a set fill and then pops every cycle with sticky underflow and overflow bits.
     - bench ``obs_drift`` and ``reset_obs``
   * - R7
     - medium
     - An asynchronous reset inside the macro's setup window writes a mixed address, and the tables start random.
     - SRAM input flip-flops have no asynchronous reset, and nor has any register that reaches them through logic, so only the synchronized reset's deselect reaches them between edges; the predistorter resets to bypass.
     - bench ``reset_core`` (reset during an LMS pass, every gain entry checked), the reset-order check (``scripts/check_reset_order.py``, on the synthesized netlist in CI and the final netlist in ``make signoff``), which fails on any asynchronous clear in the fan-in of an SRAM port-0 register, and the four-state reset simulation (``scripts/four_state_sim.py``), which checks that no port output is unknown after reset but does not watch the SRAM selects
   * - R8
     - medium
     - A registered pop or epoch strobe from a gated unit fires twice through an idle cycle.
     - Each strobe that leaves a gated unit is ANDed with the advance register.
     - bench ``workload``: the DAC stream matches the model, which pops once per chip
   * - R9
     - medium
     - A half-word AXI write that collides with a predistorter read returns a mixed word from the bypass.
     - Gain writes need all four byte strobes, others get SLVERR; the bypass always holds a whole word.
     - bench ``lms`` (partial strobes) and ``axi`` (full writes during traffic, with a collision model that corrupts a read that the bypass does not replace)
   * - R10
     - medium
     - cap_obs1 rotated by 90 degrees has its met4 supply bars parallel to the met5 straps.
     - No macro is rotated; cap_obs1 sits mirrored in the south-east corner.
     - CI floorplan check and the sign-off grid and macros checks
   * - R11
     - medium
     - One planned figure per offset cannot hold at every corner within 0.2 ns, because buffer delays scale.
     - Each offset is planned at ss, tt and ff and checked at each.
     - clock report at ss, tt and ff on the final layout extracted at each corner: on that of release 1.2 (``make signoff RECORD=1`` at commit 908580c) both offsets meet their plans at every corner (ram 0.409 to 0.672 / 0.229 to 0.396 / 0.162 to 0.264 ns, advance 0.845 to 0.887 / 0.497 to 0.525 / 0.350 to 0.370 ns at ss / tt / ff); the figures of earlier layouts, some of which missed a plan, are in their run records
   * - R12
     - medium
     - A core sized on the synthesized netlist starts near 46 to 47%, because taps and scan flip-flops are left out.
     - Utilization is measured at the end of the floorplan stage with taps and scan flip-flops in place, and the outline measured so was frozen with the RTL (3029.88 x 2019.92 um, 44.85%).
     - CI floorplan check: holds the frozen outline and reports the starting utilization
   * - R13
     - medium
     - The tap-count rule can change the macro count after the floorplan is drawn.
     - The tap count is set at the first synthesis, before the floorplan is drawn in detail.
     - first synthesis record in runs/
   * - C1
     - high
     - The epoch word appears one cycle early or late through the synchronizer, and a pop tied to the advance pattern then takes it after one or three cycles.
     - The read side looks ahead for the flagged word, holds the regular pop back from it and forces the pop, the advance and the reload exactly two cycles after it appears.
     - bench ``phase_a`` and ``phase_b``: epochs at different clk_chip phases and drift, one latency figure each
   * - C2
     - medium
     - A fractional loop delay makes the LMS shift the signal in time by moving weight into the delayed taps.
     - AXI may write both capture memories while capture and LMS are idle, so software can supply observation samples interpolated to the transmit sample times.
     - bench ``lms``: a pass on captures written over AXI, compared with the model
   * - C3
     - high
     - rst_cfg_n falling just before a clk_core edge clears part of a held request, so clk_core stores a wrong setting.
     - rst_cfg_n is synchronized in both directions and acts as a synchronous reset of every clk_cfg register, so a handed request is whole or absent.
     - bench ``reset_cfg``; the asynchronous mechanism is not visible in RTL simulation and rests on the netlist having no asynchronous clear on clk_cfg registers
   * - C4
     - medium
     - An observation reader that starts at a fill of 4 leaves the writer at the edge of full, so wander drops a word.
     - The read side starts at a fill of 2, so the writer sees 5 or 6 of 8 words.
     - bench ``obs_drift``: clk_obs phase wandering both ways, no overflow or underflow
   * - C5
     - medium
     - The SRAM output-hold check used a typical 1 ns window at every corner, which leaves 0.1 ns at ff.
     - The window is scaled by corner and reduced by derates, hold uncertainty and flip-flop hold, about 0.45 ns at ff.
     - clock report at ss, tt and ff: margin 0.278 ns at ff on the final layout of release 1.2 (``make signoff RECORD=1`` at commit 908580c)


Release 1.1
-----------

The text of the DAC word format select (CONTROL.OFFSET_BINARY) was reviewed
before its RTL patch by working cases through it cycle by cycle.
E is the retimed epoch, the epoch-load copy is taken at E+2 and, at 3:4
with START_PHASE = 0, the first marked sample at E+28.
The runs named are those of the bench, which holds the release 1.1 tests.

.. list-table:: Review findings, release 1.1
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - With offset binary in use, rst_core_n clears the bit and the port goes to 0x0000, which an offset-binary DAC reads as negative full scale, and the first epoch after release can come before software writes CONTROL again.
     - None in the block: the bit must reset to 0 so that a reset block behaves as release 1.0, and a format copy that kept its value through rst_core_n would need a flip-flop without reset, which the four-state reset check forbids. STATUS.FORMAT (F6) shows the format in use, and the integration notes require the DAC output to be held disabled from rst_core_n until STATUS.FORMAT reads 1.
     - bench ``reset_core``: offset binary in use, rst_core_n in traffic, 0x0000 during and after reset, two's complement until the first marked sample after CONTROL is written again
   * - F2
     - medium
     - The first text said the port holds 0x0000 after a core reset until an offset-binary epoch, which contradicts the unmute at the next epoch in two's complement when the bit is never written again.
     - The text says that the port carries two's complement words (0x0000 while muted) until then.
     - bench ``reset_core`` (same sequence)
   * - F3
     - medium
     - The bench's latency measurement takes the first non-zero port word, which is the muted 0x2000 in offset binary, so it measures about 0 after a fault or 28 after a core reset.
     - The latency is defined on the sample's value, with bit 13 inverted back for offset-binary words, and the bench decodes the port word by the format in use.
     - ``FIGURE epoch_latency_cycles`` 30 in ``reset_chip`` and ``reset_core`` with offset binary in use
   * - F4
     - low
     - Epoch loads can come 8 cycles apart, so a later load changes the copy before the earlier epoch's marked sample reaches the port, 26 cycles after its load.
     - The text states that with epochs less than 28 cycles apart the later load decides the earlier epoch's format too; epochs are a code period apart in use.
     - bench ``reset_chip``: a second flagged chip three chips after the first (epochs 24 cycles apart), the second load taking the bit; the port stays offset binary through the first epoch's marked sample and STATUS.FORMAT reads 1 between the marks
   * - F5
     - low
     - A chip FIFO fault that mutes the port at the marked edge left open whether the copy is taken at that edge.
     - The copy is taken at every edge that loads a marked sample, muted or not.
     - bench ``reset_chip``: rst_chip_n timed so that the mute starts exactly at the marked edge of an epoch that switched to offset binary; 0x2000 from that edge and STATUS.FORMAT 1 during the mute
   * - F6
     - low
     - No register shows the format in use, so software cannot tell when the port switches, and CONTROL reads the written value an epoch early.
     - STATUS bit 14 FORMAT reads the output stage's copy and changes at the same edge as the port.
     - bench: STATUS.FORMAT compared wherever STATUS is read, and read before and after each switch in ``start_phase``, ``reset_chip`` and ``reset_core`` (0 after rst_core_n, unchanged by the other resets in ``reset_cfg``, ``reset_obs`` and ``reset_chip``)
