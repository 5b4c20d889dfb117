Second back-end pass
====================

Both levels went from placement through routing, and the partition through the whole sign-off run
(``make signoff-part``, ``build/signoff/azc_part``), at commit 4a62af5. The figures are the flow's own
reports for each stage and sign-off's for the finished partition.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - 6_repair
     - +0.591
     - +0.031
     - ideal clocks, 61.1% utilization
   * - 7_stitch
     - -0.091
     - +0.039
     - two chains of 1,010 flops
   * - 8_cts
     - +0.003
     - +0.041
     - insertion 1.766 to 2.021 ns, skew 0.255 ns in the flow's estimate
   * - 9_groute
     - +0.041
     - +0.031
     - no overflow, antennas repaired
   * - 10_route
     -
     -
     - no routing violations
   * - 11_eco
     - +0.280
     - +0.072
     - 4,227 nets routed again, no violations
   * - final
     - +0.306
     - +0.072
     - flow's own extraction
   * - sign-off
     - +0.180
     - +0.066
     - slow corner for setup, fast for hold

Three changes closed the partition:

- The lane's accumulate now sums through a parallel-prefix adder. The first pass missed by 0.68 ns on
  the 35-bit ripple chain into the partial-sum register (see ``placement-2.rst``).
- The ECO repairs slew and load on placement estimates and then times on the extraction. Without an
  estimate the resizer took the nets of the buffers that it added as unloaded, and sign-off found 75
  SRAM data inputs at up to 0.98 ns of slew against their limit of 0.595 ns.
- The ECO buffers wires longer than 300 um before its setup repair, and repairs to a margin of 0.45 ns.
  A lane operand register drove 157 fF through a single-strength flop and buffer. That is inside every
  Liberty limit, but its path read +0.211 ns in the flow's extraction and -0.124 ns at sign-off.

The flow's extraction and sign-off's still differ by 0.1 to 0.35 ns on long paths. The ECO margins
cover that, and they are the first thing to revisit if the partition changes.

The routed partition's utilization is 67.3% of the free core area, from 51.8% at synthesis
(``scripts/signoff/utilization.tcl``, within its limits of 51.0% to 68.9%). A scan shift of a 1010 and
a random pattern through both chains of the sign-off netlist passed (``scripts/signoff/scan_shift.sh``).

Partition sign-off
------------------

``signoff run signoff/azc_part.toml --record`` gave SIGNOFF PASS with 28 checks passing, and wrote its
figures to ``runs/signoff.csv``. Some of them:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, slow corner, func
     - +0.180 ns
   * - hold, fast corner
     - +0.066 ns
   * - static IR drop, VDD and VSS at workload power
     - 0.260% and 0.219% (limit 0.8%)
   * - power, workload, typical corner
     - 25.86 mW
   * - port register skew, slow corner
     - 0.048 ns (limit 0.5 ns)
   * - clock pin slew, typical corner
     - 47 ps (limit 150 ps)
   * - DRC, LVS, antenna
     - clean
   * - coverage, lines and branches
     - 100% and 99.0%
   * - mutants, all and control
     - 100% and 75%
   * - cells, buffers and ties aside
     - 15,049
