# Morbihan-AZC

Morbihan-AZC is the four-channel staggered-PRI azimuth combiner of a SAR payload processor. It takes
range-compressed samples from four receive channels, whose pulses follow a staggered, periodic sequence
of intervals, and rebuilds one azimuth stream on a uniform grid at four times the mean pulse rate. A
weight solver in the top computes, for every range line, the interpolation weights from the channel
positions and the gap pattern, and four identical partitions apply them. It is built in IHP SG13G2 for
115 MHz as two levels: the partition `azc_part` (one a channel, on the switched supply VDD_SW, placed
four times) and the always-on top `azc_top` with the solver, the table SRAM, the isolation clamps, the
four-way sum and the APB register file.

![Placed top of run backend-3: the four partitions stacked on the west, the solver (blue) filling the column, the output buffer (red) in its northeast, the snapshot (green), register file (purple) and table SRAM at the south](runs/azc_top_placement.png)

## Targets and results

Each figure names the commit and the run that produced it. The runs are described in [runs/](runs/)
and listed in [runs/runs.csv](runs/runs.csv); sign-off's own figures are in
[runs/signoff.csv](runs/signoff.csv). **The partition is signed off (SIGNOFF PASS). The top is not:**
its sign-off run at commit 7019086 (run backend-3) ends SIGNOFF OPEN, with 26 checks passing; it fails on setup and hold slack, routing, LVS and
DRC, all in [signoff/pending](signoff/pending), and passes every other check, among them the RTL
comparison, gate simulation, crossings and IR drop.

| target | limit | measured | commit, run |
|---|---|---|---|
| setup slack, slow corner, func, partition | 0 at sign-off | +0.180 ns | 7019086, backend-3 (sign-off, layout of 43fb92b) |
| hold slack, fast corner, partition | 0 at sign-off | +0.066 ns | 7019086, backend-3 (sign-off, layout of 43fb92b) |
| setup slack after placement, slow corner, func | -0.43 ns (5% of the period) | partition +0.591 ns, top -0.005 ns | 29eddc9, placement-2; 7019086, backend-3 |
| setup slack, slow corner, func and func_off, top | 0 at sign-off | -0.526 ns, 47 endpoints, all on the complex unit's multiplier paths into its stage-2 registers | 7019086, backend-3 (sign-off) |
| hold slack, fast corner, top | 0 at sign-off | -0.012 ns, 2 endpoints (scan data inputs of the four-way sum) | 7019086, backend-3 (sign-off) |
| clock insertion and skew over both levels | at most 5.1 ns and 0.7 ns | func: slow corner 3.964 ns and 0.513 ns, fast 1.707 ns and 0.217 ns over 14,071 clk registers (pass); the other modes and the typical corner were not run on this layout | 7019086, backend-3 (scripts/signoff/clock_tree.tcl) |
| static IR drop, top | 0.8% at workload power | VDD 0.646%, VSS 0.669%, VDD_SW 0.129% (pass) | 7019086, backend-3 (sign-off) |
| DRC, LVS, routing, top | clean | 12 shorts and 104 spacing errors and shorts in the router's check, nearly all on TopMetal1 beside the table SRAM; 4 shorts in LVS; 22 DRC markers (21 TopMetal1 spacing beside the SRAM, 1 Metal2 spacing) | 7019086, backend-3 (sign-off) |
| RTL comparison, gate simulation, crossings, top | pass | pass: 6,434 registers proved equal to the RTL; 24 gate runs; 950 crossings listed | 7019086, backend-3 (sign-off) |
| clock insertion and skew, partition alone | | 1.75 ns mean at the slow corner, port registers within 0.048 ns | 43fb92b, backend-2 (sign-off) |
| static IR drop, partition | 0.8% at workload power | VDD 0.260%, VSS 0.219% | 7019086, backend-3 (sign-off) |
| DRC, LVS, antenna, partition | clean | clean | 7019086, backend-3 (sign-off) |
| partition utilization | 52% | 51.8% at synthesis (the floorplan is sized on it), 61.1% placed, 67.3% routed | 4a62af5, backend-2 (scripts/signoff/utilization.tcl) |
| line cycles x lanes | at most 2,048 | 2,048 x 1 | 7019086, backend-3 (bench workload) |
| solver cycles x lanes | at most 2,048 | 2,008 x 1 | 7019086, backend-3 (bench workload) |
| latency, corner-turn read to output port | at most 15 cycles | 13 cycles | 22bca8c, tests/latency in CI |
| coverage, lines and branches | 90% each | both levels pass sign-off's bars; partition 100% and 99.0% | 7019086, backend-3 (sign-off) |
| mutants, all and control | 85% and 70% | both levels pass sign-off's bars; partition 100% and 75% | 7019086, backend-3 (sign-off) |
| partition cells | estimate 15,000 | 15,049 at sign-off (buffers and ties aside), L = 1 | 43fb92b, backend-2 (sign-off) |
| top cells, own logic | estimate 15,000 (size limit 45,000) | 44,419 at synthesis, buffers and ties aside (30,523 in the solver without ABC buffers) | 7019086, backend-3 (sign-off) |
| partition outline | rectangular | die 1,610 x 548.10 um, core 1,600.32 x 532.98 um (141 rows) | 43fb92b, backend-2 |
| top outline | rectangular, channels at most 30 um | die 2,323.76 x 2,366.28 um, core 2,323.68 x 2,305.80 um, channels 26.46 um | 7019086, backend-3 |
| power, partition at the top's workload | | 25.86 mW (typical corner) | 7019086, backend-3 (sign-off) |
| power, top and partitions, workload | | 174.4 mW (typical corner) | 7019086, backend-3 (sign-off) |

