IR drop maps
============

The maps ``ir_before_VDD.png`` and ``ir_before_VSS.png`` show the static IR
results of sign-off run full1, on the first grid and the 400 um die, before
the hot-spot work. They stay as recorded then: no weaker grid was rebuilt to
redraw them on the 350 um die. They are generated files, written by
``scripts/ir_map.py`` from ``build/signoff/full1/ir`` with the die taken
from ``build/signoff/full1/layout/final.def``. Each 1 um bin is coloured
by the worst cell terminal in it, grey bins hold no cell terminal (mostly
SRAMs), a red ring marks the worst terminal, and a red line
on the scale marks the limit of 2.4% of 0.7 V (16.8 mV). You can redraw them
with this command::

   python3 scripts/ir_map.py --ir-dir build/signoff/full1/ir \
     --def build/signoff/full1/layout/final.def --out runs/ir_before

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst
     - At (um)
   * - VDD drop
     - 83.6 mV, 11.94%
     - (280.26, 61.83)
   * - VSS rise
     - 79 mV, 11.29%
     - (279.45, 61.56)

Both rails are worst in the bus band near x = 280 um, with a second spot
near x = 120 um. With the clock tree traced from the same DEF
(``CLOCK_CELLS_DEF``) and ``IR_DIR`` set to the run, ``make
clock-buffer-drop`` finds all 749 core clock tree cells over the 1.6% limit
for VDD drop plus VSS rise. The worst is 22.70% (158.9 mV), at the read
data clock gate of lane 1, bank 0.

After the hot-spot work, at both polarities
-------------------------------------------

The after maps come from the three-lane block's release 1.4 sign-off run,
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 483dac1 on
layout H7: ``ir_after_home_VDD.png`` and ``ir_after_home_VSS.png`` from the
whole sign-off run at the home polarity, and ``ir_after_swapped_VDD.png``
and ``ir_after_swapped_VSS.png`` from its IR check at the swapped polarity.
``make ir-checks`` draws them, the same way as the before maps, into
build/ir_checks.

.. list-table::
   :header-rows: 1

   * - Polarity
     - VDD drop, worst
     - VSS rise, worst
     - Worst clock cell (VDD drop plus VSS rise)
   * - home
     - 7.1 mV, 1.01%, at the factor table (168.2, 13.0)
     - 6.6 mV, 0.95%, at lane 2's staging RAM (339.4, 124.9)
     - 1.15% (8.0 mV), ``clkbuf_leaf_3_core_clk``
   * - swapped
     - 6.8 mV, 0.97%, at lane 0's staging RAM (10.5, 125.3)
     - 7.0 mV, 1.00%, at the factor table (168.2, 12.6)
     - 1.18% (8.3 mV), ``clkbuf_leaf_18__020520_``

No 1 um bin is over the 2.4% limit on either rail at either polarity, and
all 827 core clock tree cells, the gates' subtrees included, are within the
1.6% limit at both. Release 1.3's layout H6 read 1.03% / 0.94% at home,
0.94% / 1.02% swapped and 1.18% / 1.24% at the worst of its 1,502 clock
cells. Release 1.2's layout F3 read 1.01% / 0.97%
at home, 0.97% / 1.00% swapped and 1.17% / 1.20% at the worst of its 626
clock cells. The factor table stands 8.3 um further east than on F3, since
it follows the prices pins.

Four-lane derivative
--------------------

The derivative's maps come from its release 1.4 sign-off run on layout
J6, in a clean clone of commit 483dac1 (``signoff run`` with ``--record``
and ``make ir-swapped``, after ``make synth layout views``), drawn by
``make ir-checks LEVEL=path_stepper_lanes4`` in the same way:
``ir_lanes4_home_VDD.png`` and ``ir_lanes4_home_VSS.png`` from the whole
sign-off run at the home polarity, and ``ir_lanes4_swapped_VDD.png`` and
``ir_lanes4_swapped_VSS.png`` from its IR check at the swapped polarity.

.. list-table::
   :header-rows: 1

   * - Polarity
     - VDD drop, worst
     - VSS rise, worst
     - Worst clock cell (VDD drop plus VSS rise)
   * - home
     - 6.75 mV, 0.96%, at lane 3's staging RAM (389.4, 136.1)
     - 7.09 mV, 1.01%, at lane 0's staging RAM (10.5, 135.7)
     - 1.20% (8.4 mV), ``clkbuf_leaf_13__026184_``
   * - swapped
     - 7.34 mV, 1.05%, at the factor table (236.0, 13.0)
     - 7.23 mV, 1.03%, at lane 3's staging RAM (389.4, 135.7)
     - 1.27% (8.9 mV), ``clkbuf_leaf_5_core_clk``

No 1 um bin is over the 2.4% limit on either rail at either polarity, and
all 1,122 core clock tree cells are within the 1.6% limit at both.
Release 1.3's layout J5 read 0.98% / 1.00% at home, 1.06% / 1.05% swapped
and 1.21% / 1.25% at the worst of its 1,183 clock cells. Release 1.2's
layout G2 read 1.02% / 1.10% at home, 1.15% / 1.09% swapped
and 1.27% / 1.28% at the worst of its 959 clock cells.
