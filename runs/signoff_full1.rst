Sign-off run full1
==================

The first whole sign-off run, on the routed database of layout run r9 and
the three-lane netlist, in both modes at SS, TT and FF. It took 54 minutes
with 8 cores. The verdict was SIGNOFF FAIL: 24 checks passed and five
failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  crossings    6 of 7 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 78 ports meet logic with no buffer or pad between
   FAIL  sdc          20 of 22 items passed
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 29 more
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 11.939 % (at most 2.4), 83.6 mV at rebuffer3623 (280.26, 61.83)
         fail drop/VSS: 11.287 % (at most 2.4), 79 mV at clkbuf_leaf_39_fabric_clk (279.45, 61.56)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func, SS)
     - +22.5 ps
   * - Hold slack, worst (FF)
     - +5.4 ps
   * - Clock latency, core_clk at SS
     - 298 ps
   * - Clock skew (registers)
     - 38 ps
   * - Port-register skew
     - 18 ps
   * - Power on the virus workload (TT)
     - 149.1 mW, of which 44.5 mW SRAM
   * - Placed cells, utilization
     - 92,110, 51.1%
   * - Router and DRC violations
     - 0 and 0

Causes and fixes
----------------

The scan ports had zero port delays in functional mode, which no locked
budget covers; they are now bounded by one period of their chain's clock
with set_max_delay. 78 ports met logic directly, among them outputs whose
nets also feed the hold multiplexer of their own register; the placement
stage now puts a buffer on every signal port, and layout run lay reached GDS
with it. A shift-mode crossing entry for the reset pins matched nothing,
because sign-off does not search the shift mode, and was removed. These
three are fixed in the scripts and not yet signed off again.

The IR drop is the block's main open item. Both worst points lie in the bus
band at about x = 280 um, beside the stage-2 column, where the plan keeps M6
straps out of the band and power reaches the rails only through the M5 and
M7 stacks. At about five times the limit the uniform grid is too weak over
the whole block, not only at one spot, so the hot-spot work starts from a
denser grid. The drop maps of this run are the "before" state.

Not checked in this run: the project's own clock-buffer drop, skew, SLVT and
scan shift scripts, which are not written yet.
