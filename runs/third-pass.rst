Third pass: stopped at global route
===================================

This run is ``make signoff RECORD=1`` in a fresh clone of commit 2acc7a5,
with eight threads and an empty build folder.
It carries every change since the second pass: the frozen outline, the
three post-freeze RTL changes (read data registers beside the SRAMs, the
phase table read in eight slices, the registered capture start), global
placement by wirelength with the SRAM input drivers held at their pins,
buffer trees on the reset nets, clock tree 3, and repair on the routed
database that sizes clock drivers only.
It stopped in global routing after 36 minutes, and a second run from its
repair database stopped in the same stage, so no layout and no sign-off
verdict came from either.

.. table:: Stage times (third pass)

   ==========================  ========
   stage                       minutes
   ==========================  ========
   synthesis                   2.7
   floorplan and grid          0.5
   global placement            3.2
   placement                   5.4
   clock trees and offsets     10.7
   repair                      3.6
   global route                10.5 (failed)
   ==========================  ========

Before routing
--------------

Synthesis gave 87,382 cells, and the starting utilization on the frozen
outline was 44.96%.
Placement held 328 SRAM input drivers beside their pins, built buffer trees
of 602 buffers on the two reset nets (6,413 and 244 asynchronous resets),
and met setup with ideal clocks (WNS 0.00 ns, recovery 7.60 ns) and hold at
ff (0.06 ns).

After the trees and repair, with placement parasitics, setup at ss missed
by 0.36 ns (TNS -5.67 ns) on a Farrow path from an advance register whose
output repair had given a 1.18 ns hold buffer that the setup path shares::

    2.80 ^ farrow.mu[8]_reg/CLK (sky130_fd_sc_hd__sdfrtp_1)
    4.70 v hold10088/X (sky130_fd_sc_hd__dlygate4sd3_1)
   15.05 v farrow.rail[0].cube[6]_reg/D (sky130_fd_sc_hd__sdfrtp_1)
   -0.36   slack (VIOLATED)

Hold met at ss (0.30 ns) and ff (0.05 ns).
The clock report on the repair database, with placement parasitics, missed
only insertion:

.. table:: Clock report after repair (third pass, placement parasitics)

   ==========================  ===============  ===============  ===============  =============
   figure                      ss               tt               ff               limit
   ==========================  ===============  ===============  ===============  =============
   clk_core latest (ns)        3.824 (MISS)     2.273            1.620            3.5 at ss
   clk_core mean (ns)          3.544            2.093            1.460
   clk_cfg latest (ns)         3.672 (MISS)     2.112            1.417            3.5 at ss
   skew (ns)                   0.577            0.367            0.315            0.6
   ram offset (ns)             0.414 to 0.528   0.282 to 0.370   0.202 to 0.279   plan +/- 0.2
   advance offset (ns)         0.847 to 0.881   0.532 to 0.556   0.390 to 0.410   plan +/- 0.2
   SRAM output-hold (ns)       0.623            0.407            0.247            0 or more
   hold-buffer area            0.20%            -                -                under 8%
   ==========================  ===============  ===============  ===============  =============

The latest register is ``farrow.window_mark_reg``, and the mean arrival
alone is over the limit, so the whole tree is late, not one branch.

Global route
------------

Global routing ended its 50 extra iterations with overflow::

    met2    616953   179592   29.11%   0 /  1 /  1
    met3    659301   133535   20.25%   2 /  0 / 56
    met4    495831    46750    9.43%   0 /  1 / 10
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report named one GCell, at a pin of cap_obs1, so the guides
of a rerun with ``-allow_congestion`` were counted by GCell on met3.
The fullest GCells lay in the strips along the SRAMs' pin edges, above the
gain row between x = 700 and 1,100 um and above cap_obs1, where placement now
holds the SRAM drivers in one row beside the pins.
Signal nets made 94% of the met3 guides there, clock nets the rest.
With met3's 10% adjustment removed, the same database routed globally
without overflow after 32 extra iterations (3.4 minutes), and commit 26a7b07
took that change.

The fourth run is ``make signoff RECORD=1`` in a clone of 26a7b07 with the
third pass's stages up to repair copied in, which make accepted as
unchanged.
Its global route ended without overflow.
Slew repair on the global route's parasitics then found 1,193 slew and 91
capacitance violations and inserted 459 buffers, and the incremental route
after legalization stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The removed adjustment had only hidden the cause: the strips beside the pin
edges had no room left for the repair's buffers.

Placement trials judged at global route
---------------------------------------

Four placements of the same netlist, floorplan and scripts (commit 39c472d,
clock tree 4) were carried to global route with six threads, each changing
only which SRAM neighbours global placement holds and where:

.. table:: Global route of the placement trials

   =====  ================================================  ==========  ==========  ======================
   trial  held beside the SRAMs                             placed WNS  overflow    extra GR iterations
   =====  ================================================  ==========  ==========  ======================
   A      all input drivers (328), over eight rows          -0.73 ns    53          50
   B      address, mask and select drivers (104), 8 rows    -0.08 ns    31          50
   C      none                                              -0.15 ns    0           12
   D      as B, and soft blockages 12 um deep along the     0.00 ns     0           17
          pin edges
   =====  ================================================  ==========  ==========  ======================

In trial B the remaining overflow lay along cap_obs1's pin edge, on
``adaptation.capture_din0`` nets and halfband nets placed against it::

    violation type: Vertical congestion
        srcs: net:adaptation.capture_din0\[114\]
        bbox = (2366.7000, 434.7000) - (2373.6000, 441.6000) on Layer -

Trial C also passed the incremental route after slew repair (1,097 slew
violations, 376 buffers) and its antenna repair, which shows that the held
data drivers, not the trees or the RTL changes, filled the pin edges.
Trial D keeps the address and mask drivers, whose nets carry the SRAMs'
0.04 ns Liberty limit, at their pins, and keeps other logic out of the strip
that the pins' wires enter by; its global route used 555,729 tracks against
563,671 in trial B.
Commit a5c24b7 takes trial D, and the next full run continues from its
global route.
