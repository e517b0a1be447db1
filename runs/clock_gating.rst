Clock gating of the output buffers, staging holders and merge
=============================================================

Release 1.3 puts a clock gate in front of each price word and the tags of
every lane's output buffer, every lane's staging holder and the output
merge's two beats, and removes their hold multiplexers. This record holds
the release 1.2 figures that the change moves, the layout runs that judged
it before detailed routing, and the figures after it at both levels.

Runs
----

The "before" figures come from release 1.2's layouts F3 and G2, rebuilt
with ``make layout`` at commit e6c9872 to the released final DEFs
(75d3b431... and d00fd84e...), and from sign-off's power check run on them
(``signoff run ... --only power`` for the power-virus window, ``make
ordinary-power`` for the bench's random run). The synthesized netlists of
release 1.3 differ from release 1.2's only by the new gates, since the
register policy keeps every register under its RTL name.

.. list-table::
   :header-rows: 1

   * - Layout
     - Level
     - Flow
     - Result
   * - H1
     - three lanes
     - RTL gates and the synthesis lead (4354705)
     - the first per-corner hold budgets, written as a second input delay
       with its own reference pin, took no clock latency: hold repair at the
       tree saw -266 ps and added 6,536 buffers, and global routing left
       one edge short of tracks under the drift table's south-east corner
   * - H2
     - three lanes
     - one reference register with a per-corner hold offset, prices pins
       between the south tables
     - no edge short (178 in the router's reserve); at FF alone the routed
       layout read +0.7 ps on input paths, and the ECO added 1,097 buffers
       for 33 ends under the 5 ps margin
   * - H3, J2
     - three, four lanes
     - a 6 ps hold allowance on the port paths before routing
     - at FF alone +1.5 ps and +3.5 ps, with the allowance wrongly still
       applied (see H4); the ECO added 1,113 and 1,231 buffers for 40 ends
       and one end
   * - H4, J3
     - three, four lanes
     - the ECO pads only the ends under the margin (8674d3b)
     - the ECO added 34 cells and one cell. The allowance still reached
       the ECO and the final timing through a shared variable name, so the
       34 were not needed: without it the same routed layout reads +5.7 ps
       at FF alone (H5)
   * - H5, J4
     - three, four lanes
     - b64e332, the RTL of the release
     - H5 signed off (SIGNOFF PASS) at 153.78 mW on the power-virus
       workload, above release 1.2; J4 failed sign-off's setup at SS by
       3.5 ps on 13 normals_data input paths (see below)
   * - H6, J5
     - three, four lanes
     - a 10 ps setup allowance on the port paths before routing (6d10fd1),
       the released flow
     - see below

H6 and J5 are the layouts of the sign-off runs below; H5 and J4 were
signed off or judged the same way and their figures stay in the table for
comparison. J1, the four-lane run of H2's flow with the old pin row, passed
global routing with 379 edges in the reserve and was stopped there.

Gating
------

``make clock-gating`` on the synthesized netlists. The release 1.2
netlists fail the new check on the seven groups in the first rows, which
had load enables and no gate.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits, three / four lanes
     - Release 1.2
     - Release 1.3
   * - Output buffer price words
     - 2,232 / 2,976
     - hold multiplexers
     - 24 gates a lane
   * - Output buffer tags (path 16, step 6)
     - 66 / 88
     - hold multiplexers
     - one gate a lane
   * - Staging holders
     - 384 / 512
     - hold multiplexers
     - one gate a lane
   * - Merge output and skid beats
     - 556 / 556
     - hold multiplexers
     - one gate each
   * - Input registers (skid and main beat)
     - 256 / 256
     - hold multiplexers
     - unchanged, listed with the hold reason
   * - Registers behind gates, of all
     - 18,336 / 23,401
     - 13,419 (73.2%) / 17,563 (75.1%)
     - 16,657 (90.8%) / 21,695 (92.7%)
   * - Of core_clk registers
     - 17,189 / 22,254
     - 78.1% / 78.9%
     - 96.9% / 97.5%
   * - Clock gates
     -
     - 56 / 66
     - 136 / 172
   * - Synthesized cells (with SRAMs)
     -
     - 80,044 / 103,649
     - 75,100 / 97,778

Every ungated group is listed with its reason in the report; the full
listing is in the three-lane CI log and in ``make clock-gating`` output.

Before detailed routing
-----------------------

Synthesis charges each gate's clock pin with a 70 ps lead, and each stage
reports the gates' enable slack at SS (``Clock gate enables`` in the stage
timing reports). At placement the clock is ideal, so the gates' lead is not
yet seen. After the tree the merge's output gate, whose enable comes from
prices_ready, is the tightest gate enable at both levels. On H5 and J4 no
enable came within 50 ps of failing; on H6 and J5 the port setup allowance
takes 10 ps more from that input, and the merge gate read +26.2 ps
(three lanes) and +60.3 ps (four lanes) after the tree with the allowance
counted. The placement stage is the same in H5 and H6 and in J4 and J5,
since the allowance acts from the tree on.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - H5, three lanes
     - H6, three lanes
     - J4, four lanes
     - J5, four lanes
   * - Setup WNS after the tree / at global route (H6, J5: port paths
       with the 10 ps allowance)
     - +11.3 / +9.0 ps
     - +11.3 / +7.2 ps
     - +12.1 / +4.4 ps
     - +11.4 / +8.5 ps
   * - Worst gate enable slack at placement (ideal clock)
     - +161.0 ps, a staging SRAM gate
     - as H5
     - +153.6 ps, a staging SRAM gate
     - as J4
   * - Merge output gate enable slack, placement / tree / global route
     - +210.9 / +63.8 / +57.2 ps
     - +210.9 / +26.2 / +29.2 ps
     - +214.9 / +70.1 / +79.3 ps
     - +214.9 / +60.3 / +66.2 ps
   * - Hold buffers, tree / global route
     - 3,358 / 2,068
     - 3,310 / 2,054
     - 4,363 / 2,819
     - 4,351 / 2,702
   * - Edges in the router's reserve, short of tracks
     - 238, none
     - 169, none
     - 478, none
     - 542, none
   * - Core skew, SS / FF (wires from placement), tree stage
     - 50.7 / 48.6 ps
     - 50.7 / 48.8 ps
     - 40.9 / 38.0 ps
     - 41.0 / 37.7 ps
   * - core_clk register mean, SS / FF, tree stage
     - 294.6 / 187.5 ps
     - 294.5 / 187.4 ps
     - 312.0 / 200.4 ps
     - 312.0 / 200.4 ps

``make core-skew-stage`` gave the same figures on the clock-tree stage and
at global route at both levels (J5 at global route: 41.0 / 37.7 ps, H6:
50.7 / 48.8 ps), since the repair between them moved no clock cell and no
register. At three lanes the latest sinks at SS are
lane 1 and 2 staging flags and SRAM output registers, which the release 1.2
tree also clocked late, and the earliest are SRAM clock pins; no branch of
the new gates stood out, so no gate was moved and no delay buffer added.
The register mean at SS is about 20 ps (three lanes) and 35 ps (four lanes)
above release 1.2's sign-off figures of 275.2 and 276.7 ps; the gates put
one level in front of most registers, and the two figures come from
different wire models, so the sign-off runs below give the comparison.

Release 1.2's layouts had 5,284 (F3) and 5,322 (G2) hold buffers at these
two stages, 188 and 436 edges in the reserve, and setup +6.1 and +10.8 ps at
global route.

After, at sign-off
------------------

The release 1.3 figures come from the sign-off runs of the released flow
(6d10fd1) in clean clones. Three lanes, layout H6 (final DEF eeca326f...):
``make signoff SIGNOFF_ARGS=--record``, which ended SIGNOFF PASS with every
own check passing. Four lanes, layout J5 (final DEF c4f92668...): in a
clean clone, ``make synth layout views LEVEL=path_stepper_lanes4``, then
the rest of ``make signoff``'s recipe with ``SIGNOFF_ARGS=--record``
(``signoff run``, ``make ir-swapped``, the own checks and the IR checks),
which ended SIGNOFF PASS with every own check passing. The four-lane build ran
while the three-lane sign-off
did, and the four-lane sign-off began when the three-lane one ended. The
project's own scratch builds of the same commit gave the same final DEFs
by sha256. Power on the random run comes from ``make ordinary-power`` on
the same layouts; release 1.2's figures are those of the runs above and of
the release 1.2 records. H5 and J4 are the earlier layouts of this release
(b64e332): H5 was signed off, and J4 failed setup.

Each record then went through the release bars on the build that wrote it,
with the record committed: ``signoff run signoff/path_stepper.toml --release
-j 8`` at 48cab89 (H6) and ``signoff run signoff/path_stepper_lanes4.toml
--release -j 8`` at 9439ba7 (J5) each ended SIGNOFF PASS with 29 checks
passed and the record's 20 figures matched, in 77 and 98 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Three lanes 1.2 (F3)
     - Three lanes 1.3 (H5)
     - Three lanes 1.3 (H6)
     - Four lanes 1.2 (G2)
     - Four lanes 1.3 (J5)
   * - Placed cells (sign-off)
     - 96,131
     - 90,546
     - 90,260
     - 120,373
     - 115,798
   * - Power-virus power at TT
     - 152.84 mW
     - 153.78 mW
     - 149.17 mW
     - 198.62 mW
     - 186.93 mW
   * - of which clock network (sign-off's clock power)
     - 15.94 mW
     - 16.31 mW
     - 16.22 mW
     - 21.75 mW
     - 18.63 mW
   * - Random-run power at TT (ordinary traffic)
     - 70.56 mW
     - 66.92 mW
     - 66.39 mW
     - 92.92 mW
     - 82.97 mW
   * - of which clock network
     - 14.30 mW
     - 14.50 mW
     - 14.44 mW
     - 19.89 mW
     - 16.56 mW
   * - SLVT share
     - 12.77%
     - 19.14%
     - 16.33%
     - 19.54%
     - 15.34%
   * - Core skew, SS / FF
     - 52.0 / 51.1 ps
     - 48.0 / 44.9 ps
     - 47.8 / 45.1 ps
     - 29.7 / 31.8 ps
     - 45.0 / 43.8 ps
   * - core_clk register mean, SS / FF
     - 275.2 ps / not recorded
     - 293.3 / 186.4 ps
     - 292.3 / 185.1 ps
     - 276.7 ps / not recorded
     - 312.3 / 199.0 ps
   * - Core clock cells, worst supply loss home / swapped
     - 626, 1.17% / 1.20%
     - 1,502, 1.20% / 1.23%
     - 1,502, 1.18% / 1.24%
     - 959, 1.27% / 1.28%
     - 1,183, 1.21% / 1.25%
   * - Setup at SS, hold at FF
     - +18.4 ps, +7.5 ps
     - +18.9 ps, +5.7 ps
     - +18.8 ps, +6.7 ps
     - +23.8 ps, +5.8 ps
     - setup +13.4 ps at SS, hold +5.8 ps at FF
   * - Worst hold at FF alone before the ECO stage
     - -3.2 ps
     - +5.7 ps
     - +6.7 ps
     - +5.9 ps
     - +3.0 ps
   * - ECO stage: ends under the 5 ps margin, cells added
     - 91, 1,409
     - none, none
     - none, none
     - none, none
     - 1, 1
   * - IR drop home VDD / VSS, swapped VDD / VSS
     - 1.01 / 0.97%, 0.97 / 1.00%
     - 1.03 / 0.95%, 0.95 / 1.02%
     - 1.03 / 0.94%, 0.94 / 1.02%
     - 1.02 / 1.10%, 1.15 / 1.09%
     - 0.98 / 1.00%, 1.06 / 1.05%

J4, the four-lane layout of b64e332, read -3.5 ps setup and +6.6 ps hold
at sign-off, 115,755 placed cells and 187.1 mW (from its instance power
table, as it was not signed off).

Placed cells fell at both levels. The multiplexers of 3,238 registers at
three lanes and 4,132 at four went, and the gates, their subtrees and the
hold buffers came in: 5,364 hold buffers at three lanes (H6) against 5,284
plus the ECO's 1,409 before.

Ordinary traffic costs less power at both levels, since the output words
load once in 27 cycles and the holders once in 9, and their gates stay
shut in between.

The power-virus power fell at both levels on the released layouts: at
three lanes by 3.67 mW (2.4%) on H6, at four lanes by 11.69 mW (5.9%) on
J5. By instance, from sign-off's power tables at three lanes, the gated
buffer words saved 2.69 mW and the holders 0.50 mW (the same registers
read the same on H5 and H6), the merge's beats saved nothing (their gates
open on every cycle of the virus), the other registers 1.16 mW and the hold
buffers 0.41 mW, while the clock tree's buffers rose by 0.30 mW (1,423
buffers against 620, one level more under the gates) and the rest of the
logic by 0.85 mW.

