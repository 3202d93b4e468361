tributary interface
===================

This document specifies what is seen at the ports and registers of
``tributary``.
Cycle timing inside the block is given in the specification (tributary specification).


Ports
-----

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output is
loaded with 20 fF.
Port budgets count from the mean clock arrival at the registers, except the
observation inputs, which are timed against the clk_obs pin.

.. table:: Ports

   ==================  ===  =====  ========  ======  =====================================================
   port                dir  width  clock     edge    function and budget
   ==================  ===  =====  ========  ======  =====================================================
   clk_core            in   1      (clock)   north   81.84 MHz, next to the PLL keep-out
   rst_core_n          in   1      async     north   clk_core logic reset, active low
   clk_cfg             in   1      (clock)   west    clk_core / 2, rising with every other clk_core edge
   rst_cfg_n           in   1      clk_cfg   west    AXI slave reset, active low
   s_axi_awaddr        in   16     clk_cfg   west    write address, input 11 ns
   s_axi_awvalid       in   1      clk_cfg   west
   s_axi_awready       out  1      clk_cfg   west    output 11 ns
   s_axi_wdata         in   32     clk_cfg   west
   s_axi_wstrb         in   4      clk_cfg   west
   s_axi_wvalid        in   1      clk_cfg   west
   s_axi_wready        out  1      clk_cfg   west
   s_axi_bresp         out  2      clk_cfg   west    OKAY (00) or SLVERR (10)
   s_axi_bvalid        out  1      clk_cfg   west
   s_axi_bready        in   1      clk_cfg   west
   s_axi_araddr        in   16     clk_cfg   west
   s_axi_arvalid       in   1      clk_cfg   west
   s_axi_arready       out  1      clk_cfg   west
   s_axi_rdata         out  32     clk_cfg   west
   s_axi_rresp         out  2      clk_cfg   west
   s_axi_rvalid        out  1      clk_cfg   west
   s_axi_rready        in   1      clk_cfg   west
   clk_chip            in   1      (clock)   west    10.23 MHz, asynchronous
   rst_chip_n          in   1      async     west    clk_chip logic reset, active low
   chip_data_a         in   1      clk_chip  west    input 39 ns
   chip_pilot_a        in   1      clk_chip  west
   chip_data_b         in   1      clk_chip  west
   chip_pilot_b        in   1      clk_chip  west
   chip_epoch          in   1      clk_chip  west    1 on the first chip of a code period
   clk_obs             in   1      (clock)   east    81.84 MHz, forwarded with the ADC data
   rst_obs_n           in   1      async     east    clk_obs logic reset, active low
   obs_i               in   12     clk_obs   east    observation I, input 6.1 ns against the clk_obs pin
   obs_q               in   12     clk_obs   east    observation Q
   dac_i               out  14     clk_core  south   DAC I, output 5.5 ns
   dac_q               out  14     clk_core  south   DAC Q
   scan_en             in   1      (static)  north   scan shift enable, 0 in func
   scan_mode           in   1      (static)  north   test mode, 0 in func
   scan_in             in   9      shift     north   chain inputs, 10 ns in shift
   scan_out            out  9      shift     north   chain outputs, 10 ns in shift
   ==================  ===  =====  ========  ======  =====================================================

Chip inputs are sampled at the rising edge of clk_chip, one chip per cycle.
The observation inputs are sampled at every rising edge of clk_obs.
The DAC port changes after the rising edge of clk_core and holds one sample
per cycle.
Scan outputs are 0 until the chains are stitched in the layout.


AXI4-Lite slave
---------------

The slave follows AXI4-Lite with 16-bit byte addresses and 32-bit data.
Address bits 1:0 are ignored.
The write address and data channels are accepted independently and in either
order, and the write is performed once both have been accepted.
Each channel accepts one transfer and then holds its ready signal low until
the response of that access has been accepted.
Responses are held until the master accepts them.

Accesses are handed one at a time to clk_core logic, which holds every
register.
They are performed in the order in which they are accepted, except that a
write and a read that are both waiting to start go write first, so a read of
the same address returns the written value.
Each access completes in 4 to 10 clk_cfg cycles, counted from the edge that
completes its address handshake (for a write, the later of the AW and W
handshakes) to the edge that raises BVALID or RVALID, both edges included.
An access of the other channel that is still in progress adds its own time.

An access to an unmapped address, a write to a gain table or capture memory
with fewer than four byte strobes, an access to a memory that is busy (see
Concurrency) and any access while clk_core logic is in reset completes with
SLVERR, writes nothing and reads 0.
Writes to registers apply the byte strobes.
Reserved bits read 0 and ignore writes.
Writes to read-only registers are ignored with OKAY.


