# Morbihan-AZC

Morbihan-AZC is the four-channel staggered-PRI azimuth combiner of a SAR payload processor. It takes
range-compressed samples from four receive channels, whose pulses follow a staggered, periodic sequence
of intervals, and rebuilds one azimuth stream on a uniform grid at four times the mean pulse rate. A
weight solver in the top computes, for every range line, the interpolation weights from the channel
positions and the gap pattern, and four identical partitions apply them. It is built in IHP SG13G2 for
115 MHz as two levels: the partition `azc_part` (one a channel, on the switched supply VDD_SW, placed
four times) and the always-on top `azc_top` with the solver, the table SRAM, the isolation clamps, the
four-way sum and the APB register file.

![Layout of the top, run build-2.0b (commit f004f36, not signed off), cells by unit: the four partitions stacked on the west, the solver filling the column, the output buffer in its northeast with its port stage at the east pins, the snapshot and register file at the south, the table SRAM in the southeast corner; grey is filler, spare cells and other top-level cells. runs/azc_top_spares.png and runs/azc_part_spares.png mark the spare groups, and runs/azc_part_layout.png shows the partition.](runs/azc_top_layout.png)

The signed-off release is 1.2 (commit ccf9105). Release 2.0, the block for a second tapeout, is built
from its sources at this commit. Both of its levels gave SIGNOFF PASS in sign-off runs of their own,
which recorded their figures (runs build-2.0 and build-2.0b), but its release run has not been made,
and the strict copy of the kit's antenna deck still finds markers in the partition. Release 2.0 is
therefore not signed off yet (see What is closed and what is open).

## Release 2.0

Release 2.0 builds both levels from `rtl/` with the flow alone, with no ECO stage, and keeps the
outline, pins, pin order, clocks, modes, port budgets and grids of release 1.x, so that it can replace
1.2 in the chip without a change there. The top's 299 signal pins are those of release 1.2 in name,
layer and place. It changes five things, each for a weakness that 1.2's records listed.

- Sources. Release 1.1's change, which serves a START hit by `presetn` on the old snapshot or drops
  it, is part of `rtl/azc_snapshot.sv`, and its bench test `presetn_handshake` is part of `tb/`. The
  patches in `eco/` and the ECO stages have left the build. A full build from the sources of 1.2 gave
  release 1.0's behaviour.
- Spare cells. Both levels carry groups of eleven spare cells (AND2, MUX2, NOR2 with an inverted
  input, OR2, OR3, an inverter, NAND2, NOR2, XOR2, a buffer and a flip-flop with reset) with their
  inputs tied low, so that a fault found after the masks are made can be fixed in metal alone. A
  partition holds 33 groups (363 spares, 1.73% of its standard cells) and the top 114 (1,254 spares),
  placed on a lattice before global placement ([flow/floorplan.rst](flow/floorplan.rst), section
  Spare cells; [doc/integration.rst](doc/integration.rst), section Spare cells).
- Antennas. After detailed routing each level's flow puts a diode beside every gate that the router
  reads above 90% of the limit, whether or not the router counts a violation, and repeats until none is
  left (`flow/scripts/antenna.tcl`). 1.2 did this only as an ECO stage on 1.0's routed databases.
- Output stream. `out_ready` reached the output register with +0.008 ns of flat setup slack in 1.2,
  across 1.8 ns of wire buffers, since the register sat with the buffer's entries up to 1,000 um from
  the pins. A port stage of a port register and a skid register now drives the port, its ready towards
  the buffer is a register, and its flops are placed beside the `out_` pins before global placement.
  The protocol is unchanged, the latency stays 13 cycles, and the one-cycle gap that 1.x left when a
  sample was written as the last one was taken is gone. The flow holds every port path to 0.3 ns above
  its budget, and the flat timing check requires 0.25 ns on each port group.
- Placement. The top's setup after placement was -0.462 ns in 1.0, on an `xnor2_1` of the complex
  unit that drove a 420 um wire (76 fF), which no size of the cell could repair. The placement's repair
  now also splits wires over 200 um at the top.

