# Morbihan-AZC

Morbihan-AZC is the four-channel staggered-PRI azimuth combiner of a SAR payload processor. It takes
range-compressed samples from four receive channels, whose pulses follow a staggered, periodic sequence
of intervals, and rebuilds one azimuth stream on a uniform grid at four times the mean pulse rate. A
weight solver in the top computes, for every range line, the interpolation weights from the channel
positions and the gap pattern, and four identical partitions apply them. It is built in IHP SG13G2 for
115 MHz as two levels: the partition `azc_part` (one a channel, on the switched supply VDD_SW, placed
four times) and the always-on top `azc_top` with the solver, the table SRAM, the isolation clamps, the
four-way sum and the APB register file.

![Placed partition: reader (red) west, lane (blue), partial sum (olive) at the east edge](runs/azc_part_placement.png)

## Targets and results

Each figure names the commit and the run that produced it; the runs are described in [runs/](runs/)
and listed in [runs/runs.csv](runs/runs.csv). **Nothing is signed off.** The partition has been routed
and run through the whole sign-off once, which it fails on setup slack and on the weight SRAMs' pin
limits. The top has reached its clock tree, with no routing, GDS or sign-off run yet.

| target | limit | measured | commit, run |
|---|---|---|---|
| setup slack, slow corner, func, partition | 0 at sign-off | -0.680 ns (lane to psum carry chain) | c6f5534, backend-1 |
| hold slack, fast corner, partition | 0 at sign-off | -0.019 ns (one weight SRAM address) | c6f5534, backend-1 |
| setup slack after placement, slow corner, func | -0.43 ns (5% of the period) | partition +0.524 ns, top -0.635 ns | d76af89, placement-1 |
| setup slack after the clock tree, top | 0 | -2.005 ns (scan_en paths) | c6f5534, backend-1 |
| clock insertion | at most 5.1 ns | partition 1.80 ns alone; top 2.68 to 4.50 ns over both levels | c6f5534, backend-1 |
| clock skew | at most 0.7 ns | partition 0.069 ns alone; top 1.82 ns over both levels | c6f5534, backend-1 |
| static IR drop, partition | 0.8% at workload power | 0.243% | c6f5534, backend-1 |
| static IR drop, top | 0.8% at workload power | not measured | |
| DRC, LVS, partition | clean | 0 DRC markers, LVS clean | c6f5534, backend-1 |
| DRC, LVS, top | clean | not run | |
| partition utilization | 52% | 51.3% at synthesis (the floorplan is sized on it), 60.8% after scan and repair, 64.8% routed | d76af89, placement-1; c6f5534, backend-1 (scripts/signoff/utilization.tcl) |
| line cycles x lanes | at most 2,048 | 2,048 x 1 | c6f5534, bench workload |
| solver cycles x lanes | at most 2,048 | 2,008 x 1 | c6f5534, bench workload |
| latency, corner-turn read to output port | at most 15 cycles | 13 cycles | c6f5534, tests/latency |
| coverage, lines and branches | 90% each | partition 100% and 99%, top 99% and 98% | c6f5534, backend-1 and ci |
| partition cells | estimate 15,000 | 14,903 at synthesis (L = 1) | 64572ab, first-synthesis |
| top cells, own logic | estimate 15,000 (limit 30,000 x 1.5) | 42,992 at synthesis, about 29,000 in the solver | d76af89, placement-1 |
| partition outline | rectangular | 1,610 x 540.54 um | c6f5534, backend-1 |
| top outline | rectangular, channels at most 30 um | 2,190.32 x 2,336.04 um, channels 26.46 um | d76af89, placement-1 |
| power, partition at the top's workload | | 25.3 mW | c6f5534, backend-1 |

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and its vectors; the
RTL of both levels; a self-checking testbench of twelve runs that passes on the RTL, on both synthesized
and routed partition netlists, with every output compared against the model; coverage and the mutant
bars at both levels; placement of both levels; the partition's route, GDS, DRC, LVS, antenna, IR and
equivalence checks.

Open, each with its figure in [signoff/pending](signoff/pending) or in the run records:

- The partition misses setup by 0.68 ns on the carry chain from the lane into the partial-sum register,
  and hold by 19 ps on one weight SRAM address ([runs/backend-1.rst](runs/backend-1.rst)).
- The weight SRAMs' input slew and output load exceed their Liberty limits.
- The top misses the placement target by 0.2 ns in the solver's multiply-accumulate unit, and after its
  clock tree by 2 ns on the scan-enable net, whose functional budget is half a clock period. Its skew
  over both levels is 1.82 ns against 0.7 ns. It is not routed.
- The solver is about 29,000 cells against the plan's 13,500, so the top's own logic (42,992 cells) is
  well over the estimate of 15,000, though inside the size limit of 45,000.
- The project scripts (flat timing, insertion and skew, scan shift, four-state test on netlists) have
  run on trial and placed databases only, not on final layouts of both levels.
- The RTL is not frozen.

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