H5, the first three-lane layout of the same RTL, read 153.78 mW, 0.94 mW
above release 1.2: its logic and repair buffers drew 4.5 mW more than H6's
and its registers 1.5 mW more (larger loads on their outputs), with 19.14%
SLVT cells against 16.33%. The only change between the two is the 10 ps
port setup allowance before routing, so the power-virus figure moves by
about 3% with the timing repair's choices alone, more than H6's margin of
2.4% under release 1.2. The cause of the larger drivers on H5 was not
traced cell by cell.

The hold side agrees between the flow and sign-off: the three-lane layout
met the 5 ps margin at FF alone with no ECO, and sign-off read +6.7 ps, the
figure that the flow read. At four lanes one scan input inside the block
was 2.0 ps under the margin at FF alone and took one buffer; sign-off read
+5.8 ps at FF.

The four-lane miss of J4 came from the hold repair. Sign-off counts the
input budgets from the register nearest its own corner's mean and extracts
the routed wires itself. In a probe that routed J4's tree stage globally
again and timed it as the flow does, the global route's clock wires put the
input
registers 27 ps later at FF than sign-off did (242.0 against 215.1 ps
for u_input.main_data[74], against reference registers at 182.2 and
172.9 ps), so the hold repair there added four buffers to a path that
sign-off then read at +74 ps hold. The flow read the layout's worst setup
at +4.4 ps at global route and +3.8 ps after routing; sign-off read that
path at -3.5 ps. The 10 ps setup allowance
on the port paths at the tree and global route stages (6d10fd1) keeps the
hold repair from taking that margin: J5's worst normals_data path reads
+13.4 ps at SS at sign-off, and no port path is among the failing ends.
The input registers still clock late against the reference register at
FF, so their paths keep several hold buffers; clocking them at the mean is
left open.

What was not run: the equivalence of the new netlist with release 1.2's RTL
(``make equiv-release``) gave no answer within 1,800 s at three lanes, so
the locked bench and the gate mutants stand alone for that comparison. The
random-run power is not a sign-off check and has no limit.
