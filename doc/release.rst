Release 1.0
===========

Release 1.0 is the path stepper at three lanes in the frozen 350.0 x
140.0 um outline, the layout that ``make layout`` builds from commit
eb92f5a (layout run S4). It is signed off: ``make signoff`` from a clean
clone ended SIGNOFF PASS with every own check and the swapped polarity's IR
check passing, and ``signoff run signoff/path_stepper.toml --release`` on the
same layout ended SIGNOFF PASS with 29 checks passed, its figures matching
the record. The README's targets table gives the figures.

Views
-----

``make views`` writes every view from the signed-off layout into
build/handoff, from committed files alone. The views are not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout, with the cells' and SRAMs' layouts merged
     - ``path_stepper.gds``
   * - Abstract, pins on M4 to M6, VDD and VSS on the M9 straps
     - ``path_stepper.lef``
   * - Timing models at SS and FF, one corner a session
     - ``path_stepper_SS.lib``, ``path_stepper_FF.lib``
   * - Scan-inserted, routed netlist
     - ``path_stepper.v``
   * - Parasitics
     - ``path_stepper_SS.spef``, ``path_stepper_FF.spef``
   * - Constraints of each mode
     - ``path_stepper_func.sdc``, ``path_stepper_shift.sdc``

``make views-check`` fails on a missing or empty view, a port missing from
the LEF or the Liberty, or a supply pin that is not on M9.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1

   * - Figures
     - Run
   * - Sign-off's checks, runs/signoff.csv, the IR maps at both polarities,
       the clock-buffer check, core skew, SLVT share, scan shift, floorplan
       check and power split
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of eb92f5a,
       52 minutes (runs/signoff_release.rst)
   * - The release bars
     - ``signoff run --release`` on the same layout, with the record of the
       run above
   * - CI steps, 20 of 20
     - ``.ci/run`` in a clean clone of eb92f5a with an empty HOME, 18 minutes
   * - The outline, grid and clock tree changes, with the estimates that
       chose them
     - layout runs S1 to S4 (runs/layout_350.rst)
   * - The IR maps before the grid's rebuild
     - sign-off run full1 on the first grid and the 400 um die

What was not checked
--------------------

- Sign-off's DRC deck runs on a random sample of the die's windows, not on
  all of them, and does not judge the rules that stock blocks also break.
- The kit has no antenna rules, so antennas were not checked.
- The SRAMs are black boxes with typical timing views and estimated power,
  so slack at SRAM pins, the IR figures and the power split are estimates.
- The timing models leave out the exceptions that have ``-to`` or
  ``-through`` (the scan outputs' bounds and the reg_clk to core_clk
  bounds), so they are tighter than the block on those paths.
- The IR drop above M9 (package and bumps) is the integrator's.

Known weaknesses
----------------

- The front end holds a group's last points until the first beats of the
  next group arrive, or the run ends (interface description).
- Synthesis keeps one inverter on every flop, because the only scan flops
  of the kit have an inverted output.
- The three SRAM wrappers, one for each macro size, are near copies of each
  other.
- Four mutants survive the testbench. None has an effect at the ports
  (runs/mutants.rst).
- The core clock skew over every register and SRAM clock pin is about
  9 ps larger than on the 400 um layout, because the SRAM clock pins lead the
  registers by up to 29 ps (runs/layout_350.rst).
