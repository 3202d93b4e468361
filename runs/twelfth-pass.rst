Twelfth pass: routed offset trim (SIGNOFF PASS)
===============================================

This was ``make signoff RECORD=1`` in a clean clone of commit 0c7d748 with
eight threads. Its build folder held the eleventh pass's stages from
synthesis to detailed routing (run record "Eleventh pass"), copied before
the run: the commits between change no input of those stages (each stage
stamps the content of its inputs and was not redone), so the run started at
the first round of routed repair, the stage that changed. The clone was moved
to commit 812c0e3 before its sign-off step; that commit changes only the
pending list. Routed repair, final stage and GDS took 38.8 minutes, the
sign-off step 34 minutes.

Against the eleventh pass it carried the routed offset trim of commit
0c7d748: each of the first three rounds of routed repair measures every
SRAM row's and the advance group's mean offset at ss on its own extraction,
and a group more than 0.1 ns earlier than its plan gets a cell in front of
its first branching driver.

.. table:: Routed repair (twelfth pass; setup at ss on each round's input extraction)

   =====  ==========  ==========  ==========  =============  ============  ===========  =============
   round  setup (ns)  TNS (ns)    antenna     round a macro  SRAM outputs  cells        antenna after
   =====  ==========  ==========  ==========  =============  ============  ===========  =============
   1      -0.41       -1.82       55 nets     16 buffers     6 buffers     365 changed  15
   2      -0.07       -0.12       15 nets     1 buffer       0             100 changed  0
   3      +0.09       0.00        0           0              0             0 changed    0
   4      +0.09       0.00        0           0              0             0 changed    0
   =====  ==========  ==========  ==========  =============  ============  ===========  =============

.. code-block:: text

   (round 1) offset group ram0: 6 pins, mean offset 0.836 ns at ss against the plan 0.50 ns, sky130_fd_sc_hd__clkbuf_2 in front of ram0_row_driver
   (round 1) offset group ram1: 2 pins, mean offset 0.640 ns at ss against the plan 0.50 ns, left
   (round 1) offset group ram2: 6 pins, mean offset 0.581 ns at ss against the plan 0.50 ns, left
   (round 1) offset group advance: 65 pins, mean offset 0.863 ns at ss against the plan 0.80 ns, left
   (round 2) offset group ram0: 6 pins, mean offset 0.630 ns at ss against the plan 0.50 ns, left
   (round 3) offset group ram0: 6 pins, mean offset 0.425 ns at ss against the plan 0.50 ns, left

Between rounds 2 and 3 the north row moved by 0.2 ns with no trim: round 2's
antenna repair put a buffer (``antenna_input_6_eco2_17945``) in front of the
trim cell's input, whose clkbuf_2 gate is small for the 800 um trunk that
ends on it. The row stays within its plan.

Verdict
-------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       28 of 28 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2126 s
   SIGNOFF PASS tributary: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- Setup at ss +0.089 ns (``adaptation.u_lms_engine.u_multiplier``
  in_phase_b[13] to in_phase_term[26]); tt +2.66 ns, ff +3.59 ns. Hold
  +0.285 ns at ss, +0.038 ns at ff; recovery +6.42 ns at ss.
- 0 of 105,190 signal nets open, 0 router violations; lvs compared 429,450
  instances, 105,271 nets and 201 ports (SRAMs as black boxes); drc 0
  violations over 236 KLayout rules (density not checked, no metal fill).
- Electrical: no pin over at any corner; worst slew 0.544 ns at ss against
  0.75 ns, worst SRAM output load 24.37 fF against 27.56 fF.
- Clock pin slew 129.5 ps at tt (limit 150). Power 152.8 mW (tt, workload),
  IR drop 0.566% on VPWR and 0.550% on VGND.

Project checks: scan shift (9 chains, 7,456 flip-flops), four-state reset,
floorplan and scan, and views passed. The clock report failed on skew only:

.. code-block:: text

   clk_core  7009       3.491        <= 3.5  ok      mapper.table_flops.entry[588]_reg/CLK
   clk_core and clk_cfg  7062       2.867          3.491        0.624        <= 0.6  MISS
   ram      14       0.50       0.410       0.673      0.173        +/- 0.2, <= 1.5  ok      adaptation.u_cap_obs1.u_macro/clk0
   advance  65       0.80       0.764       0.884      0.084        +/- 0.2, <= 1.5  ok      farrow.acc[14]_reg
   (tt) skew 0.387, ram 0.228 to 0.409, advance 0.457 to 0.523; (ff) skew 0.287, ram 0.157 to 0.278, advance 0.330 to 0.370
   SRAM output-hold margin (estimate, typical SRAM model): 0.427 / 0.377 / 0.247 ns at ss / tt / ff

The skew is as on the eleventh pass: the south-west region, behind three
wire buffers on its trunk, arrives about 0.35 ns after the north-west and
south-east regions on the routed wires. The block is signed off by the
sign-off command, but the project's clock report still misses its skew
target at ss by 0.024 ns, so the closure work is not done.

.. image:: twelfth-pass.png
   :width: 600
   :alt: final layout of the twelfth pass

Skew trim on the routed database (attempt, reverted)
-----------------------------------------------------

Commit 6ad3d1e added, to the first round of routed repair, a cell in front
of the root of each clk_core region whose earliest register lay more than
0.55 ns before the latest register of clk_core and clk_cfg, the smallest
that would bring it within 0.48 ns, and replaced the balance table with
delays measured in front of the north-west region root on this pass's final
database (buf_8 0.10, clkbuf_16 0.14, clkbuf_8 0.16, buf_4 0.185, clkbuf_4
0.225, clkbuf_2 0.28 ns at ss; the new cell's net estimated from placement,
the rest from the extraction). It ran as a copy of this pass's build from
detailed routing, eight threads, and was stopped in its third round:

.. code-block:: text

   (round 1) region north_west: 1515 registers, 2.868 to 3.221 ns at ss, latest register 3.536 ns, sky130_fd_sc_hd__clkbuf_4 in front of clkbuf_0_clk_core_north_west
   (round 1) region south_east: 1011 registers, 2.869 to 3.126 ns at ss, latest register 3.536 ns, sky130_fd_sc_hd__clkbuf_4 in front of clkbuf_0_clk_core_south_east
   (round 2 input, extracted) north-west 3.489 to 3.842 ns, south-east 3.157 to 3.410 ns,
       clk_core mean 3.338 ns, latest register 3.842 ns, spread 0.863 ns; setup at ss -0.36 ns, TNS -3.31 ns

The north-west region moved 0.62 ns and the south-east 0.29 ns for a cell
measured at 0.225 ns, which passed the insertion limit and moved every
offset group (ram1 1.05 ns at ss in round 2). The measurement is the likely
fault: the region root's input is the end of the clock_trunk net, whose
extracted parasitics still named the root's pin after the cell took it, so
the measurement timed the new cell with the trunk's wire missing. On the
first round's database the north-west cell sits at the end of 2,494 um of
clock_trunk wire driven by one clkinv_16, so its input edge is the trunk's
slow end, which a clkinv_16 with its larger drive took better than a
clkbuf_4 does; the slews were not read out. A trim for the regions would go
behind the root, where the edge is sharp, and the ram rows would need finer
cells than the balance table's, since the register mean moves with the
regions. The change was reverted (commit 7ce852b), so the
flow is that of this pass.

Region and group cells behind their drivers (attempt, reverted)
----------------------------------------------------------------

Commit d048222 put, in the first round of routed repair, a clkbuf_16
behind the root of each clk_core region more than 0.55 ns early against the
latest register (it takes over the root's loads), and gave an offset group
0.1 to 0.25 ns early a clkbuf_16 behind its first branching driver (the
balance cell in front only for a larger shortfall). A single first round of
the region cells alone from this pass's detailed route (six threads) had
read a skew of 0.502 ns at ss. The pass: ``make signoff RECORD=1`` in a
clean clone of d048222, eight threads, with this pass's stages up to
detailed routing copied in; it was stopped during its sign-off step, after
the project's clock report:

.. code-block:: text

   (round 1) clkbuf_16 behind clkbuf_0_clk_core_north_west and clkbuf_0_clk_core_south_east; ram0 clkbuf_2 in front, ram1 clkbuf_16 behind
   (round 2) ram0 0.707, ram1 0.505, ram2 0.649, advance 0.930 ns at ss: clkbuf_16 behind ram0, ram2 and the advance root
   (round 3) ram0 0.154, ram1 0.505, ram2 0.356, advance 0.732 ns at ss; setup at ss +0.06 ns
   clk_core  7009       3.490        <= 3.5  ok      mapper.table_flops.entry[588]_reg/CLK
   clk_core and clk_cfg  7062       2.990          3.490        0.500        <= 0.6  ok
   ram      14       0.50       0.130       0.559      0.370        +/- 0.2, <= 1.5  MISS    adaptation.u_cap_tx0.u_macro/clk1
   advance  65       0.80       0.642       0.760      0.158        +/- 0.2, <= 1.5  ok      farrow.acc[21]_reg
   (tt) skew 0.322, ram 0.044 to 0.351 MISS; (ff) skew 0.229, ram 0.028 to 0.234 MISS

The region cells closed the skew at every corner (0.500 / 0.322 / 0.229 ns)
with the insertion delay at 3.490 ns. The clkbuf_16 behind a row driver
added about 0.3 ns (ram2 0.649 to 0.356 ns), not the 0.12 ns assumed, and
round 2's antenna repair again put a buffer in front of the north row's
clkbuf_2 (as on this pass), so the north row ended 0.13 to 0.16 ns at ss
against its 0.50 ns plan. The change was reverted (commit a718ba6). The next
attempt keeps the region cells and trims the groups with a step measured for
a row driver's load, with the antenna repair kept off the trim cells' inputs.
