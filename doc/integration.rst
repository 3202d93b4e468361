Integration notes
=================

tributary is placed once per chip, between the code generator, the SoC
control bus and the transmit DAC.
This chapter lists what the chip must provide and what software must do.


Clocks and resets
-----------------

clk_core comes from the DAC clock synthesizer and enters on the north edge
next to the PLL keep-out.
clk_cfg must be the synchronous divide-by-2 of clk_core, rising with every
other rising edge of clk_core at the block's ports; the block balances its
clk_cfg tree to its clk_core tree, and the chip must do likewise up to the
ports.
clk_chip and clk_obs may have any phase.
clk_obs is forwarded with the observation data, and the observation inputs
are timed against the clk_obs pin.

Each reset may be asserted alone at any time.
rst_cfg_n acts only while clk_cfg runs, because it is synchronized to
clk_cfg in both directions.
The other resets act asynchronously and are released on their own clock.


Power
-----

The grid is fed at the ends of the met5 straps on the west and east edges of
the die, where the chip's ring must connect to them.
The static drop limit of 3% per rail assumes 5 mW for each SRAM at full
access, and covers the block alone; the chip's own share of the drop comes
on top.
The PLL keep-out in the north-east corner holds no cell and no wire of the
block, power included.


Software sequence
-----------------

1. After reset, write the phase table (both banks if a swap is planned), the
   gain tables and RATIO (6 f_chip / f_core in 0.32 format) and set
   CONTROL.BANK.
   The predistorter is in bypass until CONTROL.DPD_ENABLE is set, and each
   CONTROL or RATIO change takes effect at the next epoch.
2. Wait for STATUS.SYNCED.
   The DAC port carries the signal from 28 cycles after the retimed epoch at
   3:4.
3. With the predistorter in bypass, arm a capture and read both capture
   memories to measure the loop delay.
   Write its integer part to LOOP_DELAY and the observation gain to G_OBS.
   Where the fractional part matters, write observation samples interpolated
   to the transmit sample times into CAP_OBS before each pass.
4. Set CONTROL.DPD_ENABLE, then repeat captures and LMS passes, checking
   STATUS.CAPTURE_DONE and STATUS.LMS_DONE.
5. After any reset of clk_obs or clk_core logic, or an observation underflow
   or overflow, measure the loop delay again.

A chip FIFO fault (STATUS bits 0 to 2) mutes the DAC until the next epoch,
with no software action.
