# Morbihan-AZC

Morbihan-AZC is the four-channel staggered-PRI azimuth combiner of a SAR payload processor. It takes
range-compressed samples from four receive channels, whose pulses follow a staggered, periodic sequence
of intervals, and rebuilds one azimuth stream on a uniform grid at four times the mean pulse rate. A
weight solver in the top computes, for every range line, the interpolation weights from the channel
positions and the gap pattern, and four identical partitions apply them. It is built in IHP SG13G2 for
115 MHz as two levels: the partition `azc_part` (one a channel, on the switched supply VDD_SW, placed
four times) and the always-on top `azc_top` with the solver, the table SRAM, the isolation clamps, the
four-way sum and the APB register file.

![Placed partition](runs/azc_part_placement.png)

## Targets and results

Each figure names the commit and the run that produced it; the runs are described in [runs/](runs/)
and listed in [runs/runs.csv](runs/runs.csv). Nothing is signed off yet. Both levels are placed; the
clock tree, routing, GDS and the full sign-off runs are still to come.

| target | limit | measured | commit, run |
|---|---|---|---|
| clock `clk` | 115 MHz, 8.695 ns | constrained at 8.695 ns | d76af89, placement-1 |
| setup slack after placement, slow corner, func | -0.43 ns (5% of the period) | partition +0.524 ns, top -0.635 ns | d76af89, placement-1 |
| hold slack after placement, fast corner | 0 | partition +0.029 ns, top +0.031 ns | d76af89, placement-1 |
| partition utilization | 52% | 51.3% at synthesis, 60.8% after scan and repair | d76af89, placement-1 |
| line cycles x lanes | at most 2,048 | 2,048 x 1 | d76af89, bench workload |
| solver cycles x lanes | at most 2,048 | 2,008 x 1 | d76af89, bench workload |
| latency, corner-turn read to output port | at most 15 cycles | 13 cycles | d76af89, tests/latency |
| partition cells | estimate 15,000 | 14,903 at synthesis (L = 1) | 64572ab, first-synthesis |
| top cells, own logic | estimate 15,000 (limit 30,000 x 1.5) | 42,992 at synthesis, 31,600 of them in the solver | d76af89, placement-1 |
| partition outline | rectangular | 1,610 x 540.54 um | d76af89, placement-1 |
| top outline | rectangular, channels at most 30 um | 2,190.32 x 2,336.04 um, channels 26.46 um | d76af89, placement-1 |
| clock insertion, skew | at most 5.1 ns, 0.7 ns | not measured: no clock tree yet | |
| static IR drop per rail | 0.8% per level at workload power | not measured | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and its vectors; the
RTL of both levels with every unit; a self-checking testbench of twelve runs that passes on the RTL with
every output compared against the model; the mutant bars at both levels; placement of both levels with
the partition inside the setup target; early sign-off (constraints, exceptions) at both levels.

Open:

- The top misses the placement setup target by 0.2 ns, in the solver's multiply-accumulate unit
  ([runs/placement-1.rst](runs/placement-1.rst)).
- The solver is 31,600 cells against the plan's 13,500, so the top's own logic (42,992 cells) is well
  over the estimate of 15,000, though inside the size limit of 45,000.
- Scan stitching, the clock trees, routing, GDS, IR analysis and the full sign-off runs have not run.
- Coverage has not been measured against its bar of 90%.

## Using the repository

The tools are those installed on the build machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator 5, Python 3.11 with pytest and numpy,
and the sign-off command `signoff`, which is the project's sign-off and is needed to judge every level.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of the sources and the bench at both levels, the partition flow through placement, early sign-off at both levels, and the floorplan check |
| `make place-part place-top` | synthesis, floorplan, power grid, scan flop swap, placement and repair of each level |
| `python3 model/gen_cases.py` | regenerate the testbench vectors from the reference model |

## Documents

- [Specification](doc/specification.rst): the algorithm, formats, pipeline, clocks, resets, power
  sequence and floorplan.
- [Interface](doc/interface.rst): ports, registers and what happens where requests meet.
- [Design review](doc/design_review.rst): the review findings with their fixes and tests.
