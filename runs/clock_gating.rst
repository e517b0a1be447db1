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
     - b64e332, the released flow and RTL
     - see below

H5 and J4 are the layouts of the sign-off runs below. J1, the four-lane run
of H2's flow with the old pin row, passed global routing with 379 edges in
the reserve and was stopped there.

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
prices_ready, is the tightest gate enable at four lanes and at three lanes
after global routing; no enable came within 50 ps of failing.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - H5, three lanes
     - J4, four lanes
   * - Setup WNS after the tree / at global route
     - +11.3 / +9.0 ps
     - +12.1 / +4.4 ps
   * - Worst gate enable slack at placement (ideal clock)
     - +161.0 ps, a staging SRAM gate
     - +153.6 ps, a staging SRAM gate
   * - Merge output gate enable slack, placement / tree / global route
     - +210.9 / +63.8 / +57.2 ps
     - +214.9 / +70.1 / +79.3 ps
   * - Hold buffers, tree / global route
     - 3,358 / 2,068
     - 4,363 / 2,819
   * - Edges in the router's reserve, short of tracks
     - 238, none
     - 478, none
   * - Core skew, SS / FF (wires from placement)
     - 50.7 / 48.6 ps
     - 40.9 / 38.0 ps
   * - core_clk register mean, SS / FF
     - 294.6 / 187.5 ps
     - 312.0 / 200.4 ps

``make core-skew-stage`` gave the same figures on the clock-tree stage and
at global route at both levels, since the repair between them moved no
clock cell and no register. At three lanes the latest sinks at SS are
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
-----------------

The release 1.3 figures come from ``make signoff SIGNOFF_ARGS=--record`` in
clean clones: three lanes at b64e332 (layout H5, final DEF a5c86d49...),
four lanes at 390e0fa (layout J4, final DEF 68d87604..., which the project's
own build of the same flow also gave). The four-lane run failed sign-off's
setup check, and the session ended before its report, its swapped IR check
and its own checks were written, so its figures come from the checks that
had printed and from the run's files: placed cells and the SLVT share
counted from the final DEF as the checks count them (this counting gives
the three-lane run's 90,546 and 19.14% exactly), power from sign-off's
instance power table plus the limits' 36.1 mW of SRAM estimates, as its
release 1.2 figure is made up. "Not reached" marks the rest. Power on the random run comes from
``make ordinary-power`` on the same layouts; release 1.2's figures are
those of the runs above and of the release 1.2 records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Three lanes 1.2 (F3)
     - Three lanes 1.3 (H5)
     - Four lanes 1.2 (G2)
     - Four lanes 1.3 (J4)
   * - Placed cells (sign-off)
     - 96,131
     - 90,546
     - 120,373
     - 115,755
   * - Power-virus power at TT
     - 152.84 mW
     - 153.78 mW
     - 198.62 mW
     - 187.1 mW (from the run's instance table)
   * - of which clock network (sign-off's clock power)
     - 15.94 mW
     - 16.31 mW
     - 21.75 mW
     - not reached
   * - Random-run power at TT (ordinary traffic)
     - 70.56 mW
     - 66.92 mW
     - 92.92 mW
     - 83.08 mW
   * - of which clock network
     - 14.30 mW
     - 14.50 mW
     - 19.89 mW
     - 16.56 mW
   * - SLVT share
     - 12.77%
     - 19.14%
     - 19.54%
     - 14.79% (counted from the DEF)
   * - Core skew, SS / FF
     - 52.0 / 51.1 ps
     - 48.0 / 44.9 ps
     - 29.7 / 31.8 ps
     - 40.9 / 38.0 ps at the tree stage (placement wires)
   * - core_clk register mean, SS / FF
     - 275.2 ps / not recorded
     - 293.3 / 186.4 ps
     - 276.7 ps / not recorded
     - 312.0 / 200.4 ps at the tree stage
   * - Core clock cells, worst supply loss home / swapped
     - 626, 1.17% / 1.20%
     - 1,502, 1.20% / 1.23%
     - 959, 1.27% / 1.28%
     - not reached
   * - Setup at SS, hold at FF
     - +18.4 ps, +7.5 ps
     - +18.9 ps, +5.7 ps
     - +23.8 ps, +5.8 ps
     - -3.5 ps (fails), +6.6 ps
   * - Worst hold at FF alone before the ECO stage
     - -3.2 ps
     - +5.7 ps
     - +5.9 ps
     - +3.5 ps
   * - ECO stage: ends under the 5 ps margin, cells added
     - 91, 1,409
     - none, none
     - none, none
     - 1, 1
   * - IR drop home VDD / VSS, swapped VDD / VSS
     - 1.01 / 0.97%, 0.97 / 1.00%
     - 1.03 / 0.95%, 0.95 / 1.02%
     - 1.02 / 1.10%, 1.15 / 1.09%
     - 0.98 / 1.00%, swapped not reached

Placed cells fell at both levels. The multiplexers of 3,238 registers at
three lanes and 4,132 at four went, and the gates, their subtrees and the
hold buffers came in: 5,426 hold buffers at three lanes against 5,284 plus
the ECO's 1,409 before.

Ordinary traffic costs less power at both levels, since the output words
load once in 27 cycles and the holders once in 9, and their gates stay
shut in between. The power-virus power did not fall at three lanes: it rose
by 0.94 mW (0.6%). By instance, from sign-off's power tables, the gated
buffer words saved 2.69 mW and the holders 0.50 mW, the merge's beats
saved nothing (their gates open on every cycle of the virus), the clock
tree's buffers rose by 0.39 mW (1,423 buffers against 620, one level more
under the gates), and the rest of the logic rose by 3.63 mW with 5,200
fewer cells. That logic holds larger drivers and more SLVT cells than
before (19.14% SLVT against 12.77%), which the timing repair of this layout
chose; the cause was not traced further in this release. One layout (H5)
was signed off at three lanes, so the power target stands as missed there,
with this cause, and no second attempt was made. At four lanes the
power-virus power fell from 198.6 to 187.1 mW: there the buffer words saved
3.6 mW, the clock tree's buffers 3.4 mW and the rest of the logic 2.3 mW,
and the SLVT share fell from 19.54% to 14.79%.

The hold side now agrees between the flow and sign-off: the three-lane
layout met the 5 ps margin at FF alone with no ECO, and sign-off read
+5.7 ps, the figure that the flow read. The 6 ps allowance before routing
took the worst normals_data path at FF alone after routing from +0.7 ps
(H2) to +5.7 ps (H5), for about 240 more hold buffers at the tree. At four lanes one scan input
inside the block was 1.5 ps under the margin and took one buffer.

The four-lane layout fails sign-off's setup at SS by 3.5 ps on 13 paths
from normals_data into u_input.main_data. The worst path carries six hold
buffers (about 200 ps at SS), four ahead of the input buffer and two before
the register, and the input registers' clock arrives 24 ps ahead of the
reference register's. The flow read this path at +4.9 ps on J2, so its
setup view of these input paths was about 8 ps better than sign-off's; the
6 ps hold allowance before routing adds padding on exactly these paths. The
next attempt must either keep the allowance off the normals_data setup
budget or clock the input registers at the register mean. It was not made
in this release.

What was not run: the equivalence of the new netlist with release 1.2's RTL
(``make equiv-release``) gave no answer within 1,800 s at three lanes, so
the locked bench and the gate mutants stand alone for that comparison. The
random-run power is not a sign-off check and has no limit.
