tributary specification
=======================

tributary is the constant-envelope modulator of the signal-generator ASIC.
It takes four chip streams and the code epoch from the code generator and
produces one 14-bit I/Q sample per clk_core cycle (81.84 MHz) for the
transmit DAC.
The signal is predistorted by a three-tap lookup-table memory model whose
gains are adapted on chip by LMS from captured transmit and observation
samples.
The block is implemented flat as one level, ``tributary``, in sky130hd with
seven ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

The ports and registers are specified in the interface chapter (tributary interface).
This document gives the function, the cycle timing that the reference model
and the testbench rely on, the clocking, the memories, the floorplan and the
derived sizes and margins.


Data flow
---------

.. code-block:: text

   clk_chip        clk_core (gated by adv)                  clk_core (every cycle)
   chip_* -> chip FIFO -> mapper -> halfband -> window -> Farrow -> predistorter -> dac_*
                            ^                     ^          ^          ^   |
                            +------ adv ----------+-- phase accumulator  |   +-> capture tx
   clk_obs                                                        gain SRAMs
   obs_*  -> observation FIFO ------------------------------------------> capture obs
                                                         LMS engine <-> gain and capture SRAMs

The chip streams cross from clk_chip into clk_core through a Johnson-coded
FIFO.
The mapper takes one chip word per chip period and produces two
eight-phase samples on every advance cycle.
The halfband decimator turns each pair into one sample.
The Farrow resampler moves its four-sample window on every advance cycle and
produces one complex sample on every cycle.
The predistorter applies the gain tables, and the output stage registers the
DAC port.

The phase accumulator decides in every cycle whether the next cycle is an
advance cycle.
Its advance register is the clock-gate enable of the mapper, the halfband
decimator and the Farrow window.
At the nominal ratio 3:4 the pattern repeats as one idle cycle and three
advance cycles, so the mapper runs at 12 samples per chip (122.76 MS/s), the
decimator output at 61.38 MS/s and the DAC at 81.84 MS/s.
A strobe that leaves a gated unit for ungated logic (the FIFO pop, the epoch
mark) is ANDed with the advance register at the boundary, because a gated
register holds its value through the idle cycle.

.. table:: Units

   ===========================  ==========  ====================================================
   unit                         clock       work per cycle
   ===========================  ==========  ====================================================
   chip crossing                clk_chip,   one 5-bit word per chip, FIFO of 8, epoch look-ahead
                                clk_core
   observation crossing         clk_obs,    one 24-bit word per cycle, FIFO of 8
                                clk_core
   AXI4-Lite slave              clk_cfg     one access at a time, handed to clk_core
   settings and status          clk_core    registers, shadows applied at the epoch
   mapper and phase table       clk_core    two table reads, phase to I/Q, 2 x 128 x 3-bit table
   halfband decimator           clk_core    47 taps, two samples in, one out, I and Q
   Farrow resampler             clk_core    phase accumulator, cubic Lagrange, I and Q
   predistorter                 clk_core    power index, three gain reads, complex products
   LMS engine                   clk_core    error, one complex product per cycle, gain update
   capture unit                 clk_core    one transmit and one observation write per cycle
   output stage                 clk_core    mute and DAC register
   ===========================  ==========  ====================================================


Sample formats
--------------

All samples are two's complement.
A complex value in a 32-bit word holds I in bits 15:0 and Q in bits 31:16.
In the equations below ``>>>`` is an arithmetic right shift (rounding towards
minus infinity), ``sat_N`` clamps to the range of an N-bit signed number and
``clip_N`` clamps an unsigned number to 2^N - 1.

.. table:: Formats

   =====================  ======  ===============================================
   signal                 bits    note
   =====================  ======  ===============================================
   mapper output          12      amplitude 1024
   halfband output        14      gain 4 from the mapper, so amplitude near 4096
   Farrow output x(n)     14      predistorter input
   gain G                 16      Q2.14, unity is 16384
   DAC sample             14      predistorter output
   observation sample     12      per rail at the port
   captured obs z(n)      16      the port value times 4, so that z matches x
   =====================  ======  ===============================================


Cycle notation
--------------

Edge t is the t-th rising edge of clk_core and cycle t is the time between
edge t and edge t+1.
``r@t`` is the value of register r during cycle t.
A register loaded "at edge t+1" takes a value computed from the registers
of cycle t.
A gated register loads at edge t+1 only when ``adv@t`` is 1.


Phase accumulator and advance
-----------------------------

The accumulator ``acc`` is 32 bits wide, and ``adv`` is the advance register.
The step ``step`` is the ratio of the decimator rate to the DAC rate in
unsigned 0.32 format (0xC0000000 for 3:4).

At edge t+1 in a cycle without an epoch load::

   {carry, acc@(t+1)} = acc@t + step
   adv@(t+1)          = carry

In the epoch load cycle (``epoch_load@t`` = 1, see below) the accumulator is
reloaded and an advance is forced::

   acc@(t+1) = START_PHASE
   adv@(t+1) = 1

and the shadow settings (step, phase-table bank, predistorter enable) become
active at the same edge.
The Farrow fraction is ``mu@t = acc@(t-1)[31:16]``.
It is registered from the accumulator and travels down the Farrow pipeline
with the window that it belongs to.

The accumulator, ``adv`` and the ``mu`` register form the advance loop, which
must close in one cycle because ``adv`` enables the clock gates of the
mapper, the halfband and the window.
That path is rescued by the ``advance`` clock offset (see Clocks).


Chip crossing and the retimed epoch
-----------------------------------

The chip inputs are sampled by the chip input register at each rising edge of
clk_chip.
At the following clk_chip edge the registered word
``{epoch, pilot_b, data_b, pilot_a, data_a}`` is written into the FIFO and the
write pointer advances, unless the FIFO looks full to the write side.
The FIFO is 8 words deep and uses 8-bit Johnson-coded pointers, as in the
document "Design and Implementation of a GALS Adapter for ANoC based
Architectures" (section "Johnson encoding for FIFO design"): each pointer bit
is the access parity of one word, the FIFO is empty when the pointers are
equal and full when one is the complement of the other.
Each pointer crosses to the other clock through three flip-flops.
The reset state of the other side crosses through two, so that a side always
learns of the other side's reset no later than of the pointer change that the
reset causes.
A regular pop changes one bit of the read pointer, but the epoch pop, which
moves it past the flagged word and drops the older words (see below),
changes several bits at one edge.
A capture in clk_chip that mixes old and new bits is then either a position
between the old and the new one or not a valid Johnson code (when all eight
bits change, it can be any position but the old one).
Such a capture never equals the complement of the write pointer, so the
write side never sees a false full, and the true read pointer has only moved
ahead.

