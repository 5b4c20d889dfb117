Third back-end pass
===================

The top was rebuilt twice from synthesis on the routed partition of run backend-2, and the partition
was signed off again on its unchanged layout. The first rebuild (commit 015f95d) carried the fixes for
the misses of backend-2. It was stopped after its ECO and signed off in part, because its ECO left the
complex unit's multipliers 0.54 ns late and 272 routing violations around the table SRAM. The second
rebuild (commits d30aebe to bdae789) is the one signed off below.

Causes and fixes
----------------

RTL comparison. The solver kept its register arrays unpacked. Synthesis in the flow mapped them to
memories and merged words (the store's ten slots of 144 bits became five of 288), while sign-off's
own reading kept one word a slot, so 1,016 registers had no partner of the same name. The arrays are
now packed, and each store slot is a packed vector of its own, which Icarus can also index.

Gate simulation. From a random start the clk-domain reset can be low from time zero. The registers it
clears then keep their random value until the first clock edge, where the partition reader's command
assertions fired. The assertions now wait for a reset seen at a clock edge. The flag lives in an
assertion's action block, so synthesis, which drops assertions, sees nothing: sign-off's rtl and equiv
checks of the partition pass on its backend-2 layout.

Four-state netlist test. The gap mask's walk registers had no reset. Synthesis merged their clear on
start with the count, and with both paths from one unknown bit the kit's gate models kept it unknown,
so every weight was unknown in the four-state run of the netlists. The walk registers are now reset.
An unwritten output-buffer entry at the tail of a top chain also showed on scan_out[10].

Scan outputs. scan_out carried functional register values at speed in the functional modes, and four
of them missed their half-period budget by up to 0.37 ns. Each scan output is now ANDed with scan_en,
in the RTL for the partition chains and at stitching for the top chains, so it is low outside shift.

Setup in the complex unit. The stage-2 registers of the three multipliers were 0.42 ns late after the
ECO of the first rebuild, on a path through the radix-8 Booth rows, the Dadda tree and a ripple final
sum. The final sum now runs through the Sklansky adder that the partition's lanes use. With the
triple and the pre-addition on prefix adders as well, the top's own logic came to about 46,200 cells,
over the size limit of 45,000, so those two stay ripple chains.

Correlation. The flow's extraction is the nominal one. Sign-off scales the capacitance by 1.12 at the
slow corner and 0.88 at the fast one. The ECO and the final timing now read scaled copies for each
corner (``RC_CORNER_SCALE``). On the backend-2 layout this gave the solver's worst path at -0.275 ns,
as sign-off did.

Power grid. The VSS taps sat over the stack only, and the column's ground current crossed to them
through the channels, for 7.74% of drop. VSS now runs the whole width at each edge, with two of its
three taps in the column. The column's TopMetal1 straps are 10 um wide instead of 5, since they alone
carry the column's current vertically (VDD was 1.08%). Taps are snapped to a 10 nm grid.

Table SRAM. The router left shorts where signals crossed the SRAM on Metal2 to Metal4 between its
supply pins, and spacing errors on TopMetal1 where wires dropped to Metal5 between the SRAM grid's
straps. Metal2 to Metal5 are now obstructed over the SRAM above its pin row, and a 30 um channel
without cells separates it from the east edge.

Partition
---------

The partition kept the layout of backend-2 (commit 43fb92b). ``signoff run signoff/azc_part.toml``
at the new RTL gave SIGNOFF PASS with 29 checks passing, among them rtl (the layout against the RTL
with the new assertion guard) and gatesim. Its figures are those of backend-2: setup +0.180 ns, hold
+0.066 ns, IR drop 0.260% on VDD and 0.219% on VSS.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - 6_repair
     - -0.005
     - +0.036
     - ideal clocks, 46.8% utilization
   * - 7_stitch
     - -0.828
     - -0.459
     - three clk chains of about 2,000 flops, one pclk chain of 414
   * - 8_cts
     - -0.031
     - +0.033
     - insertion 3.74 to 4.13 ns, skew 0.385 ns over both levels in the flow's estimate
   * - 9_groute
     - -0.869
     - -0.005
     - no overflow; a chain of twenty buffers that the repair left on one multiplier net
   * - 10_route
     -
     -
     - 72 violations after four passes, on TopMetal1 beside the table SRAM
   * - 11_eco
     - -0.939
     - -0.012
     - 9,168 nets routed again, 427 violations left; the worst setup is a scan_out path that the
       flow's constraints leave free and sign-off does not time
   * - sign-off
     - -0.526
     - -0.012
     - slow corner for setup, fast for hold

The ECO's own repair reached -0.241 ns on the multiplier paths, with the capacitance scaled as at
sign-off. Its antenna passes then routed the repaired nets again beside the table SRAM and sign-off
read -0.526 ns there. In the first rebuild, with the ripple final sum, the ECO had ended at -0.536 ns.

Detailed routing of the top stops after its four multithreaded passes. Two further passes ran on one
thread for 14 and 16 minutes and took the violations from 72 to 61, so they were dropped. All of them
are on TopMetal1 within 100 um of the table SRAM, where the wires that cross it meet the 10 um supply
straps. The obstruction of Metal2 to Metal5 over the SRAM moved the errors there from Metal4 to
TopMetal1 rather than removing them.

Top sign-off
------------

``signoff run signoff/azc_top.toml`` at commit 7019086 passed lock, design, size, structure,
placement, antenna, bench, grid, equiv, crossings, macros, parasitics, electrical, corners, coverage,
constrained, clocks, exceptions, gatesim, sdc, power, rtl, mutants and ir. The RTL comparison proved
6,434 registers equal to the RTL, and the gate simulation passed its 24 runs on both netlists. It
failed, each under its pending row:

- slack: setup -0.526 ns at the slow corner in func and func_off, 47 endpoints, all from
  ``u_cmac.stage1_swap`` through a multiplier to ``u_cmac.stage2_k2`` and ``stage2_k3``; hold -0.012 ns
  at the fast corner on two scan data inputs of ``u_sum`` (in every mode).
- routing: 12 shorts, 53 shorts and 49 spacing errors on TopMetal1 in the router's check, beside the
  table SRAM.
- lvs: 4 shorts from the same wires.
- drc: 21 TopMetal1 spacing markers (TM1.b) beside the table SRAM and one Metal2 spacing marker in the
  solver, from the same wires.

The run ended SIGNOFF OPEN with 26 checks passing, and ``--record`` wrote its figures to
``runs/signoff.csv``. IR drop at workload power was 0.646% on VDD, 0.669% on VSS and 0.129% on VDD_SW,
the clocks check passed with 3.39 ns of insertion and 0.513 ns of skew over the top's registers, and
the power was 174.4 mW at the typical corner.

Project checks
--------------

On the flow's netlists of this run, the four-state power test passed (outputs and always-on registers
known, first line after power-up correct), where backend-2's netlists gave 4,918 errors, and the scan
shift passed through all 12 chains.

The flat scripts ran on sign-off's netlists and parasitics of this run in func only, with 575
unloaded drivers skipped and every loaded one annotated:

.. list-table::
   :header-rows: 1

   * - corner, mode func
     - clk insertion, at most
     - clk skew (14,071 registers)
     - flat setup WNS
     - flat hold WNS
   * - slow
     - 3.964 ns
     - 0.513 ns
     - -0.526 ns
     - +0.075 ns
   * - fast
     - 1.707 ns
     - 0.217 ns
     - +2.447 ns
     - -0.012 ns

The clock tree passes its limits of 5.1 ns and 0.7 ns. Flat timing fails on the same paths as
sign-off. func_off and shift, the typical corner, and the rest of ``scripts/signoff/checks.sh`` were not
run on this layout.
