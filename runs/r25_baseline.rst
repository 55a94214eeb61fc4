Run r25: cells and power of release 1.0 by class
=================================================

Before release 1.1 we counted the placed cells of release 1.0 by class and split its power at TT by
group. The layouts are those of run r24 (a clean checkout of ``fe848e2``), read by
``scripts/count_cell_classes.py`` from the final DEF of each level and the sign-off's power table of
the workload run (``make cell-classes`` with the build folder of r24).

A cell is synthesized logic when its name stands in the level's synthesized netlist. Every other
cell was added by the layout flow, and its name prefix gives the step: port buffers, ties, lockup
latches and scan-out buffers; repeaters of repair for slew, load and fanout and of setup repair
(``rebuffer``); gates of setup repair (``remap``); clock buffers; hold buffers. A name of no known
class stops the count. Each hold buffer is also counted by where its chain of hold buffers ends.

Cells by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - ``dca_bank`` (x4)
     - ``dca_top``
     - All levels
   * - Synthesized logic
     - 10,690
     - 50,595
     - 93,355
   * - Port and scan
     - 1,270
     - 351
     - 5,431
   * - Fanout and repeaters
     - 1,065
     - 11,779
     - 16,039
   * - Timing repair
     - 0
     - 914
     - 914
   * - Clock buffers
     - 249
     - 721
     - 1,717
   * - Hold buffers
     - 3,966
     - 5,956
     - 21,820
   * - Placed cells
     - 17,240
     - 70,316
     - 139,276

Hold buffers by the end of their chain:

.. list-table::
   :header-rows: 1

   * - End
     - ``dca_bank``
     - ``dca_top``
   * - Flop
     - 2,451
     - 4,048 (and 259 that also feed logic)
   * - SRAM input
     - 852
     - 457
   * - Other logic, on the way to a flop or an SRAM
     - 663
     - 1,190
   * - Partition pin
     - 0
     - 0

The plan had placed the hold buffers at the SRAM inputs, about five to a pin. They are not there.
Of the pins that the partition's chains end on, 1,363 are scan inputs and 1,088 data inputs
(589 of them the fill buffer's, behind the ``req_fill_data`` ports); the top's are 3,085 scan
inputs, 1,035 data inputs and 965 scan enables. A repair run on the partition's clock tree of 1.0
found 740 ends short of hold at FF before any repair (620 data inputs, 116 SRAM inputs, 3 scan
inputs), and 2,132 under the repair's 10 ps margin. The rest of the hold buffers pad ends that
already met hold, most of them scan inputs one leaf of the tree away from their predecessor.

Power by group
--------------

Sign-off's workload run at TT, mode ``func``. The table of each level holds its own cells, and the
SRAM macros at their Liberty power. The sign-off total adds the power that the specification gives
for IR analysis to each macro (23 mW a partition, 13.5 mW for the nine merge macros), and the top's
adds the four partitions.

.. list-table::
   :header-rows: 1

   * - Group
     - ``dca_bank`` (mW)
     - ``dca_top`` (mW)
   * - SRAM macros (Liberty)
     - 20.83
     - 39.90
   * - Registers
     - 1.12
     - 7.58
   * - Clock tree
     - 0.69
     - 3.98
   * - Combinational logic
     - 0.57
     - 1.72
   * - Fanout and repeater buffers
     - 0.33
     - 2.90
   * - Hold buffers
     - 0.31
     - 0.07
   * - Port and scan cells
     - 0.23
     - 0.01
   * - Table total
     - 24.07
     - 56.17
   * - SRAM power given for IR
     - 23.00
     - 13.50
   * - Partitions
     -
     - 4 x 47.07
   * - Sign-off total
     - 47.07
     - 257.95

The buffers that 1.1 removes carry under 1% of the power, since the SRAMs' figures are 94% of it.