A word is *visible* in the first clk_core cycle in which the third
synchronizer stage shows the write pointer that includes it.
With no metastability that is the cycle that starts at the third rising edge
of clk_core after the clk_chip edge that wrote the word.
The *retimed epoch* E is the cycle in which a word with the epoch flag becomes
visible.
The read side registers the flagged word's FIFO position in cycle E and
asserts ``epoch_load`` in cycle E+1.
In cycle E+2, which is an advance cycle by the forced ``adv``, the mapper
takes the flagged word, and the read pointer moves past it at edge E+3.
Words ahead of the flagged word that are still in the FIFO at that edge are
dropped.
In cycles E and E+1 the regular pop may take older words but never the
flagged one.
If the regular pop would take the flagged word early, it is held, and the
mapper repeats its previous chip for that step.
Because the pop of the epoch word, the forced advance and the accumulator
reload all follow E by a fixed number of cycles, the latency from E to the
DAC port does not depend on where the epoch falls in the advance pattern or
on the phase of clk_chip.

Between epochs the mapper pops one word at the first advance cycle of each
chip, that is once per six advance cycles.
The ratio must be programmed to 6 f_chip / f_core (3:4 when both clocks come
from one reference), because the FIFO absorbs phase wander only.
With f_core / f_chip = N above 12, START_PHASE must also be below
2^32 x 12 / N, or the first regular pop after an epoch can find the FIFO
empty.

Synchronisation state:

- After a reset of clk_core or clk_chip logic the read side is *waiting*.
  While waiting it pops every visible word without an epoch flag in the cycle
  after it becomes visible, the mapper produces zero samples, and the DAC is
  muted.
- ``epoch_load`` ends the wait.
- A regular pop from an empty FIFO (underflow), a push into a full FIFO
  (overflow, reported by the write side through a toggle that crosses to
  clk_core), or the other side's reset puts the read side back into waiting,
  sets the matching sticky status bit and mutes the DAC.
- SYNCED falls at the edge after the failed pop for an underflow, at the
  fourth clk_core edge after the clk_chip edge that dropped the word for an
  overflow, and at the third clk_core edge after rst_chip_n falls.
  The DAC is muted and the sticky bit set one edge later.
  Metastability can delay the overflow and reset cases by one more edge.
- A chip fault that clears SYNCED at edge E+2 or E+3 cancels that epoch, and
  the mapper waits for the next.

The fill level seen by the read side is readable in FILL.


Mapper
------

The mapper holds a chip register C (4 bits), a step counter k (0 to 5) and a
subcarrier phase s (3 bits, even values).
All three are gated by adv.
In an advance cycle t:

- ``pop@t = adv@t and k@t = 0 and synced@t``.
  The chip used by the step is the head word when the crossing offers it
  (``head_valid``), else the previous chip.
- The pair register R1 loads ``{chip, s, valid = synced}``.
  Then ``s`` advances by 2 and ``k`` by 1 (modulo 6).
- ``epoch_load`` sets k to 0 and s to 0 at its edge, so the epoch step uses
  subcarrier phases 0 and 1.

Stages, each gated:

=====  ==================================================================================
R1     chip, subcarrier phase, valid and epoch mark of the step
R2     two phase-table reads: p0 = T[bank][{C, s}], p1 = T[bank][{C, s+1}]
R3     phase to I/Q for both samples, or zeros when the step is not valid
=====  ==================================================================================

The table index is ``{data_a, pilot_a, data_b, pilot_b, s}`` (7 bits, data_a
in bit 6).
The bank is the active bank of R2's own cycle, which changes only at the
epoch load.
The step taken in the cycle before the epoch pop can therefore already read
the new bank.
The table is read in eight slices of 16 pairs, chosen by ``{bank, C[3:2]}``.
R1 holds a copy of ``C[1:0]`` and of the phase for each slice, so that each
copy selects within its own slice only, and a final 8-to-1 choice takes the
pair of the chosen slice; these copies are kept as separate flip-flops
through synthesis.

.. table:: Phase to I/Q (A = 1024, B = 724)

   =====  =====  =====  =====  =====  =====  =====  =====  =====
   p      0      1      2      3      4      5      6      7
   =====  =====  =====  =====  =====  =====  =====  =====  =====
   I      A      B      0      -B     -A     -B     0      B
   Q      0      B      A      B      0      -B     -A     -B
   =====  =====  =====  =====  =====  =====  =====  =====  =====

The epoch mark is set in R1 for the epoch step and travels with the samples.


Halfband decimator
------------------

The decimator has 47 taps, of which the centre tap and the 24 taps at even
distance from the ends are non-zero.
Each advance step shifts the pair (a, b) into the delay line, b being the
newer sample (phase s+1).
With d[0] the newest sample and d[46] the oldest::

   y = sat_14( (sum_{m=0..11} h[2m] (d[2m] + d[46-2m]) + 65536 d[23] + 2^14) >>> 15 )

.. table:: Halfband coefficients h[2m] (h[46-2m] is equal, h[23] = 65536, sum 2^17)

   ====  ====  ====  ====  ====  =====  =====  =====  =====  =====  ======  =====
   m=0   1     2     3     4     5      6      7      8      9      10      11
   ====  ====  ====  ====  ====  =====  =====  =====  =====  =====  ======  =====
   -27   93    -218  428   -755  1243   -1956  3002   -4600  7322   -13273  41509
   ====  ====  ====  ====  ====  =====  =====  =====  =====  =====  ======  =====

The coefficients are a Kaiser-windowed (beta 6) ideal halfband, rounded so
that the DC gain is exactly 4 from the mapper.
Passband ripple is under 0.01 dB to 25.6 MHz, and the rejection is at least
60 dB from 35.8 MHz (0.2915 of the mapper rate).
I and Q are filtered alike.

