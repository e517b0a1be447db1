Integration notes
=================

The path stepper is a hard block, ``path_stepper``, 350.0 um wide and
140.0 um tall, built with three lanes (``LANES = 3``) and 13 SRAM macros.
Its four-lane derivative, ``path_stepper_lanes4``, is 400.0 x 150.0 um with
16 SRAM macros, and its own section below gives what differs. The hand-off
views of each are the GDS, the LEF, Liberty at the slow and fast corners,
the scan-inserted netlist, SPEF and the SDC of each mode, which
``make views`` writes into build/handoff (build/lanes4/handoff with
``LEVEL=path_stepper_lanes4``). This page lists what you must do
when you place it in the accelerator. The ports and registers are described
in the interface description.

.. list-table::
   :header-rows: 1

   * - Outline
     - Value
   * - Die
     - 350.0 x 140.0 um
   * - Core
     - 345.6 x 133.92 um, from (2.16, 2.16) um
   * - Utilization
     - 52.8% at the floorplan (layout runs S3 and S4)

Placement and abutment
----------------------

The through bus enters on the west edge and leaves on the east edge, bit
``i`` of ``bus_in`` and of ``bus_out`` at the same height and on the same
layer (M4 or M6), so that copies of the block abut east to west with no
routing between them. bus_out is bus_in delayed by exactly two fabric_clk
cycles, in the same bit order.

The prices pins stand in one row on the south edge, centered in the gap
between the drift and factor tables and 6.0 um clear of each: from
x = 127.00 um on the three-lane block and from x = 194.79 um on the
four-lane derivative (release 1.3; they began 8.2 um further west before).

Copies abut east to west only. The normals and register pins on the north
edge and the prices pins on the south edge share M5 over the same x range,
so a copy abutted to the north or south would short them, and those edges
need the channels of the generator and the payoff block.

fabric_clk and fabric_rst_n stand on the north edge, on M5 like the other
north pins, 20 um west of core_clk: at x = 154.956 and 155.148 um on the
three-lane block and at x = 180.012 and 180.204 um on the four-lane
derivative. The west edge holds bus_in only and the east edge bus_out only,
so in an abutted row every pin is reached: the north and south pins from
the channels, and each bus pin by its neighbour's partner pin. (Releases
1.0 and 1.1 had the two fabric pins on the west edge, where an abutted
neighbour covers them.)

Row of copies
~~~~~~~~~~~~~

The path from stage 2 of one copy to stage 1 of the next has no wire
outside the blocks, so the two copies' inside halves share one fabric
cycle, which the 267 ps port budgets alone do not ensure. ``make
row-timing`` times two abutted copies flat from the block's own Liberty
views, bus_out of the west copy to bus_in of the east copy, with fabric_clk
at both pins together: setup at SS with 5% OCV and 20 ps of uncertainty,
hold at SS and FF with 8 ps. The views already hold the block's own 5%
derate, so the pair's setup slack is pessimistic by about 20 ps.

Each copy's delays, from its views (ps). Clock-to-bus_out counts from the
fabric_clk pin to the bus_out pins, at the load of the next copy's bus_in
pin; the bus_in figures are how long before and after the clock edge at the
pin the data must be there (the worst bit of each).

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Clock-to-bus_out, max
     - Clock-to-bus_out, min
     - bus_in setup
     - bus_in hold
   * - three lanes, SS
     - 424.9
     - 262.2
     - 78.9
     - 92.8
   * - three lanes, FF
     - 238.7
     - 164.2
     - 9.1
     - 77.1
   * - four lanes, SS
     - 439.8
     - 311.3
     - 96.7
     - 101.1
   * - four lanes, FF
     - 255.0
     - 197.9
     - 21.7
     - 80.6

The pair, and how far apart your fabric tree may deliver the clock to the
two pins of each abutted pair (ps). Lead is the east copy's pin ahead of
the west copy's, lag behind it. Your tree's skew between the two pins, with
its own variation, must stay within this window.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack, SS
     - Hold slack, SS / FF
     - Lead allowed
     - Lag allowed
   * - three lanes
     - 167.0
     - 191.2 / 98.4
     - 167.0
     - 98.4
   * - four lanes
     - 114.7
     - 219.7 / 119.2
     - 114.7
     - 119.2

The figures come from the release 1.4 sign-off runs in clean clones of
483dac1: ``make signoff`` at three lanes (layout H7) and the same recipe at
four lanes (layout J6).

Bump grid
---------

Supply comes from the chip's bumps, which form a 50 um VDD/VSS
checkerboard. Measured from the block's lower-left corner, the bump columns
over a copy stand at x = 25 + 50i um (i = 0 to 6) and the rows at
y = 20 + 50j um (j = 0 to 2), so 21 bumps land on the block. The block is
signed off at both polarities of the checkerboard.

