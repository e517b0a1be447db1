Release 1.4
===========

Release 1.4 mends the register port, which could perform a transfer a
second time after a core reset, and states the outcome in the interface
description. Ports, registers, limits, outlines and the flow are those of
release 1.3, and the locked testbench is unchanged.

Changes
-------

- RTL (rtl/ps_reg_port.sv, 483dac1): the register port raises its request
  to the core domain only in PORT_SENT. It was also high in PORT_ACK, so a
  core reset with reg_req still held after reg_ack, or one that cut a
  transfer after the core had performed it, had the core perform it again
  after the reset. A request raised before the register domain has seen a
  core reset now ends as a cut transfer: it is acknowledged after the reset
  with rdata 0 and not performed.
- The SRAM wrappers' comment on the enable pin now says that scan shift can
  write the array. The behaviour is unchanged.
- The interface description gives two more rows of transfers cut by a reset,
  and the plan and the interface description state the cases of resets,
  registers and tables that were left open (d28fa4d).
- ``make reg-port-sim`` runs the register port unit bench
  (tb/unit/reg_port), which sweeps a 60 ns core reset across every reg_clk
  cycle of a write and of a start, with reg_req dropped at reg_ack and held
  for 16 cycles after it. ``make sim`` runs it after the bench runs, CI runs
  it at both levels, and ``make reg-port-sim-fails`` shows it failing on the
  old request condition (152 of 384 cases). runs/register_port.rst has the
  cases and the results.

Views
-----

The views are written by the same ``make views`` as before. Both levels
were laid out again from synthesis (layouts H7 and J6), so the timing views
and the SPEF carry the new layouts' figures. The pins are placed by the same
script, and the LEF of each level shows the prices pins from x = 127.008 um
(three lanes) and 194.784 um (four lanes) on the south edge. The synthesized
netlists are f48754c1... (three lanes) and cc26b926...
(four lanes) by sha256.

Sign-off
--------

- Three lanes, layout H7: ``make signoff SIGNOFF_ARGS=--record`` in a clean
  clone of 483dac1 ended SIGNOFF PASS (28 passed) in 59 minutes with every
  own check passing. Setup +17.2 ps at SS, hold +6.3 ps at FF, port skew
  18.1 ps, IR 1.01% / 0.95% at home and 0.97% / 1.00% swapped, worst clock
  cell 1.18% of 827, core skew 49.0 / 43.6 ps, SLVT 14.51%, 88,408 placed
  cells, 146.7 mW. Its record is in runs/signoff.csv (686ef6b).
  ``signoff run --release -j 8`` on the same build with the record
  committed (41017ae) ended SIGNOFF PASS, 29 passed, the record's 20
  figures matched, in 40 minutes.
- Four lanes, layout J6: in a clean clone of 483dac1, ``make synth layout
  views LEVEL=path_stepper_lanes4`` and then the rest of ``make signoff``'s
  recipe with ``SIGNOFF_ARGS=--record``. It ended SIGNOFF PASS (28 passed)
  with every own check passing. Setup +8.0 ps at SS, hold +5.3 ps at FF,
  port skew 11.2 ps, IR 0.96% / 1.01% at home and 1.05% / 1.03% swapped,
  worst clock cell 1.27% of 1,122, core skew 43.6 / 41.3 ps, SLVT 15.55%,
  115,459 placed cells, 187.3 mW, row timing lead 114.7 ps and lag
  119.2 ps, scan shift through all 32 chains. Its record is in
  runs/signoff.csv (41017ae). ``signoff run --release -j 8`` on the same
  build with the record committed (41017ae) ended SIGNOFF PASS, 29 passed,
  the record's 20 figures matched, in 44 minutes.

Both layouts were built again in a clean checkout of 54fe758 by ``make
synth layout views`` at each level, and gave the same netlists and final
DEFs by sha256 (d3415c56... and 2a4404c5...). ``make ordinary-power`` on
them, which runs sign-off's power check on the bench's random run, gave
63.9 mW at three lanes (clock network 11.7 mW; H6 66.4 mW) and 83.2 mW at
four (clock network 16.5 mW; J5 83.0 mW), against release 1.2's 70.6 and
92.9 mW.

runs/register_port.rst compares H7 and J6 with H6 and J5 and holds excerpts
of the runs. CI (``.ci/run`` in a clean clone of 41017ae, which holds both
records and the new bench, with an empty HOME) passed 39 of 39 steps in 32
minutes, beside the three-lane ``--release`` run. CI in a clean clone of
54fe758, with an empty HOME and beside the rebuild's synthesis runs, passed
39 of 39 steps in 28 minutes.

Not checked
-----------

- ``make equiv-release`` was not run. It compares the netlist with release
  1.2's RTL, whose register port also raises its request in PORT_ACK, so
  since 483dac1 the two differ there by design and the check can't pass as
  it stands. No formal comparison with an earlier release's RTL was made
  for release 1.4.
- Everything listed as not checked in release 1.3's notes.

Known weaknesses
----------------

- The register port bench requires that a request raised as a core reset
  begins is not performed, which is what the port does. The interface
  description leaves open whether such a cut transfer took effect, so the
  bench is stricter there than the description.
- If the host drops reg_req before reg_ack and raises it again before the
  port has returned to idle, the port reuses the abandoned transfer's bus.
  The four-phase protocol allows a host to drop reg_req early only around
  a register reset, so no rule of the description is broken, and no test
  covers it.
- Carried from 1.3: the three-lane virus power moves by 3% to 5% with the
  netlist and the timing repair's choices (H5 153.8 mW, H6 149.2 mW, H7
  146.7 mW, against release 1.2's 152.8 mW); the input registers clock late against the
  reference register at FF; ``make equiv-release`` gives no answer; the
  locked bench compares prices with ``!=``; sign-off's mutant check runs no
  unit bench, so it lists the four-lane survivor 9 whenever it draws it.
