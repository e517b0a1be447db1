Release 1.2
===========

Release 1.2 moves fabric_clk and fabric_rst_n from the west edge to the
north edge at both levels, so that a row of abutted copies can be clocked:
on the west edge every copy but the westmost had those pins against its
neighbour, whose only pins there are bus_out, with M8 and M9 carrying power
only. Both pins now stand on M5, 20 um west of core_clk, and the west edge
holds bus_in only and the east edge bus_out only. The through bus's stage
columns move from one and two thirds of the width to one and three
quarters, so that the bus between two abutted copies and the bus inside a
copy each span half the width, and a new check times two abutted copies
flat from the block's own views.

RTL, netlists, constraints, limits, outlines, power grid, bumps and
testbench are those of release 1.1. Synthesis gives the same netlist at
each level: b6d6b79d... at three lanes and 8bd16c34... at four (sha256 of the
synthesized netlist).

Changes
-------

- Pins (flow/pins.tcl, flow/settings.tcl): fabric_clk on the north edge,
  20 um west of core_clk, and fabric_rst_n one pin step east of it, at both
  levels. The pin script stops if either stands within a pin step of
  another north pin.
- Stage columns (flow/settings.tcl, flow/global_place.tcl): centered at one
  and three quarters of the width.
- Hold ECO stage (flow/eco.tcl, stage 12_eco): after detailed routing the
  layout is timed at FF alone, with extracted wires and the constraints
  read after them, as sign-off times it, and the endpoints below the 5 ps
  hold margin get buffers and are routed again. The two-corner repair had
  left ten input paths 2.3 ps short at sign-off on the first three-lane
  layout (F2). At three lanes it adds 1,409 buffers; at four it changes
  nothing.
- Floorplan check: fabric_* on the north edge. ``floorplan-check-fails``
  also requires a floorplan whose only misplaced pins are the two fabric
  pins on the west edge to fail on exactly those.
- ``make row-timing``: two abutted copies from the block's Liberty views,
  setup at SS with 5% OCV, hold at SS and FF, the pair's slack and the
  allowed difference of the two fabric_clk pin arrivals. It runs in ``make
  signoff`` at both levels and in CI at three lanes, and
  ``row-timing-fails`` shows it rejecting a slow view and a missing one.
- ``make fabric-report``: fabric clock figures of the placed and globally
  routed stages, for judging such changes before routing
  (runs/fabric_pins.rst).
- The specification (doc/plan.rst), the integration notes (pins, the row of
  copies and its timing window) and the review (D1 closed, findings 27 to
  29) follow.

Views
-----

``make views`` and ``make views LEVEL=path_stepper_lanes4`` write the same
set of views as before, into build/handoff and build/lanes4/handoff. The
LEF of each level shows fabric_clk and fabric_rst_n on the north edge on
M5 (fabric_clk at x = 154.944 to 154.968 um on the three-lane block and
180.000 to 180.024 um on the derivative, 0.4 um deep from the north
edge). ``make views-check`` passes 23 of 23 at both levels.

Sign-off
--------

- Three lanes, layout F3: ``make signoff SIGNOFF_ARGS=--record`` in a
  clean clone of bc1bc71 ended SIGNOFF PASS (28 passed) and exited 0 in 60
  minutes, with sign-off's IR check at the swapped polarity, the
  clock-buffer check and drop maps at both polarities, core skew, SLVT
  share, scan shift through all 32 chains, the floorplan check, the reset
  simulation, the power split and the row timing passing. Setup +18.4 ps
  at SS, hold +7.5 ps at FF, IR 1.01% / 0.97% at home and 0.97% / 1.00%
  swapped, worst clock cell 1.20%, core skew 52.0 / 51.1 ps, SLVT 12.77%,
  152.8 mW. ``signoff run signoff/path_stepper.toml --release -j 8`` in
  the same clone at 59db73f, which holds that record, ended SIGNOFF PASS
  with 29 checks passed and the record's 20 figures matched, in 40
  minutes.
- Four lanes, layout G2: ``make signoff LEVEL=path_stepper_lanes4
  SIGNOFF_ARGS=--record`` in a clean clone of e5530b2 ended SIGNOFF PASS
  (28 passed, goals 5 of 5) and exited 0 in 105 minutes, with the same
  checks passing. Setup +23.8 ps, hold +5.8 ps, IR 1.02% / 1.10% at home
  and 1.15% / 1.09% swapped, worst clock cell 1.28%, core skew 29.7 / 31.8
  ps, SLVT 19.54%, 198.6 mW. The hold ECO stage came after this run;
  rebuilt with it (G3) the layout's final DEF is the same. ``signoff run
  signoff/path_stepper_lanes4.toml --release -j 4`` in the same clone at
  9d3d1ab, which holds that record, ended SIGNOFF PASS with 29 checks
  passed and the record's 20 figures matched, in 84 minutes.
