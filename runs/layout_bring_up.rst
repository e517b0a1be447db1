Layout bring-up
===============

These runs took the three-lane netlist from placement to a routed GDS in
the frozen 400 x 140 um outline. Each changed one cause that the previous
run's reports showed.

SRAM clocks (g3 to g4)
----------------------

After the first clock tree each SRAM was clocked from its wrapper's clock
gate, an ICGx1 driving the SRAM's 26 fF clock pin:

.. code-block:: text

   clkbuf_leaf_184 at 1072.0 ps, then u_macro_gate.u_icg/GCLK (ICGx1) 26 fF,
   393.7 ps slew, 175.3 ps delay
   SRAM clk 572 ps against 306 ps at the registers

Hold repair then padded every SRAM input with 16,255 buffers. The clock-tree
script now takes the SRAM clock pins off before the tree is built, and then
upsizes each wrapper gate to ICGx5, moves it beside its SRAM's clock pin and
hangs it one buffer higher in the tree until the SRAM leads the registers'
mean arrival. Hold buffers fell to 2,375, and to 1,574 in r9.

Bus columns and cell density (g4 to g7)
---------------------------------------

Global-route overflow stood at the edges where the bus enters the stage
columns and at lane 1's bank-0 pin edge:

.. code-block:: text

   overflow bins (x-y um): 230-90 34, 230-100 24, 230-80 23, 230-110 23
   (lane 1 bank 0 pin edge x = 237.5), 120-70 18, 120-60 17 (stage-1 column),
   270-70 11, 270-60 10 (stage-2 column, lane 1 staging pins)

The band went from 30 to 36 um, keeping the core at 133.6 um by narrowing
its margins, and the columns from 14 to 24 um wide (g6). The cells then
filled only a third of the free core but were packed to the placer's 0.62
target density. At 0.48 (g7) the overflow fell from 253 to 52 edges.

SRAM pins off the routing grid (r8 to r9)
-----------------------------------------

Detailed routing stopped on ``DRT-0073``: 1,915 SRAM pins had no access
point. The core height had been snapped to row pairs (135.54 um), which put
the north-edge SRAMs 0.036 um off the 0.048 um M4 track grid. The core height
is now a multiple of 2.16 um (133.92 um), and r9 routed with no violation.

Result of r9
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - After the tree
     - Global route
     - Routed, extracted
   * - core_clk setup WNS (ps)
     - -31.4
     - +11.3
     - +8.5
     - +14.8
   * - fabric_clk setup WNS (ps)
     - +57.9
     - +74.5
     - +73.6
     - +74.4
   * - Hold WNS at FF (ps)
     - \-
     - \-
     - met
     - +5.5 core, +10.1 fabric, +6.4 reg

The worst routed setup path ends in lane 0's exp2 multiplier
(``u_logexp.u_exp2.y1[31]``). Detailed routing ended with 0 violations,
1,000,813 um of wire and 975,034 vias. 58 global-route edges used the
router's reserve, each with free tracks left. Cells by threshold (no taps or
fill): RVT 63,336, LVT 14,136, SLVT 14,638 (15.9%).

Still open after r9: the core_clk insertion delay is 316 to 347 ps at SS
against the plan's aim of about 250 ps, and its sinks, SRAM clock pins
included, spread over 76 ps against the 60 ps skew target (flops alone about
48 ps). These are the flow's own figures; the sign-off run gives the ones
that count.