.. list-table::
   :header-rows: 1

   * - Polarity
     - VDD bumps where
     - VDD bumps
     - VSS bumps
   * - home
     - i + j even
     - 11
     - 10
   * - swapped
     - i + j odd
     - 10
     - 11

Because 350 um is seven bump pitches, copies abutted east to west
alternate between the two polarities. If one copy sees the home polarity,
its neighbors see the swapped one.

You must place every copy on the chip's 50 um bump grid, with the bump
columns 25 um from its west edge and the bump rows 20 um from its south
edge. A row of copies stacked north or south of another must therefore be
pitched at a multiple of 50 um. A pitch of 150 um, for example, leaves a
10 um channel between the rows and moves the next row by three bump rows,
which flips its polarity. That is covered, since both polarities are signed
off. Rows abutted at the block's own 140 um height would put the bumps at
other places over the block, and the IR drop would have to be analysed
again.

Supply, clocks and resets
-------------------------

Supply enters from the bumps onto the M9 straps only. M8 and M9 carry power
and nothing else, and signals use M1 to M7. The M9 straps are 2 um wide in
VSS/VDD pairs every 6.25 um, and they are the LEF's supply pins. Each bump
column has a VSS strap centered 1.5 um west of it and a VDD strap 1.5 um
east of it, so a bump of either net lands on a strap of its own net at
either polarity.

The block's own static drop must stay within 2.4% per rail at the
power-virus power (3% at 1.25 times it), and the supply loss at each core
clock buffer, counted as VDD drop plus VSS rise, within 1.6% (2% at 1.25
times). Sign-off's static IR check runs at the home polarity as part of the
whole sign-off run and again on its own at the swapped polarity. The
project's clock-buffer supply check then runs on the IR results of both.
In the release 1.4 run (layout H7) the worst rail was 1.01% (VDD, home
polarity) and the worst clock cell 1.18% (swapped polarity); runs/ir_maps.rst
gives both rails at both polarities. The package and bump drop above M9 is yours to add.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Insertion at the port registers, SS / FF
     - Notes
   * - core_clk
     - 740.7 ps
     - north, at the die's middle (x = 175 um)
     - 248.4 / 166.1 ps
     - setup uncertainty 22 ps, hold 8 ps
   * - fabric_clk
     - 666.6 ps
     - north, 20 um west of core_clk (x = 154.956 um)
     - 151.2 / 103.5 ps
     - through bus only
   * - reg_clk
     - 10 ns
     - north
     - 61.5 / 37.7 ps
     - register port

