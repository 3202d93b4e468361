Design review
=============

The plan was reviewed against the requirements before the RTL was written,
and a second set of cases was worked through the revised plan afterwards.
Each row gives the failing case, its severity, the fix that the
specification now carries (or the reason for none) and the test or run that
covers it.
Bench runs are named by their ``+test`` argument.

.. table:: Review findings

   ====  ========  ==========================================================  ==========================================================  ===========================================
   id    severity  failing case                                                fix                                                         covered by
   ====  ========  ==========================================================  ==========================================================  ===========================================
   R1    high      A capture clocked by the advance signal skips every fourth  Both capture streams are written on every cycle, and the    bench ``workload``: every slot of cap_tx
                   sample at 3:4, so taps 1 and 2 adapt on wrong regressors.   advance signal only fixes the start cycle.                  compared with the model, cap_obs checked
                                                                                                                                           for 1,024 consecutive samples
   R2    high      Latency counted from the mapper's pop hides up to 15        The retimed epoch is the cycle the flagged word becomes     ``FIGURE epoch_latency_cycles`` in every
                   cycles of wait that depends on the reset release.           visible, and the pop, reload and forced advance follow it   run, goals on its maximum (32) and spread
                                                                               by a fixed two cycles.                                      (0)
   R3    high      With no fill policy a slightly high ratio drains the chip   Pops on empty and pushes on full are blocked, set sticky    bench ``reset_chip`` (rst_chip_n mid-
                   FIFO, and after rst_chip_n alone the mapper reads stale     status, mute the DAC and wait for the next epoch.           traffic) and the off-nominal ratio check
                   words.                                                                                                                  in ``phase_b``
   R4    high      Settings held in clk_cfg flip-flops change the running      Every setting lives in clk_core and is reset only by        bench ``reset_cfg``: DAC stream bit-exact
                   datapath when rst_cfg_n is pulsed alone.                    rst_core_n; signal-shaping settings apply at the epoch.     with the model through the pulse
   R5    high      An SRAM clocked 1 ns early drives its read data to X        The ram offset is 0.5 ns at ss, and the clock report       clock report of the routed design (not
                   before the late capture flip-flop samples it; static        checks the capture window at every corner (see C5).        built yet)
                   timing has no arc for it.
   R6    high      Observation words become visible after 2 or 3 cycles, so   The read side starts at a set fill and then pops every      bench ``obs_drift`` and ``reset_obs``
                   a read-when-not-empty reader slips a sample silently.       cycle with sticky underflow and overflow bits.
   R7    medium    An asynchronous reset inside the macro's setup window       SRAM input flip-flops have no asynchronous reset, the       bench ``reset_core`` (reset during an LMS
                   writes a mixed address, and the tables start random.        synchronized reset deselects the macros at the next edge,   pass, every gain entry checked) and the
                                                                               and the predistorter resets to bypass.                      four-state simulation (not built yet)
   R8    medium    A registered pop or epoch strobe from a gated unit fires    Each strobe that leaves a gated unit is ANDed with the      bench ``workload``: the DAC stream matches
                   twice through an idle cycle.                                advance register.                                           the model, which pops once per chip
   R9    medium    A half-word AXI write that collides with a predistorter     Gain writes need all four byte strobes, others get          bench ``lms`` (partial strobes) and
                   read returns a mixed word from the bypass.                  SLVERR; the bypass always holds a whole word.               ``axi`` (full writes during traffic,
                                                                                                                                           with a collision model that corrupts a
                                                                                                                                           read that the bypass does not replace)
   R10   medium    cap_obs1 rotated by 90 degrees has its met4 supply bars     No macro is rotated; cap_obs1 sits mirrored in the          CI floorplan check and the sign-off grid
                   parallel to the met5 straps.                                south-east corner.                                          and macros checks
   R11   medium    One planned figure per offset cannot hold at every corner   Each offset is planned at ss, tt and ff and checked at      clock report (not built yet)
                   within 0.2 ns, because buffer delays scale.                 each.
   R12   medium    A core sized on the synthesized netlist starts near 46 to   Utilization is measured at the end of the floorplan stage   CI floorplan check
                   47%, because taps and scan flip-flops are left out.         with taps and scan flip-flops in place.
   R13   medium    The tap-count rule can change the macro count after the     The tap count is set at the first synthesis, before the     first synthesis record in runs/
                   floorplan is drawn.                                         floorplan is drawn in detail.
   C1    high      The epoch word appears one cycle early or late through      The read side looks ahead for the flagged word, holds the   bench ``phase_a`` and ``phase_b``: epochs
                   the synchronizer, and a pop tied to the advance pattern     regular pop back from it and forces the pop, the advance    at different clk_chip phases and drift,
                   then takes it after one or three cycles.                    and the reload exactly two cycles after it appears.         one latency figure each
   C2    medium    A fractional loop delay makes the LMS shift the signal in   AXI may write both capture memories while capture and LMS   bench ``lms``: a pass on captures written
                   time by moving weight into the delayed taps.                are idle, so software can supply observation samples        over AXI, compared with the model
                                                                               interpolated to the transmit sample times.
   C3    high      rst_cfg_n falling just before a clk_core edge clears part   rst_cfg_n is synchronized in both directions and acts as    bench ``reset_cfg``; the asynchronous
                   of a held request, so clk_core stores a wrong setting.      a synchronous reset of every clk_cfg register, so a         mechanism is not visible in RTL simulation
                                                                               handed request is whole or absent.                          and rests on the netlist having no
                                                                                                                                           asynchronous clear on clk_cfg registers
   C4    medium    An observation reader that starts at a fill of 4 leaves     The read side starts at a fill of 2, so the writer sees 5   bench ``obs_drift``: clk_obs phase
                   the writer at the edge of full, so wander drops a word.     or 6 of 8 words.                                            wandering both ways, no overflow or
                                                                                                                                           underflow
   C5    medium    The SRAM output-hold check used a typical 1 ns window at    The window is scaled by corner and reduced by derates,      clock report at every corner (not built
                   every corner, which leaves 0.1 ns at ff.                    hold uncertainty and flip-flop hold, about 0.45 ns at ff.   yet)
   ====  ========  ==========================================================  ==========================================================  ===========================================
