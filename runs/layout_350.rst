Closure at the 350 um outline
=============================

Layout runs S1 to S4 took the block from the 400.0 x 140.0 um die to the
frozen 350.0 x 140.0 um outline (52.8% at the floorplan). Each was built by
``make layout`` from a clean folder. S4 is the same flow as S3 with the
router's default 8 threads in place of 6, and its final DEF is identical to
S3's, so the figures of S3 stand for both.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed core_clk WNS (ps)
     - Global route core_clk / fabric_clk WNS (ps)
     - Reserve edges, short
     - Setup / hold at finish (ps)
   * - S1
     - the 400 um flow at 350 um
     - -13.1
     - +3.0 / +65.9
     - 281, none
     - +6.9 / +5.3
   * - S2
     - M6 through the band, bus input buffers spread
     - -13.4
     - +10.0 / +63.0
     - 227, none
     - +12.0 / +6.6
   * - S3, S4
     - core_clk at the die's middle
     - -41.9
     - +17.2 / +69.8
     - 274, none
     - +24.2 / +6.0

Every run ended with 0 router violations and passed the finishing stage's
layout check. S3 placed 88,306 cells at 57.2% of the core (floorplan check,
15 of 15).

S1: clock cells over the limit at the band's west end
-----------------------------------------------------

S1 routed clean, so sign-off's IR check was run on it at both polarities
(``--only ir``). Both rails passed, but the clock-buffer check failed at
both.

.. code-block:: text

   home     drop/VDD  1.4564 % (at most 2.4), 10.2 mV at input8852 (6.534, 71.01)
   home     FAIL  4 of 604 clock cells over 1.6%, worst 2.13% (14.9 mV) at clkbuf_leaf_7__020481_
   swapped  drop/VSS  1.3514 % (at most 2.4), 9.46 mV at input8812 (6.507, 68.58)
   swapped  FAIL  3 of 604 clock cells over 1.6%, worst 2.11% (14.7 mV) at clkbuf_leaf_7__020481_

The two worst clock cells stood at x = 9.6 um inside the bus band, and the
worst rail drop 3 um west of them, at a bus input buffer. Summed over
10 um columns of the band, the virus workload drew 3.5 mW and 2.5 mW in the
first two columns against about 1.2 mW elsewhere, nearly all in the 528 bus
input buffers, which each drive a 117 um segment of the bus and were packed
against the west edge. The east edge, with the same bump geometry, drew
0.8 mW and was not hot. Away from the edge the band read 1 to 2 mV worse
than the rest of the core at the same distance from a bump, since it had no
M6 and joined M5 to M8 only where straps of one net crossed.

Fixes were weighed with the flow's static estimate (``make ir-estimate``),
which read the S1 layout 10 to 15% above sign-off (11.2 mV against
10.2 mV, 2.46% against 2.13% at the worst clock cell). Edits were made to
the S1 database only for the estimate.

.. list-table::
   :header-rows: 1

   * - What-if on S1 (estimate)
     - Worst clock cell, home / swapped
     - VDD + VSS over 11.2 mV, cells
   * - S1 as built
     - 2.46% / 2.49%
     - 3,271
   * - M6 pairs in the band over the west end and both stage columns
     - 1.83% / 1.85%
     - 356
   * - M6 pairs through the whole band
     - 1.80% / 1.82%
     - 219
   * - the same, and the bus input buffers in four columns 10 um apart
     - 1.49% / 1.38%
     - 1

Both changes went into the flow (S2). The M6 pairs cost the bus few
tracks, because the band stacks' 2 um M6 pads under every M8 strap already
blocked those M6 tracks every 2.7 um. The bus's M6 pins now stand between
the M6 pairs, and the band stacks are gone. S2's global route had 227 edges
in the router's reserve and none short.

S3: a shorter clock tree
------------------------

core_clk entered at the center column's middle (x = 132 um), 215 um from
the east lanes' far corner and 130 um from the west lane's. Entering at the
die's middle (x = 175 um) evens the trunk. The tree builder's latency went
from 264.0 to 274.0 ps (S2) to 245.2 to 256.4 ps (S3), and the project's skew
check, on parasitics from the layout's own extraction, gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Register mean at SS (ps)
     - Skew at SS (ps)
     - Skew at FF (ps)
     - SRAM clock pins at SS (ps)
   * - L4 (400 um)
     - about 293
     - 39.9
     - 42.8
     - not recorded here
   * - S2
     - 284.1
     - 51.3
     - 45.6
     - 261.8 to 306.0
   * - S3
     - 264.5
     - 49.1
     - 47.8
     - 235.1 to 266.7

The registers alone span 32.7 ps at SS in S3. The skew over every sink is
set by the earliest SRAM clock pin (235.1 ps, the drift table), which the
flow places 10 to 25 ps ahead of the register mean to take hold off the
SRAM inputs. The skew stays within 60 ps at both corners but is about 9 ps
worse than on L4.

Sign-off checks on S3
---------------------

``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions``
and ``--only ir`` at each polarity were run on S3 before the whole run.

.. list-table::
   :header-rows: 1

   * - Item
     - S1 (400 um flow at 350 um)
     - S3
   * - VDD drop, home / swapped
     - 1.46% / 1.08%
     - 1.01% (7.07 mV) / 1.00% (6.99 mV)
   * - VSS rise, home / swapped
     - 1.00% / 1.35%
     - 0.97% (6.79 mV) / 1.00% (7.02 mV)
   * - Worst clock cell, home / swapped
     - 2.13% / 2.11%
     - 1.33% (9.3 mV) / 1.29% (9.0 mV)
   * - Slack, 36 items
     - not run
     - pass, worst core_clk setup path +31.1 ps at SS

The worst rail drop on S3 is now at the SRAMs (the factor table on the
south edge, lane 0's staging RAM in the north-west corner), whose power is
an estimate. The worst clock cell is a leaf buffer at (250.5, 87.2) um,
beside stage column 2. The worst core_clk setup path at SS launches and
captures under one leaf buffer: on-chip variation adds 35.8 ps to the clock
paths and the reconvergence credit takes 34.7 ps of it back, so 1.1 ps of
the path's skew is the derate's share.

Not checked on S3 in these runs: DRC, LVS and the rest of the whole run,
which the release run covers.
