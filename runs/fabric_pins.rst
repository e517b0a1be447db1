Fabric pins on the north edge and the bus between two copies
============================================================

Release 1.2 moves fabric_clk and fabric_rst_n from the west edge to the
north edge at both levels, and then moves the through bus's stage columns
from one and two thirds of the width to one and three quarters. This record
holds the layout runs that judged both changes, at placement and at global
route, and the row timing of two abutted copies on their routed views.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Flow
     - What changed
   * - S4
     - three lanes
     - 989f522 (the released layout S4, rebuilt at 1.1 to the same final DEF)
     - before: fabric pins on the west edge, columns at 1/3 and 2/3
   * - F1
     - three lanes
     - 579c8a5
     - fabric pins on the north edge, 20 um west of core_clk
   * - F2
     - three lanes
     - 60a1a6c
     - F1 with the stage columns at 1/4 and 3/4
   * - F3
     - three lanes
     - bc1bc71
     - F2 with the hold ECO stage at FF alone
   * - Q5
     - four lanes
     - 959fca8 (release 1.1)
     - before
   * - G1
     - four lanes
     - 579c8a5
     - as F1
   * - G2
     - four lanes
     - 60a1a6c
     - as F2
   * - G3
     - four lanes
     - bc1bc71
     - as F3; the ECO found nothing to do and the final DEF equals G2's

Each run is ``make layout`` (and ``make views`` for the row timing) from the
same netlist as release 1.1 at its level: S4 and F1 on 6 threads, F2 on 4
and again on 8 (the same final DEF), and the four-lane runs on 8. The stage figures below come from ``make fabric-report`` on
``9_place`` and ``11_global_route``, one corner a session, with wires
estimated from placement on every stage alike, so they rank the runs but
are not sign-off figures.

Pin placement
-------------

fabric_clk stands on M5 on the north edge at x = 154.956 um on the
three-lane block and 180.012 um on the derivative (20.064 and 19.968 um west
of core_clk after snapping to the pin grid), and fabric_rst_n one pin step
(0.192 um) east of it. The distance keeps the two clocks' root buffers,
each with its own M5 supply pair reaching 3.5 um either way, and their first
trunk wires apart, and keeps both pins clear of the north pin row at both
widths: the row ends 7.0 um west of fabric_clk at three lanes and starts
8.9 um east of fabric_rst_n at four.

Global route, fabric clock (ps)
-------------------------------

Late arrival of the rising edge at the stage-1 column (the bus_in port
registers) and the stage-2 column (the bus_out port registers), as mean
(min to max), and the spread over all 1,058 fabric_clk sinks (the two
columns and the reset synchronizer).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage 1, SS
     - Stage 2, SS
     - Stage 1, FF
     - Stage 2, FF
     - Spread SS / FF
     - Tree buffers
   * - S4
     - 202.7 (200.1-204.0)
     - 203.3 (201.2-204.8)
     - 139.5 (136.4-140.9)
     - 138.6 (135.6-140.7)
     - 4.7 / 5.3
     - 50
   * - F1
     - 161.2 (159.8-162.6)
     - 162.3 (160.3-163.5)
     - 100.5 (99.0-102.4)
     - 102.8 (100.0-105.3)
     - 3.7 / 6.4
     - 44
   * - F2
     - 162.5 (160.9-165.3)
     - 163.6 (160.5-165.7)
     - 113.3 (111.2-116.6)
     - 113.3 (110.0-115.7)
     - 5.1 / 6.6
     - 41
   * - Q5
     - 222.2 (221.2-223.4)
     - 222.5 (221.0-224.0)
     - 156.8 (155.4-157.9)
     - 158.4 (154.7-160.2)
     - 3.0 / 5.5
     - 75
   * - G1
     - 171.8 (170.2-173.7)
     - 172.7 (170.0-175.5)
     - 110.0 (108.2-111.5)
     - 111.5 (108.3-113.5)
     - 5.5 / 5.4
     - 47
   * - G2
     - 177.4 (174.9-179.1)
     - 178.1 (175.5-181.9)
     - 122.1 (119.1-124.7)
     - 122.8 (120.4-126.2)
     - 7.1 / 7.1
     - 55

From the north edge the insertion at SS falls by about 40 ps at three lanes
and 45 to 50 ps at four, and the tree needs fewer buffers: the plan's
branch lengths (about 111 to 129 um at 350 um and 124 to 142 um at 400 um,
against 233 and 267 um to the far column from the west edge) hold. The
columns at one and three quarters add 1 to 6 ps at SS and about 12 ps at
FF, as each branch lengthens by a twelfth of the width.

Global route, fabric slack (ps)
-------------------------------

Worst slack of the bus_in port paths (into stage 1), the bus_out port paths
(out of stage 2) and the fabric register-to-register paths.

.. list-table::
   :header-rows: 1

   * - Run
     - bus_in setup SS
     - bus_in hold SS / FF
     - bus_out setup SS
     - bus_out hold SS / FF
     - register setup SS
     - register hold SS / FF
   * - S4
     - 128.2
     - 42.5 / 18.0
     - 91.4
     - 100.2 / 54.9
     - 220.1
     - 27.5 / 9.5
   * - F1
     - 122.4
     - 33.9 / 20.0
     - 72.2
     - 132.4 / 69.6
     - 193.1
     - 25.0 / 5.7
   * - F2
     - 166.2
     - 32.3 / 6.8
     - 90.8
     - 107.1 / 53.7
     - 166.0
     - 37.3 / 11.0
   * - Q5
     - 116.0
     - 44.5 / 23.9
     - 89.7
     - 120.0 / 65.4
     - 172.5
     - 24.5 / 8.7
   * - G1
     - 115.6
     - 58.0 / 28.8
     - 84.7
     - 116.9 / 69.4
     - 174.2
     - 22.5 / 6.1
   * - G2
     - 154.5
     - 40.3 / 13.5
     - 103.6
     - 120.4 / 63.9
     - 151.5
     - 46.5 / 15.1

