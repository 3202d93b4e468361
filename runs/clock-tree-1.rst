Clock tree 1: four trees, the offset branches and repair after the tree
=======================================================================

This run took placement 3's database (commit f77a347's flow) through the new
clock-tree and repair stages (``flow/cts.tcl``, ``flow/offsets.tcl``,
``flow/repair.tcl``, ``flow/shift_hold.tcl``) at commit fcd79a1, with four
threads for the tree stage and eight for repair.
The floorplan is the one before the gain row was moved down (commit
4b82cd1); the clean run of that commit is recorded separately.

The first tree put the clk_core pin's own wire, 0.57 pF to the root near
the die centre, on the SDC's buf_4 driver, which gave 1.87 ns and a 2.4 ns
slew at the pin alone::

     2    0.57    2.42    1.87    1.87 ^ clk_core (in)
     1    0.01    0.11    0.87    2.75 ^ clkbuf_regs_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)

A clkbuf_16 now sits by every clock pin, added after the tree builder
because it skips a net that already has a clock buffer.
The offset groups first hung on the nearest tree nets that arrived early
enough, but the extra wire slowed those nets and left four SRAM clock pins
1 ns late.
Each group now has a root buffer of its own at the clk_core pin, the tree
builder gives it a branch (``-clk_nets``), and delay cells in front of the
root and of the clk_cfg tree are tuned at ss.
The tree builder moves a root to the middle of its sinks, which put 0.51 pF
back on the pin, so the roots are placed at the pin again afterwards.

After repair, at ss_100C_1v60 with propagated clocks and parasitics
estimated from placement::

    func: setup at ss       clk_core  -0.01    wns max -0.01   tns max -0.01
    func: hold at ff        clk_core   0.04    clk_cfg  0.07   asynchronous 0.05
    shift: hold at ff       clk_core   0.04
    [INFO RSZ-0032] Inserted 64 hold buffers.      (func)
    [INFO RSZ-0032] Inserted 6 hold buffers.       (shift)

The clock report (``scripts/clock_report.py`` on the repaired database)::

    insertion delay clk_core (ns)   ss      4.862                  <= 3.5           MISS
    insertion delay clk_cfg (ns)    ss      4.410                  <= 3.5           MISS
    skew clk_core and clk_cfg (ns)  ss      0.808                  <= 0.6           MISS
    ram offset (ns)                 ss      0.304 to 0.683, plan 0.50               ok
    ram offset (ns)                 tt      0.095 to 0.422, plan 0.35               MISS
    ram offset (ns)                 ff      0.004 to 0.306, plan 0.25               MISS
    advance offset (ns)             ss      0.646 to 0.713, plan 0.80               ok
    SRAM output-hold margin (ns)    ff      0.207                  >= 0             ok
    hold-buffer area (%)            -       0.28 (206 hold* cells) < 8.0            ok

.. table:: Before and after the tree

   ===========================  ============  ====================
   figure                       placement 3   clock tree 1
   ===========================  ============  ====================
   WNS at ss (ns)               -0.01         -0.01
   worst hold at ff (ns)        0.03 (ideal)  0.04 (propagated)
   clk_core insertion, ss (ns)  n/a           4.86
   skew without offsets, ss     n/a           0.81 ns
   ram offset at ss (ns)        n/a           0.30 to 0.68
   advance offset at ss (ns)    n/a           0.65 to 0.71
   utilization                  46%           47%
   ===========================  ============  ====================

The insertion delay is made of the pin's trunk to the tree's root (about
1.4 ns at ss: port buffer 0.78 ns into 0.57 pF and the root 0.66 ns),
six levels of clkbuf_16 at about 0.4 ns each and the leaves.
The latest registers are the capture registers beside the north SRAM row
and the mapper's table, under level-6 nets of up to 0.61 pF.
The ram branch reaches all 14 SRAM clock pins through one tree whose leaves
spread by 0.38 ns at ss, so the worst pin misses the plan at tt and ff by
up to 0.05 ns; the mean meets it at every corner.
The ram branch has no leaf buffers, so its long wires give the SRAM clock
pins up to 1.58 ns of slew at ss, and the level-6 nets leave 0.94 ns at some
leaf buffer inputs; 77 pins exceed the SDC's 0.75 ns::

    adaptation.u_cap_tx0.u_macro/clk0       0.75    1.58   -0.83 (VIOLATED)
    clkbuf_leaf_186_clk_core_regs/A         0.75    0.94   -0.19 (VIOLATED)

``repair_clock_nets -max_wire_length 300`` after the tree fixed every clock
slew on a trial copy but inserted 193 buffers in 76 nets unevenly, which
raised the clk_core latency to 5.8 to 9.7 ns at ss, so it was not taken.
Open after this run: the insertion delay and skew limits, clock slews on the
ram branch and the upper levels, the ram branch's spread, and timing with
extracted parasitics.
