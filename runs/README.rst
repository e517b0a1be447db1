Runs
====

Each row is a run that reached the stage given. Setup slack is at SS with
the flow's own parasitics (placement estimate, global-route estimate, or
extraction after routing); hold is at FF. Overflow counts global-route edges
over the capacity that the router's 25% reserve leaves. Area is the cell
area without fill. The records below the table give the cause and the fix
of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - core_clk WNS / TNS (ps)
     - fabric_clk WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - s4, LANES 4
     - synthesis
     - estimate -189
     - \-
     - \-
     - \-
     - \-
     - 30,924 with SRAM
   * - s3, LANES 3
     - synthesis
     - estimate -217
     - \-
     - \-
     - \-
     - \-
     - 24,077 with SRAM
   * - p0, LANES 4, die from 55%
     - placement
     - -3.2 / -5.8
     - +110.7
     - \-
     - \-
     - \-
     - 15,923 cells at synthesis
   * - p1, frozen 400 x 140 um
     - placement
     - -0.9 / -0.9
     - +94.5
     - \-
     - \-
     - \-
     - \-
   * - g3
     - global route
     - -17.9 / -76.8
     - +40.1
     - \-
     - 205
     - \-
     - \-
   * - g4, SRAM clocks rehung
     - global route
     - -12.1 / -56.7
     - +66.0
     - \-
     - 226
     - \-
     - \-
   * - g6, band 36 um, columns 24 um
     - global route
     - -2.0 / -5.2
     - +63.9
     - \-
     - 253
     - \-
     - \-
   * - g7, density 0.48
     - global route
     - -15.4 / -21.8
     - +63.8
     - \-
     - 52
     - \-
     - \-
   * - r8, repair after global route
     - detailed route (stopped)
     - +8.0 / 0 at global route
     - +69.2
     - \-
     - 41
     - DRT-0073
     - \-
   * - r9, core height 133.92 um
     - GDS
     - +14.8 / 0 routed
     - +74.4
     - +5.5
     - 58, all with free tracks
     - 0
     - 27,065 with SRAM
   * - L1, new grid, clock cells' own straps
     - GDS
     - +11.5 / 0 at global route
     - +65.2
     - -5.7 (shift, sign-off full2)
     - 0 short (count not kept)
     - 0
     - \-
   * - L2, tree bound 20 ps, BUFx16f
     - GDS
     - +6.6 / 0 at global route
     - +60.6
     - \-
     - 0 short, 316 in reserve
     - 0
     - \-
   * - L3, 5 ps hold margin, band pairs clear of M7
     - GDS
     - +6.5 / 0 at global route
     - +63.3
     - \-
     - 0 short, 324 in reserve
     - 0
     - \-
   * - L4, band stack cut pitch, scan-port reasons
     - GDS
     - +2.6 / 0 at global route
     - +66.6
     - +6.3 (FF, sign-off full3)
     - 0 short, 369 in reserve
     - 0
     - \-
   * - S1, 350 x 140 um die
     - GDS
     - +3.0 / 0 at global route
     - +65.9
     - +5.3 (flow, both corners)
     - 0 short, 281 in reserve
     - 0
     - \-
   * - S2, M6 through the band, bus input buffers spread
     - GDS
     - +10.0 / 0 at global route
     - +63.0
     - +6.6 (flow, both corners)
     - 0 short, 227 in reserve
     - 0
     - \-
   * - S3 (and S4, identical), core_clk at the die's middle
     - GDS
     - +17.2 / 0 at global route
     - +69.8
     - +6.0 (flow, both corners)
     - 0 short, 274 in reserve
     - 0
     - \-
   * - Q1, four lanes, 400 x 150 um
     - GDS
     - +11.2 / 0 at global route
     - +66.9
     - +4.1 (FF, sign-off on Q1)
     - 0 short, 615 in reserve
     - 0
     - 31,393 with SRAM, at floorplan
   * - Q2, Q1 with the output buffers fenced
     - global route (stopped)
     - -277.6 / -15,968.6 at global route
     - -38.3
     - \-
     - 1,775 short
     - \-
     - \-
   * - Q3, Q2 with the log and exponent units fenced
     - placement
     - -155.1 / -6,965.9
     - +49.9
     - \-
     - \-
     - \-
     - \-
   * - Q5, Q1 with the SRAM clock window at 5 ps
     - GDS
     - +9.2 / 0 at global route
     - +65.4
     - +6.3 (flow, both corners)
     - 0 short, 562 in reserve
     - 0
     - \-
   * - Q4, Q1 with hold repaired to 7 ps
     - GDS
     - +2.5 / 0 at global route
     - +61.7
     - +3.6 (flow, both corners)
     - 0 short, 583 in reserve
     - 0
     - \-
   * - F1, three lanes, fabric pins on the north edge (release 1.2)
     - GDS
     - +12.6 / 0 at global route
     - +55.4
     - +6.7 (flow, both corners)
     - 0 short, 267 in reserve
     - 0
     - \-
   * - F2, F1 with the stage columns at 1/4 and 3/4
     - GDS; sign-off failed hold at FF by 2.3 ps
     - +6.1 / 0 at global route
     - +70.0
     - +5.9 (flow, both corners)
     - 0 short, 188 in reserve
     - 0
     - \-
   * - F3, F2 with the hold ECO stage (release 1.2 layout)
     - GDS, SIGNOFF PASS
     - +6.1 / 0 at global route
     - +70.0
     - +7.6 (flow, both corners)
     - 0 short, 188 in reserve
     - 0
     - 14,708.6
   * - G1, four lanes, fabric pins on the north edge
     - GDS
     - +6.3 / 0 at global route
     - +63.8
     - +2.3 (flow, both corners)
     - 0 short, 649 in reserve
     - 0
     - \-
   * - G2 (= G3 with the ECO stage), columns at 1/4 and 3/4 (release 1.2
       layout)
     - GDS, SIGNOFF PASS
     - +10.8 / 0 at global route
     - +64.8
     - +5.9 (flow, both corners)
     - 0 short, 436 in reserve
     - 0
     - 18,913.0