The changed design was given to a reviewer who had no part in it before it was built. The findings
(V1 to V3) and the reasons for both RTL changes (F1, F2) are rows of
[doc/design_review.rst](doc/design_review.rst), section Review of release 2.0. A bench test for finding
E4 of release 1.1 (`pwr_iso_ack` during `presetn`) now runs, and it corrected the documented low time
of the acknowledge to four pclk edges.

## Targets and results of release 2.0

The figures come from two builds, described in [runs/build-2.0.rst](runs/build-2.0.rst). Run build-2.0
is the clean `make signoff` of commit 0dfef21, whose partition is also the partition of run build-2.0b,
and build-2.0b rebuilt the top from the sources of commit f004f36 on it. The sign-off runs of both were
`signoff run --record`, not release runs, and the figures that they recorded are in
[runs/signoff.csv](runs/signoff.csv).

| target | limit | measured | commit, run |
|---|---|---|---|
| setup slack, slow corner, partition | 0 at sign-off | +0.470 ns, func and shift (pass; release 1.2 +0.382 ns) | 0dfef21, build-2.0 (sign-off) |
| hold slack, fast corner, partition | 0 at sign-off | +0.063 ns (pass) | 0dfef21, build-2.0 (sign-off) |
| setup slack, slow corner, top | 0 at sign-off | +0.190 ns in func and func_off, +5.477 ns in shift (pass); build-2.0 missed by 0.142 ns on `scan_in[6]` | f004f36, build-2.0b (sign-off) |
| hold slack, fast corner, top | 0 at sign-off | +0.022 ns (pass) | f004f36, build-2.0b (sign-off) |
| setup slack after placement, slow corner, func | -0.43 ns (5% of the period) | partition +0.443 ns (pass); top -0.030 ns (pass; 1.0 -0.462 ns) | 0dfef21, build-2.0; f004f36, build-2.0b |
| flat setup slack from or to each port group, slow corner | +0.25 ns (release 2.0) | channel inputs +1.049, `in*_ready` +0.942, `out_ready` +0.903 (1.2: +0.008), `out_valid`/`out_data` +3.440, APB +6.472, power control +7.401, test +0.353, resets +6.112 ns in func; func_off and shift no lower (pass) | f004f36, build-2.0b (scripts/signoff/flat_timing.tcl) |
| flat timing over both levels, every mode | 0 | slow corner: setup +0.190 ns in func and func_off, +5.477 ns in shift, hold +0.168 ns; fast corner: setup +2.661 ns, hold +0.022 ns in func and shift (pass) | f004f36, build-2.0b (scripts/signoff/flat_timing.tcl) |
| clock insertion and skew over both levels | at most 5.1 ns and 0.7 ns | clk over 14,146 registers: slow 3.865 ns and 0.494 ns, typical 2.467 ns and 0.321 ns, fast 1.706 ns and 0.239 ns; pclk 0.855 ns and 0.137 ns at slow (pass, func) | f004f36, build-2.0b (scripts/signoff/clock_tree.tcl) |
| clock slew and port skew, top | 150 ps; 0.5 ns | 68.5 ps; port skew 0.263 ns at the slow corner (pass) | f004f36, build-2.0b (sign-off) |
| static IR drop, each level | 0.8% at workload power | top VDD 0.688%, VSS 0.679%, VDD_SW 0.129% (pass); both levels added at 1.25 times the power VDD 0.860%, VDD_SW 0.548%, VSS 1.227% (pass); partition VDD 0.277%, VSS 0.230% (pass) | 0dfef21, build-2.0; f004f36, build-2.0b (sign-off) |
| DRC, LVS, routing | clean | partition: DRC 0, LVS pass, router's check 0; top: DRC 0 (with the kit's extra rules), LVS pass, routing pass | 0dfef21, build-2.0; f004f36, build-2.0b (sign-off) |
| antennas | no marker | the kit's deck finds no marker on either GDS; its strict copy finds 10 at one place inside tile bank 0 of the partition (ratio 212.8), in both GDS (open); sign-off's antenna check passes at both levels | 0dfef21, build-2.0; f004f36, build-2.0b (scripts/signoff/antenna_deck.py, sign-off) |
| RTL comparison, equivalence, gate simulation, crossings | pass | pass at both levels; the top's netlist equals the 2.0 RTL, which holds release 1.1's change | f004f36, build-2.0b; 0dfef21, build-2.0 (sign-off) |
| outline and pins | those of release 1.x | top die 2,337.68 x 2,366.28 um, 299 signal pins equal to 1.2's in name, layer and place; partition die 1,610 x 548.10 um (pass) | f004f36, build-2.0b; 0dfef21, build-2.0 |
| partition utilization | 52% | 51.6% at synthesis, 62.1% placed, 68.3% routed with the spares (pass: 51.0% to 68.9%) | 0dfef21, build-2.0 (scripts/signoff/utilization.tcl) |
| spare cells | about 2% of each level's cells, every unit near a group | partition 33 groups, 363 spares (1.73% by count), farthest cell 143.2 um; top 114 groups, 1,254 spares (1.92%), farthest cell outside the blockages 163.7 um (pass: 168 and 182 um) | 0dfef21, build-2.0; f004f36, build-2.0b (flow/scripts/spare_report.tcl) |
| line cycles x lanes, solver cycles x lanes | at most 2,048 | 2,048 x 1 and 2,008 x 1 (pass) | f004f36, build-2.0b (bench workload) |
| latency, corner-turn read to output port | at most 15 cycles | 13 cycles on the RTL and on the final netlists (pass) | 0dfef21, build-2.0 (scripts/signoff/checks.sh) |
| four-state power-up, scan shift through every chain on the final netlists | pass | partition chains pass (build-2.0); both levels' 12 chains shift a 1010 and a random pattern; with VDD_SW unknown for 304 cycles none of 100 top output bits and 6,594 always-on registers became unknown (5,790 known at power-down), 517 samples after power-up matched the model, and a netlist with one clamp removed fails (pass, build-2.0b) | 0dfef21, build-2.0; f004f36, build-2.0b |
| coverage, lines and branches; mutants, all and control | 90% each; 85% and 70% | top 99.4% and 98.0%, 93.3% and 85.0%; partition 100% and 99.0%, 100% and 75% (pass) | f004f36, build-2.0b; 0dfef21, build-2.0 (sign-off) |
| cells | about 15,000 a partition, 45,000 in the top | partition 15,049 logic cells, 20,944 placed with scan, tree, repair and spares; top 45,977 logic cells, 65,327 placed | 0dfef21, build-2.0; f004f36, build-2.0b |
| power, workload with the solver busy, typical corner | | 176.34 mW, top and four partitions (25.89 mW each; release 1.2 176.26 mW) | f004f36, build-2.0b (sign-off) |

