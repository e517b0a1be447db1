IR drop hot-spot work
=====================

Sign-off run full1 read 11.9% of VDD drop and 11.3% of VSS rise on the
first grid, against 2.4% a rail. Binned at 20 x 10 um, its drop map is 10
to 20 mV over the SRAM banks and 30 to 84 mV across the whole bus band,
worst near the two stage columns (x = 120 and 280 um). The band was the
cause, not the multiplier arrays: M6 stays out of the band, and the first
grid had no other way from the band's M5 straps up to M7 and M8, so each
M5 strap carried the band's current 18 um to the nearest M6 strap. The
average drop (24 mV) was also over the limit, so the M8 and M9 mesh was too
thin as well. The maps of that run are ``ir_before_VDD.png`` and
``ir_before_VSS.png`` (see ir_maps.rst).

How the grid was chosen
-----------------------

Each candidate grid was built by the flow's grid script on the placed
design of layout run lay and solved by the router's own static solver, with
the per-instance powers of sign-off run full1 (133 mW of full1's 149 mW
match an instance; the clock tree's cells of the placed design have none),
the sheet and via resistances that sign-off used, and the bump feed points
that ``make bumps`` writes for that grid. The estimate read 77.9 mV on the
first grid where sign-off read 83.6 mV, so it ranks grids well but reads
about 7% low. These scratch runs are not part of the flow.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst (mV)
     - VSS worst (mV)
   * - First grid
     - 77.9
     - 76.0
   * - First grid with M6 through the band (for comparison only)
     - 18.6
     - 18.2
   * - 2 um M8 and M9 straps, two-cut M5 to M8 stacks in the band
     - 13.7
     - 13.9
   * - Four-cut stacks, 0.216 um M5
     - 10.7
     - 11.1
   * - M5 pairs every 2.7 um
     - 10.1
     - 7.9
   * - M7 pairs every 5.4 um
     - 8.4
     - 7.1
   * - M6 pairs every 2.7 um (the grid now in the plan)
     - 6.9
     - 7.0

The first attempt at band stacks failed silently: pdngen placed no stack
where an M8 strap straddled the band's edge, or where the M6 guard over the
band stood in the way of a stack's M6 pad. The stacks are now made in a
second pass over the finished grid with the guards outside the band, and
the M8 offset keeps every strap clear of the band's edges.

Both strongest candidates were taken to detailed routing with 4 threads.
With M6 every 5.4 um the layout routed clean with 265 global-route edges in
the router's reserve; with M6 every 2.7 um it routed clean with 415 edges
there, none short of tracks, and setup at global route was +10.4 ps against
+7.0 ps. The denser grid was kept.

Clock buffers
-------------

On the routed layout the estimate put the worst clock buffer at 11.8 mV of
VDD drop plus VSS rise (1.68%). Its own drop was about 2.5 mV a rail above
that of the cells around it, which is the M1 and M2 rails' share between
the buffer and the next M5 strap. Every clock buffer and clock gate now
gets a short M5 pair of its own (layout run L1, 544 pairs), and the worst
clock cell fell to 9.3 mV (1.33%) in the estimate, with the per-rail worst
at 6.2 mV on VDD and 5.9 mV on VSS.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - VDD drop
     - VSS rise
     - Worst clock cell (VDD drop plus VSS rise)
   * - full1
     - r9, first grid
     - 11.94%, 83.6 mV
     - 11.29%, 79.0 mV
     - 22.70%, 158.9 mV
   * - full2
     - L1
     - 1.04%, 7.3 mV
     - 0.91%, 6.4 mV
     - 1.46%, 10.2 mV
   * - full3
     - L4
     - 1.05%, 7.3 mV
     - 0.97%, 6.8 mV
     - 1.40%, 9.8 mV

The limits are 2.4% a rail and 1.6% at a clock cell. The clock-cell figures
come from the project's check (``make clock-buffer-drop``) on each run's IR
results. The after maps are ``ir_after_VDD.png`` and ``ir_after_VSS.png``.

The 350 um outline and both polarities
--------------------------------------

At 350 um the die is seven bump pitches wide, so every other copy in an
east-west row sees VDD and VSS swapped, and the IR check runs at both
polarities. The bump count of each net differs by one between them.

.. list-table::
   :header-rows: 1

   * - Polarity
     - VDD bumps
     - VSS bumps
     - In the bus band's row, VDD / VSS
   * - home (VDD where i + j is even)
     - 11
     - 10
     - 3 / 4
   * - swapped
     - 10
     - 11
     - 4 / 3

The first layout at 350 um (S1) failed the clock-buffer check at the band's
west end. The cause, the estimates and the fixes (M6 through the band, the
bus input buffers in four columns) are in the record of layout runs S1 to
S4. On the release layout the figures are:

.. list-table::
   :header-rows: 1

   * - Polarity
     - VDD drop
     - VSS rise
     - Worst clock cell
   * - home
     - 1.01% (7.07 mV), factor table
     - 0.97% (6.79 mV), lane 0's staging RAM
     - 1.33% (9.3 mV)
   * - swapped
     - 1.00% (6.99 mV), lane 0's staging RAM
     - 1.00% (7.02 mV), factor table
     - 1.29% (9.0 mV)

The figures are from the release run (``make signoff`` in a clean clone of
commit eb92f5a, layout S4): the whole sign-off run at the home polarity,
``make ir-swapped`` at the swapped one, and ``make ir-checks`` on both.

The home polarity binds for VDD and for the clock cells, and the swapped
polarity for VSS, each by less than 0.05 percentage points. The net with
fewer bumps does not decide it. Both rails are worst at two SRAMs that stand
between bump columns of both nets: the factor table at x = 160 um on the
south edge lies 35 um from the bottom row's bump at x = 125 um and 15 um
from the one at x = 175 um, and lane 0's staging RAM in the north-west
corner likewise. At the home polarity the farther bump of the factor table
is VDD, so its VDD drop is the larger, and at the swapped polarity the
farther one is VSS. The worst clock cell, beside stage column 2 at
(250.5, 87.2) um, sits between the band row's bumps at x = 225 and 275 um,
one of each net at either polarity, so its sum changes little. The margin
left is 1.4 percentage points a rail and 0.27 at the worst clock cell.
