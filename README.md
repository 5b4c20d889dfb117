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

Each figure names the commit and the run that produced it. Runs are described in [runs/](runs/).
Nothing is signed off yet: the design has been placed at both levels, not routed.

| target | limit | measured | commit, run |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) | | |

## What is closed and what is open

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
