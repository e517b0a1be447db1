Release 1.3
===========

Release 1.3 puts clock gates in front of the registers that release 1.2
still held with multiplexers on the free core_clk: each price word and the
path and step tags of every lane's output buffer, every lane's staging
holder, and the output merge's output and skid beats. It changes no
function, cycle, port or limit, and the locked testbench and its vectors are
those of release 1.2. At three lanes 90.8% of the registers now sit behind a
gate (73.2% before), and at four lanes 92.7% (75.1%).

Changes
-------

- RTL (rtl/ps_out_buffer.sv, rtl/ps_staging.sv, rtl/ps_output.sv): 24 word
  gates and one tag gate a lane, one holder gate a lane, and one gate each
  for the merge's output and skid beats, all on core_clk with scan_en on
  the test pin. The tags' enable is the pop OR NOT run OR the core reset.
  The price words are separate registers, not an array, so that sign-off's
  RTL check does not read them as a memory.
- The input registers, the through bus, the synchronizers, the counters,
  the register port and every group under 8 bits stay on the free clock.
  ``make clock-gating`` lists each with its reason from
  scripts/clock_gating_reasons.txt and fails on an ungated group of 8 bits
  or more with a load enable and no reason (``clock-gating-fails`` shows it
  rejecting tests/cases/ungated_enable.v). Both run in CI and in ``make
  signoff``.
- Synthesis charges each gate's clock pin with a 70 ps lead, and each
  layout stage reports the gates' enable slack at SS.
- Port budgets in the flow (constraints/path_stepper_func.sdc,
  flow/common.tcl): the flow counts them from the slow corner's reference
  register and moves the hold side to the fast corner's register, as
  sign-off does in its one-corner sessions. The clock-tree and global-route
  stages tighten the port hold budgets by 6 ps for what routing takes.
  Without the flow the constraints read as before.
- The ECO stage pads only the ends that miss the hold margin, through an
  option of the router's own in tools/pnr_hooks.tcl.
- Pins (flow/pins.tcl): the prices pins are centered in the gap between the
  south tables, 6.0 um clear of each. They began under the drift table's
  corner, where global routing left an edge short of tracks on layout H1.
- ``make core-skew-stage`` judges core skew on the clock-tree and
  global-route stages with wires estimated from placement.
- ``make gate-mutants`` breaks each new enable in a copy of the RTL and
  runs the locked bench and two new unit benches (tb/unit/out_buffer,
  tb/unit/output) on it, in CI at both levels.
- ``make ordinary-power`` measures power on the bench's random run with
  sign-off's power check, for comparison with the power-virus figure.
- ``make equiv-release`` compares the netlist with release 1.2's RTL with
  the gates taken as enables (outside CI).

Views
-----

``make views`` and ``make views LEVEL=path_stepper_lanes4`` write the same
set of views as before. The LEF of each level shows the prices pins from
x = 127.00 um (three lanes) and 194.79 um (four lanes) on the south edge,
8.2 um east of release 1.2's. Ports, their budgets and the scan chains are
unchanged. The synthesized netlists are 40219d4e... (three lanes) and
afd2825d... (four lanes) by sha256.

Sign-off
--------

- Three lanes, layout H5: ``make signoff SIGNOFF_ARGS=--record`` in a clean
  clone of b64e332 ended SIGNOFF PASS (28 passed) with every own check
  passing: sign-off's IR check at the swapped polarity, the clock-buffer
  check and drop maps at both polarities, core skew, SLVT share, scan
  shift through all 32 chains, the floorplan check, the reset simulation,
  the power split, the row timing and the gating report. Setup +18.9 ps at
  SS, hold +5.7 ps at FF, port skew 20.4 ps, IR 1.03% / 0.95% at home and
  0.95% / 1.02% swapped, worst clock cell 1.23% of 1,502, core skew 48.0 /
  44.9 ps, SLVT 19.14%, 90,546 placed cells, 153.8 mW. Its record is in
  runs/signoff.csv.
- Four lanes, layout J4: ``make signoff LEVEL=path_stepper_lanes4
  SIGNOFF_ARGS=--record`` in a clean clone of 390e0fa failed sign-off's
  setup check at SS by 3.5 ps on 13 paths from normals_data into the input
  registers (hold +6.6 ps at FF). Every other check that printed passed:
  lock, size, design, bench, coverage, crossings, equivalence, rtl, grid,
  lvs, electrical, parasitics, corners, exceptions, constrained, clocks,
  sdc, power, macros, IR at home (0.98% / 1.00%) and routing. The session
  ended before the rest of the run and the own checks. The record stays
  release 1.2's, and the derivative is not signed off at 1.3.

The ``--release`` run on the three-lane record was not made: the two whole
sign-off runs, one at a time, took the session's time.

runs/clock_gating.rst holds the before-and-after table of both levels and
the layout runs that led to H5 and J4. CI (``.ci/run`` in a clean clone
with an empty HOME) passed 36 of 36 steps in 46 minutes at 0ba2e99, beside the four-lane sign-off run.

Not checked
-----------

- The equivalence of the new netlists with release 1.2's RTL: ``make
  equiv-release`` ended without an answer after 1,800 s at three lanes, so
  the locked bench and the gate mutants stand alone for it.
- The random-run power is measured, not judged; it has no limit.
- The clock-cell supply loss before routing: the static estimate needs the
  new netlist's instance powers, so sign-off's IR check on the routed
  layouts gave it.
- Everything listed as not checked in release 1.2's notes.

Known weaknesses
----------------

- The three-lane power-virus power rose by 0.94 mW (0.6%) against release
  1.2, where the plan expected a fall. The gated words and holders saved
  3.2 mW and the merge saved nothing on the virus, while the clock tree's
  buffers rose by 0.4 mW and the rest of the logic by 3.6 mW with 5,200
  fewer cells, as its SLVT share rose from 12.77% to 19.14%. The cause in
  the timing repair was not traced, and one layout was signed off.
- The four-lane layout J4 fails setup by 3.5 ps at SS on normals_data
  input paths that hold repair padded with up to six buffers, after the 6 ps
  hold allowance before routing; it is not signed off.
- The core_clk register mean rose to 293.3 ps at SS at three lanes (about
  312 ps at four, at the tree stage), further above the plan's aim of about 250 ps, since the new
  gates put one level in front of most registers.
- The locked bench compares prices with ``!=``, so a beat of unknown bits
  passes it: a word or skid gate stuck closed is caught only by the new
  unit benches.
- The register-port copies and two register words in ``ps_regs`` (124
  bits) keep their multiplexers and are listed as candidates for gates.
- The tags' reset term in their gate enable is equivalent in effect and no
  test can tell it from its absence.
- Carried from 1.2: the row timing's double derate, lane output buffers
  and log-exp units of lanes 0 and 3 outside their slices, sampled DRC, no
  antenna rules and typical-only SRAM views.
