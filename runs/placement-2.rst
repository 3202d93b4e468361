Placement 2: Farrow power form
==============================

The second run placed the power-form Farrow (one stage per product) with
the first predistorter and LMS engine.

::

    setup at ss
    clk_core                               -2.56
    wns max -2.56
    tns max -196.80
    hold at ff
    clk_core                                0.17
    Design area 2753666 um^2 46% utilization.

.. table:: Failing endpoints at ss

   ============  ===========  ========
   unit          worst (ns)   failing
   ============  ===========  ========
   farrow        -2.56        121
   predistorter  -1.97        116
   adaptation    -0.31        20
   ============  ===========  ========

The Farrow's worst path is now a single product (fraction to ``p1``): 0.82 ns
of clock-to-output on a weak scan flip-flop, 2.4 ns in six buffers that
repair_design placed in series along the net, and about 10 ns in the
multiplier itself.
A product of about 18 x 17 bits does not fit one stage at ss with a scan
flip-flop's 0.69 ns setup, so each Farrow product now takes two stages (byte
partial products in F2, summed in F3), and the constant multiplication by
10923 takes the rounding term in the same adder tree (F5); the latency is
unchanged.
The predistorter products (D5 and D6) were split in the same way.

The layout picture of this run is ``placement-2.png``.
The global placement step took 51 minutes of the 60-minute run, nearly all
of it in the timing-driven repair passes.
