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

RUN-SUMMARY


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
