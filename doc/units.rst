Units and internal interfaces
=============================

The RTL is SystemVerilog, one module per file in ``rtl/``, named after the
module.
Every clk_core unit takes ``clk`` (clk_core) and ``rst_n``, the synchronized
core reset (asserted asynchronously, released on a clk_core edge).
Single-cycle strobes are called pulses below.
Signals are registered at the unit that drives them unless stated otherwise.


Hierarchy
---------

.. code-block:: text

   tributary (DPD_TAPS = 3)
     reset_sync x3, synchronizer (clk_cfg reset)
     chip_crossing        synchronizer, johnson FIFO logic
     obs_crossing         synchronizer
     axi_slave            clk_cfg
     core_registers       settings, status, access handler
     mapper               clock_gate, phase table
     halfband             clock_gate
     farrow               clock_gate (window), phase accumulator
     predistorter         sram_512x32 gain0 .. gain2
     adaptation           capture, lms_engine, sram_512x32 cap_tx0, cap_tx1, cap_obs0, cap_obs1
     output_stage


Wrappers
--------

.. table:: Wrappers

   ==============  =============================================================  ===========================================================
   module          ports                                                          function
   ==============  =============================================================  ===========================================================
   sram_512x32     clk, csb0, web0, wmask0[3:0], addr0[8:0], din0[31:0],          one ``sky130_sram_2kbyte_1rw1r_32x512_8``, both clocks
                   dout0[31:0], csb1, addr1[8:0], dout1[31:0]                     on clk, quiet simulation model (VERBOSE 0)
   clock_gate      clk, enable, test_enable, gated_clk                            one ``sky130_fd_sc_hd__sdlclkp_2``
   synchronizer    #(WIDTH, STAGES) clk, rst_n, d[WIDTH-1:0], q[WIDTH-1:0]        STAGES flip-flops per bit, cleared by rst_n
   reset_sync      clk, rst_in_n, scan_mode, rst_out_n                            asserted asynchronously, released after two edges,
                                                                                  forced inactive by scan_mode
   ==============  =============================================================  ===========================================================


Chip crossing
-------------

``chip_crossing`` holds the chip input register, the FIFO write side
(clk_chip), the read side with the epoch look-ahead and the synchronisation
state (clk_core).

.. table:: chip_crossing

   ==============  ===  =====  =================================================================
   signal          dir  width  function
   ==============  ===  =====  =================================================================
   clk_chip        in   1
   chip_rst_n      in   1      synchronized clk_chip reset
   chip_data_a     in   1      port, likewise chip_pilot_a, chip_data_b, chip_pilot_b, chip_epoch
   clk, rst_n      in   1      clk_core and its reset
   pop_req         in   1      mapper step needs a chip (adv and k = 0), combinational
   head_valid      out  1      a chip is offered to this step, combinational
   head_word       out  4      {data_a, pilot_a, data_b, pilot_b}, combinational
   synced          out  1      read side follows the stream
   epoch_load      out  5      1 in cycle E+1, equal copies for farrow (bits 1:0), mapper (2),
                               core_registers (3) and adaptation (4)
   mute_req        out  1      pulse on a fault (underflow, overflow, restart)
   underflow       out  1      pulse, regular pop from an empty FIFO while synced
   overflow        out  1      pulse, the write side dropped a word
   restart         out  1      pulse, clk_chip logic reset seen
   fill            out  4      fill level seen by the read side
   ==============  ===  =====  =================================================================

The regular pop takes the head word at the edge after a cycle with
``pop_req`` and ``synced``, unless the FIFO is empty (underflow) or the head is
the flagged word that waits for its epoch pop (held, ``head_valid`` = 0).
In cycle E+2 the flagged word is offered as the head whatever is ahead of it.


Observation crossing
--------------------

.. table:: obs_crossing

   ==============  ===  =====  =================================================================
   signal          dir  width  function
   ==============  ===  =====  =================================================================
   clk_obs         in   1
   obs_rst_n       in   1      synchronized clk_obs reset
   obs_i, obs_q    in   12     ports
   clk, rst_n      in   1      clk_core and its reset
   zr_i, zr_q      out  12     observation register, 0 while not running
   running         out  1
   underflow       out  1      pulse
   overflow        out  1      pulse
   restart         out  1      pulse, clk_obs logic reset seen
   fill            out  4
   ==============  ===  =====  =================================================================


Datapath
--------

.. table:: mapper

   ==============  ===  =====  =================================================================
   signal          dir  width  function
   ==============  ===  =====  =================================================================
   adv             in   1      advance register
   scan_en         in   1      clock-gate test enable
   epoch_load      in   1
   synced          in   1
   head_valid      in   1
   head_word       in   4
   bank            in   1      active phase-table bank
   table_we        in   1      pulse, write table_wdata at table_addr
   table_addr      in   8      {bank, entry}
   table_wdata     in   3
   table_rdata     out  3      entry at table_addr, combinational
   pop_req         out  1      adv and k = 0, combinational from adv and the gated k
   a_i, a_q        out  12     R3, older sample of the pair
   b_i, b_q        out  12     R3, newer sample of the pair
   mark            out  1      R3
   mark_set        out  1      pulse, R1 takes the epoch mark at this edge
   ==============  ===  =====  =================================================================

