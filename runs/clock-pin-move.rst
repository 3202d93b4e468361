Clock pin move: clk_core nearer its sinks
=========================================

clk_core enters on the north edge next to the PLL keep-out, about 1,070 um
east of the centroid of its sinks (x = 1,346 um on the third pass's
placement).
On that placement the clock report after repair gave 3.824 ns of insertion
at ss, with a mean arrival of 3.544 ns over the registers without offsets,
so the whole tree was late.
This trial moved the pin to the nearest free span of the north edge, the
channel between cap_tx1 and cap_obs0, and changed the tree only as the new
entry point needs.
It was not merged.

Trial
-----

The pin was centred in the channel on met2, at x = 1,519.15 um; rst_core_n
and the scan ports stayed by the keep-out.
Both trials rebuilt the floorplan, placement, trees and repair of commit
2acc7a5 with three threads and read the clock report on placement
parasitics.
Trial 1 split the regions at the pin's column and drove the south regions
by inverter pairs as far regions; trial 2 kept the split at x = 1,200 um,
since a split at the pin left 2,364 sinks south-west against 363
south-east.

.. table:: Clock report after repair, placement parasitics

   ==================================  ================  ========  ========
   figure                              pin by keep-out   trial 1   trial 2
   ==================================  ================  ========  ========
   clk_core latest at ss (ns)          3.824             3.536     3.536
   clk_core mean at ss (ns)            3.544             3.283     3.233
   skew at ss (ns)                     0.577             1.356     1.331
   skew at tt (ns)                     0.367             0.793     0.741
   skew at ff (ns)                     0.315             0.579     0.525
   clk_cfg latest at ss (ns)           3.672             3.500     3.346
   SRAM output-hold margin at ss (ns)  0.623             0.536     0.469
   setup WNS at ss after repair (ns)   -0.36             -0.02     0.00
   hold buffers, func and shift        11 + 5            46 + 5    25 + 5
   ==================================  ================  ========  ========

Both offset groups stayed within plan at every corner.

Where the time went
-------------------

The south trunks came 0.24 to 0.26 ns shorter and the gated branches 0.07
to 0.13 ns, while the north regions gained nothing.
The halfband gate sits in the south band, 1.7 mm from any point on the
north edge, and its gate and four tree levels take about 2.1 ns that no pin
position changes.
Half of the drop at the latest register came from the farrow gate tree
being built differently, not from the pin.
The north band, now about 1 mm nearer the pin than the south band, had to
be padded by up to 1.3 ns, and the balancing still ended with 1.33 ns of
skew, because its earliest registers hang on upper tree buffers beside leaf
buffers, where no delay cell can go in front of them.
The floorplan check also fails on the rule that keeps clk_core next to the
keep-out.

Result
------

The move saves about 0.3 ns of insertion at the cost of skew, hold buffers
and SRAM output-hold margin, and it still misses 3.5 ns by 0.04 ns at the
repair stage, before routing adds its share.
It would also give the chip about 900 um more clock wiring from the PLL
corner and separate clk_core from the reset and scan pins.
The pin stays by the keep-out; the insertion delay is left to the tree (see
the record of clock tree 4) and stays listed as open.
