# Morbihan-AZC

Morbihan-AZC is the four-channel staggered-PRI azimuth combiner of a SAR payload processor. It takes
range-compressed samples from four receive channels, whose pulses follow a staggered, periodic sequence
of intervals, and rebuilds one azimuth stream on a uniform grid at four times the mean pulse rate. A
weight solver in the top computes, for every range line, the interpolation weights from the channel
positions and the gap pattern, and four identical partitions apply them. It is built in IHP SG13G2 for
115 MHz as two levels: the partition `azc_part` (one a channel, on the switched supply VDD_SW, placed
four times) and the always-on top `azc_top` with the solver, the table SRAM, the isolation clamps, the
four-way sum and the APB register file.

![Placed top: the four partitions stacked on the west, the solver (blue) filling the column, the output buffer (red) at the east edge, the register file and table SRAM at the south](runs/azc_top_placement.png)

## Targets and results

Each figure names the commit and the run that produced it. The runs are described in [runs/](runs/)
and listed in [runs/runs.csv](runs/runs.csv); sign-off's own figures are in
[runs/signoff.csv](runs/signoff.csv). **The partition is signed off (SIGNOFF PASS). The top is not:**
the top has been routed to GDS and through one sign-off run, which fails on setup slack, crossings,
routing, DRC and LVS, IR drop, gate simulation and the RTL comparison, with 22 checks passing
(run backend-2).

| target | limit | measured | commit, run |
|---|---|---|---|
| setup slack, slow corner, func, partition | 0 at sign-off | +0.180 ns | 43fb92b, backend-2 (sign-off) |
| hold slack, fast corner, partition | 0 at sign-off | +0.066 ns | 43fb92b, backend-2 (sign-off) |
| setup slack after placement, slow corner, func | -0.43 ns (5% of the period) | partition +0.591 ns, top -0.002 ns | 29eddc9, placement-2 |
| setup slack, slow corner, func, top | 0 at sign-off | -0.275 ns (12 endpoints in the solver); scan_out ports -0.374 ns | 96c393a, backend-2 (sign-off) |
| hold slack, top | 0 at sign-off | met in the flow (+0.076 ns); sign-off's figure in its run folder | 96c393a, backend-2 |
| clock insertion and skew over both levels | at most 5.1 ns and 0.7 ns | slow corner 3.94 ns and 0.394 ns, fast 1.71 ns and 0.178 ns, over 14,071 clk registers, from the flat script run with 475 unannotated drivers tolerated (not a pass); sign-off's clocks check passes at the top | 96c393a, backend-2 (scripts/signoff/clock_tree.tcl) |
| static IR drop, top | 0.8% at workload power | VDD 1.08%, VSS 7.74% | 96c393a, backend-2 (sign-off) |
| DRC, LVS, routing, top | clean | 55 router violations over the table SRAM after routing, 282 after the ECO; 18 shorts; 21 DRC markers there and 48 supply tap pins off the 5 nm grid | 96c393a, backend-2 (sign-off) |
| clock insertion and skew, partition alone | | 1.75 ns mean at the slow corner, port registers within 0.048 ns | 43fb92b, backend-2 (sign-off) |
| static IR drop, partition | 0.8% at workload power | VDD 0.260%, VSS 0.219% | 43fb92b, backend-2 (sign-off) |
| DRC, LVS, antenna, partition | clean | clean | 43fb92b, backend-2 (sign-off) |
| partition utilization | 52% | 51.8% at synthesis (the floorplan is sized on it), 61.1% placed, 67.3% routed | 4a62af5, backend-2 (scripts/signoff/utilization.tcl) |
| line cycles x lanes | at most 2,048 | 2,048 x 1 | 43fb92b, backend-2 (bench workload) |
| solver cycles x lanes | at most 2,048 | 2,008 x 1 | 43fb92b, backend-2 (bench workload) |
| latency, corner-turn read to output port | at most 15 cycles | 13 cycles | 22bca8c, tests/latency in CI |
| coverage, lines and branches | 90% each | partition 100% and 99.0%, top in CI above 90% | 43fb92b, backend-2 and CI |
| mutants, all and control | 85% and 70% | partition 100% and 75%; top passes in CI | 43fb92b, backend-2 and CI |
| partition cells | estimate 15,000 | 15,049 at sign-off (buffers and ties aside), L = 1 | 43fb92b, backend-2 (sign-off) |
| top cells, own logic | estimate 15,000 (size limit 45,000) | 43,378 at synthesis without ABC buffers, 29,449 of them in the solver | 29eddc9, placement-2 (build/azc_top/cells.txt) |
| partition outline | rectangular | 1,610 x 548.10 um (141 rows) | 29eddc9, placement-2 |
| top outline | rectangular, channels at most 30 um | 2,313.68 x 2,366.28 um, channels 26.46 um | 29eddc9, placement-2 |
| power, partition at the top's workload | | 25.86 mW (typical corner) | 43fb92b, backend-2 (sign-off) |

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and its vectors; the
RTL of both levels; a self-checking testbench of twelve runs that passes on the RTL and on the
partition's routed netlist, with every output compared against the model; coverage and the mutant bars
at both levels; placement of both levels within 5% of the period; the partition from placement to GDS
and its hand-off views, signed off with 28 passing checks.

Open:

- The top fails sign-off, each miss listed in [signoff/pending](signoff/pending) with its figure
  ([runs/backend-2.rst](runs/backend-2.rst)): setup -0.275 ns in the solver and on the scan_out ports
  and pwr_iso_req (constraint faults), no [[crossing]] entries, routing shorts over the table SRAM, IR
  drop of 1.08% on VDD and 7.74% on VSS, a reader assertion that fires on the first clock edge
  in the gate simulation of the top, and 1,016 solver registers of the synthesized top that do not match the RTL.
- The project's flat timing and clock-tree scripts stop on 475 unannotated drivers (the tree's dummy
  loads and the partition's adder merge modules, whose names do not match the parasitics), so neither
  passes. Run with those drivers tolerated, flat setup at the slow corner is -0.424 ns and hold +0.071 ns
  at the fast corner. In the same `scripts/signoff/checks.sh` run, the scan shift passed through
  all 12 chains of the final top and partition netlists and through both chains of the partition, and
  the latency test passed, but the four-state power test on the final netlists failed with 4,918
  errors (it passes on the RTL), which may share a cause with the top's gate-simulation failure.
- The solver is about 29,500 cells against the plan's 13,500, so the top's own logic (43,378 cells) is
  well over the estimate of 15,000, though inside the size limit of 45,000.
- The RTL is not frozen: the top's gate simulation and the solver's RTL comparison may still call for
  changes.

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