Registers
---------

.. table:: Register map

   ===========  ==============  ======  ============  ===============================================================
   address      name            access  reset         function
   ===========  ==============  ======  ============  ===============================================================
   0x0000       ID              RO      0x54524942    block identifier
   0x0004       CONTROL         RW      0x00000000    bit 0 DPD_ENABLE, bit 1 BANK, bit 2 OFFSET_BINARY (release 1.1); each takes effect at the next epoch
   0x0008       STATUS          W1C/RO  0x00000000    sticky faults and state, see below
   0x000C       RATIO           RW      0xC0000000    accumulator step (0.32), takes effect at the next epoch
   0x0010       START_PHASE     RW      0x00000000    accumulator value loaded at each epoch
   0x0014       FILL            RO      0x00000000    bits 3:0 chip FIFO fill, bits 11:8 observation FIFO fill
   0x0018       CAPTURE_DELAY   RW      0x00000000    bits 15:0, cycles from the epoch to the capture start
   0x001C       LOOP_DELAY      RW      0x00000000    bits 7:0, D in cycles
   0x0020       CAPTURE         WO      0x00000000    write bit 0 = 1 to arm a capture, reads 0
   0x0024       LMS             RW      0x0000000E    bits 4:0 LMS_SHIFT, bit 8 written 1 starts a pass and reads 0. A write that starts a pass also writes LMS_SHIFT (byte strobe 0), and the pass uses that value
   0x0028       G_OBS           RW      0x00004000    bits 15:0 I, bits 31:16 Q, Q2.14
   0x0400       PHASE_TABLE     RW      0             bank b entry n at 0x0400 + 0x200 b + 4 n, bits 2:0, written with byte strobe 0
   0x1000       GAIN            RW      (SRAM)        tap k entry n at 0x1000 + 0x800 k + 4 n, k < DPD_TAPS
   0x4000       CAP_TX          RW      (SRAM)        sample j at 0x4000 + 4 j, j < 1024
   0x5000       CAP_OBS         RW      (SRAM)        sample j at 0x5000 + 4 j, j < 1024
   ===========  ==============  ======  ============  ===============================================================

.. table:: STATUS bits

   ===  ==============  ======  ==========================================================
   bit  name            access  set by
   ===  ==============  ======  ==========================================================
   0    CHIP_UNDERFLOW  W1C     a regular pop from an empty chip FIFO
   1    CHIP_OVERFLOW   W1C     a chip word dropped because the FIFO was full
   2    CHIP_RESTART    W1C     a reset of clk_chip logic seen by clk_core
   3    OBS_UNDERFLOW   W1C     the observation read side found the FIFO empty
   4    OBS_OVERFLOW    W1C     an observation word dropped because the FIFO was full
   5    OBS_RESTART     W1C     a reset of clk_obs logic seen by clk_core
   8    SYNCED          RO      1 while the mapper follows the chip stream
   9    OBS_RUNNING     RO      1 while the observation read side pops every cycle
   10   CAPTURE_BUSY    RO      1 from arming until both capture streams are written
   11   LMS_BUSY        RO      1 during a pass
   12   CAPTURE_DONE    W1C     a capture completed, set one cycle after CAPTURE_BUSY falls, so a read can see both at 0
   13   LMS_DONE        W1C     a pass completed, set one cycle after LMS_BUSY falls, so a read can see both at 0
   14   FORMAT          RO      1 while the DAC port carries offset-binary words (release 1.1)
   ===  ==============  ======  ==========================================================

A sticky bit that is set in the same cycle as its clearing write stays set.
After rst_core_n every sticky bit reads 0 until an event after the release
sets it; an event that the reset interrupts is not reported.
The phase table resets to 0 in both banks.
The SRAMs keep their contents through every reset.


DAC word format
---------------

From release 1.1, CONTROL.OFFSET_BINARY selects the format of the words on
dac_i and dac_q.
At reset, and while the format in use is 0, both ports carry 14-bit two's
complement words as in release 1.0.
While it is 1, they carry offset-binary words, which are the two's complement
words with bit 13 inverted, so a muted port and a numerically zero sample
read 0x2000 (mid-scale).
The captures (CAP_TX and CAP_OBS) and the adaptation keep their two's
complement samples in either format.

