Path stepper specification
==========================

The path stepper turns a stream of quasi-random normals into correlated
price paths for a basket of eight assets. ``LANES`` lanes (2 to 5
accepted, 3 built) run in lockstep, each on its own path, and share every table read.
A path has 64 time steps. The block is one flat level, ``path_stepper``, on
ASAP7, at a 1.35 GHz core clock. Port-level behaviour and the register map are
in the interface description; this document fixes the function, the number
formats, the schedule, the resets, the floorplan and the clocking.

Data flow
---------

Normals enter on the north edge, pass through a lane's staging RAM, bridge,
path banks, correlation and log-exp units, and leave as FP32 prices on the
south edge.

A path group is ``LANES`` paths, one a lane. A run is 1 to 65535 groups.
Within a run, input beat ``j`` (counted from 0 at the start of the run) goes
to lane ``j mod LANES``, bridge point ``(j div LANES) mod 64`` of group
``j div (64 LANES)``. The upstream generator must emit that order.

Number formats
--------------

Every value is two's complement unless stated. ``Qm.n`` has ``n`` fraction
bits. Rounding is always "add half, then shift right arithmetically" (round
half up), written ``rnd(v, n) = (v + 2^(n-1)) >>> n``. ``sat(v, w)`` clamps
``v`` to the signed ``w``-bit range.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Notes
   * - normal ``z``
     - 16
     - Q3.12
     - input, asset ``a`` in bits ``16a+15:16a`` of a beat
   * - path value ``W``
     - 24
     - Q10.13
     - ``W(0) = 0``; stored in the path banks
   * - bridge weight ``b``
     - 16
     - unsigned Q0.16
     -
   * - bridge weight ``c``
     - 16
     - unsigned Q4.12
     -
   * - increment ``dW``
     - 25
     - Q11.13
     - ``W(s+1) - W(s)``, exact
   * - factor entry ``L``
     - 16
     - Q0.15
     - volatility-scaled, base-2 units
   * - correlated step ``X``
     - 38
     - Q15.22
     - ``rnd(sum L dW, 6)``
   * - drift
     - 28
     - Q5.22
     - per step and asset
   * - log price ``x``, ``x0``
     - 32
     - Q9.22
     - base 2; price is ``2^x``
   * - price
     - 32
     - IEEE 754 single
     - positive, no subnormals

Bridge
------

The weight table gives, for each bridge point ``k`` (0 to 63), a time index
``t``, a left bracket ``l``, a right bracket ``r`` (all 0 to 64), and ``b``
and ``c``. Time index 0 always reads as ``W = 0``, so the first point, which
has no right bracket, is written with ``r = 0`` and ``b = 0``. For each asset
``a``:

.. code-block:: text

   d = W(r) - W(l)                          25 bits
   W(t) = sat( W(l) + rnd(b d, 16) + rnd(c z, 11), 24 )

``z`` is asset ``a``'s normal of the beat for point ``k``. The table that the
project ships is the midpoint-first order: point 0 is ``t = 64``
(``l = r = 0``, ``b = 0``, ``c = 8``), then level by level, left to right,
``t = (2i+1) 64 / 2^n`` with brackets ``t -/+ 64 / 2^n``, ``b = 1/2`` and
``c = sqrt(h/4)`` for bracket span ``h``. Each step has unit variance. Any
table is accepted whose times are 1 to 64, each once, and whose brackets are
0 or times of earlier points of the same table. With other tables the result
is unspecified.

The eight assets are interleaved, one a cycle, so a point takes 8 cycles and
a group 512. The loop from operand select to bypass is 8 cycles. An operand
comes from one of four sources: zero (time 0), the result bus (point
``k-1``), the previous point's 192-bit word held in a register (point
``k-2``), or the bank (point ``k-3`` or earlier). The eight 24-bit results of
a point are collected into one 192-bit word (asset ``a`` in bits
``24a+23:24a``) and written once, to bank address ``t-1``.

