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
  stages tighten the port hold budgets by 6 ps for what routing takes, and
  the port setup budgets by 10 ps (6d10fd1), which the hold repair leaves
  alone: on layout J4 it had padded the four-lane normals_data paths until
  sign-off read them at -3.5 ps. Without the flow the constraints read as
  before.
- The ECO stage pads only the ends that miss the hold margin, through an
  option of the router's own in tools/pnr_hooks.tcl.
- Pins (flow/pins.tcl): the prices pins are centered in the gap between the
  south tables, 6.0 um clear of each. They began under the drift table's
  corner, where global routing left an edge short of tracks on layout H1.
- ``make core-skew-stage`` judges core skew on the clock-tree and
  global-route stages with wires estimated from placement.
- ``make gate-mutants`` breaks each new enable in a copy of the RTL and
  runs the locked bench and two new unit benches (tb/unit/out_buffer,
  tb/unit/output) on it, in CI at both levels. It also runs survivor 9 of
  sign-off's mutant check at four lanes (a lane's last-point flag stuck at
  1), which the locked bench can't see, against the front-end unit bench
  (tb/unit/front), now run at the level's lane count and with each lane fed
  last in turn; that bench kills it at both levels (runs/mutants.rst).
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

- Three lanes, layout H6: ``make signoff SIGNOFF_ARGS=--record`` in a clean
  clone of 6d10fd1 ended SIGNOFF PASS (28 passed) with every own check
  passing: sign-off's IR check at the swapped polarity, the clock-buffer
  check and drop maps at both polarities, core skew, SLVT share, scan
  shift through all 32 chains, the floorplan check, the reset simulation,
  the power split, the row timing and the gating report. Setup +18.8 ps at
  SS, hold +6.7 ps at FF, port skew 16.7 ps, IR 1.03% / 0.94% at home and
  0.94% / 1.02% swapped, worst clock cell 1.24% of 1,502, core skew 47.8 /
  45.1 ps, SLVT 16.33%, 90,260 placed cells, 149.2 mW. Its record is in
  runs/signoff.csv. ``signoff run --release`` on the same build with the record
  committed (48cab89) ended SIGNOFF PASS, 29 passed, the record's 20 figures
  matched.
- Four lanes, layout J5: in a clean clone of 6d10fd1, ``make synth layout
  views LEVEL=path_stepper_lanes4`` and then the rest of ``make signoff``'s
  recipe with ``SIGNOFF_ARGS=--record``. It ended SIGNOFF PASS (28 passed) with
  every own check passing. Setup +13.4 ps at SS, hold +5.8 ps at FF, port skew
  19.0 ps, IR 0.98% / 1.00% at home and 1.06% / 1.05% swapped, worst clock cell
  1.25% of 1,183, core skew 45.0 / 43.8 ps, SLVT 15.34%, 115,798 placed cells,
  186.9 mW, row timing lead 123.1 ps and lag 110.9 ps, scan shift through all
  32 chains. Its record is in runs/signoff.csv. ``signoff run --release -j 8``
  on the same build with the record committed (9439ba7) ended SIGNOFF PASS, 29
  passed, the record's 20 figures matched, in 98 minutes.
- The first layouts of this release, at b64e332, were H5 (three lanes,
  SIGNOFF PASS at 153.8 mW, above release 1.2's 152.8 mW) and J4 (four
  lanes, setup -3.5 ps at SS on 13 normals_data input paths). The port
  setup allowance of 6d10fd1 answers J4's miss.

runs/clock_gating.rst holds the before-and-after table of both levels and
the layout runs that led to H6 and J5. CI (``.ci/run`` in a clean clone of
48cab89, which holds the flow change, with an empty HOME) passed 36 of 36 steps
in 55 minutes, beside the three-lane ``--release`` run. In a clean clone of
d16c254, which adds the front-end unit bench to the gate mutants, it passed 36
of 36 steps in 37 minutes, with the survivor's mutant killed by that bench at
both levels.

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

- The three-lane power-virus power is 149.2 mW on H6, 2.4% under release
  1.2's 152.8 mW, but H5, built from the same RTL with the flow of
  b64e332, read 153.8 mW: its timing repair chose larger drivers and more
  SLVT cells (19.14% against 16.33%). The figure moves by about 3% with the
  repair's choices, more than H6's margin, and the cause of H5's larger
  drivers was not traced cell by cell.
- The input registers clock late against the reference register at FF,
  so their paths from normals_data keep several hold buffers, and the port
  setup allowance is what keeps their setup at sign-off (J5: +13.4 ps).
  Clocking them at the register mean is left open.
- The core_clk register mean rose to 292.3 ps at SS at three lanes
  (312.3 ps at four), further above the plan's aim of about 250 ps,
  since the new gates put one level in front of most registers.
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
