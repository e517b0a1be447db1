Register port mend
==================

A core reset could make the core perform a register transfer a second time.
The register port held its request to the core domain high in PORT_ACK as
well as in PORT_SENT. The core reset clears the request synchronizer,
ack_to_reg and core_busy, so nothing in the core domain remembered that the
transfer had been performed, and when the core left reset it saw the request
with no acknowledge and performed the frozen bus again. This happened in two
ways:

- The host still held reg_req after reg_ack when the reset came. PORT_ACK
  does not look at the core's reset and kept the request high until reg_req
  fell.
- The reset came after the core had performed the transfer but before the
  register domain saw its acknowledge. PORT_SENT moved to PORT_CUT, and the
  move to PORT_ACK after the reset raised the request again.

A repeated write met a register that the reset had cleared (X0[1] read back
0xCAFE000B instead of 0), and a repeated start met the cleared group count and
set STATUS[12]. Commit 483dac1 raises the request in PORT_SENT alone. A
request raised before the register domain has seen a core reset now ends as a
cut transfer, answered after the reset with rdata 0 and not performed.

Unit bench
----------

tb/unit/reg_port drives ps_reg_port and ps_regs, each reset through its
synchronizer as at the top, and sweeps a 60 ns core reset across a write of
X0[1] (sweep A) and across a start with GROUPS = 1 (sweep B). The reset falls
0 to 15 reg_clk cycles after reg_req rises with reg_req dropped at reg_ack
(drop), and 0 to 31 cycles after with reg_req held for 16 cycles after reg_ack
(hold), at four phases within each cycle. A transfer takes 8 and 24 reg_clk
cycles in these modes without a reset, so the sweeps run past its end. After
each case X0[1], GROUPS and STATUS must read 0.

``make reg-port-sim`` at commit 64c089d, and ``make reg-port-sim-fails``,
which runs the same bench on the port with the old request condition (the
one line that 483dac1 changed), gave the same counts at three and four
lanes:

.. list-table::
   :header-rows: 1

   * - Sweep, mode
     - Cases
     - Failed, port before 483dac1
     - Failed, port of 483dac1
   * - A, drop
     - 64
     - 10 (X0[1] = 0xCAFE000B)
     - 0
   * - A, hold
     - 128
     - 66 (X0[1] = 0xCAFE000B)
     - 0
   * - B, drop
     - 64
     - 10 (STATUS[12] set)
     - 0
   * - B, hold
     - 128
     - 66 (STATUS[12] set)
     - 0

.. code-block:: text

   [313438.71 ns] 384 of 384 cases run, 152 failures
   UNIT FAIL
   The register port bench failed on the bad port, as it must

In 7 of the 10 failed drop cases of each sweep (reset 0 to 2 cycles after the
request) the old port performed the transfer once, after the reset, rather
than twice: the request rose just as the reset fell and reached the core only
after it. In the hold mode 59 of the 66 were double performs. The bench
requires the mended outcome, not performed, for such a request, where the
interface description leaves open whether a cut transfer took effect.

Layouts H7 and J6
-----------------

The RTL change reaches both levels, so each was built again from synthesis
by the unchanged flow in a clean clone of 483dac1: layout H7 at three lanes
by ``make signoff SIGNOFF_ARGS=--record`` and layout J6 at four lanes by
``make synth layout views LEVEL=path_stepper_lanes4`` and then the rest of
``make signoff``'s recipe with ``--record``. Synthesis gave 74,486 cells at
three lanes (75,087 on H6) and 97,259 at four (97,762 on J5), so
placement, the tree and the repair all differ from release 1.3's layouts.
Neither layout needed the hold ECO stage (worst hold at FF alone 6.4 and
6.5 ps after routing, margin 5 ps), and detailed routing left no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - H6
     - H7
     - J5
     - J6
   * - Setup at SS, hold at FF (sign-off)
     - +18.8 / +6.7 ps
     - +17.2 / +6.3 ps
     - +13.4 / +5.8 ps
     - +8.0 / +5.3 ps
   * - Port register skew, core_clk, SS
     - 16.7 ps
     - 18.1 ps
     - 19.0 ps
     - 11.2 ps
   * - Placed cells, SLVT share
     - 90,260, 16.33%
     - 88,408, 14.51%
     - 115,798, 15.34%
     - 115,459, 15.55%
   * - Power virus at TT
     - 149.2 mW
     - 146.7 mW
     - 186.9 mW
     - 187.3 mW
   * - IR drop VDD / VSS, home
     - 1.03% / 0.94%
     - 1.01% / 0.95%
     - 0.98% / 1.00%
     - 0.96% / 1.01%
   * - IR drop VDD / VSS, swapped
     - 0.94% / 1.02%
     - 0.97% / 1.00%
     - 1.06% / 1.05%
     - 1.05% / 1.03%
   * - Worst clock cell supply loss, home / swapped
     - 1.18% / 1.24% of 1,502
     - 1.15% / 1.18% of 827
     - 1.21% / 1.25% of 1,183
     - 1.20% / 1.27% of 1,122
   * - Core skew, SS / FF
     - 47.8 / 45.1 ps
     - 49.0 / 43.6 ps
     - 45.0 / 43.8 ps
     - 43.6 / 41.3 ps
   * - Row timing, lead / lag allowed
     - 174.7 / 100.0 ps
     - 167.0 / 98.4 ps
     - 123.1 / 110.9 ps
     - 114.7 / 119.2 ps
   * - Global route edges in the router's reserve
     - 169
     - 300
     - 542
     - 843
   * - Clock tree power, power split
     - 16.2 mW
     - 13.1 mW
     - 18.6 mW
     - 18.3 mW
   * - Random-run power at TT, of which clock network
     - 66.4 mW, 14.4 mW
     - 63.9 mW, 11.7 mW
     - 83.0 mW, 16.6 mW
     - 83.2 mW, 16.5 mW