Stages, each gated: DL (delay line shift), PA (12 pre-adds and the centre
sample), PR (13 products), SUM (sum, rounding, saturation).
The sum of a step depends on the pair shifted in by that step through h[0].
The epoch mark follows the newest pair.


Farrow resampler
----------------

The window holds four decimator outputs x0 (oldest) to x3 (newest) and shifts
in the SUM output at each advance edge.
The output is a cubic Lagrange interpolation between x1 and x2 at fraction
mu = mu@t / 2^16.
It is evaluated in power form with integer coefficients scaled by 6, so that
the three products are independent::

   c3 = -x0 + 3 x1 - 3 x2 + x3
   c2 = 3 x0 - 6 x1 + 3 x2
   c1 = -2 x0 - 3 x1 + 6 x2 - x3
   c0 = 6 x1
   q2 = (mu mu) >> 16
   q3 = (q2 mu) >> 16
   h  = (c0 2^16 + c1 mu + c2 q2 + c3 q3) >>> 16
   x  = sat_14( (h * 10923 + 2^15) >>> 16 )

Here mu is the unsigned 16-bit fraction.
The constant 10923 is 2^16 / 6 rounded.
A nested (Horner) form needs three multipliers in series and does not fit
the latency budget once each multiplier takes two stages, which it needs at
the slow corner.

The square q2 is registered beside mu, so ``q2@t`` belongs to ``mu@t``, and
the cube q3 is registered beside F1.
The square takes two stages: the three 8 x 8 products of the upper half of
the accumulator's next value (its high byte squared, high times low, and the
low byte squared) are registered with the accumulator, and q2 is their sum
taken with the weights 2^16, 2^9 and 1 and shifted right by 16.
Stages, ungated: F1 (c0 to c3, and q3), F2 and F3 (the three products, each
in two halves), F4 (sum and shift), F5 (h times 10923 with the rounding term
in the same adder tree, and saturation into the x register).
The window content and mu of cycle t enter F1 at edge t+1, so x@(t+5) is the
output for the window of cycle t.
The epoch mark leaves the window as a one-cycle pulse in the first cycle after
the window loads the marked sample, and travels with the sample.


Predistorter
------------

The predistorter computes, for the x register value x(n) of cycle n::

   i(n)  = clip_9( (xI^2 + xQ^2) >> 17 )
   y(n)  = sat_14( (sum_{k<DPD_TAPS} G_k[i(n-k)] x(n-k) + 2^13) >>> 14 )

with complex products
``(gI xI - gQ xQ) + j (gI xQ + gQ xI)``.
Tap k reads its table G_k on the SRAM's read-only port 1 at address i(n-k).
When the predistorter is disabled (the reset state), the read data are
replaced by G_0 = 16384 and G_k = 0 for k > 0, so that y(n) = x(n) with the
same latency.
A change of DPD_ENABLE applies to all taps together, from the output sample
of x@E on.

Stages from x@t: D1 (squares), D2 (index, which is the SRAM address
register, and its delayed copies for taps 1 and 2), D3 (the SRAM cycle), D4
(read data register with the collision bypass), D5 and D6 (the four real
products of each tap, in two halves), D7 (complex sums of each tap), D8 (sum
of the taps), D9 (rounding and saturation).
The DAC register loads at the next edge, so the sample x@t reaches the DAC
port in cycle t+10.

The gain SRAM returns read data after the falling edge of the cycle in which
it latched the address, and D4 registers it at the next rising edge.
When port 0 writes the address that port 1 reads at the same SRAM edge, D4
takes the written word from a bypass register and discards port 1's data,
because the macro does not define such a read.


Output stage and mute
---------------------

The output stage has the DAC register and the mute flag.
At each edge the DAC register loads the predistorter output, or zero while
muted.
Mute is set by reset and by each crossing fault of the chip FIFO, and is
cleared by the edge that loads the first sample carrying an epoch mark that
R1 took after the last fault.
So after a reset or a fault the port stays at zero until the first sample
that depends on the next epoch chip.
A mark that was already in the pipeline when the fault came belongs to
samples from before it and clears nothing.
To tell the marks apart, the output stage counts the marks between R1 and the
DAC register (``mark_set`` as R1 takes one, ``y_mark`` as the DAC register
loads one), copies the count at each fault, and lets a marked sample clear
the mute only once the copy has counted down to zero.
Epoch words come at most once per chip, so marks are about six advance steps
apart at the least, the 22 mark registers from R1 to the DAC register hold
no more than six of them, and three bits hold each count.
A fault at the edge that loads the first marked sample wins, and the port
stays muted.
While the read side waits, the mapper produces zeros, which flush the
pipeline within 36 advance steps.
If an epoch follows a fault by fewer cycles than that, samples from before
the fault can follow the first marked sample.

From release 1.1 the output stage also holds the format in use.
The epoch load copies CONTROL.OFFSET_BINARY beside DPD_ENABLE and BANK, and
the output stage takes that copy at every edge at which y_mark is 1, whether
the port is muted at that edge or not.
The DAC register loads the muxed word with bit 13 inverted by the format's
next value, so the first marked sample already carries the new format, and
STATUS.FORMAT reads the output stage's copy.
All three flip-flops are reset by rst_core_n.


Latency
-------

The epoch latency is the number of cycles from the retimed epoch E to the
cycle in which the first DAC sample that carries the epoch mark is on the
port.
At 3:4 with START_PHASE = 0 the advance cycles after the reload are E+2,
E+4, E+5, E+6, E+8, E+9, E+10, E+12 and so on.

.. table:: Epoch latency at 3:4, START_PHASE = 0

   ==========================================================  ===========
   event                                                       edge
   ==========================================================  ===========
   epoch_load registered (accumulator reload, forced advance)  E+2
   R1 takes the epoch word                                     E+3
   R2, R3, DL, PA, PR, SUM                                     E+5 to E+11
   window takes the first marked sample                        E+13
   F1 to F5                                                    E+14 to E+18
   D1 to D9                                                    E+19 to E+27
   DAC register                                                E+28
   ==========================================================  ===========

