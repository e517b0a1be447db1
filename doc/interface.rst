Path stepper interface
======================

This is what you see at the ports and registers of ``path_stepper``. Every
port is registered inside the block, and no combinational path crosses it.
Number formats and the order of beats are defined in the path stepper
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low, at least 60 ns
   * - fabric_clk
     - in
     - 1
     -
     - through-bus clock, 1.5 GHz
   * - fabric_rst_n
     - in
     - 1
     - async
     - through-bus reset, active low, at least 8 fabric_clk cycles
   * - reg_clk
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - reg_rst_n
     - in
     - 1
     - async
     - register port reset, active low, at least 60 ns
   * - normals_valid
     - in
     - 1
     - core_clk
     - a beat is offered
   * - normals_ready
     - out
     - 1
     - core_clk
     - the block takes the beat on this edge if valid is high
   * - normals_data
     - in
     - 128
     - core_clk
     - eight Q3.12 normals, asset ``a`` in bits ``16a+15:16a``
   * - prices_valid
     - out
     - 1
     - core_clk
     - a beat is offered
   * - prices_ready
     - in
     - 1
     - core_clk
     - the receiver takes the beat on this edge if valid is high
   * - prices_data
     - out
     - 256
     - core_clk
     - eight FP32 prices, asset ``a`` in bits ``32a+31:32a``
   * - prices_path
     - out
     - 16
     - core_clk
     - path index in the run, ``(group LANES + lane) mod 2^16``
   * - prices_step
     - out
     - 6
     - core_clk
     - step, 0 to 63
   * - bus_in_data, bus_in_ctrl
     - in
     - 512, 16
     - fabric_clk
     - through bus from the west neighbor
   * - bus_out_data, bus_out_ctrl
     - out
     - 512, 16
     - fabric_clk
     - through bus to the east neighbor, two cycles later
   * - reg_req
     - in
     - 1
     - reg_clk
     - four-phase request
   * - reg_write
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 12
     - reg_clk
     - word address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - four-phase acknowledge
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - read data, valid while reg_ack is high after a read
   * - scan_en
     - in
     - 1
     - any
     - scan shift enable; 0 in functional mode
   * - scan_in
     - in
     - 32
     - by chain
     - chains 0 to 29 on core_clk, 30 on fabric_clk, 31 on reg_clk
   * - scan_out
     - out
     - 32
     - by chain
     - tied low in the RTL, driven by the chains after stitching

Streams
-------

Both streams are valid/ready: a beat passes on a rising core_clk edge where
valid and ready are both high. The block never makes valid depend on ready.
A beat that is offered stays offered, unchanged, until taken; the bench holds
the upstream side to the same rule.

normals_ready is low outside a run, once the run's ``64 LANES groups`` beats
have been taken, and while the holder of the lane that would receive the
next beat is full. Beats offered outside a run are not taken.

The front end stops while a lane's staging buffer has no unread word, and
that stop also holds the bridge's last points of a group in its pipeline. A
group's last points are therefore finished when the first beats of the next
group arrive, or at the end of the run. A generator must not wait for a
group's prices before it sends the next group's normals.

prices_valid rises for each output beat in the fixed order: group by group,
step by step, lanes 0 to ``LANES-1``. With prices_ready held high and the
input never starving, a group leaves every 576 cycles once the pipeline is
full. prices_ready may be held low for any time; the back end stalls and no
beat is lost.

Register port
-------------

The host raises reg_req with reg_write, reg_addr and reg_wdata stable, the
block raises reg_ack (with reg_rdata for a read), the host drops reg_req, the
block drops reg_ack. The host keeps write, address and data stable while
req is high, and does not raise req again until ack is low. All registers
live in the core domain; a transfer takes a few reg_clk cycles plus a few
core_clk cycles.