- Row timing: three lanes setup +166.4 ps at SS, hold +210.2 ps at SS and
  +102.9 ps at FF; four lanes +118.3, +213.4 and +107.2 ps. The east copy's
  fabric_clk pin may lead the west copy's by 166.4 / 118.3 ps and lag it
  by 102.9 / 107.2 ps.
- The first three-lane run, on F2 at e5530b2, failed sign-off's hold at
  FF (-2.3 ps on ten input paths); its other checks passed.
- signoff/pending is empty.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1

   * - Figures
     - Run
   * - Three-lane sign-off, own checks, IR maps, power split, row timing
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of bc1bc71,
       layout F3 (runs/signoff_1.2.rst)
   * - Derivative's sign-off, own checks, IR maps, power split, row timing
     - ``make signoff LEVEL=path_stepper_lanes4 SIGNOFF_ARGS=--record`` in
       a clean clone of e5530b2, layout G2 (runs/signoff_1.2.rst)
   * - Release bars
     - ``signoff run signoff/path_stepper_lanes4.toml --release -j 4`` in
       the four-lane clone at 9d3d1ab; ``signoff run
       signoff/path_stepper.toml --release -j 8`` in the three-lane clone
       at 59db73f (runs/signoff_1.2.rst)
   * - Views checks, 23 of 23 at each level
     - ``make views-check`` in each of those clones
   * - Pin and column choices at placement and global route, row timing
       before and after
     - ``make fabric-report`` and ``make row-timing`` on S4, F1, F2, F3,
       Q5, G1, G2 and G3 (runs/fabric_pins.rst)
   * - The failed first three-lane run
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of e5530b2,
       layout F2 (runs/signoff_1.2.rst)
   * - CI steps of both levels
     - ``.ci/run`` in a clean clone of 59db73f with an empty HOME: 31 of 31
       steps (24 at three lanes, 7 at four) in 24 minutes, beside the
       derivative's release run. Its four-lane layout has G2's final DEF and
       its three-lane layout F3's.

What was not checked
--------------------

- Sign-off's DRC deck runs on a random sample of the die's windows, not on
  all of them, and does not judge the rules that stock blocks also break.
- The kit has no antenna rules, so antennas were not checked.
- The SRAMs are black boxes with typical timing views and estimated power,
  so slack at SRAM pins, the IR figures and the power split are estimates.
- The timing models leave out the exceptions that have ``-to`` or
  ``-through``, so they are tighter than the block on those paths.
- The row timing times two copies of the views, not the chip's own fabric
  tree: the window it gives is what that tree must meet. The views already
  hold the block's 5% derate, and the row timing derates them again, so its
  setup slack is pessimistic by about 20 ps.
- The static drop estimate for the clock cells was not run at global route
  (no instance powers in the build); the clock-buffer check on the final
  layouts' sign-off IR results stands in for it.
- The IR drop above M9 (package and bumps) is the integrator's.
- CI builds the derivative through detailed routing, its early sign-off,
  equivalence, floorplan check and reset simulation, but not its views,
  its row timing or the rest of its own checks, which run in ``make
  signoff``.

Known weaknesses
----------------

- Each lane's output buffer stands beside the output merge, east of the
  prices pins, so lanes 0 and 1 have theirs two slices from home, and the
  log and exponent units of lanes 0 and 3 stand in the center column by
  the shared x0 row (runs/layout_lanes4.rst). An RTL change is needed.
- The core_clk register mean at SS is 275.2 ps at three lanes and 276.7 ps
  at four, above the plan's aim of about 250 ps.
- The hold ECO adds 1,409 buffers at three lanes for ten paths that missed
  by 2.3 ps at most: its repair pads every endpoint under the 5 ps margin
  at FF alone (91 of them), in small steps.
- 5,838 of the 23,401 registers of the derivative have no clock gate
  (``make clock-gating``). Gating them is a later RTL change.
- The weaknesses of release 1.0 remain: the front end holds a group's last
  points, one inverter per QN-only scan flop, near-copied SRAM wrappers and
  four mutant survivors.
