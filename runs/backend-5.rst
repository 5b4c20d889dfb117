Fifth back-end pass
===================

Both levels were rebuilt on the current flow. The partition was rebuilt from synthesis in the working
build and signed off (commit 5c1779f records its figures). The top was then rebuilt from synthesis on
the RTL of commit 73d927b and the flow of commit 539e5f8, on that partition, and signed off as a
preview of the clean build (run release-1). The top's floorplan and placement in this pass read the
partition's placed timing views of an earlier partition build of the same session, before its
unloaded cells were removed, so its placement differs from that of the clean build.

Causes and fixes
----------------

Partition constraints. The freeze gated the partition's scan outputs with ``scan_en``. The partition's
only constraints were those of sign-off's functional mode, with ``scan_en`` free and 5.5 ns budgets on
both ``scan_en`` and ``scan_out``, so the flow timed a path from one port to the other that no mode
has. After stitching it missed by 3.47 ns, the global route's repair strung buffers on ``scan_out[1]``
for over 200 iterations, and the incremental global route then stopped::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (111, 13) usage=65528 limit=3400

The partition now has flow constraints of its own, as the top has: ``scan_en`` is free and its path to
``scan_out`` is cut, and sign-off's functional mode holds ``scan_en`` low.

Unloaded partition cells. Removing them before the first global route, as the top does, stopped the
incremental route after the repair (GRT-0229, a vertical edge usage of 65535). They are now removed at
the floorplan, before placement: 132 cells, 66 ``inv_2`` and 66 ``nand2_2`` of the adders' prefix
merges, whose outputs reach nothing. The merges that the sums use stay whole.

Top setup, operand selects. In run backend-4 the worst path spent 1.9 ns decoding the solver's tick
counter before the complex unit's operand muxes. The operation is now decoded from the next cycle's
line state into a register (``rtl/azc_solver.sv``), with an assertion that compares it with the
decode of the current state in every cycle. The schedule is unchanged (2,008 solver cycles a line at
P = 8).

Top setup, multipliers. The paths into the stage-2 k2 registers ran through the radix-8 Booth triple,
a ripple chain of 2.2 ns. The complex unit's three multipliers now recode in radix 4, which needs no
triple, and form their factor sum on a prefix adder. A synthesis estimate of the unit alone, without
wires, gave these slacks (ns) at the slow corner:

.. list-table::
   :header-rows: 1

   * - multiplier
     - k1
     - k2
     - k3
     - cells
   * - radix 8, ripple triple and factor
     - 2.097
     - 1.428
     - 1.456
     - 10,930
   * - radix 8, prefix triple and factor
     - 2.241
     - 1.304
     - 1.398
     - 12,880
   * - radix 4, ripple factor
     - 2.103
     - 2.021
     - 2.073
     - 10,948
   * - radix 4, prefix factor (chosen)
     - 2.228
     - 2.096
     - 2.177
     - 11,869

Top setup, clock tree. The tree stage delays early leaves towards the latest branch. A leaf less than
0.25 ns early now keeps its clock where its registers launch paths with less slack than the delay
would take; five leaves were kept so. The ECO's useful skew now applies only to registers that still
miss setup on the extraction, and none did (``skew: 0 buffers on 0 leaf nets``).

Trials
------

- A placement region for the complex unit and the logic in front of its operand registers (16,686
  cells), 500 um of the column's height, in two positions. The
  global placer counted every soft blockage of the die into the region's fixed area and stopped::

      [INFO GPL-0017] Fixed instances area:       268395.120 um^2
      [INFO GPL-0019] Utilization:                   449.689 %
      [ERROR GPL-0301] Utilization 449.689 % exceeds 100%.

  With the soft blockages and the rows under them removed for the placement, the placer built the
  region a bin grid of 128 x 4,096 bins (664 x 26,460 um) and its initial placement diverged (HPWL
  from 2.8e9 to 3.9e12 um). Both runs were stopped, and the unit has no region.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - 5_place
     - -1.712
     -
     - before repair
   * - 6_repair
     - +0.006
     - +0.032
     - 35 buffers of packed chains removed, 47.0% utilization (backend-4: -0.473 ns)
   * - 7_stitch
     - -0.091
     - -0.458
     - three clk chains of about 2,000 flops, one pclk chain of 414
   * - 8_cts
     - -0.006
     - +0.031
     - insertion 3.679 to 4.061 ns, skew 0.382 ns over both levels in the flow's estimate
   * - 9_groute
     - -0.713
     - +0.037
     - worst path in the serial unit (``u_serial/stage2_product`` into ``z_i``); no overflow
   * - 10_route
     -
     -
     - 9 violations
   * - 11_eco
     - +0.133
     - +0.088
     - no useful skew needed; 663 nets routed again, 1 violation left in the router's own count

Top sign-off
------------

Sign-off of this layout, run on the working build as a preview (``signoff run`` with its own output
folder), passed every check but three: slack, only because ``signoff/pending`` still held the setup
row of backend-4 (``nothing fails under the pending row azc_top:slack: remove the row``); record, since
the figures had moved; and levels, since the partition's sign-off predates the solver's RTL change.

.. list-table::
   :header-rows: 1

   * - figure
     - backend-4
     - backend-5
   * - setup, slow corner, func and func_off
     - -0.177 ns, 9 endpoints
     - +0.133 ns
   * - hold, fast corner
     - +0.062 ns
     - +0.068 ns
   * - clock slew
     - 101.7 ps
     - 77.7 ps
   * - port skew, slow corner, clk
     - 0.159 ns
     - 0.199 ns
   * - IR drop, VDD, VSS, VDD_SW
     - 0.658%, 0.737%, 0.129%
     - 0.652%, 0.699%, 0.129%
   * - power, typical corner
     - 176.1 mW
     - 176.2 mW
   * - top logic cells at sign-off, buffers and ties aside
     - 44,419
     - 46,232
   * - DRC, LVS, routing
     - clean
     - clean

Not run in this pass: the project's checks, which ran on the clean build of run release-1.