Like DPD_ENABLE and BANK, the bit takes effect at the next epoch.
The epoch load copies it, and the output stage takes that copy at every
edge that loads a DAC sample carrying the epoch mark, muted or not.
A format change is therefore seen first on the first marked sample of the
epoch whose load took the new value, 28 cycles after the retimed epoch at
3:4 with START_PHASE = 0, and every sample of an epoch has one format.
STATUS.FORMAT changes at the same edge.
A write of the bit in mid-traffic changes nothing at the port until then.
With two epochs less than 28 cycles apart, the later load also decides the
format of the earlier epoch's samples.
The epoch latency (30 cycles) and the throughput (one sample per cycle) are
the same in both formats, the latency being counted on the sample's value.

rst_core_n clears CONTROL, the epoch-load copy and the output stage's copy.
While clk_core logic is in reset the port holds 0x0000, and after release
it carries two's complement words (0x0000 while muted) until the first
marked sample of an epoch whose load took OFFSET_BINARY = 1.
An offset-binary DAC reads 0x0000 as negative full scale, so the chip must
keep the DAC output disabled from the assertion of rst_core_n until
STATUS.FORMAT reads 1 again (integration notes).
rst_cfg_n, rst_chip_n and rst_obs_n leave the bit and both copies unchanged.
With the bit and both copies at 0, every port and register behaves exactly
as in release 1.0.


Concurrency
-----------

.. table:: Requests that meet on one resource

   ===============================================  =================================================================
   requests                                         outcome
   ===============================================  =================================================================
   LMS write and predistorter read, one gain entry  the predistorter gets the written word, through the bypass
   AXI and LMS on gain port 0                       AXI access while LMS_BUSY completes with SLVERR
   AXI and capture on a capture SRAM                AXI access while CAPTURE_BUSY or LMS_BUSY completes with SLVERR
   AXI write to a capture SRAM while idle           performed; the next pass uses the written samples
   arming a capture while CAPTURE_BUSY or LMS_BUSY  SLVERR, nothing changes
   starting a pass while CAPTURE_BUSY or LMS_BUSY   SLVERR, nothing changes
   bank swap at the epoch and a table write         order is free: writes address a bank by number, not by role
   RATIO or CONTROL write and the epoch load        a write completed before the load cycle applies at that epoch,
                                                    a later one at the next
   sticky bit set and cleared in one cycle          the bit stays set
   ===============================================  =================================================================


Resets
------

.. table:: Each reset alone

   ==========  ========================================================================================================
   reset       effect
   ==========  ========================================================================================================
   rst_core_n  Settings, phase table, status, crossing read sides, LMS and capture return to their reset state.
               The DAC port holds zero (0x0000, also with offset binary in use before the reset), the SRAM chip selects go inactive at the next clk_core edge and the SRAM
               contents are kept. AXI accesses complete with SLVERR. Both FIFOs are cleared. After release the
               mapper waits for an epoch. Each write side resumes only after a handshake through the
               synchronizers, so the chip FIFO can drop the words of up to six clk_chip cycles, an epoch flag
               among them, and the observation FIFO those of up to twelve clk_obs cycles. A rst_chip_n or
               rst_obs_n that overlaps rst_core_n or comes in that time may or may not set CHIP_RESTART or
               OBS_RESTART.
   rst_cfg_n   The AXI slave drops its ready signals and any pending response within two clk_cfg edges and holds
               them low. An access already handed to clk_core completes there, and its response is lost. The
               datapath and every setting are unchanged.
   rst_chip_n  The chip input register and the chip FIFO write side clear. clk_core sets CHIP_RESTART, clears the
               read side, mutes the DAC and waits for an epoch after release.
   rst_obs_n   The observation input register and write side clear. clk_core sets OBS_RESTART, clears the read
               side and starts again at a fill of 2 after release. A capture in progress records zero samples
               for the missing words.
   ==========  ========================================================================================================

No port accepts a transfer while the logic behind it is in reset: the AXI
ready signals are low while clk_cfg logic is in reset, chip and observation
words are not written while their domain is in reset, and the DAC port holds
zero while clk_core logic is in reset.
clk_cfg logic enters and leaves reset at the second clk_cfg edge after
rst_cfg_n falls or rises, and the other domains leave reset at the second
edge of their clock after release.
In the first cycle after the reset of its own domain ends, each port behaves
as in normal operation: an AXI access is accepted, a chip or observation word
is written, and a core access (register or memory) is performed.

An access that clk_core has already taken when rst_core_n is asserted can
complete inside the core while its response reports SLVERR, because the
response reaches clk_cfg two or three clk_core cycles later.
Software must therefore treat a memory write answered with SLVERR around a
core reset as possibly performed.
