Release 1.2 runs
================

Both levels were signed off from clean clones in folders beside the
project's, so that the lock check compared the limits too. Synthesis gave
the netlists of release 1.1 at both levels (three lanes b6d6b79d...,
four lanes 8bd16c34..., by sha256).

Four-lane derivative
--------------------

``make signoff LEVEL=path_stepper_lanes4 SIGNOFF_ARGS=--record`` in a
clean clone of commit e5530b2 rebuilt synthesis, layout G2 (the same final
DEF as G2 in the project's build folder, d00fd84e...) and the views, ran
the whole sign-off on 4 jobs, sign-off's IR check at the swapped polarity
and every own and IR check, and exited 0 after 105 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 804 s
   PASS  clocks       22 of 22 items passed, 2504 s
   PASS  ir           2 of 2 items passed, 2548 s
   PASS  drc          3 of 3 items passed, 4352 s
   PASS  mutants      2 of 2 items passed, 4489 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS path_stepper_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir at swapped polarity: pass
     drop/VDD pass 1.1459 % (at most 2.4), 8.02 mV at u_tables.u_factor.u_macro (227.708, 12.96)
     drop/VSS pass 1.0926 % (at most 2.4), 7.65 mV at g_lane[3].u_lane.u_front.u_staging.u_sram.u_macro (389.384, 135.696)
   Floorplan check: 15 passed, 0 failed
   Reset simulation passed in 0 s
   SCAN SHIFT PASS (7 s)
   PASS  slvt_share   19.54% SLVT (23525 of 120373 cells), limit 28%
   PASS  skew               29.7 ps over 22270 sinks (278.2 to 308.0), limit 60 ps
   PASS  skew               31.8 ps over 22270 sinks (166.3 to 198.1), limit 60 ps
   Allowed difference of the two fabric_clk pin arrivals: the east copy's pin may lead the west copy's by up to 118.31 ps and lag it by up to 107.19 ps
   Row timing: passed at SS and FF
   PASS  all 959 clock cells within 1.6%, worst 1.27% (8.9 mV) at clkbuf_leaf_19__026082_
   PASS  all 959 clock cells within 1.6%, worst 1.28% (9.0 mV) at clkbuf_leaf_23__026131_
   total           293675       198.6           248.3      100.0

Figures: setup +23.8 ps at SS, hold +5.8 ps at FF, core_clk port register
skew 11.5 ps (limit 37.0), fabric_clk 3.4 ps, power 198.6 mW, IR at home
VDD 1.02% and VSS 1.10%. ``make views-check LEVEL=path_stepper_lanes4`` in
that clone passed 23 of 23, and its LEF puts fabric_clk on M5 at
x = 180.000 to 180.024 um, y = 149.6 to 150 um, the north edge.

The record that the run wrote differs from release 1.1's in five figures
(cell area, hold and setup slack, power, wire length); it is in
runs/signoff.csv.

The hold ECO stage (12_eco) came later, at commit bc1bc71. On the
four-lane layout it finds +5.9 ps at FF alone, changes nothing, and the
final DEF stays d00fd84e... (layout G3 in the project's build folder), so
this run stands for that commit too.

Three-lane block, first run
---------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of e5530b2 built
layout F2 and failed sign-off on hold at FF, although the flow had read
+5.9 ps:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 354 s
           fail hold/func/FF: -0.002296 ns (at least 0), normals_data[41] to u_input.main_data[41]$_DFFE_PP_/D; 10 of 38407 endpoints miss, by 0.007611 ns in all
           fail hold/shift/FF: -0.002296 ns (at least 0), normals_data[41] to u_input.main_data[41]$_DFFE_PP_/D; 10 of 38439 endpoints miss, by 0.007611 ns in all
   SIGNOFF FAIL path_stepper (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, setup included (+18.4 ps at SS). The ten misses
are input paths from normals_data into the input registers, whose clock
arrives about 39 ps after the register mean at FF. The port budgets count
from the register nearest the mean; the flow, with both corners loaded,
took a reference that suits both corners, and sign-off, one corner a
session, the one nearest the FF mean, 8 ps later at FF. Timed at FF alone
with the constraints read after extraction, the flow sees the same misses
(-3.2 ps at main_data[41]). The run was stopped after sign-off, in its
swapped IR step. The hold ECO stage answers it (commit bc1bc71).

Three-lane block
----------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit bc1bc71,
with the hold ECO stage, rebuilt synthesis (the same netlist), layout F3
(the same final DEF as F3 in the project's build folder, 75d3b431...) and
the views, ran the whole sign-off on 8 jobs, sign-off's IR check at the
swapped polarity and every own and IR check, and exited 0 after 60
minutes:

.. code-block:: text

   Worst hold at the fast corner alone: -3.2 ps (margin 5.0 ps)
   Hold ECO added 1409 cells
   Worst hold at the fast corner alone after the ECO: 7.6 ps
   PASS  slack        36 of 36 items passed, 394 s
   SIGNOFF PASS path_stepper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir at swapped polarity: pass
     drop/VDD pass 0.96914 % (at most 2.4), 6.78 mV at g_lane[0].u_lane.u_front.u_staging.u_sram.u_macro (10.52, 125.28)
     drop/VSS pass 1.0049 % (at most 2.4), 7.03 mV at u_tables.u_factor.u_macro (159.938, 12.576)
   Floorplan check: 15 passed, 0 failed
   Reset simulation passed in 0 s
   SCAN SHIFT PASS (7 s)
   PASS  slvt_share   12.77% SLVT (12277 of 96131 cells), limit 28%
   PASS  skew               52.0 ps over 17202 sinks (264.4 to 316.4), limit 60 ps
   PASS  skew               51.1 ps over 17202 sinks (161.6 to 212.6), limit 60 ps
   Allowed difference of the two fabric_clk pin arrivals: the east copy's pin may lead the west copy's by up to 166.40 ps and lag it by up to 102.91 ps
   Row timing: passed at SS and FF
   PASS  all 626 clock cells within 1.6%, worst 1.17% (8.2 mV) at clkbuf_leaf_0_core_clk
   PASS  all 626 clock cells within 1.6%, worst 1.20% (8.4 mV) at clkbuf_leaf_10__020441_
   total           237279       152.8           191.1      100.0

Figures: setup +18.4 ps at SS, hold +7.5 ps at FF, core_clk port register
skew 16.8 ps (limit 37.0), fabric_clk 2.4 ps, power 152.8 mW, IR at home
VDD 1.01% and VSS 0.97%. ``make views-check`` in that clone passed 23 of
23. The core skew, 52.0 ps at SS against release 1.1's 49.1 ps, stays
under its 60 ps limit. The record changes in cell area, slack, power and
wire length; it is in runs/signoff.csv.

Release runs
------------

With each record committed, the release bars ran in the same clones:

- Four lanes: ``signoff run signoff/path_stepper_lanes4.toml --release -j
  4`` at 9d3d1ab, 84 minutes.
- Three lanes: ``signoff run signoff/path_stepper.toml --release -j 8`` at
  59db73f, 40 minutes.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS path_stepper_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS path_stepper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
