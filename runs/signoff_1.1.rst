Release 1.1 runs
================

Both levels were signed off from clean clones in folders beside the
project's, so that the lock check compared the limits too.

Three-lane block
----------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 548e30d,
the first commit with the lane count's macro, the bench's new figures and
the levels in the build, rebuilt synthesis (the same netlist as before),
the layout (the same final DEF as layout S4) and the views, and ended
SIGNOFF PASS with 28 checks passed. Sign-off's IR check at the swapped
polarity and every own and IR check passed with release 1.0's figures. It
took 54 minutes and exited 0. The record gained ``bench_lanes`` (3) and
``bench_path_cycles`` (192). In the same clone at commit 67c699f, which
holds that record, ``signoff run signoff/path_stepper.toml --release -j 8``
ended SIGNOFF PASS with 29 checks passed in 34 minutes:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS path_stepper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Four-lane derivative
--------------------

``make signoff LEVEL=path_stepper_lanes4 SIGNOFF_ARGS=--record`` in a
clean clone of commit a8b3634 rebuilt synthesis, the layout and the views
in build/lanes4. With the router on its default 8 threads the final DEF
equals layout Q1's, which ran on 6. The whole sign-off ran with 4 jobs,
since 8 do not fit the machine's memory at this size, and took 85 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1410 s
   PASS  clocks       22 of 22 items passed, 3229 s
   PASS  ir           2 of 2 items passed, 3792 s
   PASS  drc          3 of 3 items passed, 4975 s
   PASS  mutants      2 of 2 items passed, 5127 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS path_stepper_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals bench_lanes/min pass 4 (at least 4)
   goals bench_lanes/max pass 4 (at most 4)
   goals bench_path_cycles pass 144 (at most 144)
   goals die_area_um2 pass 60000 (at most 60000)

Sign-off's IR check at the swapped polarity then passed (VDD 1.14%,
VSS 1.08%), and so did the own checks on Q1: the floorplan and scan check
15 of 15, the four-state reset simulation, all 32 scan chains shifted with
no mismatch, SLVT 15.48%, and the clock-buffer check at the swapped
polarity (worst 1.18% of 960 core clock cells). The core skew check failed
at FF and the run exited with an error:

.. code-block:: text

   PASS  skew               59.1 ps over 22270 sinks (258.1 to 317.2), limit 60 ps
   FAIL  skew               62.3 ps over 22270 sinks (154.2 to 216.5), limit 60 ps
     group    sinks       min       max      mean    spread
     flops    22254     170.5     216.5     183.4      46.0
     srams       16     154.2     184.1     167.7      30.0

The registers alone spread 46 ps at FF, and the bank 1 SRAMs of lanes 2
and 3 lead the earliest register by 16 ps. The flow lets an SRAM lead the
register mean by up to 25 ps (ram_clock_lead plus ram_clock_window), which
the three-lane block's 35 ps register spread left room for and the
derivative's does not. The miss stands in signoff/pending.

The home-polarity clock-buffer check and drop maps and the power split
also failed in this run, for a cause outside the design: the derivative's
``--release`` run was started in the same clone while these checks were
still to come, and sign-off empties its output folder at the start of a
run, so they found no IR or power results. That release run was
stopped once the core skew miss was known, since it judged a layout that
could not be released, and the checks were made again on layout Q5
(below).

Layout Q5
~~~~~~~~~

Q5 narrows the window by which an SRAM clock may lead the register mean
to 5 ps at four lanes and gives the SRAM clock loops eight rounds
(runs/layout_lanes4.rst). It was built by ``make layout`` from the flow at
commit 1f43504 in the project's build folder, and
``signoff run signoff/path_stepper_lanes4.toml -j 4 --record`` on it ended
SIGNOFF PASS with 28 checks passed in 72 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1287 s
   PASS  ir           2 of 2 items passed, 2657 s
   PASS  clocks       22 of 22 items passed, 3237 s
   PASS  drc          3 of 3 items passed, 4301 s
   PASS  mutants      2 of 2 items passed, 4340 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS path_stepper_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Beside it, ``make views``, the own checks, ``make ir-swapped``, the
clock-buffer check and drop maps at both polarities, the power split and
the equivalence check of the routed netlist all passed on Q5:

.. code-block:: text

   views-check: 23 passed, 0 failed
   Floorplan check: 15 passed, 0 failed
   SCAN SHIFT PASS
   PASS  slvt_share   15.46% SLVT (18830 of 121767 cells), limit 28%
   PASS  skew               39.0 ps over 22270 sinks (279.9 to 318.9), limit 60 ps
   PASS  skew               40.4 ps over 22270 sinks (171.9 to 212.3), limit 60 ps
   ir at swapped polarity: pass
   PASS  all 994 clock cells within 1.6%, worst 1.21% (8.4 mV) at clkbuf_leaf_27__026084_
   PASS  all 994 clock cells within 1.6%, worst 1.22% (8.6 mV) at clkbuf_leaf_1_core_clk
   Equivalence check passed