The first marked sample therefore reaches the port 28 cycles after the
retimed epoch, against the limit of 32.
Start phases from 0x40000000 up make E+3 an advance cycle and give 27, and
the latency is fixed for a given ratio and start phase.

The first marked sample is numerically zero for every chip sequence.
It carries the epoch pair only through h[0] (-27), which gives a halfband
output of at most 1, weighted by -1/16 in the Farrow output.
The first non-zero DAC sample after a mute is therefore 30 cycles after the
retimed epoch with the test stimulus, and that is the latency that the
testbench measures at the port (``epoch_latency_cycles``).
It depends on the chips only through which of the first outputs round to
zero, which the model reports for each stimulus.


Observation crossing
--------------------

The observation inputs are sampled by the input register at each rising edge
of clk_obs and written into an 8-deep Johnson FIFO at the next clk_obs edge,
unless the FIFO looks full to the write side, in which case the word is
dropped and the overflow toggle changes.
The write pointer crosses to clk_core through three flip-flops and the read
pointer back through two.

The read side pops its first word in the first cycle in which the fill that
it sees reaches 2, and then one word on every cycle into the observation
register zr.
It does not stall, so the latency from the port to zr is constant until the
next reset of either side.
The start decision is not registered, because a registered start leaves one
more word in the FIFO.
The write side then sees 5 or 6 words out of 8 before a write, and 7 when
wander carries a clk_obs edge across a clk_core edge, while the read side
sees at least 1, for any phase of clk_obs and wander of up to 0.45 cycle in
either direction.
A start at a fill of 4, a registered start at 2, or three stages on the read
pointer as well brings the write side to full.
If the read side sees an empty FIFO while running, it sets the underflow bit,
stops and starts again at a fill of 2.
zr is zero while the read side is not running.
After any reset of either side the loop delay must be measured again by
software.
The FIFO words are cleared by the reset of clk_obs logic, so the read side
can pop up to two zero words before it learns of that reset, and captures
that span such a reset are discarded by software.


Capture
-------

A capture records 1,024 consecutive predistorter inputs and 1,024
observation samples.
It is armed by a write to CAPTURE and starts in the first advance cycle t0
that is at least CAPTURE_DELAY cycles after the forced advance cycle of the
next epoch (t0 >= E + 2 + CAPTURE_DELAY and adv@t0 = 1).
An epoch that is already being handled when the arming write arrives (its
``epoch_load`` cycle is at or before the write) does not start the capture.
Then, for j = 0 to 1023::

   cap_tx[j]  = x@(t0 + j)
   cap_obs[j] = 4 zr@(t0 + LOOP_DELAY + j)

Both streams are written on every cycle; the advance signal only fixes the
start.
Samples 0 to 511 go to cap_tx0 and cap_obs0, samples 512 to 1023 to cap_tx1
and cap_obs1.


Adaptation
----------

A pass of the LMS engine works on the captured samples with the gain tables
in place.
With x(n) = cap_tx[n], z(n) = cap_obs[n], g the complex gain G_OBS and s the
shift LMS_SHIFT, for n = DPD_TAPS-1 to 1023 in order::

   gz    = ( (gI zI - gQ zQ + 2^13) >>> 14 ) + j ( (gI zQ + gQ zI + 2^13) >>> 14 )
   e(n)  = sat_16(xI - gzI) + j sat_16(xQ - gzQ)
   for k = 0 to DPD_TAPS-1:
       u  = e(n) conj(x(n-k))     (uI = eI xI + eQ xQ, uQ = eQ xI - eI xQ)
       d  = (u + 2^(s-1)) >>> s   (no rounding term when s = 0)
       G_k[i(n-k)] = sat_16(G_k[i(n-k)] + d)   (per component)

Each update reads the value left by all earlier updates of the pass.
The engine has one complex multiplier, built from three real multipliers,
and gives each n a slot of four cycles (five with four taps), so a pass of
1,027 slots lasts 4,108 cycles with three taps.
Sample n is read from the capture memories in slot n, its error is formed in
slot n+1 and its gain updates are made in slot n+2, one tap per cycle.
With four taps, tap 3 is updated in the first cycle of slot n+2, the error
of sample n+1 is formed in the second, and taps 0 to 2 are updated in the
last three.
Each update reads a gain at port 0, registers the data two cycles later and
loads the write at the next edge.
A table is read at most once per slot and written three cycles after its
read, so every write reaches the SRAM before the next read of that table,
and no read-modify-write bypass is needed.
The settings G_OBS and LMS_SHIFT are taken when the pass starts, and
CAPTURE_DELAY and LOOP_DELAY when a capture is armed.
While scan_en is 1, port 0 of every SRAM is deselected, so scan shift never
writes a word.
The datapath keeps reading port 1 throughout, with the collision bypass, so
the transmitted signal follows each update as it is written.

The loop delay between x and z has an integer part only.
A fractional part would be fitted by the LMS as a delay in the taps, so
software measures it in bypass and, where it matters, writes observation
samples interpolated to the transmit sample times into cap_obs over AXI
before starting the pass.


Clocks
------

.. table:: Clocks

   ========  ==================================  ===========  ===========================================
   clock     source                              period (ns)  domain
   ========  ==================================  ===========  ===========================================
   clk_core  DAC clock synthesizer               12.218       datapath, settings, SRAMs, LMS, capture,
                                                              FIFO read sides
   clk_cfg   SoC divider, half of clk_core       24.437       AXI4-Lite slave
   clk_chip  code generator, asynchronous        97.751       chip input register, chip FIFO write side
   clk_obs   forwarded with the ADC data         12.218       observation input register, FIFO write side
   ========  ==================================  ===========  ===========================================

clk_cfg rises with every other rising edge of clk_core at the block's ports.
It is declared as a divide-by-2 generated clock of clk_core on its own port,
so paths between the two are timed with one clk_core period, and its tree is
balanced to the clk_core tree.
clk_chip and clk_obs are asynchronous to everything else.
Every crossing out of them goes through a Johnson FIFO or a two-flop
synchronizer behind a wrapper, bounded by ``set_max_delay
-ignore_clock_latency`` of one clk_core period with ``set_false_path -hold``.

