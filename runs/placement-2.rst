Placement of both levels, second pass
=====================================

Both levels were placed again after the changes below, with the same flow stages and the same
timing setup as the first pass (slow corner, func, ideal clocks, scan flops and the solver's clock gate
in, 5% derates, 0.25 ns of setup uncertainty). The figures are from ``build/<level>/reports/timing.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS
     - TNS
     - hold WNS (fast, slow)
     - utilization
   * - azc_part
     - +0.591 ns
     - 0
     - +0.031, +0.038 ns
     - 61.1%
   * - azc_top
     - -0.002 ns
     - -0.002 ns
     - +0.033, +0.103 ns
     - 47.0%

Both levels now meet the target of -0.43 ns. The top's worst path is in the solver's
multiply-accumulate unit, from the conjugate swap copy into a multiplier. Its excerpt was later
replaced by run backend-4's and is not kept.

Solver
------

The first pass missed by 0.635 ns in the multiply-accumulate unit, where the conjugate flag and the
negate flag each drove 40 bits of the accumulator inputs from a single register. The unit now takes
the conjugate by swapping the data operands of two multipliers, so that the flag stays off the path
through them, and it keeps one copy of each select for every ten bits. The selects of the serial
unit's operands and of the reciprocal's shifter are registered a cycle ahead from the stream position.
The solver stays bit-exact with the model (solver unit bench, 36 cases) and takes the same 2,008 cycles.

Top floorplan
-------------

A first placement of the new solver stopped in detailed placement (DPL-0036) on the clamps of the
partitions' ``in_valid`` and ``in_ready``. The west margin of 29.76 um less the 10 um halo left rows
narrower than the 20 um that the row cut keeps, so those clamps had no legal site near their pins. With
a 39.84 um margin the rows exist, but the global placer then spread 1,611 solver cells into the west
margin and the channels, up to 1.6 mm from the column, and the placed slack fell to -8.5 ns. The fix:

- soft placement blockages over the west margin and the channels, as over the trunk margin;
- the eight clamps fixed in the west margin beside their pins, in the orientation of their row (in the
  wrong orientation the power grid check found their supply pins unconnected);
- the column sized at 45% of the synthesized area instead of 55%, since scan, ties, buffers and the
  clock tree had taken the first column to 78%, where global routing did not converge;
- no fence for the output stage. With the blockages in, the global placer counted their 268,000 um2
  against the fence's 240,000 um2 and diverged (GPL-0305). The ``out_`` pins hold the output buffer
  at the east edge without it.

Partition
---------

At sign-off the first partition missed setup by 0.68 ns on the lane's 35-bit accumulate and the
saturation behind it. A carry-select rewrite did not help, nor did a plain parallel-prefix adder:
synthesis folded both back into a ripple chain of 40 gates. The lane now sums through a Sklansky adder
whose merge cells are modules of their own, which synthesis keeps apart. That took the cell area from
207,671 to 216,884 um2, so the core grew from 139 to 141 rows (1,610 x 548.10 um), where it is now
held by ``CORE_ROWS``. At global route the worst setup slack was +0.041 ns against -0.524 ns before.

The top's early views were written again from this placement, since the outline changed.
