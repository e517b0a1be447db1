Design review
=============

The plan was reviewed twice, and its later changes once more, against the
requirements by readers who had no part in it. Each row gives the failing
case that was shown, its severity, the change that answers it and the bench
run (``+test=...``) or flow run that covers it. The status of each run is
in the run table (runs/).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. A dry staging buffer stalls the whole lane, its write side too, so
       the next beat never arrives; a full output buffer stops its own read
       side. The block deadlocks.
     - serious
     - Front end and back end stall separately. The input demux, staging
       writes, output reads and merge are never stalled.
     - ``stalls``: input paused and prices_ready low for hundreds of cycles
       in one run, outputs against the model, rate back at 576 cycles a group
   * - 2. A stall freezes a table address while the macro keeps reading, so
       a factor word or a bank word is lost or repeated without a flag.
     - serious
     - One registered stall per end closes every clock gate of that end on
       the same edge, shared-table registers included, and each macro's
       enable is its request AND NOT the stall.
     - ``stalls``: a back stall from each of the 9 cycles of a step and a
       front stall from each of the 8 cycles of a point
   * - 3. The group count or x0 is written mid-run, the end test never fires
       or a group mixes parameters; a start with a count of 0 never ends.
     - serious
     - While busy, writes other than to STATUS and all table reads are
       dropped, acknowledged and flagged. A start with a count of 0 is
       dropped and flagged.
     - ``registers``
   * - 4. Point ``k`` needs point ``k-2``'s result before the bank can
       return it.
     - minor
     - A fourth operand source: the previous point's 192-bit word.
     - ``workload`` (midpoint order at full rate, 576 cycles), ``bypass``
       (forward and two-back orders)
   * - 5. One drift read a step cannot give the bucket early and the drift
       late.
     - minor
     - The drift row is read twice a step.
     - ``random`` (bucket changes every step)
   * - 6. At two lanes the staging port needs two writes and half a read
       every two cycles.
     - minor
     - Reads take priority, and each lane holds one beat until its writes
       are done.
     - ``workload`` at full input rate
   * - 7. A core reset clears the acknowledge and holding register while the
       register domain still sees the old acknowledge, so the host gets
       rdata 0 inside the reset.
     - serious
     - Each domain's handshake flops are reset by its own reset only, the
       rdata holding register has no reset, the core's reset state is
       synchronized into the register domain, and each outcome is stated in
       the interface description.
     - ``reset_core`` and ``reset_reg``: each reset at each reg_clk cycle of
       a read and of a write
   * - 8. Behind the synchronizer, normals_ready and prices_valid stay high
       for up to 2.2 ns after core_rst_n falls, so a beat can be taken as
       the skid buffer clears.
     - serious
     - Ready and valid are gated by the synchronized reset. Every reset
       window is stated in edges of its clock.
     - ``reset_core``, ``reset_fabric``: each reset mid-traffic, first access
       after each reset
   * - 9. Four reg_clk periods plus a two-flop synchronizer is 60 ns, not
       50 ns.
     - minor
     - core_rst_n and reg_rst_n are at least 60 ns.
     - ``reset_core``, ``reset_reg``, ``reset_fabric`` at the minimum length
   * - 10. Via stacks leave about 14 M4 and 15 M6 tracks a micron, so a bus
       band sized for 528 bits alone leaves the lanes nothing under it.
     - serious
     - A band of 36 um and a core at least 133.6 um tall; height wins over
       utilization.
     - floorplan check (band height), global route with no overflow
   * - 11. A per-rail clock-buffer limit passes 1.5% drop plus 1.5% rise,
       which is 3.75% of supply at 1.25 times power.
     - serious
     - The clock-buffer figure is VDD drop plus VSS rise at each core clock
       buffer, at most 1.6% at sign-off power. Clock buffers get their own
       via stacks and stay out of the multiplier hot spots.
     - clock-buffer drop script on sign-off's IR results
   * - 12. With an ideal clock at the pin, 370 ps of output budget leaves
       little for insertion delay, and the bus stages stand inside the die.
     - serious
     - Sign-off counts port budgets from the tree's mean arrival. The core
       tree is rooted at the center with under about 250 ps of insertion at
       SS, and port registers sit within the window of the mean.
     - sign-off clocks and slack checks on the port paths at SS
   * - 13. Five lanes cannot be mirrored about a center column.
     - minor
     - The middle lane stands just east of the center column, oriented like
       the eastern lanes.
     - floorplan check at the chosen LANES

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. If normals_ready waits for every lane's holder, only one holder is
       ever in use, and the staging writes of all lanes serialize: a group
       needs 640 cycles at four lanes instead of 576.
     - serious
     - A beat is accepted when the holder of the lane that receives it is
       free, so writes in different lanes overlap.
     - ``workload``: the lane_path_cycles figure at full input rate
   * - S2. A staging read clocked just before a front stall is lost, because
       the never-stalled write side then uses the same port and the macro's
       output changes; or, if writes are gated too, the buffer never refills.
     - serious
     - Only reads are gated by the stall. Each issued read completes into
       the wrapper's output register, which loads only after a read, so
       writes never disturb it.
     - ``stalls``: input paused at each cycle of a point
   * - S3. A block width that is not a multiple of the 100 um bump period
       gives each abutted copy another bump alignment and polarity than the
       one signed off.
     - serious
     - The die is 400 um wide, so every copy in an east-west row sees the
       same bumps. The block's origin must sit on the bump grid as the
       integration notes state.
     - sign-off IR with the bumps at the stated origin
   * - S4. A register reset during a transfer clears the port while the host
       keeps reg_req high, so after the reset the write (a start, say) is
       performed again.
     - serious
     - The host drops reg_req when reg_rst_n falls and keeps it low until the
       window ends. The abandoned transfer may or may not have taken effect
       and is never repeated.
     - ``reset_reg``