clk_core enters on the north edge beside the keep-out.
Two buffers by the pin feed the roots: one for the far regions and the
clock gates, one for the near regions and the offset groups.
The flip-flops are split into four regions, north and south of the gain row
and west and east of x = 1,200 um, and each region and each clock gate has
a balanced tree of its own, with leaf buffers for groups of registers
within 60 um.
The far (west) trunks and the gate trunks are driven and ended by clkinv_16
pairs and run with double width and spacing on met3 and met4; each clock
gate sits beside its tree's root.
Each round of repair on the routed database takes every trunk net's route
away and routes it afresh with the rule, since the router, asked to repair an
old trunk wire around changed cells, left trunks open (DRT-0206 with the rule
kept, and without a message once the rule was taken off).
The tree stage puts no buffer on a trunk; in each round but the last, a
trunk whose far load has more than 0.70 ns of extracted slew at ss gets one
buf_16 halfway along its route, and its far half keeps the rule.
Any other clock net whose far load is over the 0.75 ns limit at ss gets the
same buffer.
In every round the driver of a clock cell input over 0.6 ns at ss is sized
up where a larger cell exists.
Early subtrees carry delay cells so that the regions arrive together.
The SRAM clock pins and the advance loop have branches of their own for
their scheduled offsets, one for each SRAM row, driven and repeated by
inverter pairs, with a buf_12 beside each SRAM clock pin.
A row wider than 1 mm (the north row and the gain row) has a repeater for
each half, both driven by a clkinv_16 at the middle of the row, behind a
second clkinv_16 halfway along the row's trunk from the pin.
Another row trunk longer than 800 um has a clkbuf_16 halfway along it.
The advance branch is a tree of buf_16 stages; a leaf whose registers span
more than 250 um is cut at its widest gap into two leaves, each on a copy of
the leaf driver, so every advance register keeps the same buffer depth.
The tree stage judges the offsets on placement estimates, so the SRAM rows
aim at the plan plus 0.19 ns and the advance group at the plan plus
0.08 ns, the shortfall that the extraction of the sixth pass's final layout
showed against the estimate.
The routes still move each row by its own amount, so each of the first
three rounds of repair on the routed database measures every row's and the
advance group's mean offset at ss on its own extraction.
A group more than 0.1 ns from its plan gets a trim cell between the clock
entry net and the group's root, or has the trim cell of an earlier round
sized to another cell, chosen from a table of delays measured at that point
on the extraction of the eleventh pass's detailed route (0.15 to 0.35 ns in
front of the advance root's buf_16, 0.20 to 0.80 ns in front of an SRAM
row's clkinv_16).
A group more than 0.1 ns later than its plan whose trim is left has the
delay cells between its root and its first branching cell swapped for
faster cells, one swap at a time, each measured on the round's extraction,
until it is within 0.1 ns or no swap brings it nearer.
The entry net is short and its edge fast, so the cell's delay is the
table's, and the trunk that the root drives keeps the root's large input
at its end: a trim cell in front of the north row's first branching
driver, at the end of its trunk, drew an antenna buffer in the twelfth pass
and moved the row twice as far as meant.
In each round but the last, on the same extraction, a clk_core region
whose earliest register is more than 0.55 ns before the latest register of
clk_core and clk_cfg, and whose own latest register is more than 0.2 ns
before it, gets a clkbuf_16 behind its root, once.
The north-east and south-east branches hang on the entry net beside the
group roots, and a trim takes a root's large input off that net and makes
its edge faster, which moved the north-east region 0.15 ns earlier in a
trial; the next round's region check sees that move, and the next round's
offset check sees the register mean that the region cells move.
After the fourth round, a last stage (``make chains``) looks at every path
that still misses setup at ss in func: a serial chain of ten or more
buffers on it, each driving the next alone, is taken out with the diodes
on its inner nets, and new buffers (buf_8, a buf_12 last) stand every
250 um or less along an L-shaped path from the chain's driver to its loads,
5 um clear of every macro; only their nets, those of the cells beside them
and the trunks are routed again.
On release 1.2 it replaces the 18 wire buffers between cap_obs1's read data
pin dout0[20] and the inverter that the pin shares among the gates of
``adaptation.u_lms_engine.obs_words[52]_reg`` and
``adaptation.capture_rdata[116]_reg`` (45 to 110 um apart, and 200 um east
of the pin and back) by five buffers along 1,266 um.

.. table:: Scheduled clock offsets (clock early against the tree)

   ========  =======================================  ==================  ============================================
   offset    members                                  ss / tt / ff (ns)   path it rescues
   ========  =======================================  ==================  ============================================
   ram       clk0 and clk1 of all SRAMs               0.50 / 0.35 / 0.25  read data after the falling edge to D4
   advance   acc, adv, mu and mu_square registers     0.80 / 0.55 / 0.40  adv to the clock-gate enables
   ========  =======================================  ==================  ============================================

Each offset is at most 1.5 ns and must lie within 0.2 ns of its plan at
each corner as extracted.
The SRAM holds its read data for only about 1 ns after its own rising edge
(typical model), and the Liberty view has no arc for it.
The capturing flip-flop's clock must therefore arrive no more than the
corner's hold window after the SRAM's, less the derates, the hold uncertainty
and the flip-flop's hold time; at ff that leaves about 0.45 ns, which the
0.25 ns offset meets.
The project's clock report checks this at every corner.


Resets and modes
----------------

Each domain has its own active-low reset port.
The effect of each reset alone is given in the interface chapter.
rst_core_n, rst_chip_n and rst_obs_n are asserted asynchronously and
released through a two-flop synchronizer of their domain.
rst_cfg_n is synchronized in both directions, so the AXI slave's registers,
which clk_core samples, can change only at a clk_cfg edge; an access
handed to clk_core is then either complete or absent.
Each FIFO side clears its pointer when its own reset or the other side's
synchronized reset is asserted, and resumes only when both are out of reset.
The flip-flops that drive SRAM inputs have no asynchronous reset, and nor
has any register that reaches them through logic.
Of those, the LMS and capture sequencers, the Farrow's advance register,
the LMS update stages and the memory request take a synchronous reset.
The write addresses and data take none (the LMS tap, entry, gain and step
registers and its rounding flag, the memory request's address, data, byte
strobes and write flag, and the x and zr registers).
Only the synchronized core reset itself reaches the SRAM input flip-flops
between two edges, and it does so through the chip selects, which it forces
inactive at the next edge.
That edge therefore loads a whole access or none, so a reset never cuts a
write short and never writes a partly cleared word or address.
The registers that take each SRAM's read data for AXI reads have no reset
either, since their selects come from reset registers.
The answer of a register interface access (its read data and error flag) has
no reset, because clk_cfg samples it together with the acknowledge.
It changes only at the edge that raises the acknowledge, and a core reset
clears the acknowledge alone.
``scripts/check_reset_order.py`` checks both rules on the synthesized and
final netlists.

