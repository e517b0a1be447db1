Lane count
==========

The plan starts at four lanes and lets the count go from 2 to 5 so that the
block comes nearest 85,000 placed cells. Trial synthesis at the slow corner
(RVT, LVT and SLVT cells, every register kept by name) gave:

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Inverters
     - SLVT
     - Area with SRAM (um2)
   * - 4
     - 103,543
     - 23,401
     - 22,547
     - 11.9%
     - 30,924
   * - 3
     - 80,377
     - 18,336
     - 17,836
     - 11.4%
     - 24,077

Placement adds repair buffers, and at four lanes placement held 117,336
cells, 38% over the plan. Three lanes give about 88,000 placed cells (run
r9: 88,197), the nearest count, so the block is built with ``LANES = 3``.
The sustained rate is still 576 cycles a group, 192 cycles a path.

A lane is larger than the plan's estimate mostly because every flop is a
``DFFHQN`` (the only flop with a scan twin), whose inverted output costs an
inverter wherever a register feeds another register, and because every
register is kept for the equivalence checks. Inferred clock gating was not
used; the enables stay as multiplexers.

Four-lane derivative
--------------------

Release 1.1 adds the planned configuration as a level of its own,
``path_stepper_lanes4``, whose design file defines the RTL's lane count as
four. Its synthesis and first placement (layout run Q1, 400 x 150 um) are
set beside the three-lane release below. Both netlists come from the same
RTL and synthesis script, with the lane count given by the macro.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (SRAMs included)
     - Flops
     - Inverters
     - SLVT
     - Area with SRAM (um2)
     - Placed cells
   * - path_stepper_lanes4
     - 103,649 (16)
     - 23,401
     - 22,639
     - 11.2%
     - 30,934
     - 115,271 (Q1)
   * - path_stepper
     - 80,044 (13)
     - 18,336
     - 17,533
     - 11.9%
     - 24,056
     - 88,306 (S3)

The size is what the design gives. At four lanes it is 36% over the
requirements' estimate of about 85,000 placed cells, for the reasons above,
and within the derivative's cell ceiling of 170,000. Placed cells leave out
taps, fill and the SRAMs.
