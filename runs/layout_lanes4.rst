Four-lane derivative layout
===========================

The derivative ``path_stepper_lanes4`` is the same RTL with four lanes and
16 SRAMs, built by ``make layout LEVEL=path_stepper_lanes4`` in the frozen
400.0 x 150.0 um outline. The core is 395.604 x 144.72 um from
(2.16, 2.16) um, 54.8% full at the floorplan (15,407 um2 of cells and
15,986 um2 of SRAM). The slices are 76.68 um wide beside an 88.88 um center
column, and the bus band runs from y = 56.70 to 92.88 um, 5.4 um (two M6
strap pitches) above the three-lane band, so the M6 pin slots keep their
place between the M6 pairs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed core_clk WNS / TNS (ps)
     - Global route core_clk / fabric_clk WNS (ps)
     - Reserve edges, short
     - Lane registers away from their slice
   * - Q1
     - the three-lane flow at 400 x 150 um
     - -77.6 / -190.7
     - +11.2 / +66.9
     - 615, none
     - 3,173
   * - Q2
     - output buffers fenced beside the center column
     - -51.4 / -863.1
     - stopped: -277.6 / -38.3
     - 1,775 short
     - 1,696
   * - Q3
     - Q2 and each lane's log and exponent unit fenced in its slice
     - -155.1 / -6,965.9
     - not run
     - \-
     - 1,442
   * - Q4
     - hold repair aimed at 7 ps in place of 5 ps
     - as Q1
     - +2.5 / +61.7
     - 583, none
     - as Q1
   * - Q5
     - SRAM clock window 5 ps and eight rounds for the SRAM clock loops
     - as Q1
     - +9.2 / +65.4
     - 562, none
     - as Q1

Q1 routed with 0 router violations and passed the finishing stage's layout
check (setup +13.1 ps, hold +3.8 ps in the flow's own timing). The
floorplan check passed 15 of 15 (59.4% of the core placed, 115,271 cells,
30 core chains of 741 or 742 flops). Sign-off's checks on Q1, run with
``--only`` before the whole run, passed slack, electrical and IR at the
home polarity: VDD 1.00%, VSS 1.09%, and a worst clock cell of 1.22%
(clkbuf_leaf_27__026084_). Hold at the fast corner was +4.1 ps, on an SRAM
read register (``g_lane[1].u_lane.u_front.g_bank[0].u_bank.u_sram.rdata[43]``),
below the 5 ps that the flow leaves for the chip's top.

Q4 aimed the hold repair at 7 ps. It added 286 hold cells (6,071 against
5,785), and the routed layout still had +3.6 ps of hold in the flow's own
timing, while setup fell from +13.1 to +4.3 ps. The worst hold paths lose
their margin only once the routes are extracted, so a larger repair
margin before routing does not reach them. Q4 was dropped, and the
hold repair stays at 5 ps. Q5 (below) then raised the flow's hold figure
to +6.3 ps by clocking the SRAMs later.

Q5: core skew at the fast corner
--------------------------------

In the release run on Q1 the core skew check failed at FF and passed at SS
with 0.9 ps to spare:

.. code-block:: text

   FAIL  skew               62.3 ps over 22270 sinks (154.2 to 216.5), limit 60 ps
     group    sinks       min       max      mean    spread
     flops    22254     170.5     216.5     183.4      46.0
     srams       16     154.2     184.1     167.7      30.0

The registers alone spread 46 ps at FF, and the earliest SRAM clock pins
(bank 1 of lanes 2 and 3) led the earliest register by 16 ps. The flow
lets an SRAM lead the register mean by up to 25 ps (``ram_clock_lead`` of
10 ps plus ``ram_clock_window`` of 15 ps), which the three-lane block's
register spread left room for, and its loop that moves SRAM clock gates up
the tree had stopped at its fourth and last round with 10 gates still
moving. Q5 narrows the window to 5 ps at four lanes and gives both loops
eight rounds. The move-up loop settled after six rounds and the delay loop
added 35 buffers in front of early SRAM gates (1 on Q1).

.. list-table::
   :header-rows: 1

   * - Layout
     - Core skew SS / FF (ps)
     - SRAMs, earliest to latest at FF (ps)
     - Setup / hold at finish, flow (ps)
   * - Q1
     - 59.1 / 62.3
     - 154.2 to 184.1
     - +13.1 / +3.8
   * - Q5
     - 39.0 / 40.4
     - 171.9 to 186.9
     - +14.4 / +6.3

The check's own extraction (``make core-skew-spef``) gives Q1's figures
exactly, and on Q5 the check passed on the hand-off SPEF as well, with the
views check (23 of 23), the floorplan check (15 of 15), the reset
simulation, the scan shift of all 32 chains and the SLVT share (15.46%).
The placement is Q1's, so the slice figures below hold for Q5.

Lane logic outside its slice
----------------------------

``make slice-density`` counts the lane registers placed more than one
slice away from their own lane, and the cell density of each slice south
and north of the band. On the three-lane release layout (S3) 1,805 of
15,225 lane registers stood away from their slice. The cells of lanes 1
and 2 in lane 0's south slice were their output buffers (513 and 515
registers), beside the shared output merge (``u_output``, 362 of its
registers in the same slice), which drives the prices pins.