## What is closed and what is open

Closed at release 2.0's builds: sign-off of the partition (SIGNOFF PASS, 29 checks, run build-2.0)
and of the top (SIGNOFF PASS, 30 checks, run build-2.0b), both as recording runs; the project's
checks on those builds except the strict antenna deck (scan shift, four-state power, latency,
utilization, spares, supply taps, the kit's antenna deck, flat timing with every port group at
+0.25 ns or more, the clock tree and the IR drop of both levels); the outline and pins of 1.x; placed
setup within 5% of the period at both levels; spare groups at both levels; the antenna repair in the
flow. [signoff/pending](signoff/pending) lists the strict antenna deck's markers.

Open:

- The release run. No `make signoff SIGNOFF_ARGS=--release` of release 2.0 has been made. The clean
  make of run build-2.0 built both levels in one piece, but its sign-off steps stopped at once, since
  a release run compares with `runs/signoff.csv` and cannot record. `runs/signoff.csv` now holds the
  figures of runs build-2.0 (partition) and build-2.0b (top), so the next release run can compare.
- The top's figures come from build-2.0b, which rebuilt the top at f004f36 on the partition of
  build-2.0 (commit 0dfef21, whose partition sources and flow are those of f004f36).
- The strict copy of the kit's antenna deck finds 10 markers at one place inside tile bank 0 of the
  partition (ratio 212.8 against 200), in both GDS, over a flip-flop of the bank's row register where
  the partition's supply grid meets the bank's VDDARRAY! pin. The kit's deck finds none, and the
  router reads no gate above 88.4% of the limit. The cause was not worked out.