The modes are ``func`` and ``shift``.
In shift all four clock ports run at 25 MHz, and scan_en and scan_mode are 1.
Every flip-flop is a scan flip-flop, and the chains never mix clock domains.
There are nine chains: six on clk_core and one each on clk_cfg, clk_chip and
clk_obs.
No chain ends on a synchronizer stage, and each chain ends on a flip-flop
that is known in every cycle after reset in func mode with the inputs held,
so that the scan outputs are known: the stitching step finds these by a
four-valued analysis of the netlist (constant 0 or 1, known, possibly
unknown), with the gates' Liberty functions, every SRAM output and every
flip-flop without a reset pin unknown, and the resets held and then
released.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind a wrapper, with the
test enable driven by scan_en.
scan_mode forces every reset synchronizer output inactive.


Memories
--------

All SRAMs are ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind one wrapper.
Port 0 is read-write and port 1 is read-only, both on clk_core.

.. table:: SRAM instances

   ==================  =========================================  ================================================  ======================
   instance            content                                    port 0                                            port 1
   ==================  =========================================  ================================================  ======================
   gain0 to gain2      tap k gain table, 512 x (I, Q), Q2.14      LMS read-modify-write, AXI when the LMS is idle   predistorter, every cycle
   cap_tx0, cap_tx1    predistorter inputs 0 to 511, 512 to 1023  capture writes, LMS and AXI access                unused, deselected
   cap_obs0, cap_obs1  observation samples 0 to 511, 512 to 1023  capture writes, LMS and AXI access                unused, deselected
   ==================  =========================================  ================================================  ======================

The SRAMs are not cleared by any reset.
For an AXI read, each SRAM's port 0 read data (the four capture memories
and the three gain tables) is registered at the edge after the SRAM's
falling edge in a register of its own, which holds the word when its memory
is the read's target and zero otherwise.
The read data handed to the settings unit is the OR of these registers, in
the same cycle as the single read data register before them, so each
register takes the half-cycle read and the OR to the settings unit has a
full cycle.
Placement leaves these registers to the placer, which puts them between
their macro and the settings unit: held beside the macros, the OR crossed
the die from cap_obs1 and missed setup by 0.16 ns on a routed trial of
commit 6521721.
``DPD_TAPS`` (2 to 4, 3 in this design) sets the number of gain tables.
Each tap brings one gain SRAM and its share of the predistorter logic (see Sizes and margins).


Floorplan
---------

The die is a 3:2 rectangle of 3029.88 x 2019.92 um, frozen with the RTL.
Its core was sized so that the standard cells, tap cells and macros at the
end of the floorplan stage (scan flip-flops in place) cover 45% of it, and
the floorplan stage now takes the die and core as given and reports the
starting utilization.
The PLL keep-out is a square at the north-east corner, a fifth of the die
width on a side, and holds no cell and no wire of the block, power included.

.. table:: Placement of the units and macros

   ===================================  =======================================================================
   place                                content
   ===================================  =======================================================================
   north row, west of the keep-out      cap_tx0, cap_tx1, cap_obs0 (R0, port 0 south), flush with the core
                                        edge, 90 um channels
   middle row                           gain0, gain1, gain2 (MX, port 1 south to the datapath, port 0 north
                                        to the LMS engine), 100 um channels
   south-east corner                    cap_obs1 (MX, port 0 north), flush with the south and east core edges
   band between the rows                LMS engine, capture unit
   south band, west to east             chip crossing and mapper, halfband, Farrow, predistorter under the
                                        gain row, output stage at the DAC pins
   east edge below the keep-out         observation crossing at its pins
   west edge                            AXI4-Lite slave and settings
   ===================================  =======================================================================

No macro is rotated, so every macro's met4 supply bars cross the horizontal
met5 straps.
In R0 the macro has port 0's data, mask and low address pins on its south
edge and its clock, select and high address pins on its west edge, and port
1's pins on the north and east edges, so MX turns port 0 north.
Soft placement blockages cover the mouths of the channels between macros
and, 12 um deep, the span of each SRAM's signal pins.
Global placement holds the drivers of the SRAM address, mask and select
pins just outside the macro edge by their pins, spread over eight rows,
while it places the other cells a second time.
Signals route on met1 to met4, so nothing crosses a macro.
The grid has met1 rails, met4 vertical straps and met5 horizontal straps,
with met5 over the macros joined to their met4 supply pins, and it is fed at
the ends of the met5 straps on the west and east die edges.

.. table:: Pins

   ============================  ========================================================================
   edge                          ports
   ============================  ========================================================================
   west                          s_axi_*, clk_cfg, rst_cfg_n (north of the middle row), chip_*,
                                 clk_chip, rst_chip_n (south band)
   east, below the keep-out      obs_i, obs_q, clk_obs, rst_obs_n
   south                         dac_i, dac_q, below the output stage
   north, west of the keep-out   clk_core next to the keep-out, rst_core_n, scan_en, scan_mode,
                                 scan_in, scan_out
   ============================  ========================================================================


Sizes and margins
-----------------

.. table:: Main sizes (placement 3)

   ==================================  ===========================================================
   item                                value
   ==================================  ===========================================================
   SRAM macro                          683.10 x 416.54 um, 0.2845 mm2, seven in all (1.99 mm2)
   cells after synthesis               88,995 (7,139 flip-flops), 0.57 mm2 of standard cells
   die                                 3029.88 x 2019.92 um (6.12 mm2)
   starting utilization                44.97% at the end of the floorplan stage
   PLL keep-out                        605.97 um square
   utilization after placement         46%
   ==================================  ===========================================================

