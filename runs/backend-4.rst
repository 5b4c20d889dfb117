Fourth back-end pass
====================

The top was rebuilt from its floorplan on the routed partition of run backend-2 (the layout of commit
43fb92b, signed off again in run backend-3), with the RTL frozen at bd80a40. The stages up to the
detailed route are those of commit 0ece009; the ECO was then run four times on the same routed
database (commits 47210f6, ab0400f and 25943a2, and one trial), and the last one (commit 25943a2) is
the layout signed off below. The first try of chain removal is described under *Trials*.

Causes and fixes
----------------

Setup in the complex unit. In run backend-3 the worst path, -0.526 ns at sign-off, carried twenty
``buf_1`` in series, 2 to 23 um apart, which the ECO's setup repair had strung on one multiplier net:
2.2 ns of pure delay. The repair stages now shorten such packed chains (four or more repair buffers
in series whose buffers stand on average less than 25 um apart) to their last buffer
(``flow/scripts/chains.tcl``), and the repairs after the tree's first one add no buffers for setup:
global route unbuffers, sizes and swaps pins, the ECO sizes and swaps. On this floorplan the
multiplier paths still missed by 0.62 ns on the ECO's extraction, with the stage-2 registers of the
unit clocked early in the solver's tree (3.47 to 3.69 ns at the slow corner, where the tree reaches
3.99 ns) and the swap register that starts the worst paths late (3.68 ns). The ECO therefore adjusts
the tree (``flow/scripts/useful_skew.tcl``): three buffers in series (two ``buf_1`` and a ``buf_2``)
ahead of the clock pins of the k2 and k3 stage-2 registers (78 buffers on 26 leaf nets; their outputs
had 0.73 ns and 1.12 ns to spare), and the swap register and the solver's busy register, which start
the worst paths, one tree level earlier. The ECO's repair then ended at -0.109 ns and the routed ECO at
-0.177 ns.

Routing around the table SRAM. The SRAM sat at mid-height of the column with logic on both sides, and
the wires across it met the TopMetal1 supply straps. It now sits in the column's southeast corner,
flush with the core's south and east edges and mirrored so that its pins face north. The detailed
route left 10 violations, all Metal2 spacing in the solver, where backend-3 left 72 beside the SRAM.

ECO churn. The ECO of backend-3 buffered the ports and split wires over 300 um: 1,912 buffers, cells
moved by up to 258 um and 9,168 nets routed again, which raised the router's count from 72 to 427.
Both now happen at global route, before any detailed routing (``buffer_ports`` after the global route
stopped in the legalizer, so they run on placement estimates ahead of it). The ECO of this run routed
854 nets again.

Unloaded cells. Before global routing, the top now removes every combinational or tie cell whose
outputs reach no pin or port, until none is left: 333 cells (64 tie cells left by stitching, 108
prefix-merge inverters and 108 NAND gates behind them in the multipliers' kept hierarchy, 4 inverters
of the loading logic and 49 buffers that drove only those). Flops, clock gates and the tree builder's
dummy loads stay. The partition, whose layout is kept, still has its 56 unloaded prefix-merge
inverters.

Flow constraints. The flow's functional constraints gave the scan ports half-period budgets, so the
repair worked on scan-out paths that no mode has (-0.9 ns in backend-3). They now get the whole
period; sign-off times them in shift with its own budgets.

Trials
------

- Removing every chain of four repair buffers, whole, after each setup repair, and repairing without
  buffering: the timing repair ended at -1.087 ns instead of -0.533 ns, and after the tree at
  -2.569 ns instead of -0.700 ns. Those chains carried the loads of weak gates. The run was stopped at
  global route, where ``buffer_ports`` had crashed, and restarted from the timing repair with the
  packed-chain rule.