Review of the grid and clock changes
------------------------------------

The power grid, the SRAM clock placement and the scan-input constraints
changed after sign-off run full1, and the changed plan was reviewed again in
the same way.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1. Inside the bus band every other gap between M5 pairs lies under
       an M7 pair, so a clock cell's own M5 pair there cannot reach M8: one
       net's stack would need an M7 pad inside the other net's M7 strap.
     - serious
     - Inside the band a clock cell's pair takes the nearest gap with no M7
       pair above it; the flow stops if there is none.
     - layout run L3, ``clock-buffer-drop`` on sign-off run full3
   * - G2. One input delay cannot equal the chain clock's mean arrival at
       both SS and FF, so the shift hold into a chain's first flop is
       repaired at one corner only.
     - serious
     - None needed: the input delay is given against a reference pin, a
       register clock pin at the mean arrival, so each corner takes its own
       arrival.
     - sign-off run full3, shift-mode hold at SS and FF
   * - G3. The plan gave two core heights, and with the other one an M8
       strap straddles a band edge and loses its stacks.
     - minor
     - The plan states the core (133.92 um tall, 2.16 um from the south
       edge) and the band's edges (51.30 and 87.48 um); the grid script
       stops if an M8 strap crosses either edge.
     - layout run L3, power grid stage
   * - G4. The stacks' M6 pads take about 84 of the band's 562 M6 tracks,
       which the plan did not count against the bus.
     - minor
     - The plan counts them; the bus still fits after the router's reserve.
     - layout run L1, no global-route edge short of tracks
   * - G5. An SRAM at the window's early edge and a late register can use
       most of the 60 ps before OCV.
     - minor
     - The skew is measured, not budgeted: the project's skew check takes
       every register and SRAM clock pin at SS and FF from extracted
       parasitics.
     - ``core-skew`` on layout runs L2 and L3
   * - G6. The SRAMs have a typical timing view only, which the plan did not
       mark.
     - minor
     - The plan marks every slack at an SRAM pin as an estimate.
     - sign-off's note on the SRAM paths in every run

Review of the outline change
----------------------------