H7's tree builder made 689 buffers on core_clk's root net, and the
clock-buffer check traced 827 core clock cells against H6's 1,502. The
clock tree's power fell by 3.1 mW and the power virus by 2.5 mW. The flow,
the constraints and the synthesis script are those of 6d10fd1, so the
difference comes from the new netlist and its placement. The cause of the
smaller tree was not traced further. The bench's register transfers
are now two reg_clk cycles shorter, so the table loads end earlier and the
power virus window moved from 91,789 to 73,710 ns at three lanes
(73,711 ns at four).

Sign-off runs
-------------

Three lanes, layout H7 (final DEF d3415c56...), ``make signoff
SIGNOFF_ARGS=--record`` in the clean clone on 8 sign-off jobs; it exited 0
after 59 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 330 s
   PASS  power        5 of 5 items passed, 1334 s
   PASS  clocks       22 of 22 items passed, 1572 s
   PASS  ir           2 of 2 items passed, 1641 s
   PASS  drc          3 of 3 items passed, 1787 s
   PASS  mutants      2 of 2 items passed, 1841 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS path_stepper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir at swapped polarity: pass
     drop/VDD pass 0.97114 % (at most 2.4), 6.8 mV at g_lane[0].u_lane.u_front.u_staging.u_sram.u_macro (10.52, 125.28)
     drop/VSS pass 1.003 % (at most 2.4), 7.02 mV at u_tables.u_factor.u_macro (168.2, 12.576)
   Floorplan check: 15 passed, 0 failed
   Reset simulation passed in 0 s
   SCAN SHIFT PASS (6 s)
   PASS  slvt_share   14.51% SLVT (12831 of 88408 cells), limit 28%
   PASS  skew               49.0 ps over 17202 sinks (239.6 to 288.6), limit 60 ps
   PASS  skew               43.6 ps over 17202 sinks (152.3 to 195.9), limit 60 ps
   Allowed difference of the two fabric_clk pin arrivals: the east copy's pin may lead the west copy's by up to 167.01 ps and lag it by up to 98.39 ps
   Row timing: passed at SS and FF
     core_clk registers   16,657 of  17,189  96.9%
   PASS  all 827 clock cells within 1.6%, worst 1.15% (8.0 mV) at clkbuf_leaf_3_core_clk
   PASS  all 827 clock cells within 1.6%, worst 1.18% (8.3 mV) at clkbuf_leaf_18__020520_
   total           227810       146.7           183.4      100.0

Its slack and IR items, from the run's report:

.. code-block:: text

   setup/func/SS pass 0.017202 ns (at least 0), g_lane[0].u_lane.u_back.u_correlation.g_mac[2].u_mac.start_high$_DFF_P_/QN to g_lane[0]...
   hold/func/FF pass 0.006315 ns (at least 0), g_lane[2].u_lane.u_front.u_bridge.drift_q[1][32]$_DFF_P_/QN to g_lane[2]...
   drop/VDD pass 1.0144 % (at most 2.4), 7.1 mV at u_tables.u_factor.u_macro (168.2, 12.96)
   drop/VSS pass 0.94657 % (at most 2.4), 6.63 mV at g_lane[2].u_lane.u_front.u_staging.u_sram.u_macro (339.38, 124.896)

``signoff run signoff/path_stepper.toml --release -j 8`` on the same build,
with both records committed (41017ae), in 40 minutes, beside a CI run of the
same commit:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 598 s
   PASS  power        5 of 5 items passed, 2121 s
   PASS  mutants      2 of 2 items passed, 2350 s
   PASS  ir           2 of 2 items passed, 2405 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS path_stepper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Four lanes, layout J6 (final DEF 2a4404c5...), ``make synth layout views
