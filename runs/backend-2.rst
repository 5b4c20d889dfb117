Second back-end pass
====================

Both levels went from placement to GDS and through the whole sign-off run (``make signoff-part``
at commit 4a62af5, ``make gds-top abstract-top`` and ``signoff run signoff/azc_top.toml`` at commit
96c393a). The figures are the flow's own reports for each stage and sign-off's for the finished
levels.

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

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - 6_repair
     - -0.002
     - +0.033
     - ideal clocks, 47.0% utilization
   * - 7_stitch
     - -0.131
     - -0.456
     - three clk chains of about 2,000 flops, one pclk chain of 414
   * - 8_cts
     - -0.130
     - +0.030
     - trunk of 15 buffers, 20 branch and 711 leaf balancing cells, 616 diodes at the partition edges;
       insertion 3.74 to 4.11 ns, skew 0.37 ns over both levels in the flow's estimate
   * - 9_groute
     - -0.536
     - +0.029
     - no overflow; -0.894 ns before repair
   * - 10_route
     -
     -
     - 55 violations after five passes
   * - 11_eco
     - -0.199
     - +0.076
     - 8,350 nets routed again, 282 violations left after four passes
   * - final
     - -0.199
     - +0.076
     - flow's own extraction

Global routing converged in seconds once Metal4 and TopMetal1 kept their full capacity. With the
earlier adjustment of 0.15, at 7.2 um a global-routing cell had only two of its three TopMetal1
tracks, and the column's vertical tracks came to 19 a cell. The incremental route after the repair
then stopped on congestion (GRT-0116), so the top routes again in full after its repair.

Detailed routing left 55 violations after five passes, nearly all over the east end of the table
SRAM, where the SRAM's Metal5 grid straps, its Metal4 pins and the solver's signals meet. The fifth
pass ran on one thread for half an hour, so the top's route stops there, and the ECO's own pass left
282.

Sign-off of the top (``build/signoff/azc_top``) passed lock, design, size, structure, placement,
antenna, equiv, parasitics, electrical, grid, bench, corners, clocks, constrained, exceptions, sdc,
macros, coverage, power and mutants (22 checks), and its figures were recorded in ``runs/signoff.csv``.
It failed:

- slack: setup -0.275 ns at the slow corner in func and func_off (12 endpoints, solver tau to the MAC's
  initial value); -0.374 ns on five scan_out ports in func, which get half a period as a functional
  budget; and -1.61 ns in shift on pwr_iso_req, whose shift input delay of 8 ns adds to the
  asynchronous bound of 8 ns.
- crossings: no [[crossing]] entries are listed for the top.
- routing and lvs: the router's shorts and spacing errors over the table SRAM, and 18 shorts.
- ir: VDD 1.08% and VSS 7.74% against 0.8%; the VSS drop peaks at a clock buffer in the column's
  northeast.
- gatesim: every run stops at 4 ns, on the first clock edge, on the command-spacing assertion in the
  partition reader (``u_u_part2.u_reader``), with the top as a gate netlist and the partitions as RTL.
  The reader's command register is apparently not yet reset at that edge. This was not diagnosed
  further; the partition's own gate simulations (24 runs) pass.
- drc: 21 spacing and width markers on Metal4, Metal5, TopMetal1 and TopVia1 over the table SRAM's
  east end, from the same routing errors, and 48 TopMetal2 supply tap pin shapes off the 5 nm grid,
  because the power grid stage places the taps at fractions of the strap length without snapping.
- rtl: 1,016 of 6,099 registers of the top's synthesized netlist do not match the RTL, all in the
  solver (the MAC's stage-1 registers, the store's rings and registers that synthesis renamed or
  merged). Whether the netlist is wrong or only its names differ is not settled.

The project's flat timing and clock-tree scripts (``scripts/signoff/checks.sh``) stop on 475 drivers
that the parasitics do not annotate: the tree builder's unloaded dummy loads (clkload*) at the top
and the partition's parallel-prefix merge modules, whose hierarchical names do not match the
partition's parasitics. They count as failed. Partition utilization passed.

To get figures all the same, both scripts were run once more in func with UNANNOTATED_LIMIT=475, so
that those drivers count as unloaded. The figures below are from that run, and they are not a pass of
either script:

.. list-table::
   :header-rows: 1

   * - corner, mode func
     - clk insertion, at most
     - clk skew (14,071 registers)
     - flat setup WNS, TNS
     - flat hold WNS
   * - slow
     - 3.941 ns
     - 0.394 ns
     - -0.424 ns, -2.211 ns
     - +0.199 ns
   * - fast
     - 1.710 ns
     - 0.178 ns
     - +2.361 ns
     - +0.071 ns

The 17 SRAM clock pins arrive at 3.52 to 3.63 ns at the slow corner, inside the registers' spread.
