Release 1.3 runs
================

Both levels were signed off from clean clones of commit 6d10fd1 in folders
beside the project's, so that the lock check compared the limits too, and
each record then went through the release bars on the build that wrote it.
The layouts, their figures before and after and the runs that led to them
are in runs/clock_gating.rst. Excerpts of the logs follow.

Three lanes, layout H6
----------------------

``make signoff SIGNOFF_ARGS=--record`` in the clean clone (final DEF
eeca326f...), on 8 sign-off jobs, with sign-off's IR check at the swapped
polarity and every own and IR check; it exited 0:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 780 s
   PASS  power        5 of 5 items passed, 2980 s
   PASS  clocks       22 of 22 items passed, 3165 s
   PASS  ir           2 of 2 items passed, 3479 s
   PASS  drc          3 of 3 items passed, 3658 s
   PASS  mutants      2 of 2 items passed, 3753 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS path_stepper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir at swapped polarity: pass
     drop/VDD pass 0.94343 % (at most 2.4), 6.6 mV at g_lane[0].u_lane.u_front.u_staging.u_sram.u_macro (10.52, 125.28)
     drop/VSS pass 1.0167 % (at most 2.4), 7.12 mV at u_tables.u_factor.u_macro (168.2, 12.576)
   Floorplan check: 15 passed, 0 failed
   Reset simulation passed in 1 s
   SCAN SHIFT PASS (10 s)
   PASS  slvt_share   16.33% SLVT (14738 of 90260 cells), limit 28%
   PASS  skew               47.8 ps over 17202 sinks (262.1 to 310.0), limit 60 ps
   PASS  skew               45.1 ps over 17202 sinks (156.8 to 201.9), limit 60 ps
   Allowed difference of the two fabric_clk pin arrivals: the east copy's pin may lead the west copy's by up to 174.70 ps and lag it by up to 99.99 ps
   Row timing: passed at SS and FF
     core_clk registers   16,657 of  17,189  96.9%
   PASS  all 1502 clock cells within 1.6%, worst 1.18% (8.3 mV) at clkbuf_1_0__f_core_clk
   PASS  all 1502 clock cells within 1.6%, worst 1.24% (8.7 mV) at clkbuf_1_0__f_core_clk
   total           230132       149.2           186.5      100.0

Its slack and IR items, from the run's report:

.. code-block:: text

   setup/func/SS pass 0.018824 ns (at least 0), g_lane[1].u_lane.u_back.u_correlation.g_mac[0].u_mac.start_high$_DFF_P_/QN to g_lane[1].u_lane...
   hold/func/FF pass 0.00674 ns (at least 0), g_lane[1].u_lane.u_back.u_correlation.g_mac[3].u_mac.start_low$_DFF_P_/QN to g_lane[1].u_lane...
   drop/VDD pass 1.0271 % (at most 2.4), 7.19 mV at u_tables.u_factor.u_macro (168.2, 12.96)
   drop/VSS pass 0.94371 % (at most 2.4), 6.61 mV at g_lane[2].u_lane.u_front.u_staging.u_sram.u_macro (339.38, 124.896)

``signoff run signoff/path_stepper.toml --release -j 8`` on the same build,
with the record committed (48cab89), in 77 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4632 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS path_stepper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Four lanes, layout J5
---------------------

``make synth layout views LEVEL=path_stepper_lanes4`` in the clean clone
(final DEF c4f92668...), then the rest of ``make signoff``'s recipe with
``--record`` on 4 sign-off jobs; it exited 0:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1572 s
   PASS  power        5 of 5 items passed, 4021 s
   PASS  clocks       22 of 22 items passed, 4886 s
   PASS  ir           2 of 2 items passed, 5130 s
   PASS  drc          3 of 3 items passed, 7535 s
   PASS  mutants      2 of 2 items passed, 7739 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS path_stepper_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir at swapped polarity: pass
     drop/VDD pass 1.0587 % (at most 2.4), 7.41 mV at u_tables.u_factor.u_macro (235.97, 12.96)
     drop/VSS pass 1.0506 % (at most 2.4), 7.35 mV at g_lane[3].u_lane.u_front.u_staging.u_sram.u_macro (389.384, 135.696)
   Floorplan check: 15 passed, 0 failed
   Reset simulation passed in 2 s
   SCAN SHIFT PASS (17 s)
   PASS  slvt_share   15.34% SLVT (17765 of 115798 cells), limit 28%
   PASS  skew               45.0 ps over 22270 sinks (291.9 to 336.9), limit 60 ps
   PASS  skew               43.8 ps over 22270 sinks (178.1 to 221.9), limit 60 ps
   Allowed difference of the two fabric_clk pin arrivals: the east copy's pin may lead the west copy's by up to 123.08 ps and lag it by up to 110.85 ps
   Row timing: passed at SS and FF
     core_clk registers   21,695 of  22,254  97.5%
   PASS  all 1183 clock cells within 1.6%, worst 1.21% (8.4 mV) at clkbuf_2_3__f__026184_
   PASS  all 1183 clock cells within 1.6%, worst 1.25% (8.7 mV) at clkbuf_leaf_3__026082_
   total           287440       186.9           233.7      100.0

Its slack and IR items, from the run's report:

.. code-block:: text

   setup/func/SS pass 0.013375 ns (at least 0), normals_data[104] to u_input.main_data[104]$_DFFE_PP_/D
   hold/func/FF pass 0.005831 ns (at least 0), g_lane[3].u_lane.u_back.u_correlation.g_mac[2].u_mac.increment[5]$_DFF_P_/QN to g_la...
   drop/VDD pass 0.98129 % (at most 2.4), 6.87 mV at g_lane[3].u_lane.u_front.u_staging.u_sram.u_macro (389.384, 136.08)
   drop/VSS pass 1.0011 % (at most 2.4), 7.01 mV at g_lane[0].u_lane.u_front.u_staging.u_sram.u_macro (10.52, 135.696)

``signoff run signoff/path_stepper_lanes4.toml --release -j 8`` on the same
build, with the record committed (9439ba7), in 98 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1098 s
   PASS  power        5 of 5 items passed, 5142 s
   PASS  mutants      2 of 2 items passed, 5671 s
   PASS  ir           2 of 2 items passed, 5831 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS path_stepper_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both four-lane runs listed five mutant survivors, the three-lane runs four.
Survivors 3, 24, 95 and 99 at four lanes are the four of runs/mutants.rst
under the draw's numbers; survivor 9 (a lane's last-point flag stuck at 1)
is new, and runs/mutants.rst gives why the locked bench can't see it and the
unit bench that kills it.