Register map (word addresses; unmapped addresses read 0 and ignore writes,
and bits outside a field read 0 and ignore writes):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - \-
     - [31:16] version (0x0001), [7:0] LANES
   * - 0x001
     - CONTROL
     - WO
     - \-
     - [0] start: writing 1 starts a run; reads return 0
   * - 0x002
     - STATUS
     - RO / W1C
     - 0
     - [0] busy (RO); sticky, write 1 to clear: [8] price overflow,
       [9] price underflow, [10] bucket above 13, [11] access dropped while
       busy, [12] start with a group count of 0
   * - 0x003
     - GROUPS
     - RW
     - 0
     - [15:0] group count of the next run. A run leaves it unchanged.
   * - 0x010 to 0x017
     - X0[a]
     - RW
     - 0
     - initial log price of asset ``a``, Q9.22
   * - 0x100 to 0x17F
     - WEIGHT
     - RW
     - SRAM
     - row ``r`` half ``h`` at ``0x100 + 2r + h``; half 0 is row bits
       27:0, half 1 bits 55:28 (in wdata[27:0]; rdata[31:28] read 0)
   * - 0x200 to 0x2FF
     - FACTOR
     - RW
     - SRAM
     - word ``w`` half ``h`` at ``0x200 + 2w + h``; half 0 is bits 31:0,
       half 1 bits 63:32
   * - 0x400 to 0x5FF
     - DRIFT
     - RW
     - SRAM
     - row ``r`` word ``j`` at ``0x400 + 8r + j``, bits ``32j+31:32j``

Table writes. A weight half is written to its macro at once. A factor word
and a drift row are wider than a register write: halves and words below the
last are kept in a write buffer, and writing the last one (factor half 1,
drift word 7) writes the whole row, with the buffer's current content in the
other parts. Write the parts of a row in any order, the last part last.
Factor words and drift rows have a write buffer each, and no reset clears
either.

Table reads return the addressed part of the row as the SRAM holds it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Any write while busy, except to STATUS, unmapped addresses included
     - Dropped, acknowledged, STATUS[11] set. A write of start is one of them.
   * - Any table read while busy
     - Dropped, acknowledged with rdata 0, STATUS[11] set.
   * - Reads of ID, STATUS, GROUPS, X0 while busy
     - Performed.
   * - Reads of CONTROL or of an unmapped address while busy
     - Performed (rdata 0).
   * - Write to STATUS while busy
     - Performed: clears the sticky bits written with 1.
   * - Start with GROUPS = 0 while idle
     - Dropped, acknowledged, STATUS[12] set, no run.
   * - A sticky event and a W1C of the same bit in one cycle
     - The bit stays set.
   * - Beats of one step from several lanes
     - Leave in lane order, one a cycle at most.

Transfers cut by a reset
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - core_rst_n falls after the core finished a transfer, before reg_ack
     - reg_ack may still rise, with the transfer's rdata, in the first three
       reg_clk cycles of the core's reset; or it rises after the reset as in
       the next row.
   * - core_rst_n falls while the core has a transfer open (not finished)
     - reg_ack is never raised for it inside the reset. After the reset it is
       acknowledged with rdata 0. Whether its write took effect is free. It is
       never performed again.
   * - core_rst_n falls after reg_ack rose, with reg_req still high
     - reg_ack stays high until reg_req falls. The transfer is never
       performed again.
   * - reg_req rises while the core is in reset
     - reg_ack rises after the reset. A transfer raised in the first three
       reg_clk cycles of the reset may be handled as in the second row. A
       later one is performed.
   * - reg_rst_n falls during a transfer
     - reg_ack is low from the first edge of the window. The host must drop
       reg_req when reg_rst_n falls and keep it low until the window ends.
       Whether the abandoned transfer took effect is free; the block never
       performs it again. The core sees req low and drops its side.
   * - core_rst_n alone, mid-run
     - The run ends, busy falls, no beat is taken or given from the first edge
       of the window. Beats already in the input skid buffer and output
       buffers are lost.
   * - fabric_rst_n alone
     - The core and register domains are not affected.