- Margins that are worse than release 1.2's by more than sign-off's 2% recording tolerance: flat hold
  at the fast corner +0.022 ns (1.2: +0.070 ns), on the scan data input of `u_sum/sum_data[15]`,
  where the ECO's hold repair stopped; the skew of `clk` over both levels, 0.494 ns at the slow corner
  (1.2: 0.351 ns), whose cause was not analysed; the top's port skew (see the table). Setup margins
  are better than 1.2's at both levels and at every port.
- The top's ECO leaves a few router violations (5 in build-2.0b, at pins that the router's passes
  cannot reach). Sign-off's routing check and the kit's DRC judge the layout and pass.
- A partition holds 33 spare groups, 1.73% of its cells, below the 2% aimed at, because its logic band
  is 3.4 lattice pitches high. Two groups at the ends of the band are spread over up to 113 um.
- The power, IR drop, clock and scan tables of [doc/integration.rst](doc/integration.rst) still give
  release 1.0's figures, until the release run of 2.0.
- Mutant survivors are listed with their reasons in [tests/mutants.rst](tests/mutants.rst). The
  second draw of the 2.0 RTL first left one more, the port register's data without its reset, which a
  bench check of `out_data` after every clk reset now catches.

Release 1.2 remains the signed-off release. In run release-1.2, `make signoff SIGNOFF_ARGS=--release`
rebuilt it from a clean checkout of commit ccf9105 in 115 minutes and gave SIGNOFF PASS for
`azc_part-eco` (31 checks) and `azc_top-eco` (32 checks), with every project check passed (see
[runs/release-1.2.rst](runs/release-1.2.rst) and the README of that commit). Earlier releases are
built from their own commits: release 1.2 from ccf9105 and 1.1 from a7b1d18, each with `make signoff`
and then `make handoff`, and release 1.0 from 4a9424b with `make -j2 signoff` and `signoff run
--release` at both levels, as run release-1 did.

## Using the repository

The tools are those installed on the build machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11
with pytest and numpy, and the sign-off command `signoff`, which is the project's sign-off and is needed
to judge every level (`signoff help` describes it).

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model tests, unit benches, sign-off of the sources, bench, coverage and mutants of both levels, the partition flow through placement, the floorplan check and its fault, the table SRAM's input check on the synthesized top and its fault, and early sign-off at both levels |
| `make check-table-inputs` | every input of the table SRAM traced back to registers without an asynchronous clear or set, on the synthesized top, and a fault netlist on which the check must fail |
| `make view-arcs-part view-arcs-top` | each corner's Liberty view of a routed level against the level's own timing at that corner, on the clock-to-output arc of `psum_valid` or `out_valid` |
| `make place-part place-top` | synthesis, floorplan, scan flop swap, power grid, spare groups, placement and repair of each level |
| `make final-part gds-part abstract-part antenna-part` | stitching, clock tree, routing, repair and antenna diodes on the routed partition, fill, GDS and the hand-off views (LEF, Liberty per corner, netlist, abstract with the pins' antenna areas) |
| `make gds-top abstract-top` | the top from stitching to GDS and its own LEF and Liberty views |
| `make signoff-part`, `make signoff-top` | the whole sign-off run of each level |
| `make signoff` | both levels from their sources to GDS and the hand-off views, the sign-off command at the partition (beside the top's back end) and at the top, and the project's checks (`scripts/signoff/checks.sh`): scan shift, the four-state power test, latency and the table SRAM's inputs on the final netlists, each level's Liberty views against its own timing, partition utilization, the spare report and pictures of both levels, the IR sources against the layout's taps and the kit's antenna deck and its strict copy on both GDS beside the top's sign-off, then flat timing with the port groups and the clock tree over both levels at each corner and mode and the IR drop of both levels added up. It fails at the end if any step missed. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the recorded figures, and `SIGNOFF_ARGS=--release` makes both sign-off runs release runs |
| `make handoff` | the hand-off folder `build/handoff/` of release 2.0 from the final databases and sign-off runs (GDS, LEF, Liberty per corner, netlists with and without physical cells, SPEF per corner, SDC per mode, UPF, pin orders, sign-off reports, and a MANIFEST that marks the estimates); it never runs the flow and stops on a missing view or on a view that is not the file that sign-off checked |
| `make pictures` | the layout pictures of both levels in `runs/` from their final databases |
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
