# Morbihan-AZC

Morbihan-AZC is the four-channel staggered-PRI azimuth combiner of a SAR payload processor. It takes
range-compressed samples from four receive channels, whose pulses follow a staggered, periodic sequence
of intervals, and rebuilds one azimuth stream on a uniform grid at four times the mean pulse rate. A
weight solver in the top computes, for every range line, the interpolation weights from the channel
positions and the gap pattern, and four identical partitions apply them. It is built in IHP SG13G2 for
115 MHz as two levels: the partition `azc_part` (one a channel, on the switched supply VDD_SW, placed
four times) and the always-on top `azc_top` with the solver, the table SRAM, the isolation clamps, the
four-way sum and the APB register file.

![Final layout of the top, run release-2.0 (commit RELEASE_COMMIT), cells by unit: the four partitions stacked on the west, the solver filling the column, the output buffer in its northeast with its port stage at the east pins, the snapshot and register file at the south, the table SRAM in the southeast corner; grey is filler, spare cells and other top-level cells. The partition's picture is runs/azc_part_layout.png, and runs/azc_top_spares.png and runs/azc_part_spares.png mark the spare groups.](runs/azc_top_layout.png)

## Release 2.0

Release 2.0 is the block for a second tapeout. Both levels are built by the flow from `rtl/`, with no
ECO stage, and keep the outline, pins, pin order, clocks, modes, port budgets and grids of release 1.x,
so 2.0 replaces 1.2 in the chip without a change there. The top's signal pins are those of release
1.2 in name, layer and place. Release 2.0 changes five things, each for a weakness that 1.2's records
listed.

- Sources. Release 1.1's change, which serves a START hit by `presetn` on the old snapshot or drops
  it, is part of `rtl/azc_snapshot.sv`, and its bench test `presetn_handshake` is part of `tb/`. The
  patches in `eco/` and the ECO stages have left the build. A full build from the sources of 1.2 gave
  release 1.0's behaviour.
- Spare cells. Both levels carry groups of eleven spare cells (AND2, MUX2, NOR2 with an inverted
  input, OR2, OR3, an inverter, NAND2, NOR2, XOR2, a buffer and a flip-flop with reset) with their
  inputs tied low, so that a fault found after the masks are made can be fixed in metal alone.
  SPARES_TEXT
- Antennas. After detailed routing each level's flow puts a diode beside every gate that the router
  reads above 90% of the limit, whether or not the router counts a violation, and repeats until none
  is left (`flow/scripts/antenna.tcl`). 1.2 did this only as an ECO stage on 1.0's routed databases.
  ANTENNA_TEXT
- Output stream. `out_ready` reached the output register with +0.008 ns of flat setup slack in
  1.2, across 1.8 ns of wire buffers, since the register sat with the buffer's entries up to 1,000 um
  from the pins. A port stage of a port register and a skid register now drives the port, its ready
  towards the buffer is a register, and its flops are placed beside the `out_` pins before global
  placement. The protocol is unchanged, the latency stays 13 cycles, and the one-cycle gap that 1.x
  left when a sample was written as the last one was taken is gone. The flow holds every port path to
  0.3 ns above its budget. PORT_TEXT
- Placement. The top's setup after placement was -0.462 ns in 1.0, on an `xnor2_1` of the complex
  unit that drove a 420 um wire (76 fF), which no size of the cell could repair. The placement's repair
  now also splits wires over 200 um at the top. PLACED_TEXT

The changed design was given to a reviewer who had no part in it before it was built. The findings
(V1 to V3) and the reasons for both RTL changes (F1, F2) are rows of
[doc/design_review.rst](doc/design_review.rst), section Review of release 2.0, and a bench test for
finding E4 of release 1.1 (`pwr_iso_ack` during `presetn`) now runs. FIGURES_WORSE_TEXT

Release 2.0 is commit RELEASE_COMMIT. Earlier releases are built from their own commits: release 1.2
from ccf9105 and 1.1 from a7b1d18, each with `make signoff` and then `make handoff`, and release 1.0
from 4a9424b with `make -j2 signoff` and `signoff run --release` at both levels, as run release-1 did.

## Targets and results

Each figure names the commit and the run that produced it. The runs are described in [runs/](runs/)
and listed in [runs/runs.csv](runs/runs.csv); sign-off's own figures are in
[runs/signoff.csv](runs/signoff.csv). Run release-1.2 built release 1.2 in one piece: `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of commit ccf9105 with an empty `build/` (see
[runs/release-1.2.rst](runs/release-1.2.rst)). It rebuilt the databases of release 1.0 (run
release-1, commit 4a9424b) bit for bit before the ECOs. The figures of release 1.1 are in
[runs/release-1.1.rst](runs/release-1.1.rst).

| target | limit | measured | commit, run |
|---|---|---|---|
| setup slack, slow corner, partition | 0 at sign-off | +0.382 ns, func and shift (pass) | ccf9105, release-1.2 (sign-off) |
| hold slack, fast corner, partition | 0 at sign-off | +0.056 ns (pass) | ccf9105, release-1.2 (sign-off) |
| setup slack, slow corner, top | 0 at sign-off | +0.115 ns in func and func_off, +5.623 ns in shift (pass); [worst paths](runs/reports/azc_top_signoff_worst_paths.txt), and the [partition's](runs/reports/azc_part_signoff_worst_paths.txt) | ccf9105, release-1.2 (sign-off) |
| hold slack, fast corner, top | 0 at sign-off | +0.058 ns, every mode (pass) | ccf9105, release-1.2 (sign-off) |
| setup slack after placement, slow corner, func | -0.43 ns (5% of the period) | partition +0.359 ns (pass); top -0.462 ns after repair (misses by 0.032 ns, on the complex unit's k2 multiplier paths); the same sources with the partition's earlier placed views reached +0.006 ns in run backend-5. Releases 1.1 and 1.2 keep this placement | 539e5f8, release-1; 73d927b, backend-5 |
| flat timing over both levels, every mode | 0 | slow corner: setup +0.008 ns in func and func_off (from `out_ready` into the output buffer), +5.623 ns in shift, hold +0.212 ns; fast corner: setup +2.496 ns, hold +0.070 ns in func and +0.058 ns in shift (pass) | ccf9105, release-1.2 (scripts/signoff/flat_timing.tcl) |
| clock insertion and skew over both levels | at most 5.1 ns and 0.7 ns | every mode passes; clk over 14,097 registers of both levels: slow 3.891 ns and 0.351 ns, typical 2.469 ns and 0.224 ns, fast 1.714 ns and 0.181 ns; pclk 0.852 ns and 0.132 ns at slow | ccf9105, release-1.2 (scripts/signoff/clock_tree.tcl) |
| clock slew at register pins, top | 150 ps at sign-off | 73.3 ps (pass); port skew 0.115 ns on pclk and 0.077 ns on clk at the slow corner (pass) | ccf9105, release-1.2 (sign-off) |
| static IR drop, each level | 0.8% at workload power | top VDD 0.682%, VSS 0.700%, VDD_SW 0.129% (pass); partition VDD 0.231%, VSS 0.211% (pass) | ccf9105, release-1.2 (sign-off) |
| static IR drop, both levels added, at 1.25 times the workload power | 2% a rail | VDD 0.852%, VDD_SW 0.486%, VSS 1.230% (pass), the sums of both levels scaled to the busy window and by 1.25 | ccf9105, release-1.2 (scripts/signoff/ir_total.py) |
| DRC, LVS, routing | clean | partition: DRC 0, LVS pass, router's check 0; top: DRC 0 (with the kit's extra rules), LVS pass, router's check 0 (pass) | ccf9105, release-1.2 (sign-off) |
| antennas | no violation | the kit's KLayout deck and its strict copy find no marker on either GDS (14 on the 1.0 partition's GDS alone before the ECO); sign-off's check passes at both levels, at the top with the partition pins' antenna areas (400 partition inputs judged); the router reads no gate above 90% of the limit at either level after the ECOs | ccf9105, release-1.2 (sign-off, scripts/signoff/antenna_deck.py, the ECO stages' reports) |
| RTL comparison, equivalence, gate simulation, crossings | pass | pass at both levels; the top's final netlist equals the 1.1 RTL (`rtl`) and the 1.0 synthesis with the patch (`equiv`) | ccf9105, release-1.2 (sign-off) |
| layout outside the ECOs | unchanged | ports, pins, pin order, outline, clock tree and placement of 1.0 at both levels, and the partition's logic (frozen checks); partition: 8 diodes added, none moved, removed or resized, 17 nets routed again; top: 17 cells and 12 diodes added, none moved, removed or resized, 70 nets routed again | ccf9105, release-1.2 (sign-off) |
| partition utilization | 52% | 51.6% at synthesis (the floorplan is sized on it), 60.8% placed, 66.9% routed (pass: 51.0% to 68.9%) | ccf9105, release-1.2 (scripts/signoff/utilization.tcl) |
| line cycles x lanes | at most 2,048 | 2,048 x 1 (pass) | ccf9105, release-1.2 (bench workload) |
| solver cycles x lanes | at most 2,048 | 2,008 x 1 (pass) | ccf9105, release-1.2 (bench workload) |
| latency, corner-turn read to output port | at most 15 cycles | 13 cycles on the RTL and on the final netlists (pass) | ccf9105, release-1.2 (scripts/signoff/checks.sh) |
| four-state power-up on the final netlists | outputs and always-on registers known with VDD_SW unknown, a correct line after power-up | with VDD_SW unknown for 304 clk cycles (8,080 registers, 16 SRAMs and 216 output bits of the partitions at X), none of 100 top output bits and 6,431 always-on registers became unknown (5,627 of the registers are known at power-down); after power-up 517 output samples matched the reference model; a netlist with one clamp removed fails (pass) | ccf9105, release-1.2 (tests/power) |
| scan shift through every chain | pass | 12 chains of both levels (1,010 registers in each partition chain, 2,009, 2,005 and 2,003 on clk and 414 on pclk in the top) shift a 1010 and a random pattern with no mismatch, and the partition's 2 chains alone (pass) | ccf9105, release-1.2 (scripts/signoff/scan_shift.sh) |
| coverage, lines and branches | 90% each | top 99.4% and 98.0%; partition 100% and 99.0% (pass) | ccf9105, release-1.2 (sign-off) |
| mutants, all and control | 85% and 70% | top 93.3% and 85.0% (the 1.1 RTL draws other mutants than 1.0's 93.3% and 90.0%); partition 100% and 75% (pass) | ccf9105, release-1.2 (sign-off) |
| partition cells | about 15,000 | 15,062 at synthesis without ABC's buffers, 15,049 at sign-off (buffers and ties aside), L = 1 | ccf9105, release-1.2 |
| top cells, own logic | about 45,000 (size bar 90,000) | 46,260 at synthesis without ABC's buffers (31,626 in the solver), 46,249 at sign-off with the ECO's 17 | ccf9105, release-1.2 |
| cells in all | about 105,000 planned (the requirements estimate 75,000) | 106,508 at synthesis without ABC's buffers; 63,102 placed cells in the top and 20,435 in each partition after scan, repair, the clock tree and the ECOs, fill aside | ccf9105, release-1.2 |
| partition outline | rectangular, at most 882,500 um2 | die 1,610 x 548.10 um (882,441 um2), core 1,600.32 x 532.98 um (pass) | ccf9105, release-1.2 |
| top outline | rectangular, channels at most 30 um | die 2,337.68 x 2,366.28 um, core 2,337.60 x 2,305.80 um, channels 26.46 um | ccf9105, release-1.2 |
| power, workload with the solver busy, typical corner | | 176.26 mW, top and four partitions (25.81 mW each, from the partition's own bench run) | ccf9105, release-1.2 (sign-off) |

## What is closed and what is open

Closed: release 1.2 is signed off. In run release-1.2, `make signoff SIGNOFF_ARGS=--release` rebuilt
everything from a clean checkout of commit ccf9105 in 115 minutes, and its release runs gave
SIGNOFF PASS for `azc_part-eco` (31 checks) and `azc_top-eco` (32 checks, the frozen
tables and goals included). `scripts/signoff/checks.sh` passed all 32 of its checks, the kit's
antenna deck and its strict copy on both GDS among them, and [signoff/pending](signoff/pending) is
empty. The rebuilt databases of release 1.0 are those of run release-1, bit for bit. `make handoff`
built release 1.2's hand-off folder from the run (76 files).

Open, and what was left out:

- The ECO stage cannot hold other nets' wires: the router took up 10 nets beside the repair in the
  partition and 18 beside the patch and the repair in the top, three of them clock leaf nets. The
  clock trees' cells, places and sinks are those of 1.0 (frozen check), and the sign-off figures of
  the clock tree are unchanged within 1 ps.
- The flow of release 1.0 starts its post-route antenna loop only when the router reports a violation,
  so a full build of either level from its sources leaves nets between 90% and 100% of the limit, which
  only the ECO stages repair. A future full build needs the margin in that loop; the integration
  notes say so.
- Nine mutants survive: the eight that the 1.0 draws left at the top and the partition, and 111 of the
  1.1 draw (the toggle of the sequencer's solve bank stuck). [tests/mutants.rst](tests/mutants.rst)
  gives each one's reason. No input can show 111 at the ports at L = 1: the mutant never holds a solve
  that the design starts, and the solve that it may start early is discarded by the drain.
- Finding E4 of the review of release 1.1 (`pwr_iso_ack` falls while `presetn` is asserted, a 1.0
  behaviour) is documented in [doc/design_review.rst](doc/design_review.rst) but has no bench test.
- Setup after placement at the top is -0.462 ns in run release-1, 0.032 ns short of the 5% bar, on the
  complex unit's paths into its stage-2 k2 registers (an `xnor2_1` driving 76 fF that the placement's
  repair left). Releases 1.1 and 1.2 keep that placement, and the layout meets setup from the tree
  onwards.
- The complex unit has no placement region: the global placer could not take one in this floorplan
  (GPL-0301, and a diverging placement with the blockages removed; see run backend-5).
- The flat setup margin is small: +0.008 ns at the slow corner, from `out_ready` into the output
  buffer, with the port's 4.35 ns budget.

## Using the repository

The tools are those installed on the build machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11
with pytest and numpy, and the sign-off command `signoff`, which is the project's sign-off and is needed
to judge every level (`signoff help` describes it).

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model tests, unit benches, sign-off of the sources, bench, coverage and mutants of both levels, the partition flow through placement, the floorplan check and its fault, and early sign-off at both levels |
| `make place-part place-top` | synthesis, floorplan, scan flop swap, power grid, spare groups, placement and repair of each level |
| `make final-part gds-part abstract-part antenna-part` | stitching, clock tree, routing, repair and antenna diodes on the routed partition, fill, GDS and the hand-off views (LEF, Liberty per corner, netlist, abstract with the pins' antenna areas) |
| `make gds-top abstract-top` | the top from stitching to GDS and its own LEF and Liberty views |
| `make signoff-part`, `make signoff-top` | the whole sign-off run of each level |
| `make signoff` | both levels from their sources to GDS and the hand-off views, the sign-off command at the partition (beside the top's back end) and at the top, and the project's checks (`scripts/signoff/checks.sh`): scan shift, the four-state power test and latency on the final netlists, partition utilization, the spare report and pictures of both levels, the IR sources against the layout's taps and the kit's antenna deck and its strict copy on both GDS beside the top's sign-off, then flat timing with the port groups and the clock tree over both levels at each corner and mode and the IR drop of both levels added up. It fails at the end if any step missed. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the recorded figures, and `SIGNOFF_ARGS=--release` makes both sign-off runs release runs |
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