The cell count is about 2.3 times the first estimate of 38,000 cells,
mainly because the delay-oriented mapping of the multipliers and adders uses
many small cells; the standard-cell area is within 15% of the 0.50 mm2 that
the die was first sized for.
Synthesized alone, the units take about 2,900 cells (mapper and phase
table), 10,100 (halfband), 28,500 (Farrow), 27,900 (predistorter with its
three taps, about 9,000 a tap), 17,100 (adaptation) and 1,900 (AXI slave,
registers and output stage).

.. table:: Timing budget of a clk_core stage at ss_100C_1v60

   ==========================================  ========
   item                                        ns
   ==========================================  ========
   period                                      12.218
   setup uncertainty                           0.37
   scan flip-flop clock to output (typical)    0.75
   scan flip-flop setup                        0.70
   left for logic and wires                    10.4
   ==========================================  ========

A 16 x 16 product takes about 9 ns of logic at ss, so every product is
split over two stages.

.. table:: Other margins

   ==========================================  ======================================================
   item                                        margin
   ==========================================  ======================================================
   epoch latency at the port                   30 cycles against 32
   chip FIFO                                   each word waits 2 cycles for its pop at 8:1 clocks, or
                                               1 cycle with START_PHASE from 0xC0000000 up, and the
                                               FIFO absorbs late phase wander of up to that wait
                                               between epochs
   observation FIFO                            the writer sees at most 7 of 8 words and the reader at
                                               least 1, for wander up to 0.45 cycle
   placed setup slack at ss (ideal clocks)     -0.01 ns before the advance offset
   ==========================================  ======================================================



RTL freeze
----------

The RTL is frozen from the commit that adds this section; the RTL it
freezes is that of commit 60893a0.
The outline frozen with it was measured on the second pass at the end of the
floorplan stage (``scripts/check_floorplan.py``):

.. table:: Frozen outline (second pass)

   ==================================  ===========================================================
   item                                value
   ==================================  ===========================================================
   die                                 3029.88 x 2019.92 um (3:2, 6.12 mm2)
   core                                2992.76 x 1982.88 um
   starting utilization                44.85% (standard cells with scan flip-flops, tap cells
                                       and macros over the core; 45% planned, 1 point allowed)
   cells after synthesis               86,429
   ==================================  ===========================================================

Two RTL changes came from the routed runs before the freeze, each with the
report that asked for it: the square of mu over two stages (first pass,
global-route setup ``farrow.acc[23] ... farrow.mu_square[13]  -2.91 slack
(VIOLATED)``), and the LMS engine's overflow mask, whose bit for a shift of
at most 3 duplicated ``shift_coarse[0]`` (first pass, the sign-off's
register comparison: ``36 of 8029 registers' next states differ from the
RTL: adaptation.u_lms_engine.step_i[0] ...``, because synthesis had merged
the two equal flip-flops).
After the freeze an RTL change needs a reason from a timing, layout or
sign-off report, a review finding or a failing test, and the run record that
follows it names that reason.

Five changes followed the freeze, for timing, each with the report lines
that asked for it:

- Each SRAM's port 0 read data has a register of its own, and the memory
  read data is the OR of these registers (see Memories), for repair round 2
  (run record "Repair round 2"), whose worst setup path ran from cap_obs1 to
  the single read data register through 17 wire buffers:
  ``adaptation.u_cap_obs1.u_macro/clk0 ... adaptation.mem_rdata[26]_reg/D
  ... -1.19 slack (VIOLATED)``.
- The phase table is read in eight slices, each with its own copy of the
  low select bits (see Mapper), for the second pass (run record "Second pass"),
  whose worst setup path started at a select register that placement's slew
  repair had buffered as a chain of 14 buffers:
  ``mapper.r1_phase[1]_reg/Q ... mapper.r2_first[1]_reg/D ... -1.58 slack
  (VIOLATED)``.
- The capture sequencer registers its start condition (the delay count at
  zero) and counts the observation offset beside the sample position, in
  place of comparing and subtracting in the cycle of the SRAM writes, for
  repair round 2, whose capture writes ran 29 gates through the delay
  counter's borrow chain before crossing to the four capture SRAMs:
  ``adaptation.u_capture.delay_count[0]_reg ... adaptation.capture_addr0[27]_reg/D
  ... -0.46 slack (VIOLATED)``.
- Three registers that each fed loads spread over the die have a copy for
  every group of loads, for the fourth pass (run record "Fourth pass"),
  whose routed setup at ss before repair ran from each of them through a
  serial chain of 10 to 14 slew buffers:
  ``predistorter.gain_csb1_reg/Q ... predistorter.tap[0].held_gain[25]_reg/D
  ... -0.97 slack (VIOLATED)``,
  ``adaptation.epoch_load_reg/Q ... farrow.low_square[14]_reg/D ... -1.51
  slack (VIOLATED)`` and
  ``access_write_reg/Q ... adaptation.g_obs[0]_reg/D ... -1.26 slack
  (VIOLATED)``.
  Each predistorter tap has its own ``gain_csb1`` for its SRAM's csb1 and
  its collision and take_read logic.
  The chip crossing drives ``epoch_load`` as five copies and keeps a sixth
  for ``epoch_take`` and the synchronisation state.
  The farrow takes two, one for the reload of the phase's high half, which
  feeds the squares, and one for the low half, the step and the advance,
  because a single farrow copy still reached its 69 loads through a chain of
  four slew buffers on placement (ideal clocks, ss):
  ``farrow.epoch_load_reg/Q ... farrow.cross_term[15]_reg/D ... 0.25 slack
  (MET)``.
  The mapper, ``core_registers`` and adaptation take one each.
  The AXI slave gives ``core_registers`` two copies of the write flag, one
  for the register write decode and one for the access handler.
  It keeps one for its own answer and one that selects ``access_addr``,
  because the address multiplexers are placed beside the decode, and a
  single flag for both still ran through eight slew buffers to them on
  placement (ideal clocks, ss):
  ``axi_slave.write_access_reg/Q ... adaptation.g_obs[22]_reg/D ... 0.39
  slack (MET)``.
  The address registers, strobes and write data are not copied.
  In the synthesized netlist each of them drives at most 12 gates, and on
  placement the address register ``aw_addr[5]`` reached the same endpoint
  with 3.39 ns of slack.
  Every copy is loaded from the same next state and reset as the register it
  copies.
  Synthesis narrowed a kept vector whose bits load one value to a single
  flip-flop and merged a kept flip-flop into an equal one that was not kept,
  so every copy, and the register it copies, is a kept register of its own.
