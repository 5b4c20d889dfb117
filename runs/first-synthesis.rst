First synthesis and the lane count
==================================

The first synthesis of both levels ran through the project's ORFS configuration (``make synth-part
synth-top``: ABC_AREA = 1, SYNTH_HIERARCHICAL = 1, slow-corner Liberty) on the first complete RTL. The
counts come from ``build/<level>/cells.txt``, which the flow writes with ``flow/scripts/cells.tcl``.
Buffers are those that ABC adds and the floorplan removes.

Partition
---------

.. list-table::
   :header-rows: 1

   * - unit
     - L = 2 cells
     - L = 1 cells
     - flops (L = 1)
   * - lanes (each 8,164)
     - 16,328
     - 8,164
     - 547
   * - reader (history, tap window)
     - 5,896
     - 5,896
     - 1,027
   * - partial sum
     - 261
     - 261
     - 49
   * - writer
     - 111
     - 111
     - 59
   * - SRAM wrappers (4)
     - 268
     - 268
     - 256
   * - total
     - 23,150
     - 14,903
     - 2,020
   * - total without buffers
     - 21,875
     - 14,009
     -

The estimate is 15,000 cells a partition. L = 1 comes nearest (14,903), so the partition default is
L = 1. A range line then takes 2,048 cycles, and the throughput bound (line cycles times L at most
2,048) still holds. The lane in this flow is 40% larger than in a plain area-mapped synthesis (5,807
cells with Yosys's booth multiplier and ABC at the clock period), because ABC_AREA = 1 maps for delay.

Top
---

The top without partitions had 86,902 cells, 72,164 of them in the first solver, which computed all
factor sets at once with three complex multiply-accumulate units and met its 870-cycle budget at L = 2
(859 cycles at P = 8). Its own synthesis placed it at -7.7 ns. With L = 1 the solver has 2,048 cycles a
line, and it is being rebuilt with fewer multipliers. The other units of the top:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - output buffer
     - 4,721
     - 828
   * - configuration snapshot (triplicated, with geometry)
     - 4,188
     - 734
   * - register file (triplicated configuration)
     - 2,042
     - 355
   * - four-way sum
     - 1,571
     - 343
   * - sequencer
     - 1,291
     - 146
   * - table SRAM access
     - 538
     - 137
   * - clamps (24 wrappers)
     - 220
     - 0
   * - power controller
     - 96
     - 17

What was not checked: these counts precede scan insertion, the clock tree and repair, which add 15 to
20% of area.
