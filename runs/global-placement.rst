Global placement: wirelength only, SRAM drivers at their pins
==============================================================

These runs placed the netlist and floorplan of commit 9780400 (86,422
movable cells, seven 512 x 32 SRAMs, die 3029.88 by 2019.92 um) with
``make place THREADS=4``, starting from that commit's synthesis, floorplan
and power grid.
Commit f49d3e6 was built with ``FLOW=build/flow-a`` and commit b059337 in
the default ``build/flow``.
The reference is the last CI run on the same stage inputs, which used eight
threads.

Global placement time
---------------------

The CI run spent 1,607 s of its 39 minutes in global placement.
The placer printed two virtual timing-driven passes, each a full
repair_design followed by a rebuffering pass over every driver pin::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
    [INFO GPL-0101]    Iter: 296, overflow: 0.635, keep resizer changes at: 0, HPWL: 3344170423
    [INFO RSZ-0038] Inserted 4329 buffers in 2348 nets.
         0 |     +0.0% |       0 |        0 |     85485
     final |     -0.0% |    5698 |     8813 |         0
    [INFO GPL-0106] Timing-driven: worst slack -1.1e-08

The same placement without the timing-driven mode took 83 s, so each pass
cost about 12.7 minutes.
A trial with a single pass (``-timing_driven_net_reweight_overflow {30}``)
took 918 s in all, and stack samples taken every 15 s during that pass
found 43 of 48 in ``Rebuffer::fullyRebuffer`` and two in ``RepairDesign``.
The worst slack of -11 ns was reported at overflows of 0.64 and 0.20, while
the cells were still bunched.

The worst of the paths they worked on are never timed in func.
The global placement script freed the test controls and timed them from
clk_core with no input delay, so scan_en reaches every SCE pin and
scan_mode reaches every reset through the bypass in the reset synchronizers.
On the wirelength placement after repair_design, with the controls freed as
the placer saw them::

    Startpoint: scan_en (input port clocked by clk_core)
    predistorter.tap[0].gain_i[6]_reg/SCE (sky130_fd_sc_hd__sdfrtp_1)   11.30   15.00   -3.70 (VIOLATED)
    wns max -3.70
    tns max -1900.12

and with scan_en and scan_mode held at 0, as func and the place stage's
repair hold them::

    wns max -2.84
    tns max -60.46

Most of the negative slack that steered the net reweighting was thus on
test-control paths, and the functional paths were left to the place stage's
repair_timing in any case.

Commit f49d3e6 runs global placement by wirelength only and drops the
timing set-up from the global placement script, which keeps the SDC check
for names that match nothing.
repair_timing at the place stage now runs with its last gasp, which took a
trial placement from -0.18 ns to -0.07 ns for about 30 s more.
The checks for unconstrained endpoints, illegal placement and unconnected
supplies stay in the place stage as before.

SRAM input drivers
------------------

The registers that drive the SRAMs' address, write-mask, data and select
pins were placed far from their macros, so long nets with antenna diodes
drove the pins.
Of the 392 pins named below, 64 are tied constant by conb_1 cells, and the
other 328 are driven by 321 registers and seven or2_2 select gates.

===============  ==========================================
pins             SRAM ports
===============  ==========================================
``addr0[8:0]``   read-write port address
``addr1[8:0]``   read port address
``wmask0[3:0]``  write mask
``din0[31:0]``   write data
``csb0``         read-write port select
``web0``         write enable
===============  ==========================================

A weight of 8 on these nets (``$net setWeight``) left the placement
unchanged to the last digit of HPWL, so the placer does not read net weights.
Commit b059337 moves each driver just outside the macro edge nearest its
pin after the first placement, fixes it there, places the cells a second
time around these anchors and releases them for legalization.
Moving the drivers without the second placement gave the same distances but
raised the placed HPWL by 1.5% and left WNS at -0.18 ns, because the logic
that feeds the registers stayed where it was.

The distance is counted from each SRAM pin to the output pin of the register
or gate that drives it, traced back through the buffers that repair_design
inserts, in Manhattan measure on the placed database.

Results
-------

=================================  ============  ============  ============
figure                             CI run        f49d3e6       b059337
                                   timing-       wirelength    drivers at
                                   driven        only          the pins
=================================  ============  ============  ============
threads                            8             4             4
global placement (s)               1,607         80            180
place.tcl (s)                      275           338           259
HPWL after global placement (um)   2,851,548     2,849,339     2,821,953
HPWL placed (um)                   3,263,047     3,260,134     3,238,594
WNS at ss (ns)                     -0.01         -0.03         0.00
TNS at ss (ns)                     -0.01         -0.08         0.00
worst hold at ff (ns)              0.07          0.06          0.11
pins over the slew limit           10            5             2
drivers within 25 um               80            96            310
drivers 25 to 100 um               77            55            4
drivers 100 to 500 um              117           119           14
drivers beyond 500 um              54            58            0
longest driver distance (um)       1,600         1,561         208
=================================  ============  ============  ============

On the placement of b059337, ``make check-floorplan`` reported 0 misses,
and ``make early`` passed sdc, constrained, exceptions and the tap rule
(the lock check had nothing to compare with in this clone).

The trials ran the stage scripts outside make on four threads, from the
same saved floorplan, with the change named.
Every trial keeps repair_timing's ``-skip_last_gasp`` unless it says
otherwise.

==================================  ======  ======  ======  ==========  =======
trial                               global  WNS     TNS     HPWL        drivers
                                    (s)     (ns)    (ns)    placed      within
                                                            (um)        25 um
==================================  ======  ======  ======  ==========  =======
wirelength only                     83      -0.15   -0.37   3,260,125   96
one timing-driven pass at 0.30      918     -0.18   -0.18   3,264,049   96
weight 8 on the SRAM nets           108     -0.15   -0.37   3,260,125   96
drivers moved                       92      -0.18   -0.46   3,309,697   310
drivers moved, last gasp            92      -0.07   -0.16   3,309,698   310
drivers moved, second placement     193     -0.02   -0.03   3,238,593   310
==================================  ======  ======  ======  ==========  =======

In the results of f49d3e6, -0.02 ns of the remaining slack is in clk_cfg, on
the path from ``core_reset_sync.second_reg`` through a chain of 26 slew
buffers that repair_design laid along the core reset net to
``axi_slave.core_state_sync.stage[1]_reg``.
The chain depends on where the reset loads fall, and the run of b059337
passed it with 0.32 ns.

Open points
-----------

The 18 drivers still beyond 25 um serve ``predistorter.tap[0].gain`` and
``adaptation.u_cap_tx0``, whose port 0 pins face the left core edge, so the
nearest free site is above or below the macro (up to 208 um away).
Turning these two macros so that the pins face inwards would bring them in.
The slew of the SRAM nets at ss after routing, the antenna repair and
sign-off were not run on these placements, so the 298 diode pins are
expected to go but not shown to.
Times at four threads are compared with the CI run's eight.