- The LMS engine takes each observation SRAM's word into a register of its
  own (``obs_words``) and selects the word after these registers, with the
  bank bit registered beside them (``obs_bank``), for the sixth pass (run
  record "Sixth pass"), whose only setup misses on the final layout ran from
  cap_obs1 in the south-east corner, after its falling edge, to the single
  observation register beside the LMS engine through 15 wire buffers:
  ``adaptation.u_cap_obs1.u_macro/clk0 ...
  adaptation.u_lms_engine.obs_data[7]_reg/D ... -0.1970 slack (VIOLATED)``.
  The registers load at the same edge and under the same condition as the
  single register did, each only when its bank is read and each from its
  own SRAM's read data only, so the selected word equals that register's
  content in every cycle; the half-cycle read ends at a register that
  placement holds between its macro and the LMS engine, and the selected
  word reaches the multiplier's pre-add register in a full cycle.
  The transmit words stay in one register, since both transmit SRAMs sit in
  the north row beside the LMS engine.
  Placement holds a flip-flop beside its SRAM when read data load it
  directly, or through up to four gates when it holds the word (its output
  comes back to the gate in front of it, as a load enable's multiplexer
  does), which takes in these registers but not the AXI read data
  registers; a register that several SRAMs reach, such as the LMS gain
  word, goes beside the one whose centre lies nearest the centre of all
  of them.
  An observation word register goes instead halfway from that place to the
  centre of its loads in the first placement, 30 um clear of every macro:
  held beside cap_obs1 in the south-east corner, a word of that bank
  crossed the die into the multiplier's pre-add logic and missed setup at
  ss by 0.158 ns on release 1.2's second layout (run record "Release 1.2"),
  while the words' inputs had 2.70 ns to spare.
  Synthesis gives 87,275 cells with 7,455 flip-flops, 33 more.
- The access handler reads the phase table one cycle after it sets the
  table address (phase ``TABLE_READ`` after ``TABLE``), and the functional
  constraints give the path from ``table_addr`` to ``access_rdata`` two
  clk_core cycles, for the tenth pass (run record "Tenth pass"), whose only
  setup miss on the final layout ran from the table address through the
  256-entry read multiplexer across the die and a serial chain of eleven
  slew buffers: ``core_registers.table_addr[1]_reg ...
  access_rdata[1]_reg/D ... -0.094 slack (VIOLATED)`` (-0.04 ns on the
  working build of f8c00d4). ``table_addr`` is loaded only in ``IDLE``,
  ``access_rdata`` takes the table's read data only in ``TABLE_READ``, and
  ``TABLE_READ`` is entered only from ``TABLE``, which is entered only from
  ``IDLE``, so the address is held for two cycles before its read data is
  taken; the hold check stays at the launch edge. ``make prove-table-read``
  (``scripts/prove_table_read.sh``, run by ``make ci``) proves by induction
  with Yosys that in ``TABLE_READ`` the address equals its value in the cycle
  before, and checks that the proof fails on a copy of the RTL in which
  ``IDLE`` goes straight to ``TABLE_READ``. A write lands in its
  entry at the end of ``TABLE`` as before, and the path from ``table_addr``
  to the entries keeps one cycle.

The cycle counts at every port are unchanged, except that an AXI access to
the phase table is answered one clk_core cycle later.
Synthesis of the changed RTL gives 87,382 cells (85,977 without buffers and
ties, against 85,005) with 7,400 flip-flops, 222 more: 224 read data
registers without reset in place of the 32 of ``mem_rdata``, and 32 select
copies in place of the two bits of ``r1_phase``, before the capture change,
which adds 12 flip-flops (the start flag and the observation offset).
With the register copies, synthesis gives 86,913 cells with 7,422
flip-flops, 10 more than the 7,412 before them: two more select copies in
the predistorter, five more ``epoch_load`` flip-flops and three more write
flags.
The delay-oriented mapping moves the count by several hundred cells between
runs of nearly the same logic (86,277 and 86,836 for two runs that differed
in a wire's name only).
The core reset was left as it was: its recovery miss (-0.06 ns on the second
pass, -0.02 ns after repair round 2) comes from the serial slew buffers on
its net and is left to a buffer tree in the flow.

Two releases changed the RTL after the freeze.
Release 1.1 added the DAC word format select (interface reference, "DAC
word format").
Release 1.2 mended three faults, each shown by a test that failed on the
release 1.1 RTL: the mute after a chip fault (bench ``reset_chip``,
``BENCH FAIL rst_chip_n at E+1: 33 words on the muted port from E+28 to
E+61``), and the core reset's order at the SRAM inputs and at the AXI
answer (``scripts/check_reset_order.py`` on the synthesized netlist,
``reset order: FAIL, 7 macros, 301 port registers, 37 answer registers;
port rule 29 groups (241 flip-flops) failing, answer rule 2 groups (33
flip-flops) failing``).
Neither changes a cycle count at the ports, except that the port of
release 1.2 stays muted where a mark from before a chip fault cleared the
mute before.
Release 1.2 also writes each observation word register from its own SRAM
only, for its first layout (run record "Release 1.2"), whose setup misses at
ss ran from cap_obs1 to registers of the other bank: the release 1.0 RTL
wrote ``obs_words[slot[9]]`` from ``obs_dout[slot[9]]``, which gave each
register a multiplexer on both SRAMs' read data and so a half-cycle path
across the die
(``adaptation.u_cap_obs1.u_macro/dout0[25] ...
adaptation.u_lms_engine.obs_words[25]_reg/D ... -0.1469 slack
(VIOLATED)``).
The words loaded are the same in every cycle.
Synthesis of the release 1.2 RTL gives 86,878 cells.
