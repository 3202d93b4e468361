Thirteenth pass: region cells and entry trims (clock report met)
=================================================================

Entry-trim trial
----------------

Commit 07909f1 changed the first round of routed repair in two ways.
A clk_core region whose earliest register lies more than 0.55 ns before the
latest register of clk_core and clk_cfg gets a clkbuf_16 behind its root
(``<region>_routed_skew``), which takes over the root's loads, as in the
reverted commit d048222 (run record "Twelfth pass"). Each offset group's
trim (``<group>_entry_trim``) goes between the clock entry net and the
group's root (the ram rows' clkinv_16 roots and the advance group's buf_16
root), chosen from a table of delays measured there on the eleventh pass's
extraction and sized again in later rounds:

.. code-block:: text

   in front of clkinv_16: buf_16 0.195, buf_8 0.227, clkbuf_16 0.255, clkbuf_8 0.301,
                          buf_4 0.350, buf_2 0.485, dlymetal6s2s_1 0.800 ns at ss
   in front of buf_16:    buf_16 0.148, buf_8 0.153, clkbuf_16 0.204, clkbuf_8 0.219,
                          buf_4 0.219, buf_2 0.255, dlymetal6s2s_1 0.353 ns at ss

The trial was a clean clone of 07909f1 with the eleventh pass's stages up
to detailed routing, whose inputs that commit does not change, and its
third and fourth rounds again with commit b3cfc0a (sizing and swapping
only, since the third round's rebuffering had stopped on RSZ-0074 at
``farrow.step[0]``), six threads. Its clock report:

- ram offsets 0.462 to 0.644 ns at ss, within plan;
- skew 0.632 ns at ss, a miss.

The four trims took 0.128 pF of root inputs off the entry net and added
0.042 pF, so the entry net's edge went from 0.265 to 0.139 ns. Every
region fed from that net moved earlier. The north-east region, behind
the clkbuf_2 balance cell ``balance0_delay0`` on the entry net, went from
3.006-3.248 to 2.857-3.099 ns at ss. The south-east region went from
3.084-3.338 to 2.954-3.242 ns. The clk_core mean went from 3.239 to
3.192 ns. The trims gave about 0.09 ns less delay than the table, since
the table was measured with the slower entry edge.

The cause was that the region check ran only in the first round, so it never
saw what the trims did to the entry net. Commit a7e6238 runs the region check in every round but the last,
on the same extraction as the offset check, once per region. A region that
the trims make early then gets its cell in a later round.

Thirteenth pass
---------------

The pass was ``make signoff RECORD=1`` in a clean clone of commit
b3cfc0a, eight threads, from an empty build folder. The clone was moved to
commit a7e6238 during the placement-repair stage. That was before routed
repair, the first stage that reads the file a7e6238 changes. Its detailed
route was the same as the eleventh and twelfth passes' (same stage inputs
and thread count). The rounds of routed repair:

.. code-block:: text

   (round 1) region cells: north_west, south_east; trims: ram0 buf_4, ram1 buf_16
   (round 2 input) ram0 0.614, ram1 0.567, ram2 0.721, advance 0.995 ns at ss; north-east 2.904-3.146 ns
   (round 2) region cell: north_east; ram0 trim sized to buf_2, ram2 buf_16, advance buf_16
   (round 3 input) spread 0.536; ram0 0.540, ram1 0.636, ram2 0.577, advance 0.903 ns at ss
   (round 3) ram1 trim sized to buf_4, advance to clkbuf_16
   (round 4 input) ram0 0.560, ram1 0.503, ram2 0.596, advance 0.874 ns at ss

The project's clock report on the final database, extracted at each
corner, met every target:

.. code-block:: text

   clk_core insertion 3.490 ns at ss (limit 3.5), clk_cfg 3.366 ns
   skew without offsets 0.565 / 0.367 / 0.272 ns at ss / tt / ff (limit 0.6); 2.925 to 3.490 ns at ss
   clk_core mean 3.218 ns at ss, 1.841 ns at tt
   ram      0.459-0.669 / 0.283-0.375 / 0.202-0.262 ns (plan 0.50 / 0.35 / 0.25)
   advance  0.786-0.905 / 0.464-0.530 / 0.331-0.371 ns (plan 0.80 / 0.55 / 0.40)
   SRAM output-hold margin (estimate, typical SRAM model): 0.461 / 0.388 / 0.251 ns
   hold buffers 0.18% of standard-cell area (157 cells)

The machine that ran this pass was shut down while the sign-off command
ran on its final layout. The sign-off verdict, the other project checks
and the build folder were lost with it. No layout picture or sign-off
figure of this pass is recorded. The pass showed that the region check in
every round closes the skew along with the entry trims. The pending list
was emptied at commit bc98595 on the strength of this clock report.

The fourteenth pass (run record "Fourteenth pass") repeats this pass from
an empty build folder on a clean clone of bc98595. Its flow inputs are
those of a7e6238, with the sign-off step run to its end.