## RTL freeze

The RTL is frozen at commit bd80a40. The last changes came from the runs of backend-3: the solver's
packed register arrays (RTL comparison), the reader's assertion guard (gate simulation), the gap mask's
reset (four-state simulation of the netlists), the scan outputs gated by scan_en (budgets and unknown
scan outputs in the functional modes) and the multipliers' prefix final sum (setup). A later RTL change
needs a reason from a report, a review or a failing test. At the freeze:

| level | standard cells | core | die |
|---|---|---|---|
| azc_part | 15,062 cells at synthesis, 216,884 um2 | 1,600.32 x 532.98 um | 1,610 x 548.10 um |
| azc_top | 44,444 cells of its own at synthesis, 694,944 um2 | 2,323.68 x 2,305.80 um | 2,323.76 x 2,366.28 um |

The partition's layout is that of commit 43fb92b. Its RTL has changed since only in the reader's
assertion guard, which synthesis drops, and sign-off's rtl and equiv checks prove the layout against the
frozen RTL. A rebuild from this commit synthesizes a netlist of the same function that ABC maps
differently, so its layout would differ.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and its vectors; the
RTL of both levels, frozen; a self-checking testbench of twelve runs that passes on the RTL and on both
levels' netlists, with every output compared against the model; coverage and the mutant bars at both
levels; placement of both levels within 5% of the period; the partition from placement to GDS and its
hand-off views, signed off with 29 passing checks; the top's RTL comparison, gate simulation, crossings,
power grid and IR drop.

Open:

- Top setup, -0.526 ns at the slow corner on 47 endpoints of the complex unit. The paths run from the
  swap select through a radix-8 Booth multiplier to the stage-2 registers: the triple and the
  pre-addition are still ripple chains, because prefix adders for them too took the top over its size
  limit. The next step is to pipeline the multiply or trade cells elsewhere for those two adders.
- Top hold, -0.012 ns at the fast corner on two scan data inputs of the four-way sum.
- Top routing, LVS and DRC. The crossings over the table SRAM now run on TopMetal1, because Metal2 to
  Metal5 are obstructed over it, and the router leaves spacing errors and shorts where they meet the
  TopMetal1 supply straps. The ECO's new wires raised the router's count from 72 to 427. The next step
  is a floorplan in which fewer wires cross the SRAM.
- Of the project's checks on this layout, only func at the slow and fast corners was run for flat timing
  (setup -0.526 ns and hold -0.012 ns, the sign-off misses again) and the clock tree (pass), and the
  four-state power test and scan shift ran on the flow's netlists (pass). The rest of
  `scripts/signoff/checks.sh` (func_off and shift, the typical corner, latency on the netlists,
  utilization) was not run on it.
- Known weaknesses: the top has 64 tie cells and 4 inverters that drive nothing, and each partition has
  56 prefix-merge inverters that drive nothing, kept by the merges' keep_hierarchy. A ``presetn`` during a
  START handshake can give the engine a reset or mixed configuration; the interface states the rule.

## Using the repository

The tools are those installed on the build machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11
with pytest and numpy, and the sign-off command `signoff`, which is the project's sign-off and is needed
to judge every level (`signoff help` describes it).

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model tests, unit benches, sign-off of the sources, bench, coverage and mutants at both levels, the partition flow through placement, the floorplan check and its fault, and early sign-off at both levels |
| `make place-part place-top` | synthesis, floorplan, scan flop swap, power grid, placement and repair of each level |
| `make final-part gds-part abstract-part` | stitching, clock tree, routing, ECO, fill, GDS and the hand-off views (LEF, Liberty per corner, netlist) of the partition |
| `make signoff-part`, `make signoff-top` | the whole sign-off run of a level |
| `make signoff` | every level from its sources to GDS and the hand-off views, the sign-off command at both levels, then the project's checks (`scripts/signoff/checks.sh`: flat timing and clock tree over both levels at each corner and mode, partition utilization, scan shift, latency and the four-state power test on the final netlists); it fails at the end if any step missed |
| `make gds-top abstract-top` | the top from stitching to GDS and its own LEF and Liberty views |
| `python3 model/gen_cases.py` | regenerate the testbench vectors from the reference model (`--check` compares) |
| `sh tests/power/run.sh` | four-state test of the power sequence (Icarus) |
| `sh scripts/signoff/scan_shift.sh NETLIST...` | scan shift through every chain |

Build products go to `build/`, which can be a link to a cache folder. Every stage saves a database and is
redone only when the content of its inputs changes.

The power intent is in [power/azc_top.upf](power/azc_top.upf). The floorplan and grid are derived in
[flow/floorplan.rst](flow/floorplan.rst).

## Documents

- [Specification](doc/specification.rst): the algorithm, formats, pipeline, clocks, resets, power
  sequence and floorplan.
- [Interface](doc/interface.rst): ports, registers and what happens where requests meet.
- [Design review](doc/design_review.rst): the review findings with their fixes and tests.