.. list-table::
   :header-rows: 1

   * - Item
     - path_stepper (S4)
     - path_stepper_lanes4 (Q1)
     - path_stepper_lanes4 (Q5)
   * - Die area
     - 49,000 um2
     - 60,000 um2
     - 60,000 um2
   * - Synthesized cells, placed cells (sign-off)
     - 80,031, 92,991
     - 103,633, 121,893
     - 103,633, 121,767
   * - Setup at SS, hold at FF
     - +30.7 ps, +5.8 ps
     - +18.3 ps, +4.1 ps
     - +18.7 ps, +6.2 ps
   * - Port register skew, core_clk
     - 17.3 ps
     - 34.5 ps
     - 16.5 ps (at most 37.0)
   * - core_clk mean arrival at the port registers, SS
     - 244.9 ps
     - 265.1 ps
     - 276.8 ps
   * - Core skew at SS / FF
     - 49.1 / 47.8 ps
     - 59.1 / 62.3 ps (miss)
     - 39.0 / 40.4 ps
   * - Power at TT, virus workload
     - 154.3 mW
     - 194.6 mW
     - 193.7 mW
   * - VDD drop / VSS rise, home polarity
     - 1.01% / 0.97%
     - 1.00% / 1.09%
     - 1.00% / 1.09%
   * - VDD drop / VSS rise, swapped polarity
     - 1.00% / 1.00%
     - 1.14% / 1.08%
     - 1.14% / 1.07%
   * - Worst clock cell, home / swapped
     - 1.33% / 1.29%
     - not run / 1.18%
     - 1.21% / 1.22%
   * - SLVT share
     - 14.50%
     - 15.48%
     - 15.46%

Sign-off counts placed cells with the clock tree, repair buffers and tie
cells, and the floorplan check without them. No violation was left for an
ECO stage.

Release run on Q5
~~~~~~~~~~~~~~~~~

``make signoff LEVEL=path_stepper_lanes4 SIGNOFF_ARGS=--record`` in a
clean clone of commit 959fca8, beside the project's folder, rebuilt
synthesis (the same netlist as Q5's), the layout (the same final DEF as
Q5's, with the router on its default 8 threads) and the views in
build/lanes4, and ended SIGNOFF PASS with 28 checks passed. The whole
sign-off ran with 4 jobs; the run took 108 minutes in all and exited 0:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 955 s
   PASS  ir           2 of 2 items passed, 2726 s
   PASS  clocks       22 of 22 items passed, 3046 s
   PASS  drc          3 of 3 items passed, 4584 s
   PASS  mutants      2 of 2 items passed, 4677 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS path_stepper_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir at swapped polarity: pass
   Floorplan check: 15 passed, 0 failed
   Reset simulation passed in 1 s
   SCAN SHIFT PASS (6 s)
   PASS  slvt_share   15.46% SLVT (18830 of 121767 cells), limit 28%
   PASS  skew               39.0 ps over 22270 sinks (279.9 to 318.9), limit 60 ps
   PASS  skew               40.4 ps over 22270 sinks (171.9 to 212.3), limit 60 ps
   PASS  all 994 clock cells within 1.6%, worst 1.21% (8.4 mV) at clkbuf_leaf_27__026084_
   PASS  all 994 clock cells within 1.6%, worst 1.22% (8.6 mV) at clkbuf_leaf_1_core_clk
   total           295021       193.7           242.1      100.0

Every figure equals the Q5 column above. The record that the run wrote is
the one already in runs/signoff.csv (no line changed), and the four IR
maps are the same files byte for byte. ``make views-check
LEVEL=path_stepper_lanes4`` on the run's views passed 23 of 23.

In the same clone at 959fca8, once ``make signoff`` had ended, ``signoff
run signoff/path_stepper_lanes4.toml --release -j 4`` ended
SIGNOFF PASS with 29 checks passed and the record's 20 figures matched,
in 78 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1006 s
   PASS  clocks       22 of 22 items passed, 2906 s
   PASS  ir           2 of 2 items passed, 3440 s
   PASS  drc          3 of 3 items passed, 4512 s
   PASS  mutants      2 of 2 items passed, 4639 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS path_stepper_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not covered by these runs: sign-off's DRC deck ran on 120 of the
derivative's 600 windows (98 of 490 on the three-lane block), drawn at
random, and 14 rules that stock blocks also break are not judged. The kit
has no antenna rules. The SRAMs are black boxes with typical timing views
and estimated power.