The outline went from 400.0 x 140.0 um to 350.0 x 140.0 um. The change was
reviewed from the plan and the project's figures before any layout was
run, and each case below names the run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1. The current per bump rises by about 1.14 (1.2 on the rail with
       10 bumps), so the worst clock cell's 1.40% scales to about 1.60%
       before the lanes' higher density counts, and the flow's static
       estimate reads about 7% low.
     - serious
     - On S1 the worst clock cell read 2.13% and 2.11% at the two
       polarities, at the band's west end, where the packed bus input
       buffers drew three times the band's mean current and the band had
       no M6. M6 pairs now cross the band, the input buffers stand in four
       columns 10 um apart, and the flow's estimate (``make ir-estimate``,
       which reads 10 to 15% high on this layout) runs at both polarities.
     - sign-off IR at both polarities and ``clock-buffer-drop`` on S3:
       1.33% and 1.29% (runs/layout_350.rst)
   * - O2. The center column is about 89 um wide, so each lane slice goes
       from about 102 to 86 um and lane density from about 39% to 50%
       (56% in the lane that holds a stage column).
     - serious
     - The placer does not fence the lanes and spreads their logic into the
       center column. On S3 the cell density of the free area after
       routing is 43.4%, 43.9%, 43.3% and 41.5% in lane 0, the center
       column, lane 1 and lane 2, and 46.9% at most in any strip beside a
       stage column. The center column keeps its width, which the south
       SRAMs and the prices pins set, and the stage columns stay at one and
       two thirds of the width, which keeps the two port segments of the
       bus equal (117 um).
     - global route of S1 to S3, no edge short of tracks (227 to 281 edges
       in the reserve)
   * - O3. With seven bump columns one polarity has 11 VDD and 10 VSS bumps
       and the other the reverse, and in the band's row one rail has three
       bumps. The bump script and the configuration modelled one polarity.
     - serious
     - The bump script writes both polarities, the configuration picks one
       by its ``polarity`` entry, and ``make signoff`` runs sign-off's IR
       check and the clock-buffer check at both. The swapped polarity binds
       for VSS and the home polarity for VDD, by less than 0.05% on S3.
     - ``make ir-swapped`` and ``make ir-checks`` in ``make signoff``
   * - O4. The integration notes demanded one polarity, which at a 350 um
       pitch would need gaps between copies and break the abutted bus.
     - serious
     - The integration notes state both polarities and that every copy sits
       on the chip's 50 um bump grid, with the rule for rows stacked north
       or south.
     - both polarities signed off, as in O3
   * - O5. The outline holds at most four lanes, and five would overrun the
       slices.
     - minor
     - The macro stage stops when a lane's north SRAMs (58.0 um) do not fit
       in its slice, and the plan says so.
     - a five-lane synthesis stopped at the macro stage (51.34 um slices)

Findings from the hand-off review
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Answer
   * - F1. The README's picture showed mostly routing.
     - ``make layout-picture`` now draws the cells coloured by lane and
       unit, the SRAMs, the bus band and its stage columns (about 30 KB).
   * - F2. The core_clk register mean was 293 ps at SS against the aim of
       about 250 ps.
     - core_clk now enters at the die's middle, which evens the trunk: the
       register mean at SS is 264.5 ps on S3. On the worst setup path at SS
       the launch and capture share one leaf buffer, and the derates' share
       of its clock skew is 1.1 ps after the reconvergence credit
       (runs/layout_350.rst).
   * - F3. The "after" IR maps must come from the frozen outline's sign-off
       run, at both polarities.
     - ``make ir-checks`` draws both rails at both polarities from the
       release run; the "before" maps stay those of run full1.
   * - F4. The CI steps took 32 minutes.
     - The router now runs with 8 threads, which takes the layout from
       about 11 to about 7 minutes.
   * - F5. Further changes of the floorplan or grid need the same review.
     - See below.

Review of the closure changes
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1. An M6 bus pin at the height of an M6 power strap is cut off at
       the core's edge, where the strap begins.
     - serious
     - The pin script takes M6 slots only between the M6 pairs, with a pin
       width of space either side. That leaves 580 slots in the band for
       the 528 bits.
     - floorplan check (528 bits, 0 mismatched) and detailed routing with 0
       violations on S2 and S3
   * - C2. M6 pairs across the band take about a quarter of its M6 tracks
       from the bus and the lanes.
     - minor
     - Most of those tracks were already blocked every 2.7 um by the band
       stacks' 2 um M6 pads, which are gone.
     - global route of S2 and S3, no edge short of tracks
   * - C3. A bus input buffer moved up to 30 um east leaves a longer wire
       between the pin and the buffer, on the port's budget and on the
       neighbour's driver.
     - minor
     - 30 um of M4 or M6 adds a few ps and about 6 fF. The bus ports keep
       their budget of 380 ps inside the block.
     - fabric_clk setup at global route (+63.0 ps on S2, +69.8 ps on S3)
       and sign-off's slack and electrical checks on S3
   * - C4. core_clk at the die's middle stands 4.3 um east of the weight
       table on the north edge, and away from the other north pins.
     - minor
     - The macro stage measures the north pins' span without core_clk, so
       the weight table keeps its place; the pin stays within the middle
       third of the north edge.
     - floorplan check on S3 (pins in the middle third) and 0 router
       violations

