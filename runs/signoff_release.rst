Release run
===========

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
eb92f5a, in a folder beside the project's, so that the lock check compared
the limits too. It rebuilt synthesis, layout S4 and the hand-off views from
committed files, ran the whole sign-off with 8 jobs at the home bump
polarity, then sign-off's IR check at the swapped polarity, the project's
own checks, the clock-buffer check and drop maps at both polarities, and the
power split. It took 52 minutes and exited 0. A first attempt with
``--release --record`` together stopped at once, since sign-off compares a
release run's figures with the record and will not write the record in the
same run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 321 s
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  clocks       22 of 22 items passed, 1647 s
   PASS  drc          3 of 3 items passed, 1670 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS path_stepper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir at swapped polarity: pass
     drop/VDD pass 0.99929 % (at most 2.4), 6.99 mV at g_lane[0].u_lane.u_front.u_staging.u_sram.u_macro (10.52, 125.28)
     drop/VSS pass 1.0026 % (at most 2.4), 7.02 mV at u_tables.u_factor.u_macro (159.938, 12.576)
   PASS  all 604 clock cells within 1.6%, worst 1.33% (9.3 mV) at clkbuf_leaf_0_core_clk
   PASS  all 604 clock cells within 1.6%, worst 1.29% (9.0 mV) at clkbuf_leaf_0_core_clk

.. list-table::
   :header-rows: 1

   * - Item
     - full3 (L4, 400 um)
     - release (S4, 350 um)
   * - Die area
     - 56,000 um2
     - 49,000 um2
   * - Setup at SS
     - +14.7 ps
     - +30.7 ps
   * - Hold at FF
     - +6.3 ps
     - +5.8 ps
   * - Port register skew
     - 9.3 ps
     - 17.3 ps (at most 37.0)
   * - core_clk mean arrival at the port registers, SS
     - about 293 ps
     - 244.9 ps
   * - Power at TT, virus workload
     - 153.8 mW
     - 154.3 mW
   * - VDD drop / VSS rise, home polarity
     - 1.05% / 0.97%
     - 1.01% / 0.97%
   * - Worst clock cell, home / swapped polarity
     - 1.40% / not run
     - 1.33% / 1.29%
   * - Core skew at SS / FF
     - 39.9 / 42.8 ps
     - 49.1 / 47.8 ps
   * - SLVT share
     - 12.28%
     - 14.50%

The own checks on S4 in the same run: the floorplan and scan check 15 of
15 (88,306 cells placed, 57.2% of the core), the four-state reset
simulation, all 32 scan chains shifted with no mismatch, SLVT 14.50%, and
the core skew above. The power split gave the clock tree 15.8 mW, the SRAMs
44.6 mW (an estimate) and the rest 93.9 mW.

No violation was left for an ECO stage: the layout met every limit as the
flow built it. Hold at FF (+5.8 ps), the core skew and the port register
skew have less margin than on full3, for the reasons given in the README.

The release bars were then applied on the same layout, in the same clone
after it had taken commit 4be199e with the record:
``signoff run signoff/path_stepper.toml --release -j 8`` ended SIGNOFF PASS
with 29 checks passed in 32 minutes, the record check comparing 18 of 18
figures with runs/signoff.csv and signoff/pending empty.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS path_stepper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not covered by this run: sign-off's DRC deck ran on 98 of the die's 490
windows, drawn at random, and 14 rules that stock blocks also break are not
judged. The kit has no antenna rules. The SRAMs are black boxes with
typical timing views and estimated power.