.. code-block:: text

   S3 (three lanes), lane registers away from their slice
     u_back.u_buffer            1285 of   2319
     u_back.u_logexp             370 of   1626
     u_back.u_correlation        148 of   4320

   Q1 (four lanes)
     u_back.u_buffer            1543 of   3092
     u_back.u_correlation        904 of   5760
     u_back.u_logexp             684 of   2168

The cause is the netlist's data flow, not the tables. A lane writes its
output buffer 31 bits at a time and the merge reads it 278 bits wide, so
the placer keeps every buffer beside the merge, which must stand at the
prices pins between the drift and factor tables. At four lanes the merge
and all four buffers went east of the factor table (lanes 0 and 1 two
slices from home). The log and exponent units (``u_logexp``) of lanes 0
and 3 are drawn to the center by the shared 256-bit x0 row
(``u_regs``), from which each selects its asset's word, and lane 3's
correlation unit by the drift and factor rows.

Two fixes were placed and judged. Q2 fenced the west lanes' buffers in the
slice west of the center column and the east lanes' in the slice east of
it. That halved the count, but the west buffers' 556 output bits must pass
the drift table (33.25 um wide, 46.8 um tall) to reach the merge, and
global routing left 1,775 edges short of tracks around it, with 27% more
wire (2.00 m against 1.58 m). Q3 also fenced each lane's log and exponent
registers at its slice's edge next to the center, away from the x0 row,
and placement missed core_clk by 155 ps on 256 endpoints. Both were
dropped, so the derivative keeps 1.0's table placement and read path, and
the buffers stay beside the merge.

Placed density stays even across the slices (Q1, cell area over the area
free of SRAMs, band left out):

.. list-table::
   :header-rows: 1

   * - Slice
     - South Q1
     - North Q1
     - South Q2
     - North Q2
   * - lane 0
     - 41.7%
     - 39.8%
     - 43.2%
     - 40.4%
   * - lane 1
     - 44.3%
     - 42.7%
     - 41.9%
     - 43.7%
   * - center
     - 45.1%
     - 45.3%
     - 42.4%
     - 45.4%
   * - lane 2
     - 46.2%
     - 43.0%
     - 45.5%
     - 42.2%
   * - lane 3
     - 40.9%
     - 39.3%
     - 43.1%
     - 41.0%

Keeping each lane's buffer in or next to its slice needs an RTL change,
such as moving the output buffers into the merge's unit or registering the
x0 and table rows once per lane. It is open for a later release.

Clock gating
------------

``make clock-gating`` counts the registers whose clock comes from one of
the RTL's clock gates in the synthesized netlist. At four lanes 17,563 of
23,401 registers sit behind 66 gates (75.1%), against 13,419 of 18,336
behind 56 at three lanes (73.2%). The ungated registers are these.

.. list-table::
   :header-rows: 1

   * - Registers
     - Unit
     - Clock
     - Why they run on the free clock
   * - 3,092
     - each lane's output buffer (``u_back.u_buffer``)
     - core_clk
     - The merge must pop a lane's buffer while that lane's back end is
       stalled by the buffer's own high mark, so the buffer cannot share
       the back end's gate. Its words load through hold multiplexers.
   * - 556
     - each lane's staging holder (``u_front.u_staging``)
     - core_clk
     - The holder takes beats from the input while the front end's gate
       is closed.
   * - 1,056
     - the through bus's two stages
     - fabric_clk
     - The bus carries every beat and does not interpret its control bits,
       as the plan states.
   * - 556 and 256
     - the output merge and the input skid registers
     - core_clk
     - Stream registers that load through hold multiplexers under their
       handshakes. No gate was written for them in the RTL.
   * - 322
     - the register port, the register file's counters and flags, the
       reset synchronizers and single control bits
     - all three
     - Small groups or bits that change most cycles, or synchronizers.

Gating more of them is a later RTL change and is not part of this release.

What was not run
----------------

Q2 stopped at global route and Q3 at placement, so neither has sign-off
figures. The slice counts cover registers only, since synthesis keeps the
names of registers and not of gates.