LEVEL=path_stepper_lanes4`` in the clean clone, then the rest of ``make
signoff``'s recipe with ``--record`` on 4 sign-off jobs; it exited 0 after
115 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1539 s
   PASS  power        5 of 5 items passed, 2235 s
   PASS  ir           2 of 2 items passed, 3764 s
   PASS  clocks       22 of 22 items passed, 3864 s
   PASS  drc          3 of 3 items passed, 4892 s
   PASS  mutants      2 of 2 items passed, 5054 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS path_stepper_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir at swapped polarity: pass
     drop/VDD pass 1.048 % (at most 2.4), 7.34 mV at u_tables.u_factor.u_macro (235.97, 12.96)
     drop/VSS pass 1.033 % (at most 2.4), 7.23 mV at g_lane[3].u_lane.u_front.u_staging.u_sram.u_macro (389.384, 135.696)
   Floorplan check: 15 passed, 0 failed
   Reset simulation passed in 0 s
   SCAN SHIFT PASS (10 s)
   PASS  slvt_share   15.55% SLVT (17955 of 115459 cells), limit 28%
   PASS  skew               43.6 ps over 22270 sinks (284.2 to 327.8), limit 60 ps
   PASS  skew               41.3 ps over 22270 sinks (175.0 to 216.3), limit 60 ps
   Allowed difference of the two fabric_clk pin arrivals: the east copy's pin may lead the west copy's by up to 114.68 ps and lag it by up to 119.22 ps
   Row timing: passed at SS and FF
     core_clk registers   21,695 of  22,254  97.5%
   PASS  all 1122 clock cells within 1.6%, worst 1.20% (8.4 mV) at clkbuf_leaf_13__026184_
   PASS  all 1122 clock cells within 1.6%, worst 1.27% (8.9 mV) at clkbuf_leaf_5_core_clk
   total           287329       187.3           234.1      100.0

Its slack and IR items, from the run's report:

.. code-block:: text

   setup/func/SS pass 0.007992 ns (at least 0), g_lane[0].u_lane.u_back.u_correlation.factor[10]$_DFF_P_/QN to g_lane[0]...
   hold/func/FF pass 0.005275 ns (at least 0), g_lane[1].u_lane.u_front.u_bridge.left_delayed[13]$_DFF_P_/QN to g_lane[0]...
   drop/VDD pass 0.96457 % (at most 2.4), 6.75 mV at g_lane[3].u_lane.u_front.u_staging.u_sram.u_macro (389.384, 136.08)
   drop/VSS pass 1.0124 % (at most 2.4), 7.09 mV at g_lane[0].u_lane.u_front.u_staging.u_sram.u_macro (10.52, 135.696)

J6's worst setup path (+8.0 ps) runs inside lane 0's correlation, from a
factor register to a multiplier's product register. J5's was a normals_data
input path at +13.4 ps.

``signoff run signoff/path_stepper_lanes4.toml --release -j 8`` on the same
build, with both records committed (41017ae), in 44 minutes, after the
three-lane release run had ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 476 s
   PASS  power        5 of 5 items passed, 1618 s
   PASS  ir           2 of 2 items passed, 2172 s
   PASS  mutants      2 of 2 items passed, 2632 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS path_stepper_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's mutant check at three lanes caught 28 of 30 (1 set aside) and 18
of 20 in the control draw, and listed survivors 3, 23, 94 and 101: the four
of runs/mutants.rst, with 3 and 23 (22 there) one line lower in the SRAM
wrappers, whose comment on the enable pin is now two lines.
At four lanes it caught 27 of 30 (1 set aside) and 18 of 20, and listed
survivors 3, 9, 24, 95 and 99, the same five as on J5. Survivor 9, a lane's
last-point flag stuck at 1, is the one that the front-end unit bench kills
in ``make gate-mutants``.

The four-lane record run was started by a script that waited for the
three-lane run's log to end, and a recipe line in that log matched its test
early. It began about 3 minutes before the three-lane sign-off run ended and
ran beside that run's swapped-polarity IR check and own checks for the 22
minutes after. No check failed or ran short of memory.

Rebuild and random-run power
----------------------------

In a clean checkout of 54fe758, ``make synth layout views`` at each level
(the router on 8 threads) gave the same synthesized netlists (f48754c1...,
cc26b926...) and the same final DEFs (d3415c56..., 2a4404c5...) by sha256
as the record runs. ``make ordinary-power`` then ran sign-off's power check
on the bench's random run (seed 1), on 8 sign-off jobs at three lanes and 4
at four, side by side:

.. code-block:: text

   PASS  power        5 of 5 items passed, 623 s
   power_mw                 63.89729146349161
   clock_power_mw           11.667374209515913
   workload_ns              74405.363

   PASS  power        5 of 5 items passed, 805 s
   power_mw                 83.22086524884467
   clock_power_mw           16.479011210201122
   workload_ns              74445.323

The random-run power is measured, not judged: it has no limit. J6's is
0.25 mW above J5's and 9.7 mW below release 1.2's G2.

Not run
-------

- ``make equiv-release``. It compares the netlist with release 1.2's RTL,
  whose register port raises its request in PORT_ACK as well, so since
  483dac1 the two differ there by design.