The insertion figures are the mean clock arrival at each clock's port
registers in the three-lane block's release 1.4 sign-off run (layout H7),
which the port budgets count from. The clock gates of release 1.3 put one
level in front of most core_clk registers, and the mean over all registers
is 269.4 ps at SS on H7 (292.3 ps on release 1.3's H6).

The other north pins stand either side of the center column's middle. The
three clocks are asynchronous to each other. Port budgets count from the
mean clock arrival at the port registers, so the block's clock insertion
delay is not part of them. Each reset is asynchronous at the pin,
synchronized inside, and must be held for its minimum length: core_rst_n
and reg_rst_n 60 ns, fabric_rst_n eight fabric_clk cycles.

Streams and register port
-------------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - normals (valid, ready, data)
     - north
     - 333 ps
   * - prices (valid, ready, data, path, step)
     - south
     - 370 ps, 10 fF load
   * - through bus
     - west, east
     - 267 ps
   * - register port
     - north
     - 5 ns

The normals generator must emit beats in the order that the specification
gives (beat ``j`` to lane ``j mod 3``). The last points of a path group are
finished by the bridge once the first beats of the next group arrive, or at
the end of a run, so a generator must not wait for a group's prices before it
sends the next group's normals. With prices_ready high and normals always
offered, a group of three paths leaves every 576 core cycles.

Scan
----

Scan chains 0 to 29 run on core_clk, chain 30 on fabric_clk and chain 31 on
reg_clk, with scan_en common to all. Chain ``i`` starts at ``scan_in[i]``
and ends at ``scan_out[i]``. Every chain is stitched with scan flops that
have only an inverted output, so the data shifted out of a chain is
inverted at each flop that the chain passes through.

The chain lengths in the table come from the scan reports of layout run S4
(three lanes) and layout Q1 (four lanes); the release 1.2 layouts F3 and G2
have the same lengths.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Scan in
     - Scan out
     - Length, three lanes (flops)
     - Length, four lanes (flops)
   * - 0
     - core_clk
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 572
     - 741
   * - 1
     - core_clk
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 573
     - 742
   * - 2
     - core_clk
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 573
     - 742
   * - 3
     - core_clk
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 573
     - 742
   * - 4
     - core_clk
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 573
     - 742
   * - 5
     - core_clk
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 573
     - 741
   * - 6
     - core_clk
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 573
     - 742
   * - 7
     - core_clk
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 573
     - 742
   * - 8
     - core_clk
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 573
     - 742
   * - 9
     - core_clk
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 573
     - 742
   * - 10
     - core_clk
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 573
     - 741
   * - 11
     - core_clk
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 573
     - 742
   * - 12
     - core_clk
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 573
     - 742
   * - 13
     - core_clk
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 573
     - 742
   * - 14
     - core_clk
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 573
     - 742
   * - 15
     - core_clk
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 573
     - 741
   * - 16
     - core_clk
     - ``scan_in[16]``
     - ``scan_out[16]``
     - 573
     - 742
   * - 17
     - core_clk
     - ``scan_in[17]``
     - ``scan_out[17]``
     - 573
     - 742
   * - 18
     - core_clk
     - ``scan_in[18]``
     - ``scan_out[18]``
     - 573
     - 742
   * - 19
     - core_clk
     - ``scan_in[19]``
     - ``scan_out[19]``
     - 573
     - 742
   * - 20
     - core_clk
     - ``scan_in[20]``
     - ``scan_out[20]``
     - 573
     - 741
   * - 21
     - core_clk
     - ``scan_in[21]``
     - ``scan_out[21]``
     - 573
     - 742
   * - 22
     - core_clk
     - ``scan_in[22]``
     - ``scan_out[22]``
     - 573
     - 742
   * - 23
     - core_clk
     - ``scan_in[23]``
     - ``scan_out[23]``
     - 573
     - 742
   * - 24
     - core_clk
     - ``scan_in[24]``
     - ``scan_out[24]``
     - 573
     - 742
   * - 25
     - core_clk
     - ``scan_in[25]``
     - ``scan_out[25]``
     - 573
     - 741
   * - 26
     - core_clk
     - ``scan_in[26]``
     - ``scan_out[26]``
     - 573
     - 742
   * - 27
     - core_clk
     - ``scan_in[27]``
     - ``scan_out[27]``
     - 573
     - 742
   * - 28
     - core_clk
     - ``scan_in[28]``
     - ``scan_out[28]``
     - 573
     - 742
   * - 29
     - core_clk
     - ``scan_in[29]``
     - ``scan_out[29]``
     - 573
     - 742
   * - 30
     - fabric_clk
     - ``scan_in[30]``
     - ``scan_out[30]``
     - 1058
     - 1058
   * - 31
     - reg_clk
     - ``scan_in[31]``
     - ``scan_out[31]``
     - 89
     - 89

In the shift mode all three clock pins run at 10 ns (100 MHz), with 300 ps
of setup and 8 ps of hold uncertainty, and scan_en is held at 1, which
selects the flops' scan inputs and opens every clock gate. Each scan port is
timed on the clock of its chain: bits 0 to 29 of scan_in and scan_out on
core_clk, bit 30 on fabric_clk and bit 31 on reg_clk. Every input and
output, the scan ports included, has an external delay of at most 5 ns and
at least 0 ns, counted from the mean clock arrival at the port registers of
its clock. The reset pins keep their functional bound of one period of
their own clock, and paths between reg_clk and core_clk stay bounded to
740.7 ps. Neither has a hold check.

Power
-----

Sign-off computes the power at TT over the power-virus window of the
testbench workload, and adds to each SRAM instance the estimate that the
limits give for its macro. The table splits that power into the clock tree,
the SRAMs and the rest, as ``make power-split`` gave it in the release 1.4
run (layout H7, 146.7 mW, the same as sign-off's power check). The
clock tree is every buffer and clock gate of the core_clk tree as traced
from its pin, together with the buffers of the fabric_clk and reg_clk trees
and any other clock gate. The flops' own clock pins count in the rest.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Power (mW)
     - At 1.25 times (mW)
     - Share
   * - Clock tree
     - 871
     - 13.1
     - 16.4
     - 9.0%
   * - SRAMs (estimate)
     - 13
     - 44.6
     - 55.7
     - 30.4%
   * - Rest
     - 226,926
     - 89.0
     - 111.3
     - 60.7%
   * - Total
     - 227,810
     - 146.7
     - 183.4
     - 100%

The SRAM row is an estimate. Of its 44.6 mW, 28.6 mW is the limits'
per-SRAM estimate that sign-off adds and 16.0 mW comes from the macros'
views. The column at 1.25 times is the power at which the IR limits above
are set. ``make power-split POWER_SPLIT_DIR=FOLDER`` splits the power of
another sign-off run in the same way.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File in build/handoff
     - Notes
   * - Layout
     - ``path_stepper.gds``
     - the SRAMs are the kit's abstracts
   * - Abstract
     - ``path_stepper.lef``
     - M1 to M7 blocked inside with real shapes within 2 um of the edges,
       VDD and VSS pins on M9
   * - Timing models
     - ``path_stepper_SS.lib``, ``path_stepper_FF.lib``
     - one corner each, written from the functional constraints with
       ``scan_en`` free
   * - Netlist
     - ``path_stepper.v``
     - scan-inserted and routed
   * - Parasitics
     - ``path_stepper_SS.spef``, ``path_stepper_FF.spef``
     - one set of RC rules serves both corners, so the files are the same
   * - Constraints
     - ``path_stepper_func.sdc``, ``path_stepper_shift.sdc``
     - they source the sign-off command's ``sdc.tcl`` for the port budgets

The timing models' ``scan_en`` arcs are longer than a core_clk period, so
hold ``scan_en`` static in functional mode at the top, as the block's own
sign-off does.

Four-lane derivative
--------------------

``path_stepper_lanes4`` is the same block built with four lanes and 16 SRAM
macros (``make views LEVEL=path_stepper_lanes4`` writes its views into
build/lanes4/handoff). Its ports, pin edges and layers, bus bit order,
clocks, modes, budgets and grid layers are those of the three-lane block,
and everything above holds for it except the figures in this section. It
takes one path every 144 core_clk cycles against 192.

.. list-table::
   :header-rows: 1

   * - Outline
     - Value
   * - Die
     - 400.0 x 150.0 um
   * - Core
     - 395.604 x 144.72 um, from (2.16, 2.16) um
   * - Utilization
     - 54.8% at the floorplan, 58.6% at the placement stage (layout J6)
   * - Pins
     - as the three-lane block, the bus band 5.4 um higher (y = 56.70 to
       92.88 um), fabric_clk and fabric_rst_n on the north edge at
       x = 180.012 and 180.204 um, 20 um west of core_clk

Copies abut east to west only, as for the three-lane block, with the
fabric clock and reset on the north edge (Placement and abutment).

The bump columns stand at x = 25 + 50i um (i = 0 to 7) and the rows at
y = 25 + 50j um (j = 0 to 2), so 24 bumps land on the block: 12 VDD and 12
VSS at either polarity (home: VDD where i + j is even). Because 400 um is
eight bump pitches, every copy in an abutted row sees the same polarity.
Rows of copies are stacked at a multiple of 50 um, which leaves room for
the generator and payoff channels: a pitch of 200 um, for example, leaves a
50 um channel and keeps the polarity, and a pitch of 250 um leaves 100 um
and swaps it. Both polarities are signed off.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at the port registers, SS / FF
     - Port register skew, SS / FF (limit)
   * - core_clk
     - 283.3 / 184.5 ps
     - 11.2 / 8.6 ps (37.0 ps)
   * - fabric_clk
     - 178.6 / 120.3 ps
     - 3.5 / 4.1 ps (33.3 ps)
   * - reg_clk
     - 61.6 / 37.8 ps
     - 0.8 / 0.8 ps (500 ps)

The figures here come from the derivative's release 1.4 sign-off run on
layout J6, in a clean clone of 483dac1 (``make synth layout views`` and
then the rest of ``make signoff``'s recipe, see doc/release_1.4.rst). Its
hold margin at the fast corner is +5.3 ps, above the 5 ps that the flow
keeps for the chip's top, where hold reads 4 to 6 ps worse than in the
block alone. The core skew over every core_clk register and SRAM clock pin
is 43.6 ps at SS and 41.3 ps at FF.

The static drop of the derivative at the power-virus power (187.3 mW) is
0.96% on VDD and 1.01% on VSS at the home polarity and 1.05% and 1.03% at the
swapped one, and the worst clock cell loses 1.20% and 1.27% (runs/ir_maps.rst).
The power splits into the clock tree (1,177 instances, 18.3 mW, 22.9 mW at 1.25
times), the SRAMs (55.4 mW, 69.3 mW, an estimate, of which 36.1 mW is the
limits' per-SRAM estimate) and the rest (113.6 mW, 142.0 mW).

Scan chain lengths at four lanes are in the scan table above (layout Q1, whose
chain lengths Q5 and G2 keep).

What was not checked
--------------------

- Sign-off's DRC deck runs on a sample of windows drawn at random, not on
  the whole die.
- The SRAMs have typical timing views only and estimated power. Paths at
  SRAM pins are therefore estimates at both corners, and so is every IR
  figure, since each includes the SRAM power estimates.
- The kit has no antenna rules, so antennas were not checked, at the SRAM
  pins or anywhere else.
- The timing models leave out the exceptions that have ``-to`` or
  ``-through``, which are the scan outputs' bounds and the bounds between
  reg_clk and core_clk. The models are therefore tighter than the block on
  those paths.
