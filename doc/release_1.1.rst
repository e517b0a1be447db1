Release 1.1
===========

Release 1.1 adds the four-lane derivative, ``path_stepper_lanes4``: the
same RTL with its lane count set to four by the derivative's design file,
16 SRAM macros, one path every 144 core_clk cycles, in 400.0 x 150.0 um.
It is built from the same repository as the three-lane block with
``LEVEL=path_stepper_lanes4``, in build/lanes4, with its own sign-off
configuration and locked limits. The three-lane block of release 1.0 stays
as released: its netlist and final DEF are unchanged, and it was signed off
again after the shared changes.

The derivative is signed off on layout Q5. ``make signoff
LEVEL=path_stepper_lanes4 SIGNOFF_ARGS=--record`` in a clean clone of
commit 959fca8 ended SIGNOFF PASS with every goal met, and sign-off's IR
check at the swapped polarity and every own check passed;
``signoff run signoff/path_stepper_lanes4.toml --release`` in the same
clone ended SIGNOFF PASS with 29 checks passed and the
record's 20 figures matched. The first whole run, on layout Q1, had failed
the project's core skew check at the fast corner (62.3 ps against 60 ps);
Q5 narrows the SRAM clock window for it. The three-lane block's ``make
signoff`` and ``--release`` both passed again after the shared changes.

Views
-----

``make views LEVEL=path_stepper_lanes4`` writes the derivative's views into
build/lanes4/handoff, with the same names and contents as release 1.0's:
the merged GDS, the LEF with the M9 supply pins, Liberty at SS and FF (each
written in a session of its own), the scan-inserted routed netlist, SPEF
and the SDC of each mode. ``make views-check LEVEL=path_stepper_lanes4``
checks them.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1

   * - Figures
     - Run
   * - The derivative's sign-off checks and record, its IR maps at both
       polarities, clock-buffer check, core skew, SLVT share, scan shift,
       floorplan check and power split
     - ``make signoff LEVEL=path_stepper_lanes4 SIGNOFF_ARGS=--record`` in
       a clean clone of 959fca8, layout Q5 (runs/signoff_1.1.rst)
   * - The derivative's release bars
     - ``signoff run signoff/path_stepper_lanes4.toml --release -j 4`` in
       the same clone at 959fca8 (runs/signoff_1.1.rst)
   * - The derivative's views check, 23 of 23
     - ``make views-check LEVEL=path_stepper_lanes4`` on the views of that
       ``make signoff`` run
   * - The derivative's first run on Q5, in the project's build folder
     - ``signoff run signoff/path_stepper_lanes4.toml --record`` on layout
       Q5 from commit 1f43504 (runs/signoff_1.1.rst)
   * - The derivative's first whole run and its core skew miss
     - ``make signoff LEVEL=path_stepper_lanes4 SIGNOFF_ARGS=--record`` in
       a clean clone of a8b3634, layout Q1 (runs/signoff_1.1.rst)
   * - The three-lane block signed off again, and its release bars
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 548e30d,
       then ``--release`` at 67c699f (runs/signoff_1.1.rst)
   * - CI steps of both levels, 29 of 29
     - ``.ci/run`` in a clean clone of adcac96 with an empty HOME, 19
       minutes with nothing else running; before, in a clean clone of
       667b266 (derivative at Q5) with an
       empty HOME, 19 minutes with nothing else running; on 3bd8919 (Q1),
       25 minutes beside the derivative's sign-off run
   * - The layout runs Q1 to Q5, the lanes' logic by slice and the ungated
       registers
     - runs/layout_lanes4.rst
   * - Synthesis and placement counts at four lanes
     - runs/lane_count.rst

What was not checked
--------------------

- Sign-off's DRC deck runs on a random sample of the die's windows, not on
  all of them, and does not judge the rules that stock blocks also break.
- The kit has no antenna rules, so antennas were not checked.
- The SRAMs are black boxes with typical timing views and estimated power,
  so slack at SRAM pins, the IR figures and the power split are estimates.
- The timing models leave out the exceptions that have ``-to`` or
  ``-through``, so they are tighter than the block on those paths.
- The IR drop above M9 (package and bumps) is the integrator's.
- CI builds the derivative through detailed routing, its early sign-off,
  equivalence, floorplan check and reset simulation, but not its views or
  the rest of its own checks, which run in ``make signoff``.

Known weaknesses
----------------

- fabric_clk and fabric_rst_n stand on the west edge, which an abutted
  neighbour covers, at both levels (integration notes, Placement and
  abutment).
- Each lane's output buffer stands beside the output merge, east of the
  prices pins, so lanes 0 and 1 have theirs two slices from home, and the
  log and exponent units of lanes 0 and 3 stand in the center column by
  the shared x0 row. Fences that kept them at home overflowed global
  routing or missed timing (runs/layout_lanes4.rst). An RTL change is
  needed.
- The core_clk insertion at the port registers is 276.8 ps at SS, above
  the plan's aim of about 250 ps.
- 5,838 of the 23,401 registers have no clock gate: the lanes' output
  buffers, the staging holders, the stream and merge registers and the
  through bus (``make clock-gating``). Gating them is a later RTL change.
- The weaknesses of release 1.0 remain: the front end holds a group's last
  points, one inverter per QN-only scan flop, near-copied SRAM wrappers and
  four mutant survivors.