Weight row layout (56 bits, low 28 bits in weight table 0, high 28 in table 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - ``t``
   * - 13:7
     - ``l``
   * - 20:14
     - ``r``
   * - 36:21
     - ``b``
   * - 52:37
     - ``c``
   * - 55:53
     - reserved, written 0, ignored

Correlation
-----------

Step ``s`` (0 to 63) reads ``W(s+1)`` from the finished bank and keeps
``W(s)`` from the step before (``W(0) = 0``). With ``dW(j) = W(s+1)(j) -
W(s)(j)`` and the lower-triangular factor ``L`` of the step's volatility
bucket:

.. code-block:: text

   X(a) = rnd( sum over j <= a of L(a,j) dW(j), 6 )

Four multiply-accumulate units (MACs) do the 36 products in 9 cycles, one
factor word (four 16-bit entries) a cycle. MAC ``m`` owns rows ``7-m`` and
``m``. Factor word ``k`` (0 to 8) of a bucket holds, in bits
``16m+15:16m``, ``L(7-m, k)`` for ``k <= 7-m`` and ``L(m, k-8+m)``
otherwise. A bucket's nine words stand at factor addresses ``9 bucket + k``;
addresses 126 and 127 are unused. The correlation runs back to back across
groups, which sets the throughput: 64 x 9 = 576 cycles a group, 576/LANES a
path (192 cycles at the three lanes built).

Log-exp and FP32 conversion
---------------------------

Drift row ``s`` (256 bits) holds ``drift(s, a)`` in bits ``28a+27:28a`` and
the volatility bucket in bits 227:224; bits 255:228 are ignored. A bucket code
above 13 is used as 13 and sets the bucket status bit.

.. code-block:: text

   x(-1) = x0(a)
   x(s)  = sat( x(s-1) + drift(s, a) + X(a), 32 )
   price(s, a) = exp2(x(s))

``exp2`` is exact to this definition, which the reference model and the RTL
share. With ``e = (x >>> 22) + 127`` and ``f = x[21:0]``:

- ``e >= 255``: the price is +Inf (``0x7F800000``) and the overflow bit is set.
- ``e <= 0``: the price is +0 (``0x00000000``) and the underflow bit is set.
- otherwise the price is ``{0, e[7:0], p2[22:0]}``, with

.. code-block:: text

   T1[i] = round(2^(i/2^8)  2^23)   i = f[21:14], 256 entries
   T2[i] = round(2^(i/2^16) 2^23)   i = f[13:6],  256 entries
   T3[i] = round(2^(i/2^22) 2^23)   i = f[5:0],    64 entries
   p1 = (T1 T2 + 2^22) >> 23
   p2 = (p1 T3 + 2^22) >> 23

The tables are generated by the reference model and committed with their
generator. ``p2`` lies in ``[2^23, 2^24)`` for every ``f``, which the
generator checks. The relative error against ``2^x`` is below 2^-21.

Output
------

Each lane makes one 256-bit beat a step (asset ``a`` in bits
``32a+31:32a``). Beats leave group by group, step by step, lanes 0 to
``LANES-1``. ``prices_path`` is ``(group LANES + lane) mod 2^16`` and
``prices_step`` is the step.

Memories
--------

All memories are ASAP7 fakeram7 macros, each behind a wrapper. A wrapper
registers the macro's output before any logic: the output register loads on
the clock after a read and holds otherwise, so writes between reads leave it
unchanged. Each macro's clock is gated off when it is not accessed. A
wrapper has a hold input; while hold is high nothing in the wrapper changes,
as if its clock were stopped.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Owner
     - Word
   * - staging
     - fakeram7_128x64
     - LANES
     - lane
     - 4 normals
   * - path bank
     - fakeram7_64x256
     - 2 LANES
     - lane
     - one time point, 8 x 24 bits
   * - weight
     - fakeram7_64x28
     - 2
     - shared
     - half of a 56-bit bridge row
   * - factor
     - fakeram7_128x64
     - 1
     - shared
     - 4 factor entries
   * - drift
     - fakeram7_64x256
     - 1
     - shared
     - 8 drifts and a bucket

Staging. A lane's 128 words are a circular buffer of 64 beats (one path).
A beat is two writes (normals 0 to 3 in the even word, 4 to 7 in the odd).
The bridge reads one word every 4 cycles. Reads take priority. Each lane has
a one-beat holder in front of its RAM, and writes only overwrite words that
its bridge has read. The input accepts a beat when the holder of the lane
that receives it is free, so writes in different lanes overlap. Every read
that is issued completes into the wrapper's output register, which the
front-end stall does not stop, and writes never disturb it.

Path banks. Bank ``g mod 2`` of each lane takes group ``g``. The bridge
writes and reads the bank of the group that it builds while the correlation
reads the other. A bank's pins have their own register stage, so a bank read
takes 4 edges from the request register to the edge that captures the data.

Shared tables. Each shared table's output register is followed by one
register a lane, so the broadcast has a full cycle. The drift row is read
twice a step: early for the bucket, which selects the step's factor words,
and again for the drift that log-exp adds. While a run is in progress the
sequencer owns the tables; otherwise the register port does.

Control and stalls
------------------

A sequencer in the center column keeps the lanes in lockstep. The lanes'
front end (staging reads, bridge, weight-table reads) and back end
(correlation, log-exp, factor and drift reads) stall separately, each in every
lane on the same edge:

- A staging buffer that will not have its next word in time stalls the front
  end. The correlation goes on with its finished bank.
- An output buffer past its high-water mark stalls the back end. The bridge
  then waits for its next bank to be released.
- The input demux, the staging write side, the output buffers' read side and
  the output merge are never stalled, so the condition that caused a stall can
  always clear.

A stall is one register per end in the sequencer, copied by one register into
each lane and one into the center column; every copy changes on the same
edge. The copy closes the clock gate of everything in its end, shared-table
address and output registers included, and each macro's enable is its access
request AND NOT that stall, so a read in flight is neither repeated nor lost.
A signal that one end's stopped logic gives to ungated logic or to the other
end is either a level or qualified with NOT that end's stall.

Bank hand-over: the bridge may start group ``g`` only after the correlation
has released bank ``g mod 2`` from group ``g-2``; the correlation may start
group ``g`` only after the bridge has finished it. Each lane's output buffer
covers the stall latency.

Run control
-----------

A run starts with a write of start while idle and a group count from 1 to
65535; it ends when its last beat has left. normals_ready is low outside a
run and once the run's ``64 LANES groups`` beats are in. While busy, every
register write except to the status register, and every table read, is
dropped, acknowledged and flagged, so a run's parameters cannot change under
it. A start with a group count of 0 is dropped and flagged.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup / hold uncertainty
     - Pin
   * - core_clk
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - 22 / 8 ps
     - north
   * - fabric_clk
     - 666.6 ps (1.5 GHz)
     - 10 ns
     - 20 / 8 ps
     - north, 20 um west of core_clk
   * - reg_clk
     - 10 ns
     - 10 ns
     - 300 / 8 ps
     - north

The three clocks are mutually asynchronous. Modes are ``func`` and ``shift``
(scan shift at 100 MHz on all three clock pins). Setup is timed at SS
(0.63 V, 100 C) with 5% OCV, hold at SS and FF, power and IR at TT. The
core_clk tree is rooted at the die's center, fed from its north pin, with the
SRAM clock pins on the register tree. Its insertion delay should stay under
about 250 ps at SS, and port registers must sit within 30 ps of the tree's
mean arrival. fabric_clk serves only the two columns of the through bus.

Core skew, the spread of core_clk's late arrival over every register and
SRAM clock pin, must stay within 60 ps at SS and at FF. The tree builder
balances the registers, and the SRAM clock pins join the tree afterwards:
each SRAM's clock gate is moved up the tree until the SRAM leads the
registers' mean arrival by about 10 ps, and one that leads by more than
25 ps gets a delay buffer in front of its gate. The SRAMs have a typical
timing view only, so every slack at an SRAM pin is an estimate at SS and
FF.

Resets
------

Each reset pin is asserted asynchronously and brought into its own domain
through a two-flop synchronizer; all flops use synchronous resets. A domain
is in reset from the second rising edge of its clock after the pin falls
(the window's first edge) to the second rising edge after the pin rises (the
window's last edge). Flops that have a reset take their reset value on every
edge after the first edge of the window up to and including the last.
A handshake on the window's first edge still completes. None completes after
it. SRAM contents survive every reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - core_rst_n
     - 60 ns (4 x 10 ns plus 2 x 10 ns, so that the register domain sees it)
     - Clears the lanes, sequencer, output and registers. normals_ready and
       prices_valid are low from the first edge of the window.
   * - reg_rst_n
     - 60 ns
     - Clears the register port's own flops. reg_ack is low.
   * - fabric_rst_n
     - 8 fabric_clk cycles
     - Clears the control bits of both bus stages. bus_out_ctrl is zero in
       the window and until the first beat taken after it arrives.
       bus_in_ctrl is ignored in the window. Data bits have no reset and keep
       following bus_in_data two cycles later.

Register transfers that either reset cuts have the outcomes listed in the
interface description.

Through bus
-----------

bus_out equals bus_in delayed by exactly two fabric_clk cycles, bit for bit.
The bus does not interpret its control bits, so its registers are not clock
gated.

Test
----

Full scan with clock gating throughout. Clock gates (ASAP7 ICG) take scan_en
on their test pin. Chains never mix clock domains: ``scan_in[29:0]`` and
``scan_out[29:0]`` are core_clk chains, bit 30 the fabric_clk chain, bit 31
the reg_clk chain, each at most about 1,500 flops. A chain never ends on a
synchronizer's first stage. The scan ports stand in the RTL with outputs tied
low, and the chains are stitched after placement.

Clock gating
------------

A register group that shares one load enable and holds 8 bits or more sits
behind a clock gate of its own (ASAP7 ICG in ``ps_clock_gate``), which takes
scan_en on its test pin. Each gate's enable covers every condition under
which its registers change, resets and run clears included. Gates in front of
the lanes' output buffers, staging holders and the output merge hang from the
free core_clk, never from a lane's stopped clock, since those units are never
stalled.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Enable
   * - Front and back end of each lane
     - one an end
     - NOT that end's stall
   * - SRAM macro and its output register
     - two a macro
     - the macro's access, and the read in flight
   * - Output buffer price words, 31 bits each
     - 24 a lane (3 entries of 8 assets)
     - a write to that entry and asset
   * - Output buffer path and step tags, 22 bits
     - one a lane
     - a pop, OR NOT run, OR the core reset
   * - Staging holder, 128 bits
     - one a lane
     - the holder is empty AND in_valid
   * - Merge output beat, 278 bits
     - one
     - NOT out_valid OR prices_ready
   * - Merge skid beat, 278 bits
     - one
     - NOT skid_valid
   * - Initial log prices, drift write buffer, register read hold
     - one a 32-bit word
     - a write to that word (OR the core reset for the initial log prices),
       or a finished access for the read hold

The tags return to their start on reset and while run is low, so their gate
opens on both. Dropping the reset term alone changes nothing that the ports
show, because the core reset clears run on its first edge and the gate then
opens through NOT run.

These groups stay on the free clock, each for the reason given:

- The through bus's two stages. The block does not interpret the bus's
  control bits, so it has no enable for them.
- The synchronizers, which sample on every edge.
- The input registers (skid and main beats, 256 bits). They take
  normals_data straight from the pins with a zero minimum input delay and
  hold the block's tightest hold paths at FF. Without their multiplexers
  those paths would be shorter still and cost hold buffers, for gates that
  open on a third to 44% of cycles.
- The beat counters of the input and the merge and the staging write
  counters, which step on a third or more of a run's cycles and load their
  start on every edge between runs.
- The register port on reg_clk, whose 10 ns period leaves little to save.
- The register port's copies of a transfer on core_clk and the group count
  and factor write buffer in ``ps_regs`` (124 bits), which load only on a
  register write. They keep their multiplexers in this release.
- Groups under 8 bits, which a gate would not pay for.

``make clock-gating`` lists every ungated group with its reason and fails on
a group of 8 bits or more with a load enable and no reason. In the
synthesized netlists 16,657 of 18,336 registers (90.8%) sit behind 136 gates
at three lanes and 21,695 of 23,401 (92.7%) behind 172 gates at four, which is
96.9% and 97.5% of the core_clk registers.

A gate's clock pin takes the edge a gate delay and a small subtree ahead of
the registers behind it (about 70 ps at SS), so an enable has that much less
time than a register's data. Synthesis charges every gate's clock pin with a
70 ps lead, and each layout stage reports the gates' enable slack at SS. The
merge's output gate is the tightest, since its enable comes from
prices_ready, 370 ps after the register mean.

Floorplan
---------

The block is a rectangle 350.0 um wide (east-west) and 140.0 um tall, frozen
at RTL freeze. The core height is set by the SRAM columns and the bus band:
a 46.8 um path bank on the north edge, another on the south edge, the 36 um
band of the through bus between them and 2 um on either side of the band
make 133.6 um. The core is 345.6 x 133.92 um. It starts 2.16 um inside the
die's west, east and south edges, and its height is a multiple of 2.16 um so
that the north-edge SRAMs' pins stay on the M4 tracks, which leaves 3.92 um
at the north edge.

At three lanes synthesis gives 24,421 um2 of cells and SRAM (12,513 um2 of
it SRAM). At the 55% starting utilization that is a core of 44,400 um2,
about 332 x 134 um, in a die of about 336 x 140 um (2.4:1). The width is rounded up
to 350 um, the next multiple of the 50 um bump pitch, so that every copy sits
on the chip's bump grid. That gives 52.8% at the floorplan and 2.5:1.
A 400 um die, four periods of the VDD/VSS checkerboard, would give every
copy in a row the same bump polarity, but it costs an eighth of the area of
each copy in the accelerator. At 350 um (seven pitches) neighbouring copies
see VDD and VSS swapped, so both polarities are signed off (see Power grid
and IR drop).

- Lanes are vertical slices, west to east, mirrored about the center
  column, which holds the sequencers, registers, output merge and shared
  tables. With an odd LANES the middle lane stands just east of the center
  column, oriented like the eastern lanes. The center column is 88.9 um
  wide, set by the drift and factor tables and the prices pins between them
  on the south edge, and each lane slice is 85.6 um wide.
- The placer does not fence the lanes, and their logic spreads into the
  center column. On layout run S1 the cell density of the free area was
  41.7%, 43.4%, 43.4% and 43.6% in lane 0, the center column, lane 1 and
  lane 2 after routing, so no slice is crowded.
- In each lane the staging RAM and bank 0 stand on the north edge and bank 1
  on the south edge, flush with the edge, on the side of the slice away from
  the center. Their pins (one vertical edge, M4) face the lane's logic, so
  the western lanes' SRAMs are mirrored. The staging RAM, an 8 um gap and
  bank 0 need 58.0 um, so the outline holds four lanes at most, and the
  macro stage stops when a lane's SRAMs overrun its slice.
- The weight tables stand on the north edge at the center, the factor and
  drift tables on the south edge either side of the prices pins. The prices
  pins are centered in the gap between the two tables, about 6 um clear of
  each, so that no pin stands under a table's corner.
- The through bus runs in a horizontal band 36 um tall across the middle
  of the core, on M4 and M6, from y = 51.30 to 87.48 um (centered in the
  core and snapped to rows, so 36.18 um). No SRAM stands in the band. Its
  stage-1 flops are fenced into a column 24 um wide centered at one quarter
  of the width and its stage-2 flops at three quarters, so the segment
  between them is about 175 um long and the two port segments about 88 um
  (release 1.2; 1.0 and 1.1 had the columns at one and two thirds, 117 um
  each). In an abutted row the crossing from one copy's stage 2 to the next
  copy's stage 1 then spans half the width, as the segment inside does,
  where it spanned two thirds before. A 30 um band with 14 um columns left global
  routing short of tracks where the bus enters the columns.
- The bus input buffers stand in four columns 10 um apart, by bit, from the
  west edge. Each drives a segment of the bus, and packed at the edge they
  drew three times the band's mean current there.
- Pins: normals and the register port at the north center, prices at the
  south center, the bus on M4 and M6 at west and east with bit ``i`` at the
  same height on both edges, other north and south pins on M5. reg_clk
  enters at the north center. core_clk enters at the north edge's middle
  (x = 175 um), so that the clock tree's trunk is as long to the west lane
  as to the east lane.
- fabric_clk enters on the north edge, on M5, 20 um west of core_clk, and
  fabric_rst_n one pin step east of it (release 1.2; releases 1.0 and 1.1
  had both on the west edge, where an abutted neighbor covers them). From
  there the fabric tree drops to the bus band and branches east and west to
  the two stage columns. The 20 um keep the two clocks' root buffers, each
  with its own M5 supply pair, and their first trunk wires apart, and leave
  both pins clear of the north pin row at both widths. The west edge holds
  bus_in only and the east edge bus_out only, so every pin stands on an
  edge that the chip reaches: north, south, or an abutted edge whose
  partner pin is the neighbor's.
- Signals route on M1 to M7. M8 and M9 carry power only.

Four-lane derivative
~~~~~~~~~~~~~~~~~~~~

The derivative ``path_stepper_lanes4`` is the same RTL with ``LANES = 4``,
set through the RTL's macro by its own design file, and is hardened as a
level of its own. At four lanes synthesis gives 30,934 um2 of cells and
SRAM (15,986 um2 of it SRAM, 16 macros). At 55% that is a core of about
56,200 um2, a die of about 385 x 154 um at 2.5:1. The width is rounded up
to 400 um, eight bump pitches, and the height is set to three pitches,
150 um, which gives 54.8% at the floorplan (400 x 140 um would give 58%,
and 350 x 150 um 62%). The core is 395.604 x 144.72 um.

The floorplan is the three-lane one with four slices of 76.7 um, the
western two mirrored, beside the same 88.9 um center column. The north
SRAM row of a slice needs 58.0 um. The extra 10.8 um of core height moves
the bus band up by two M6 strap pitches (y = 56.70 to 92.88 um), so the
bus's M6 pins keep their slots between the M6 pairs, and the stage columns
stand at one and three quarters of 400 um, which makes the segment between
them about 200 um long and the port segments about 100 um. core_clk enters at x = 200 um. Every copy of a row sees one
bump polarity, and rows stacked an odd number of pitches apart see the
other, so both are signed off. The grid has 8 x 3 bumps, 12 of each net at
either polarity.

Budgets
-------

Port budgets count from the mean clock arrival at the port registers, so
the tree's insertion delay is not charged to the port. With 740.7 ps and
22 ps of setup uncertainty, the normals inputs leave 386 ps from the pin to
the first register (333 ps outside), and the prices outputs 349 ps from the
last register to the pin (370 ps outside). The through bus leaves 380 ps for
each 88 um port segment (267 ps outside, 20 ps uncertainty). The register port
has 5 ns each way of a 10 ns period.

In an abutted row the path from stage 2 of one copy to stage 1 of the next
has no wire outside the blocks, so the two copies' inside halves share one
fabric cycle. The 267 ps budgets alone don't close it: each side may take
666.6 - 267 - 20 = 379.6 ps inside, 759.2 ps for the pair against 646.6 ps.
Two abutted copies are therefore timed flat from the block's own Liberty
views, bus_out of one copy to bus_in of the next with fabric_clk at both
pins together: setup at SS with 5% OCV and 20 ps of uncertainty, hold at
SS and FF with 8 ps. The check gives the pair's slack and how far apart the
two pins' clock arrivals may be each way, and fails on negative slack. The
integration notes give the figures.

The core_clk tree should stay under about 250 ps of insertion at SS, since
5% OCV acts on the part of the tree that two registers do not share: at
250 ps that costs up to 25 ps of a path. The skew target is 60 ps over every
core_clk sink, SRAM clock pins included. Port registers must sit within
30 ps of the mean arrival.

Power grid and IR drop
----------------------

Supply enters from bumps on a 50 um grid over the whole block, VDD and VSS
alternating in a checkerboard centered on the die, landing on M9. On the
350 x 140 um die the seven columns stand at x = 25 + 50i um and the three
rows at y = 20 + 50j um from the die's lower-left corner. At the home
polarity VDD is where i + j is even (11 VDD and 10 VSS bumps); at the
swapped polarity, which every other copy in an east-west row sees, VSS is
(10 VDD and 11 VSS). In the band's row one net has three bumps and the other
four at either polarity. Sign-off models each bump as feed points on its
net's M9 straps under a 16 um pad. The whole sign-off run uses the home
polarity, and its IR check runs again at the swapped polarity with the
bumps chosen by the configuration's ``polarity`` entry.

The grid runs VDD and VSS in pairs on every layer from M5 up.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pair pitch (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - rails
     - every row
   * - M5
     - vertical
     - 0.216
     - 2.7
     - whole core
   * - M6
     - horizontal
     - 0.288
     - 2.7
     - whole core
   * - M7
     - vertical
     - 0.544
     - 5.4
     - whole core
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - whole core
   * - M9
     - vertical
     - 2.0
     - 6.25
     - whole core, a VSS strap 1.5 um west and a VDD strap 1.5 um east of
       each bump column

Signals stop at M7, so M8 and M9 carry power only, at the kit's widest
strap (2 um) with the 1 um spacing that such straps need. The SRAMs' supply
pins (M4) are joined by M5 straps over each SRAM. The M6 pairs cross the bus
band too, and the bus's M6 pins stand between them. The band used to keep
M6 for the bus and joined M5 to M8 by via stacks where straps of one net
crossed, but the stacks' 2 um M6 pads under every M8 strap blocked those M6
tracks every 2.7 um anyway, so the M6 pairs cost the bus few tracks. With
them, the 350 um layouts routed with no global-route edge short of tracks
(layout runs S2 and S3).

Every clock buffer and clock gate gets its own M5 pair, in the gap between
regular pairs nearest to it, 7 um long and ending in mid-row. It meets the
M6 straps of both nets, so the buffer's rails reach the grid within a few
tenths of a micron. The rails carry most of the drop that is local to a
buffer.

The limit of 3% static drop per rail at 1.25 times the power-virus power is
2.4% at the power-virus power that sign-off simulates, since static drop is
linear in current. The clock-buffer limit (2% at 1.25 times) is a limit on
the buffer's own supply, counted as VDD drop plus VSS rise at each core
clock buffer: at most 1.6% at sign-off's power. The block is one level, so
its share of the chip's drop is the whole of these limits; the package and
bump drop above M9 is the integrator's. The SRAM power estimates (3 mW a
64x256, 1.5 mW a 128x64, 0.8 mW a 64x28 at every-cycle access, 28.6 mW for
the 13 SRAMs at three lanes) are added to each instance, so every IR figure
that includes them is an estimate.

The first grid (M5 and M6 pairs every 5.4 um, M7 and M8 every 10.8 um,
1.6 um straps on M8 and M9, nothing joining M5 to the upper layers inside
the band) gave the "before" drop map on the 400 um die. The hot-spot work
replaced it with the grid above, which is still uniform. On the 350 um die
the current per bump rises by about 1.14, and the first layout there put two
clock buffers over the clock-buffer limit at the band's west end, where the
bus input buffers were packed. M6 through the band and the spread input
buffers cured that. The run records give the figures.