For release 1.2, ``.ci/run`` passed 31 of 31 steps in a clean clone of
59db73f with an empty HOME in 24 minutes, beside the derivative's release
run: the row timing and its bad inputs, and the floorplan check's new bad
case, joined the three-lane steps. Its layouts have the final DEFs of F3
and G2.

Before release 1.2, with both levels, ``.ci/run`` passed 29 of 29 steps in a clean clone with
an empty HOME in 19 minutes on commit 667b266, and again on adcac96
(the derivative's release record), with nothing else running:
the three-lane steps below and, at the same time, the derivative's sign-off
bench, synthesis, layout to GDS (Q5), early sign-off, equivalence,
floorplan check and reset simulation. On commit 3bd8919 (derivative at Q1)
it took 25 minutes beside the derivative's sign-off run.

Before the derivative, the CI steps (``make test``) passed in a clean clone with an empty HOME,
20 of 20, in 18 minutes (``.ci/run`` on commit eb92f5a, the release
layout S4, with the release's ``make signoff`` running beside it on the same
machine): the sign-off bench with coverage and mutants, synthesis, the
layout to GDS with its finishing check, the early sign-off on the placed
DEF, equivalence of the routed netlist, the hand-off views and their check,
the floorplan and scan check, the reset simulation, the scan shift of all
32 chains, the SLVT share (14.50%), the core skew (49.1 ps at SS and 47.8 ps
at FF, as on S3), and each own check on its bad input. On commit ca678e5,
which adds only the release's record and documents, the same steps passed
20 of 20 in 17 minutes with nothing else running. On the 400 um layout
L4, with the router on 4 threads, the same steps took 32 minutes.

On the 400 um die, ``make signoff`` in a clean clone rebuilt synthesis, the
layout and the views, ran the whole sign-off (SIGNOFF PASS, 28 passed) and
every own and IR check, all passing with the figures of run full3, in 87
minutes.

The release run is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
of commit eb92f5a, beside the project's folder: it rebuilt synthesis, layout
S4 and the views, ended SIGNOFF PASS with 28 checks passed, passed sign-off's
IR check at the swapped polarity and every own and IR check, and took 52
minutes (record: signoff_release.rst).

Layout run lay is r9 with a buffer on every port, built in one pass from a
clean folder in about five minutes. Sign-off run full1 judged r9.

Run r9 placed 88,197 cells (92,110 logic cells after the tree and repair,
plus 13 SRAMs) at 49.8% utilization. Its placement slack was -31.4 ps on
core_clk (3 endpoints) and +57.9 ps on fabric_clk.

Records
-------

- `Lane count <lane_count.rst>`_: trial synthesis at four and three lanes.
- `Layout bring-up <layout_bring_up.rst>`_: runs g3 to r9.
- `Mutant survivors <mutants.rst>`_: the tests that caught two, why four remain, and the four-lane survivor that a unit bench kills.
- `Sign-off run full1 <signoff_full1.rst>`_: the first whole sign-off.
- `IR drop hot-spot work <ir_hotspot.rst>`_: the grid's rebuild, and `IR maps <ir_maps.rst>`_.
- `Core clock skew <clock_skew.rst>`_: runs L1 to L3.
- `Sign-off run full2 <signoff_full2.rst>`_: the new grid's first sign-off.
- `Sign-off run full3 <signoff_full3.rst>`_: SIGNOFF PASS on layout run L4.
- `Closure at the 350 um outline <layout_350.rst>`_: layout runs S1 to S4, the IR and skew work.
- `Release run <signoff_release.rst>`_: SIGNOFF PASS on layout S4 from a clean clone, and the release bars.
- `Release 1.1 runs <signoff_1.1.rst>`_: both levels' sign-off runs for release 1.1, with the derivative's release run on layout Q5.
- `Four-lane derivative layout <layout_lanes4.rst>`_: runs Q1 to Q5, the core skew fix, and the lanes' logic by slice.
- `Fabric pins on the north edge <fabric_pins.rst>`_: runs F1 to F3 and G1 to G3 against S4 and Q5, at placement, global route and in the row timing.
- `Release 1.2 runs <signoff_1.2.rst>`_: both levels' sign-off runs for release 1.2, the failed first three-lane run, and the release runs.
- `Release 1.3 runs <signoff_1.3.rst>`_: both levels' sign-off and release runs for release 1.3, on layouts H6 and J5.
- `Clock gating <clock_gating.rst>`_: runs H1 to H6 and J1 to J5 against F3 and G2, the gating report, power before and after, the sign-off of both levels (H6, J5) and the four-lane setup miss of J4 with its cause.
- `Register port mend <register_port.rst>`_: the register port bench before and after the mend, layouts H7 and J6 against H6 and J5, the release 1.4 sign-off runs, and the rebuild of both layouts with their random-run power.