.. table:: halfband

   ==============  ===  =====  =================================================================
   signal          dir  width  function
   ==============  ===  =====  =================================================================
   adv, scan_en    in   1
   a_i .. b_q      in   12     pair from the mapper
   mark_in         in   1
   y_i, y_q        out  14     SUM register
   mark_out        out  1
   ==============  ===  =====  =================================================================

.. table:: farrow

   ==============  ===  =====  =================================================================
   signal          dir  width  function
   ==============  ===  =====  =================================================================
   scan_en         in   1
   epoch_load      in   2      bit 0 selects the reload of the phase's high half, bit 1 that
                               of the low half, the step and the advance
   ratio           in   32     RATIO register, taken at the epoch load
   start_phase     in   32     START_PHASE register
   hb_i, hb_q      in   14     halfband SUM
   hb_mark         in   1
   adv             out  1      advance register
   x_i, x_q        out  14     F5 register, the predistorter input
   x_mark          out  1      pulse with the first marked sample
   ==============  ===  =====  =================================================================

The accumulator, the advance register and the fraction and square registers
are named ``acc``, ``adv``, ``mu`` and ``mu_square`` in ``farrow``, so that the
clock-tree script finds the advance offset group.

.. table:: predistorter

   ==============  ===  =====  =================================================================
   signal          dir  width  function
   ==============  ===  =====  =================================================================
   x_i, x_q        in   14
   x_mark          in   1
   dpd_enable      in   1      active copy
   gain_csb0       in   T      port 0 of each gain SRAM, from flip-flops in adaptation
   gain_web0       in   T
   gain_addr0      in   9T
   gain_din0       in   32T
   gain_dout0      out  32T    port 0 read data
   y_i, y_q        out  14     D9 register
   y_mark          out  1
   ==============  ===  =====  =================================================================

T is DPD_TAPS, and tap k uses bits [9k+8:9k] and [32k+31:32k] of the packed
buses.

.. table:: adaptation

   ==============  ===  =====  =================================================================
   signal          dir  width  function
   ==============  ===  =====  =================================================================
   scan_en, adv    in   1
   epoch_load      in   1
   x_i, x_q        in   14     predistorter input
   zr_i, zr_q      in   12     observation register
   capture_delay   in   16
   loop_delay      in   8
   lms_shift       in   5
   g_obs           in   32
   capture_arm     in   1      pulse, from a CAPTURE write that was accepted
   lms_start       in   1      pulse, from an LMS write with bit 8 that was accepted
   mem_req         in   1      pulse, memory access from AXI
   mem_write       in   1
   mem_addr        in   16     byte address, 0x1000 to 0x5FFF
   mem_wdata       in   32
   mem_wstrb       in   4
   mem_ack         out  1      pulse, access done
   mem_err         out  1      with mem_ack, SLVERR
   mem_rdata       out  32     with mem_ack, combinational: the OR of one read data register
                               for each memory, zero except for the memory that was read
   gain_*0         out         port 0 of the gain SRAMs, see predistorter
   gain_dout0      in   32T
   capture_busy    out  1
   lms_busy        out  1
   capture_done    out  1      pulse
   lms_done        out  1      pulse
   ==============  ===  =====  =================================================================

``adaptation`` decides SLVERR for its own accesses: an address beyond the
gain tables in use or the capture SRAMs, a write without all four strobes, or
a memory that is busy.


Control
-------

``axi_slave`` (clk_cfg) hands each access to ``core_registers`` (clk_core)
with a four-phase handshake on registers of the two clocks, which are timed
together with one clk_core period.
The write flag reaches ``core_registers`` as two equal copies
(``access_write[1:0]``), bit 0 for the register write decode and bit 1 for the
access handler, while ``axi_slave`` keeps one for its answer and one that
selects ``access_addr``.
``core_registers`` holds every setting and status bit, the active copies of
DPD_ENABLE and BANK (loaded by ``epoch_load``), routes phase-table accesses to
``mapper`` and memory accesses to ``adaptation``, and answers SLVERR for
unmapped addresses. A phase-table access takes three clk_core cycles before
its answer: ``IDLE`` sets the table address (and the write enable of a
write), ``TABLE`` writes the entry, and ``TABLE_READ`` takes the read data,
two cycles after the address, which the functional constraints time as a
two-cycle path (see the specification's "RTL freeze").
``output_stage`` takes ``y_i``, ``y_q``, ``y_mark``, ``mark_set`` and ``mute_req``
and drives ``dac_i`` and ``dac_q``.