- ECO attempts on the same routed database. The worst setup slack is given at the end of the ECO's
  repair, after its detailed route, and at sign-off where one was run:

  .. list-table::
     :header-rows: 1

     * - ECO
       - repair
       - routed
       - sign-off
     * - unbuffer, size, swap (stopped by RSZ-0074)
       -
       -
       -
     * - size and swap, no skew (stopped before routing)
       - -0.363
       -
       -
     * - three ``buf_1`` of skew, size and swap, hold margin 0.08 ns (commit 47210f6)
       - -0.166
       - -0.163
       - setup -0.163 ns on 15 endpoints, TNS -1.186 ns; hold -0.004 ns; clock slew 186 ps at the
         typical corner (limit 150 ps) on 15 skewed register pins; routing, LVS and DRC clean
     * - ``buf_4`` next to the registers, then buffering to 0.05 ns (trial)
       - -0.142
       - -0.207
       -
     * - ``buf_2`` next to the registers, then buffering to 0.05 ns, hold margin 0.12 ns (commit ab0400f)
       - -0.120
       - -0.225
       - setup -0.225 ns on 21 endpoints, TNS -2.685 ns; hold +0.062 ns; clocks pass (slack and
         clocks only)
     * - as above with swap and busy registers one level earlier, sizing alone, hold margin 0.10 ns
         (commit 25943a2)
       - -0.109
       - -0.177
       - below

  Buffering after the sizing gains in the repair and loses more once its nets are routed.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - 5_place
     - -1.608
     -
     - before repair
   * - 6_repair
     - -0.473
     - +0.032
     - 25 buffers of packed chains removed, 47.1% utilization
   * - 7_stitch
     - -0.525
     - -0.468
     - three clk chains of about 2,000 flops, one pclk chain of 414
   * - 8_cts
     - -0.584
     - +0.031
     - insertion 3.676 to 3.994 ns, skew 0.318 ns over both levels in the flow's estimate
   * - 9_groute
     - -1.165
     - +0.000
     - 333 unloaded cells removed; ports buffered and 1,872 buffers on 1,170 long wires; no overflow
   * - 10_route
     -
     -
     - 10 violations after four passes, Metal2 spacing in the solver
   * - 11_eco
     - -0.177
     - +0.069
     - 78 skew buffers, two registers a level earlier; 1,534 nets routed again; 7 violations left in
       the router's own count, TNS -0.714 ns

Top sign-off
------------

``signoff run signoff/azc_top.toml --record`` at commit 25943a2 passed every check but slack, among
them routing (the router's check is clean), lvs, drc, clocks (clock slew and port skew at every corner
and mode), crossings, rtl (6,434 registers proved equal to the RTL), gatesim (24 runs on both
netlists), ir, power, coverage and mutants. It failed under its pending row:

- slack: setup -0.177 ns at the slow corner in func and func_off, 9 endpoints, TNS -0.714 ns. The worst
  runs from ``u_solver/tick[9]`` through the solver's operand selection into
  ``u_cmac/stage1_data_i[5]``; the multiplier paths from ``u_cmac/stage1_swap`` into ``stage2_k2``
  follow at -0.086 ns. Hold passes in every mode and corner.

The run ended SIGNOFF OPEN with 29 checks passing, and ``--record`` wrote its figures to
``runs/signoff.csv``: hold +0.062 ns, IR drop at workload power 0.658% on VDD, 0.737% on VSS and
0.129% on VDD_SW, clock slew at most 101.7 ps and skew 0.590 ns over the top's registers, 176.1 mW at
the typical corner, 61,699 placed cells with 921,947 um2 of cell area, and 0 router violations and
0 DRC markers. The IR drop on VSS rose from 0.669% in backend-3 and stays under the 0.8% limit.

Project checks
--------------

``scripts/signoff/checks.sh`` ran in full on sign-off's netlists and parasitics of this run (both
levels, the partition's from its backend-3 sign-off). Every check passed except flat setup timing at
the slow corner in func and func_off, which finds the same -0.177 ns as sign-off:

.. list-table::
   :header-rows: 1

   * - corner
     - flat timing, func and func_off
     - flat timing, shift
     - clk insertion and skew, func (14,071 registers)
   * - slow
     - setup -0.177 ns, hold +0.261 ns
     - setup +5.359 ns, hold +0.251 ns
     - 4.057 ns, 0.590 ns
   * - typical
     - not run (the script times slow and fast)
     -
     - 2.573 ns, 0.371 ns
   * - fast
     - setup +2.525 ns, hold +0.069 ns
     - setup +7.056 ns, hold +0.062 ns
     - 1.751 ns, 0.247 ns

The clock tree passes its limits of 5.1 ns and 0.7 ns in every mode at every corner; the skew at the
slow corner comes from the useful skew of the ECO. Partition utilization passes (67.3% of the free core
area, within 51.0% to 68.9%), scan shift passes through the 12 chains of the top and the 2 of the
partition with a 1010 and a random pattern, the latency test on the RTL gives 13 cycles (limit 15) and
fails as it must against a limit of 12, the four-state power test passes on the final netlists, and
the flat check's fault test on a partition net left out of the parasitics fails as it must.

On the layout of run backend-3, the same script had also run in full: its flat timing failed at the
slow corner (setup -0.526 ns) and the fast one (hold -0.012 ns), and every other check passed.
