# Morbihan-AZC

Morbihan-AZC is the four-channel staggered-PRI azimuth combiner of a SAR payload processor. It takes
range-compressed samples from four receive channels, whose pulses follow a staggered, periodic sequence
of intervals, and rebuilds one azimuth stream on a uniform grid at four times the mean pulse rate. A
weight solver in the top computes, for every range line, the interpolation weights from the channel
positions and the gap pattern, and four identical partitions apply them. It is built in IHP SG13G2 for
115 MHz as two levels: the partition `azc_part` (one a channel, on the switched supply VDD_SW, placed
four times) and the always-on top `azc_top` with the solver, the table SRAM, the isolation clamps, the
four-way sum and the APB register file.

![Final layout of the top, run release-1 (commit 4a9424b), cells by unit: the four partitions stacked on the west, the solver (red) filling the column, the output buffer (green) in its northeast, the snapshot (purple) and register file (teal) at the south, the table SRAM in the southeast corner; grey is filler and other top-level cells. The partition's picture is runs/azc_part_layout.png.](runs/azc_top_layout.png)

## Targets and results

Each figure names the commit and the run that produced it. The runs are described in [runs/](runs/)
and listed in [runs/runs.csv](runs/runs.csv); sign-off's own figures are in
[runs/signoff.csv](runs/signoff.csv). Run release-1 built both levels at commit 539e5f8 and signed
them off at commit 4a9424b, which changes no input of the flow.

| target | limit | measured | commit, run |
|---|---|---|---|
| setup slack, slow corner, partition | 0 at sign-off | +0.382 ns, func and shift (pass) | 4a9424b, release-1 (sign-off) |
| hold slack, fast corner, partition | 0 at sign-off | +0.056 ns (pass) | 4a9424b, release-1 (sign-off) |
| setup slack, slow corner, top | 0 at sign-off | +0.115 ns in func and func_off, +5.656 ns in shift (pass); [worst paths](runs/reports/azc_top_signoff_worst_paths.txt), and the [partition's](runs/reports/azc_part_signoff_worst_paths.txt) | 4a9424b, release-1 (sign-off) |
| hold slack, fast corner, top | 0 at sign-off | +0.058 ns, every mode (pass) | 4a9424b, release-1 (sign-off) |
| setup slack after placement, slow corner, func | -0.43 ns (5% of the period) | partition +0.359 ns (pass); top -0.462 ns after repair (misses by 0.032 ns, on the complex unit's k2 multiplier paths); the same sources with the partition's earlier placed views reached +0.006 ns in run backend-5 | 539e5f8, release-1; 73d927b, backend-5 |
| flat timing over both levels, every mode | 0 | slow corner: setup +0.008 ns in func and func_off (from `out_ready` into the output buffer), +5.656 ns in shift, hold +0.212 ns; fast corner: setup +2.496 ns, hold +0.070 ns in func and +0.058 ns in shift (pass) | 4a9424b, release-1 (scripts/signoff/flat_timing.tcl) |
| clock insertion and skew over both levels | at most 5.1 ns and 0.7 ns | every mode passes; clk over 14,097 registers of both levels: slow 3.891 ns and 0.351 ns, typical 2.469 ns and 0.224 ns, fast 1.714 ns and 0.181 ns; pclk 0.852 ns and 0.132 ns at slow | 4a9424b, release-1 (scripts/signoff/clock_tree.tcl) |
| clock slew at register pins, top | 150 ps at sign-off | 73.3 ps (pass); port skew 0.115 ns on pclk and 0.077 ns on clk at the slow corner (pass) | 4a9424b, release-1 (sign-off) |
| static IR drop, each level | 0.8% at workload power | top VDD 0.682%, VSS 0.700%, VDD_SW 0.129% (pass); partition VDD 0.231%, VSS 0.211% (pass) | 4a9424b, release-1 (sign-off) |
| static IR drop, both levels added, at 1.25 times the workload power | 2% a rail | VDD 0.852%, VDD_SW 0.486%, VSS 1.230% (pass), the sums of both levels scaled to the busy window and by 1.25 | 4a9424b, release-1 (scripts/signoff/ir_total.py) |
| DRC, LVS, routing | clean | partition: DRC 0, LVS pass, router's check 0; top: DRC 0, LVS pass, router's check 0 (pass) | 4a9424b, release-1 (sign-off) |
| RTL comparison, equivalence, gate simulation, crossings | pass | pass at both levels | 4a9424b, release-1 (sign-off) |
| partition utilization | 52% | 51.6% at synthesis (the floorplan is sized on it), 60.8% placed, 66.9% routed (pass: 51.0% to 68.9%) | 4a9424b, release-1 (scripts/signoff/utilization.tcl) |
| line cycles x lanes | at most 2,048 | 2,048 x 1 (pass) | 4a9424b, release-1 (bench workload) |
| solver cycles x lanes | at most 2,048 | 2,008 x 1 (pass) | 4a9424b, release-1 (bench workload) |
| latency, corner-turn read to output port | at most 15 cycles | 13 cycles on the RTL and on the final netlists (pass) | 4a9424b, release-1 (scripts/signoff/checks.sh) |
| four-state power-up on the final netlists | outputs and always-on registers known with VDD_SW unknown, a correct line after power-up | with VDD_SW unknown for 304 clk cycles (8,080 registers, 16 SRAMs and 216 output bits of the partitions at X), none of 100 top output bits and 6,431 always-on registers became unknown (5,627 of the registers are known at power-down); after power-up 517 output samples matched the reference model; a netlist with one clamp removed fails (pass) | 4a9424b, release-1 (tests/power) |
| scan shift through every chain | pass | 12 chains of both levels (1,010 registers in each partition chain, 2,009, 2,005 and 2,003 on clk and 414 on pclk in the top) shift a 1010 and a random pattern with no mismatch, and the partition's 2 chains alone (pass) | 4a9424b, release-1 (scripts/signoff/scan_shift.sh) |
| coverage, lines and branches | 90% each | top 99.4% and 98.0%; partition 100% and 99.0% (pass) | 4a9424b, release-1 (sign-off) |
| mutants, all and control | 85% and 70% | top 93.3% and 90.0%; partition 100% and 75% (pass) | 4a9424b, release-1 (sign-off) |
| partition cells | about 15,000 | 15,062 at synthesis without ABC's buffers, 15,049 at sign-off (buffers and ties aside), L = 1 | 4a9424b, release-1 |
| top cells, own logic | about 45,000 (size bar 90,000) | 46,260 at synthesis without ABC's buffers (31,626 in the solver), 46,232 at sign-off | 4a9424b, release-1 |
| cells in all | about 105,000 planned (the requirements estimate 75,000) | 106,508 at synthesis without ABC's buffers; 63,073 placed cells in the top and 20,427 in each partition after scan, repair and the clock tree, fill aside | 4a9424b, release-1 |
| partition outline | rectangular, at most 882,500 um2 | die 1,610 x 548.10 um (882,441 um2), core 1,600.32 x 532.98 um (pass) | 4a9424b, release-1 |
| top outline | rectangular, channels at most 30 um | die 2,337.68 x 2,366.28 um, core 2,337.60 x 2,305.80 um, channels 26.46 um | 4a9424b, release-1 |
| power, workload with the solver busy, typical corner | | 176.26 mW, top and four partitions (25.81 mW each, from the partition's own bench run) | 4a9424b, release-1 (sign-off) |

## What is closed and what is open

Closed: both levels are signed off. On the clean build of run release-1, `signoff run --release`
passed at the partition (30 checks) and at the top (31 checks), and
`scripts/signoff/checks.sh` passed on the final netlists and layouts (flat timing and the clock tree
over both levels at every corner and mode, utilization, scan shift through every chain, the four-state
power test, latency, and the IR drop of both levels added up, which with its fault run was repeated on
the reports of the release runs; see the last item below). [signoff/pending](signoff/pending) is
empty. The top's setup miss of run backend-4 (-0.177 ns) was closed at its cause, in the RTL: the
solver's operation for its complex unit now comes from a register, and the unit's multipliers recode
in radix 4, with no ripple triple (see [runs/backend-5.rst](runs/backend-5.rst)). The partition was
rebuilt on the current flow, without its 132 unloaded prefix-merge cells.

Open, and what was left out:

- Setup after placement at the top is -0.462 ns in run release-1, 0.032 ns short of the 5% bar, on the
  complex unit's paths into its stage-2 k2 registers (an `xnor2_1` driving 76 fF that the placement's
  repair left). The same sources reached +0.006 ns in run backend-5, placed on the partition's earlier
  placed views. The layout meets setup from the tree onwards.
- The complex unit has no placement region: the global placer could not take one in this floorplan
  (GPL-0301, and a diverging placement with the blockages removed; see run backend-5).
- The flat setup margin is small: +0.008 ns at the slow corner, from `out_ready` into the output
  buffer, with the port's 4.35 ns budget.
- The whole `make signoff` of the final Makefile has not run in one piece. In run release-1 the
  Makefile ran both sign-offs side by side, and the top's run failed LVS and levels and counted the
  partitions at 0 mW, so the make's IR total failed on it; the top was signed off again on the same
  build once the partition's report stood, and the Makefile now runs them one after the other.
- The kit's stricter antenna deck was not run on the top's GDS.
- A `presetn` during a START handshake can give the engine a reset or mixed configuration; the
  interface states the rule.

## Release 1.0

Release 1.0 is commit 4a9424b, whose flow inputs are those of 539e5f8. The commits after it add the
release's records and documents, run the two sign-offs of `make signoff` one after the other, and add
`make pictures` and the choice of sign-off folder for `make handoff`; none changes an input of the flow.
Its figures come from run release-1: `make -j2 signoff` from a clean clone with an empty `build/`, then
`signoff run --release` at both levels on that build (see [runs/release-1.rst](runs/release-1.rst)).
Both levels are signed off: `signoff run --release` gives SIGNOFF PASS for `azc_part` (30 checks) and
`azc_top` (31 checks), and [signoff/pending](signoff/pending) is empty. `make handoff
HANDOFF_SIGNOFF=signoff_release` built the hand-off folder from these runs (76 files).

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
| `make -j2 signoff` | every level from its sources to GDS and the hand-off views, the sign-off command at the partition and then at the top, then the project's checks (`scripts/signoff/checks.sh`: flat timing and clock tree over both levels at each corner and mode, partition utilization, scan shift, the four-state power test and latency on the final netlists, the IR drop of both levels added up, the IR sources against the layout's taps); it fails at the end if any step missed. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the recorded figures |
| `make handoff` | the hand-off folder `build/handoff/` from the final databases and sign-off runs (GDS, LEF, Liberty per corner, netlists with and without physical cells, SPEF per corner, SDC per mode, UPF, pin orders, sign-off reports, and a MANIFEST that marks the estimates); it never runs the flow and stops on a missing view |
| `make pictures` | the layout pictures of both levels in `runs/` from their final databases |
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