Review of the four-lane derivative
----------------------------------

The derivative, ``path_stepper_lanes4``, is the same RTL at four lanes and
16 SRAMs in 400.0 x 150.0 um, hardened as a level of its own. Its plan was
reviewed before any work, with the four findings below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23. Nothing tied the derivative's sign-off to four lanes: the bench
       instantiates the top without a parameter, so every RTL run would
       elaborate the default three lanes, and the throughput goal counts
       cycles a group, which three lanes meet too.
     - serious
     - The RTL takes LANES's default from ``PATH_STEPPER_LANES`` (3 when
       undefined), which the derivative's design file sets to 4. The bench
       prints ``FIGURE lanes`` from the ID register and
       ``FIGURE path_cycles`` from the paths counted in the workload's
       steady window, and fails when that disagrees with the group figure.
       The derivative's limits hold them at exactly 4 and at most 144.
     - the derivative's sign-off goals; the three-lane ``make signoff``
       after the change (the same netlist, byte for byte)
   * - 24. The two levels shared one outline, one build tree and one pair
       of bump files.
     - serious
     - ``LEVEL`` selects the lane count, the outline, the design file, the
       sign-off configuration, bump files named by level and a build
       folder of its own (build/ or build/lanes4/). The floorplan check
       reads the level's outline. ``make test`` builds both levels at
       once.
     - both levels' floorplan checks (15 of 15 each); CI in a clean clone,
       29 of 29 steps in 19 minutes
   * - 25. Copies cannot abut north to south: the normals and register
       pins on the north edge and the prices pins on the south edge share
       M5 in the same x range.
     - minor
     - The integration notes state that copies abut east to west only and
       that rows are stacked at a multiple of 50 um with room for the
       generator and payoff channels. Both polarities are signed off.
     - the integration notes against the IR runs at both polarities
   * - 26. The cell ceiling of 170,000 passes a five-lane build.
     - minor
     - None to the ceiling. The lane count is bound by finding 23's goals,
       so a five-lane build fails them.
     - the derivative's sign-off goals

The derivative's floorplan and grid
-----------------------------------

