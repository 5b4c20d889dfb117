# Morbihan-AZC

Morbihan-AZC is the four-channel staggered-PRI azimuth combiner of a SAR payload processor. It takes
range-compressed samples from four receive channels, whose pulses follow a staggered, periodic sequence
of intervals, and rebuilds one azimuth stream on a uniform grid at four times the mean pulse rate. A
weight solver in the top computes, for every range line, the interpolation weights from the channel
positions and the gap pattern, and four identical partitions apply them. It is built in IHP SG13G2 for
115 MHz as two levels: the partition `azc_part` (one a channel, on the switched supply VDD_SW, placed
four times) and the always-on top `azc_top` with the solver, the table SRAM, the isolation clamps, the
four-way sum and the APB register file.

![Final layout of the top, run release-1 (commit 4a9424b), cells by unit: the four partitions stacked on the west, the solver (red) filling the column, the output buffer (green) in its northeast, the snapshot (purple) and register file (teal) at the south, the table SRAM in the southeast corner; grey is filler and other top-level cells. Release 1.1 adds 17 cells and release 1.2 adds 12 diodes to this layout. The partition's picture is runs/azc_part_layout.png.](runs/azc_top_layout.png)

## Release 1.2

Release 1.2 clears the antenna ratios that release 1.1 left close to the limit, and changes no
function. The kit's antenna deck found 14 markers on the 1.0 partition's GDS alone, on the inputs
`wt_data[17]` and `in_data[26]` (ratios 201.0 and 202.6 against 200), and a strict copy of the deck
put two top nets just over the limit. The router's own check had read all four below 200, because it
leaves out the cells' Metal1 pin area. Release 1.2 adds antenna diodes to the routed databases of
release 1.0, at both levels, wherever the router reads a gate above 90% of the limit. The margin of 10%
is five times the largest difference measured between the router and the deck (2%).

Both changes are ECO stages on the routed databases that `make` rebuilds from the frozen sources of
release 1.0 (`flow/scripts/eco_release.tcl`, with `ECO_ANTENNA_MARGIN = 10`):

- The partition (level `azc_part_eco`) gets 8 diodes on 7 nets. Its GDS, abstract with the pins'
  antenna areas, Liberty views at three corners and netlists are written again from the patched
  database. The abstract's geometry, pins and pin order are those of 1.0, and four inputs now state a
  diffusion area.
- The top (level `azc_top_eco`) keeps release 1.1's functional patch of 17 cells, reads the new
  partition views, and gets 12 diodes on 12 nets, `geom_error` and `u_sum/net25565` among them.

No other cell moves, is removed or is resized at either level, and the clock trees, grids, pins and
outlines are those of 1.0. The worst setup and hold slack of each level are the same before and after
in the flow's timing (partition +0.216 ns and +0.065 ns, top +0.127 ns and +0.098 ns), and the kit's
antenna deck and its strict copy find no marker on either GDS. The router took up 10 neighbouring nets in the partition and 18 in the top
beside the nets that the stage changed, three of them clock leaf nets. Sign-off judges the partition as
`azc_part-eco` ([signoff/azc_part_eco.toml](signoff/azc_part_eco.toml)) and the top as `azc_top-eco`,
each with a frozen table against 1.0 and goals of no moved, removed or resized cell.

The added cells are all `sg13g2_antennanp` diodes, each placed beside the gate that it protects. The
ratio is the router's worst cumulative one on the net, against 200 for metal and 20 for vias, and the
slack is the worst over the slow and fast corners of the paths through the net, in the flow's timing of
run release-1.2 (the stage's reports are in [runs/reports](runs/reports)).

| cell | level | net | gate protected | ratio before | ratio after | setup slack (ns) | hold slack (ns) |
|---|---|---|---|---|---|---|---|
| `eco_diode_0` | partition | `in_data[26]` | `u_writer/hold7005/A` | 198.71, Metal5 | 9.82, Metal2 | 2.760 to 2.754 | 0.257 to 0.259 |
| `eco_diode_1` | partition | `tile_data1[26]` | `u_reader/_4920_/B` | 182.53, Metal3 | 2.34, Metal2 | 5.285 to 5.318 | 0.263 to 0.255 |
| `eco_diode_2` | partition | `wt_data[11]` | `hold6991/A` | 184.52, Metal5 | 15.94, Metal2 | 4.648 to 4.646 | 0.259 to 0.259 |
| `eco_diode_3`, `eco_diode_7` | partition | `wt_data[15]` | `hold6927/A` | 184.06, Metal4 | 0.33 of 20, Via1 | 4.763 to 4.745 | 0.213 to 0.220 |
| `eco_diode_4` | partition | `wt_data[17]` | `hold6982/A` | 197.15, Metal4 | 60.99, Metal2 | 4.673 to 4.672 | 0.251 to 0.251 |
| `eco_diode_5` | partition | `u_tile1/net5998` | `u_tile1/wire7420/A` | 191.25, Metal4 | 0.11 of 20, Via1 | 6.348 to 6.414 | 0.528 to 0.507 |
| `eco_diode_6` | partition | `u_weight0/net7464` | `u_weight0/u_macro/A_DIN[48]` | 184.80, Metal3 | 15.95, Metal2 | 6.393 to 6.404 | 0.371 to 0.363 |
| `eco_diode_0` | top | `cfg_block_tiles[0]` | `u_snapshot/u_block_tiles/_118_/A_N` | 191.81, Metal4 | 0.20 of 20, Via1 | 5.891 to 5.860 | 0.637 to 0.643 |
| `eco_diode_1` | top | `geom_error` | `u_regfile/u_geom_error_sync/meta$_DFF_PN0_/D` | 199.85, Metal3 | 14.03, Metal2 | 6.989 to 6.940 | 0.252 to 0.265 |
| `eco_diode_2` | top | `net25306` | `wire26641/A` | 181.31, Metal2 | 176.58, Metal2 (another gate) | 2.895 to 2.847 | 0.229 to 0.239 |
| `eco_diode_3` | top | `psum_data[10]` | `u_sum/part_q[0][10]$_DFF_P_/D` | 197.99, Metal4 | 0.16 of 20, Via1 | 6.075 to 6.115 | 0.381 to 0.373 |
| `eco_diode_4` | top | `u_solver/_07617_` | `u_solver/_13983_/A_N` | 192.67, Metal4 | 4.99, Metal2 | 2.539 to 2.514 | 0.708 to 0.715 |
| `eco_diode_5` | top | `u_solver/_08104_` | `u_solver/_14495_/A` | 190.63, Metal4 | 0.15 of 20, Via1 | 2.698 to 2.748 | 0.873 to 0.843 |
| `eco_diode_6` | top | `u_sum/net25565` | `u_sum/pair_i[0][19]$_DFF_P_/D` | 199.75, Metal4 | 0.16 of 20, Via1 | 2.644 to 2.626 | 0.536 to 0.540 |
| `eco_diode_7` | top | `u_outbuf/net25691` | `u_outbuf/_7779_/A` | 181.80, Metal4 | 0.15 of 20, Via1 | 0.324 to 0.311 | 0.737 to 0.739 |
| `eco_diode_8` | top | `u_solver/net26532` | `u_solver/_17782_/A1` | 181.49, Metal3 | 0.15 of 20, Via1 | 6.249 to 6.243 | 0.552 to 0.554 |
| `eco_diode_9` | top | `u_solver/net27120` | `u_solver/_11420_/A` | 183.43, Metal4 | 0.15 of 20, Via1 | 1.227 to 1.220 | 1.203 to 1.204 |
| `eco_diode_10` | top | `u_solver/net27226` | `u_solver/fanout24169/A` | 183.27, Metal4 | 0.20 of 20, Via1 | 2.947 to 2.929 | 0.777 to 0.781 |
| `eco_diode_11` | top | `net27237` | `fanout23889/A` | 181.39, Metal4 | 5.39, Metal3 | 4.155 to 4.172 | 0.470 to 0.463 |

The first diode on `wt_data[15]` did not protect its gate: once the net was routed again to reach it,
the router read the gate at 245.36 on Metal3, over the limit, so the stage's second round added
`eco_diode_7` beside it.

Release 1.2 is commit ccf9105. Release 1.1 is built from commit a7b1d18 with `make signoff`, and
`make handoff` there hands it over. Release 1.0 is commit 4a9424b, and at the current commit
`make signoff-part gds-top abstract-top signoff-top` rebuilds and signs off its levels, which
`make handoff HANDOFF_RELEASE=1.0` then hands over.

## Release 1.1

Release 1.1 changes one behaviour at the register interface. A `presetn` pulse at any pclk cycle of a
START handshake, the capture cycle included, no longer lets the engine run on a configuration that was not
wholly the one in force before the reset: the START is either served on a snapshot taken before the reset
or dropped, and STATUS.RUNNING says which. In 1.0 such a reset could start the engine on the reset
values, or on a mix of old and reset values, so firmware had to keep `presetn` away from a busy
handshake. A STOP is served or lost, as before. The behaviour is given in
[doc/interface.rst](doc/interface.rst), section Resets during a handshake.

The change is a functional ECO on the routed top of release 1.0, which `make` rebuilds from the frozen
RTL in `rtl/` and the flow's scripts. `eco/rtl.patch` and `eco/bench.patch` are applied to a copy of the
RTL and bench, and `eco/netlist_patch.tcl` adds 17 cells to the routed top: seven AND2, five MUX2, two
NOR2 with an inverted input, an OR2, an OR3 and an inverter, on the one-hot state of the handshake, its
table port and the capture enable. Release 1.2 keeps this patch as it is. Setup and hold are the same
before and after (+0.127 ns and +0.098 ns in the flow's timing). Sign-off's `rtl` check proves that the
patched layout is the 1.1 RTL, and `equiv` that it is the 1.0 synthesis with the same patch.

The new bench test (`presetn_handshake`, run after `resets_min`) sweeps `presetn` over every pclk cycle
of a START and of a STOP handshake and compares every start's output with the model. It fails on the 1.0
RTL and passes on 1.1 (see [runs/eco-1.rst](runs/eco-1.rst)).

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

## Release 1.0

Release 1.0 is commit 4a9424b, whose flow inputs are those of 539e5f8. Its figures come from run
release-1: `make -j2 signoff` from a clean clone with an empty `build/`, then `signoff run --release`
at both levels on that build (see [runs/release-1.rst](runs/release-1.rst)). Both levels are signed off:
`signoff run --release` gives SIGNOFF PASS for `azc_part` (30 checks) and `azc_top` (31 checks).
`make handoff HANDOFF_RELEASE=1.0 HANDOFF_SIGNOFF=signoff_release` builds its hand-off folder from
these runs (76 files). Release 1.1 keeps every figure of release 1.0 within sign-off's recording
tolerance; the one that moved is the share of control mutants caught, from 90.0% to 85.0%, on another
draw of the changed RTL.

## Using the repository

The tools are those installed on the build machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11
with pytest and numpy, and the sign-off command `signoff`, which is the project's sign-off and is needed
to judge every level (`signoff help` describes it).

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model tests, unit benches, sign-off of the sources, bench, coverage and mutants of the partition and of the top of releases 1.0 and 1.2, the lock and design checks of the 1.2 partition, the partition flow through placement, the floorplan check and its fault, and early sign-off at every level |
| `make place-part place-top` | synthesis, floorplan, scan flop swap, power grid, placement and repair of each level |
| `make final-part gds-part abstract-part` | stitching, clock tree, routing, ECO, fill, GDS and the hand-off views (LEF, Liberty per corner, netlist) of the partition |
| `make views-part-eco` | release 1.2's partition: the antenna ECO on the routed 1.0 partition, its GDS and its views |
| `make final-eco gds-eco abstract-eco` | release 1.2's top: the functional ECO and antenna diodes on the routed 1.0 top, its GDS and its views |
| `make signoff-part-eco`, `make signoff-eco` | the whole sign-off run of release 1.2's partition and top |
| `make signoff-part`, `make signoff-top` | the whole sign-off run of release 1.0's partition and top |
| `make signoff` | release 1.2 from its sources: both levels of 1.0 to GDS, the ECOs and the hand-off views, the sign-off command at the partition (beside the top's ECO) and at the top, and the project's checks (`scripts/signoff/checks.sh`): scan shift, the four-state power test and latency on the final netlists, partition utilization, the IR sources against the layout's taps and the kit's antenna deck and its strict copy on both GDS beside the top's sign-off, then flat timing and the clock tree over both levels at each corner and mode and the IR drop of both levels added up. It fails at the end if any step missed. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the recorded figures, and `SIGNOFF_ARGS=--release` makes both sign-off runs release runs |
| `make handoff` | the hand-off folder `build/handoff/` of release 1.2 (`HANDOFF_RELEASE=1.0` for 1.0) from the final databases and sign-off runs (GDS, LEF, Liberty per corner, netlists with and without physical cells, SPEF per corner, SDC per mode, UPF, pin orders, sign-off reports, and a MANIFEST that marks the estimates); it never runs the flow and stops on a missing view or on a view that is not the file that sign-off checked |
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