At placement (ideal clocks) the same order holds: bus_in setup at SS
193.6, 174.0 and 244.6 ps for S4, F1 and F2, and 158.2, 175.5 and 222.8 ps
for Q5, G1 and G2; register setup 203.1, 222.0, 174.6 and 156.8, 181.6,
194.5 ps. Hold is repaired after global route, so the hold figures here are
not the final ones.

Global route, core clock and congestion
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk buffers
     - core_clk spread SS / FF (ps)
     - Overflow near the north center (edges)
     - Overflow, whole block (edges)
   * - S4
     - 548
     - 46.0 / 51.4
     - 15
     - 274
   * - F1
     - 824
     - 40.1 / 42.0
     - 7
     - 267
   * - F2
     - 570
     - 41.3 / 52.2
     - 7
     - 188
   * - Q5
     - 928
     - 39.5 / 40.3
     - 0
     - 562
   * - G1
     - 983
     - 39.5 / 39.9
     - 0
     - 649
   * - G2
     - 893
     - 24.5 / 29.1
     - 0
     - 436

The window near the north center is 60 um either side of the die's middle
and 30 um deep. No edge anywhere is short of real tracks in any run; the
counts are edges over the capacity that the layer adjustment leaves.

The core_clk tree is built by the same settings in every run. F1's tree
came out with 824 buffers and depths of 9 to 11 where S4 has 548 and 6 to 8;
F2, with the same pins, has 570 and 7 to 9, so the difference follows the
placement, not the pin. The spread of the core clock over its 17,202 and
22,270 sinks stays within the range of the earlier runs. The static drop
estimate for the clock cells (``make ir-estimate``) was not run at global
route: it needs instance powers from a sign-off power run, and the build
held none. The clock-buffer check on the final layouts' sign-off IR results
stands in for it (Sign-off runs below).

Final layouts (flow figures)
----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup / hold over both corners (ps)
   * - S4
     - 24.2 / 6.0
   * - F1
     - 17.0 / 6.7
   * - F2
     - 6.1 / 5.9
   * - Q5
     - 14.4 / 6.3
   * - G1
     - 7.3 / 2.3
   * - G2
     - 20.5 / 5.9

F3 is F2 after the hold ECO stage: 6.1 / 7.6 ps. F2's worst setup path is
a core_clk path inside lane 1's exp2 unit (``u_exp2.y2[30]``), 6.06 ps on the view's own timing at SS, away from the
bus; the fabric group's worst at SS is the register-to-register path into
stage 2 (39.6 ps), which now spans half the width.

Row timing (make row-timing)
----------------------------

Two abutted copies timed flat from each run's own Liberty views: setup at SS
with 5% OCV and 20 ps of uncertainty, hold at SS and FF with 8 ps. The lead
and lag columns give how far the east copy's fabric_clk pin may lead or lag
the west copy's.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slack SS
     - Hold slack SS / FF
     - Lead / lag allowed
   * - S4
     - 86.0
     - 187.5 / 99.9
     - 86.0 / 99.9
   * - F1
     - 67.3
     - 217.9 / 112.3
     - 67.3 / 112.3
   * - F2
     - 168.7
     - 203.5 / 97.8
     - 168.7 / 97.8
   * - F3
     - 166.4
     - 210.2 / 102.9
     - 166.4 / 102.9
   * - Q5
     - 50.0
     - 262.7 / 140.2
     - 50.0 / 140.2
   * - G1
     - 43.7
     - 213.4 / 124.5
     - 43.7 / 124.5
   * - G2
     - 118.3
     - 213.4 / 107.2
     - 118.3 / 107.2

The plan's worst case for the pair was 112.6 ps short if each copy used its
whole budget; the routed copies use far less of it. With the columns at one
and two thirds the pair's worst setup path ran from stage 2 of the west copy
through the last third of its width and the first third of the east copy
to stage 1 (at four lanes, G1: 426.4 ps from the clock pin to bus_out with
the derate, and 176.5 ps of setup at bus_in), and the lead allowed was the
thin side of the window (43.7 ps on G1). With the columns at one and three
quarters the crossing spans half the width, as the path inside does: the
lead rises to 168.7 and 118.3 ps and the lag falls by 14 to 17 ps, so the
window is nearly even at four lanes.

Sign-off failed F2 on hold at FF by 2.3 ps on ten input paths from
normals_data (runs/signoff_1.2.rst), which the flow had read as met: the
flow picks the port budgets' reference register with both corners loaded,
and sign-off one corner at a time. The hold ECO stage, timed at FF alone,
buffers such misses on the routed layout. F3 and G3 (the same final DEF as
G2) are the layouts of release 1.2.

The views were written under the block's own constraints, whose 5% derate
their arcs already hold: on S4, bus_out_data[19] reaches its pin 469.6 ps
after the clock at SS with the derate and 447.3 ps without it in the
block's own timing at the view's load, and 465.1 ps in the view. The row
timing derates the views' delays by 5% again, as the plan asks, so its
setup slack is pessimistic by about 5% of the clock-to-output (about 20 ps).