The floorplan and the grid were reviewed again on the first routed layout
(Q1), with these failing cases and answers. runs/layout_lanes4.rst holds
the runs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1. fabric_clk and fabric_rst_n stand on the west edge on M4
       (y = 93.9 um). In an abutted row every copy but the westmost has
       that edge against its neighbour's east edge, whose only pins there
       are bus_out, and M8 and M9 carry power only, so the two pins cannot
       be reached. The same holds for release 1.0.
     - serious
     - Release 1.1 kept the plan's pin table and listed this as open.
       Release 1.2 moves both pins to the north edge at both levels, on M5
       20 um west of core_clk, and the west edge holds bus_in only (see the
       review of the fabric pin move below).
     - closed in release 1.2: ``floorplan-check`` (pin_sides) in the
       release 1.2 sign-off runs at both levels, and
       ``floorplan-check-fails`` on tests/cases/fabric_pins_west.def
   * - D2. The static estimate that cleared the clock cells took three-lane
       instance powers, which match the four-lane netlist's generated
       names only by chance. Scaled by the estimate's error on an earlier
       run, its worst clock cell (1.45%) comes to about 1.59%.
     - serious
     - Sign-off's IR check ran on Q1 itself before the whole run, and the
       clock-buffer check on its results. No credit is taken for the
       estimate.
     - Q1 at home polarity: VDD 1.00%, VSS 1.09%, worst clock cell 1.22%;
       Q5 at both polarities: worst clock cell 1.21% and 1.22%
   * - D3. Hold at the fast corner was +4.1 ps at sign-off on Q1 (+3.8 ps
       in the flow), below the 5 ps that the flow keeps for the chip's
       top, on an SRAM read register.
     - serious
     - A repair aimed at 7 ps (layout Q4) left the routed hold at 3.6 ps
       in the flow's timing and took setup from +13.1 to +4.3 ps, since
       the worst paths lose their margin only once the routes are
       extracted. The derivative keeps the 5 ps repair. Q5, which clocks
       the SRAMs later for D6, has +6.2 ps at sign-off.
     - Q4; sign-off on Q5
   * - D4. The prices pins are centered on the column's middle, so 24 of
       them stand south of the drift table (from x = 186.54 um against
       the table's edge at 188.77 um). 1.0 has the same overlap.
     - minor
     - Not changed: the pins reach the block on M5 over the table, which
       blocks M1 to M4 only, and routing left 0 violations. The prices
       ports keep their budgets.
     - sign-off's slack and port checks on both levels
   * - D5. Lanes 0 and 1 have none of their output buffer registers in
       their own slices, and lane 3's correlation unit stands mostly in the
       center column.
     - minor
     - Fences for the buffers (Q2) left 1,775 global-route edges short of
       tracks, and fences for the log and exponent units (Q3) cost 155 ps
       at placement, so neither is used. Keeping the buffers in their
       slices needs an RTL change and is open.
     - runs Q2 and Q3; ``make slice-density``
   * - D6. The SRAM clock loop stops after four rounds while it still moves
       gates, and the weight tables' clocks lag the register mean by 12.4
       and 15.6 ps where the flow aims at a 10 ps lead. The center north,
       where they stand, holds 1,389 of the 5,785 hold repair cells.
     - minor
     - The core skew check then failed at FF in the release run (62.3 ps
       against 60 ps), with the registers alone spreading 46 ps and the
       earliest SRAM leading them by 16 ps. At four lanes the SRAMs may now
       lead the register mean by 15 ps at most, and both SRAM clock loops
       get eight rounds (layout Q5).
     - ``core-skew`` on Q5: 39.0 ps at SS and 40.4 ps at FF
   * - D7. The integration notes covered only the 350 um outline, with
       bump rows at y = 20 + 50j um.
     - minor
     - The notes have a section for the derivative: 400 x 150 um, bump
       rows at y = 25 + 50j um, 12 VDD and 12 VSS bumps at either
       polarity, and the stacking rule.
     - doc/integration.rst

The review recomputed these budgets and found them met: a core of
395.604 x 144.72 um at 54.8% (from 31,393 um2), placed at 59.4%; slices of
76.68 um against a 58.0 um north SRAM row; the bus band 5.4 um (two M6
strap pitches) above 1.0's, with 578 M6 and M4 pin slots for 528 bits;
bus segments of at most 157 um with +66.9 ps of fabric_clk slack at global
route; 8 x 3 bumps at x = 25 + 50i and y = 25 + 50j um, each feed point on a
strap of its own net; chains of 741 or 742 flops on core_clk, 1,058 on
fabric_clk and 89 on reg_clk.

Review of the fabric pin move
-----------------------------

The change that moves fabric_clk and fabric_rst_n to the north edge
(release 1.2) was reviewed against the requirements and the flow before any
layout. The review found no fault in abutment, once the west and east edges
hold only the bus pins, nor in scan shift, the fabric reset's length, the
north pin slots at either width, the port budgets' reference or the views.
It gave the two faults and the wrong figure below. runs/fabric_pins.rst
holds the layout runs that judged the change.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27. The 267 ps budgets do not close the bus between two abutted
       copies. Stage 2 of one copy drives stage 1 of the next in one
       fabric cycle with no wire between them. Each copy may take
       666.6 - 267 - 20 = 379.6 ps inside, 759.2 ps for the pair against
       646.6 ps, so two copies that each pass sign-off can miss by up to
       112.6 ps, and matched clock arrival at the two pins is not enough.
     - serious
     - ``make row-timing`` times two abutted copies flat from the block's
       own Liberty views, bus_out of one to bus_in of the other with
       fabric_clk at both pins together: setup at SS with 5% OCV and 20 ps,
       hold at SS and FF with 8 ps. It gives the pair's slack and the
       allowed difference of the two pins' clock arrivals each way, and
       fails on negative slack, a missing view or an unread figure. It runs
       in ``make signoff`` at both levels and in CI at three lanes. The
       stage columns moved from one and two thirds of the width to one and
       three quarters, so that the crossing spans half the width as the
       path inside does: the lead allowed rose from 67.3 to 168.7 ps (three
       lanes, F1 to F2) and from 43.7 to 118.3 ps (four lanes, G1 to G2).
       The integration notes give each copy's bus delays and the window.
     - ``row-timing`` in the release 1.2 sign-off runs at both levels
       (figures in doc/release_1.2.rst); ``row-timing-fails`` on
       tests/cases/row_timing_slow.lib and on a missing view, in CI
   * - 28. The floorplan check's pin-side list says fabric_* west, so after
       the move both pins count as misplaced and the check fails at both
       levels.
     - serious
     - The rule puts fabric_* on the north edge. The existing bad
       floorplan still fails, and a second case has every pin on its edge
       but the two fabric pins on the west edge, which the target requires
       to be named as the only misplaced pins.
     - ``floorplan-check`` 15 of 15 on F2 and G2 and in the release 1.2
       sign-off runs; ``floorplan-check-fails`` in CI
   * - 29. The fabric branch lengths were understated: 58 and 67 um from
       the die's middle to each stage column, without the drop of 53 to
       75 um from the north edge to the bus band.
     - minor
     - About 111 to 129 um at 350 um and 124 to 142 um at 400 um, roughly
       half of the west entry's 233 and 267 um to the far column. The
       insertion for the integration notes comes from the runs.
     - ``make fabric-report`` at global route: fabric_clk insertion at SS
       at the stage columns fell from about 203 ps (S4) to 162 ps (F1) and
       from about 222 ps (Q5) to 172 ps (G1)

Clock gating (release 1.3)
--------------------------

The plan to gate the output buffers, staging holders, output merge and
input registers (release 1.3) was reviewed against the requirements and the
release 1.2 RTL before the RTL changed. The review recomputed the gating
shares (75.1% and 73.2%), the 4,460 registers on hold multiplexers, the
load rates of the buffer words and holders, the enable cost of about 70 ps
and the prices_ready budget, and found them right. It counted about 108 new
gates at four lanes and 82 at three, and noted that the merge's gates open
on every power-virus cycle. runs/clock_gating.rst holds the runs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30. The output buffer's tags lose their reset and run clear. They
       return to LANE and 0 on reset and when run falls, and step on a pop.
       With a gate opened by the pop alone no edge reaches them while the
       buffer is empty, so after a one-group run at three lanes the next
       run's first beat carries path 3, and after power-up the tags are
       never set.
     - serious
     - The tags' enable is the pop OR NOT run OR the reset, as the initial
       log prices' gates already have their write OR the reset.
     - ``make gate-mutants`` at both levels: the pop-only enable fails the
       locked bench's stalls run (and five other runs), the run-free enable
       fails the stalls run, and the reset-free enable survives as
       equivalent, since the core reset clears run on its first edge and
       the gate opens one edge later; the output buffer's unit bench; the
       reset simulation in the release 1.3 sign-off runs
   * - 31. Gating the input registers shortens the tightest hold paths.
       normals_data reaches them with a zero minimum input delay, and the
       hold ECO on F3 added 1,409 buffers for 91 endpoints. Without their
       multiplexers each of the 256 paths is about one cell shorter, for
       gates that open on a third to 44% of cycles. The plan also named the
       wrong enables.
     - minor
     - The input registers stay on their multiplexers and are listed in the
       gating report with that reason.
     - ``make clock-gating`` at both levels, in CI and sign-off; the ECO
       stage's report at FF: F3 read -3.2 ps before its ECO (91 ends, 1,409
       buffers), H5 +5.7 ps and H6 +6.7 ps (no ECO), J4 +3.5 ps and J5
       +3.0 ps (one end, one buffer each), with the per-corner port
       budgets (runs/clock_gating.rst)
   * - 32. Skew and the clock-cell supply loss cannot be judged at
       placement. The tree is built after placement, the static clock-cell
       estimate needs instance powers of the new netlist, and about 82 new
       branches each put a 52 to 61 ps gate in front of their registers.
     - minor
     - Core skew and the register mean are judged with the core-skew check
       at SS and FF on the clock-tree stage and at global route
       (``make core-skew-stage``), and the clock-cell loss comes from
       sign-off's IR check on the first routed layout of each level at both
       polarities.
     - ``core-skew-stage`` on H6 (50.7 / 48.8 ps) and J5 (41.0 / 37.7 ps)
       at SS / FF; ``core-skew`` and ``ir-checks`` in the release 1.3
       sign-off runs (three lanes, H6: 47.8 / 45.1 ps, worst clock cell
       1.24% of 1,502; four lanes, J5: 45.0 / 43.8 ps, worst clock cell 1.25%
       of 1,183)
