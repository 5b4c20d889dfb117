# Morbihan-AZC

Morbihan-AZC is the four-channel staggered-PRI azimuth combiner of a SAR payload processor. It takes
range-compressed samples from four receive channels, whose pulses follow a staggered, periodic sequence
of intervals, and rebuilds one azimuth stream on a uniform grid at four times the mean pulse rate. A
weight solver in the top computes, for every range line, the interpolation weights from the channel
positions and the gap pattern, and four identical partitions apply them. It is built in IHP SG13G2 for
115 MHz as two levels: the partition `azc_part` (one a channel, on the switched supply VDD_SW, placed
four times) and the always-on top `azc_top` with the solver, the table SRAM, the isolation clamps, the
four-way sum and the APB register file.

![Final layout of the top, run release-1 (commit 4a9424b), cells by unit: the four partitions stacked on the west, the solver (red) filling the column, the output buffer (green) in its northeast, the snapshot (purple) and register file (teal) at the south, the table SRAM in the southeast corner; grey is filler and other top-level cells. Release 1.1 adds 17 cells to this layout. The partition's picture is runs/azc_part_layout.png.](runs/azc_top_layout.png)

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
table port and the capture enable (the stage is `flow/scripts/eco_function.tcl`). No other cell moves,
is removed or is resized, the clock tree, the grid, the pins and the outline are those of 1.0, and
setup and hold are the same before and after (+0.127 ns and +0.098 ns in the flow's timing). The router
took 46 nets up again, 36 of the patch and 10 beside it (sign-off's frozen check counts 50). The partitions are the 1.0 files, and their
abstract adds only the pins' antenna areas. Sign-off judges release 1.1's top as `azc_top-eco`
([signoff/azc_top_eco.toml](signoff/azc_top_eco.toml)), with a frozen table that holds it to 1.0 and
goals of no moved, removed or resized cell. Its `rtl` check proves that the patched layout is the 1.1
RTL. To rebuild release 1.0 alone, run `make gds-top abstract-top signoff-top`, or check out commit
4a9424b.

The new bench test (`presetn_handshake`, run after `resets_min`) sweeps `presetn` over every pclk cycle
of a START and of a STOP handshake and compares every start's output with the model. It fails on the 1.0
RTL and passes on 1.1 (see [runs/eco-1.rst](runs/eco-1.rst)).

## Targets and results

Each figure names the commit and the run that produced it. The runs are described in [runs/](runs/)
and listed in [runs/runs.csv](runs/runs.csv); sign-off's own figures are in
[runs/signoff.csv](runs/signoff.csv). Run release-1 built both levels of release 1.0 at commit 539e5f8
and signed them off at 4a9424b. Run release-1.1 built release 1.1 in one piece: `make signoff
SIGNOFF_ARGS=--release` from a clean checkout with an empty `build/`, at commit c77ef49 for the flow and
the partition's sign-off and 52c0f5c for the top's sign-off and the project's checks (see
[runs/release-1.1.rst](runs/release-1.1.rst)). It rebuilt the top of release-1 bit for bit and gave
the figures of run eco-1, the same ECO on the release-1 build.

| target | limit | measured | commit, run |
|---|---|---|---|
| setup slack, slow corner, partition | 0 at sign-off | +0.382 ns, func and shift (pass) | c77ef49, release-1.1 (sign-off) |
| hold slack, fast corner, partition | 0 at sign-off | +0.056 ns (pass) | c77ef49, release-1.1 (sign-off) |
| setup slack, slow corner, top | 0 at sign-off | +0.115 ns in func and func_off, +5.623 ns in shift (pass); [worst paths](runs/reports/azc_top_signoff_worst_paths.txt), and the [partition's](runs/reports/azc_part_signoff_worst_paths.txt) | 52c0f5c, release-1.1 (sign-off) |
| hold slack, fast corner, top | 0 at sign-off | +0.058 ns, every mode (pass) | 52c0f5c, release-1.1 (sign-off) |
| setup slack after placement, slow corner, func | -0.43 ns (5% of the period) | partition +0.359 ns (pass); top -0.462 ns after repair (misses by 0.032 ns, on the complex unit's k2 multiplier paths); the same sources with the partition's earlier placed views reached +0.006 ns in run backend-5. Release 1.1 keeps this placement | 539e5f8, release-1; 73d927b, backend-5 |
| flat timing over both levels, every mode | 0 | slow corner: setup +0.008 ns in func and func_off (from `out_ready` into the output buffer), +5.623 ns in shift, hold +0.212 ns; fast corner: setup +2.496 ns, hold +0.070 ns in func and +0.058 ns in shift (pass) | 52c0f5c, release-1.1 (scripts/signoff/flat_timing.tcl) |
| clock insertion and skew over both levels | at most 5.1 ns and 0.7 ns | every mode passes; clk over 14,097 registers of both levels: slow 3.891 ns and 0.351 ns, typical 2.469 ns and 0.224 ns, fast 1.714 ns and 0.181 ns; pclk 0.852 ns and 0.132 ns at slow | 52c0f5c, release-1.1 (scripts/signoff/clock_tree.tcl) |
| clock slew at register pins, top | 150 ps at sign-off | 73.3 ps (pass); port skew 0.115 ns on pclk and 0.077 ns on clk at the slow corner (pass) | 52c0f5c, release-1.1 (sign-off) |
| static IR drop, each level | 0.8% at workload power | top VDD 0.682%, VSS 0.700%, VDD_SW 0.129% (pass); partition VDD 0.231%, VSS 0.211% (pass) | 52c0f5c and c77ef49, release-1.1 (sign-off) |
| static IR drop, both levels added, at 1.25 times the workload power | 2% a rail | VDD 0.852%, VDD_SW 0.486%, VSS 1.230% (pass), the sums of both levels scaled to the busy window and by 1.25 | 52c0f5c, release-1.1 (scripts/signoff/ir_total.py) |
| DRC, LVS, routing | clean | partition: DRC 0, LVS pass, router's check 0; top: DRC 0 (with the kit's extra rules), LVS pass, router's check 0 (pass) | c77ef49 and 52c0f5c, release-1.1 (sign-off) |
| antennas | no violation | top: sign-off's check passes, with the partition pins' antenna areas (400 partition inputs judged); the kit's KLayout deck finds none on the top's GDS; the partition's GDS alone has 14 markers on two inputs (open, see below) | 52c0f5c, release-1.1 (sign-off, scripts/signoff/antenna_deck.py) |
| RTL comparison, equivalence, gate simulation, crossings | pass | pass at both levels; the top's final netlist equals the 1.1 RTL (`rtl`) and the 1.0 synthesis with the patch (`equiv`) | 52c0f5c and c77ef49, release-1.1 (sign-off) |
| layout outside the ECO | unchanged | ports, pins, pin order, outline, clock tree and placement of 1.0 (frozen check); 17 cells added, none moved, removed or resized, 50 nets routed again | 52c0f5c, release-1.1 (sign-off) |
| partition utilization | 52% | 51.6% at synthesis (the floorplan is sized on it), 60.8% placed, 66.9% routed (pass: 51.0% to 68.9%) | 52c0f5c, release-1.1 (scripts/signoff/utilization.tcl) |
| line cycles x lanes | at most 2,048 | 2,048 x 1 (pass) | 52c0f5c, release-1.1 (bench workload) |
| solver cycles x lanes | at most 2,048 | 2,008 x 1 (pass) | 52c0f5c, release-1.1 (bench workload) |
| latency, corner-turn read to output port | at most 15 cycles | 13 cycles on the RTL and on the final netlists (pass) | 52c0f5c, release-1.1 (scripts/signoff/checks.sh) |
| four-state power-up on the final netlists | outputs and always-on registers known with VDD_SW unknown, a correct line after power-up | with VDD_SW unknown for 304 clk cycles (8,080 registers, 16 SRAMs and 216 output bits of the partitions at X), none of 100 top output bits and 6,431 always-on registers became unknown (5,627 of the registers are known at power-down); after power-up 517 output samples matched the reference model; a netlist with one clamp removed fails (pass) | 52c0f5c, release-1.1 (tests/power) |
| scan shift through every chain | pass | 12 chains of both levels (1,010 registers in each partition chain, 2,009, 2,005 and 2,003 on clk and 414 on pclk in the top) shift a 1010 and a random pattern with no mismatch, and the partition's 2 chains alone (pass) | 52c0f5c, release-1.1 (scripts/signoff/scan_shift.sh) |
| coverage, lines and branches | 90% each | top 99.4% and 98.0%; partition 100% and 99.0% (pass) | 52c0f5c and c77ef49, release-1.1 (sign-off) |
| mutants, all and control | 85% and 70% | top 93.3% and 85.0% (the 1.1 RTL draws other mutants than 1.0's 93.3% and 90.0%); partition 100% and 75% (pass) | 52c0f5c and c77ef49, release-1.1 (sign-off) |
| partition cells | about 15,000 | 15,062 at synthesis without ABC's buffers, 15,049 at sign-off (buffers and ties aside), L = 1 | c77ef49, release-1.1 |
| top cells, own logic | about 45,000 (size bar 90,000) | 46,260 at synthesis without ABC's buffers (31,626 in the solver), 46,249 at sign-off with the ECO's 17 | 52c0f5c, release-1.1 |
| cells in all | about 105,000 planned (the requirements estimate 75,000) | 106,508 at synthesis without ABC's buffers; 63,090 placed cells in the top and 20,427 in each partition after scan, repair, the clock tree and the ECO, fill aside | 52c0f5c, release-1.1 |
| partition outline | rectangular, at most 882,500 um2 | die 1,610 x 548.10 um (882,441 um2), core 1,600.32 x 532.98 um (pass) | c77ef49, release-1.1 |
| top outline | rectangular, channels at most 30 um | die 2,337.68 x 2,366.28 um, core 2,337.60 x 2,305.80 um, channels 26.46 um | 52c0f5c, release-1.1 |
| power, workload with the solver busy, typical corner | | 176.26 mW, top and four partitions (25.81 mW each, from the partition's own bench run) | 52c0f5c, release-1.1 (sign-off) |

## What is closed and what is open

Closed: both levels of release 1.1 pass the sign-off command. In run release-1.1, `make signoff
SIGNOFF_ARGS=--release` rebuilt everything from a clean checkout in 117 minutes, and its release runs gave
SIGNOFF PASS for `azc_part` (30 checks) and `azc_top-eco` (32 checks, the frozen table and goals
included). `scripts/signoff/checks.sh` passed 28 of its 29 checks. The miss is the kit's antenna deck on
the 1.0 partition's GDS alone, listed below and in [signoff/pending](signoff/pending), and until it is
cleared release 1.1 is not signed off in full. The new bench test
fails on the 1.0 RTL and passes on 1.1. The partition's abstract now gives its pins' antenna areas, so
sign-off's antenna check at the top covers the nets into the partitions, and the kit's antenna deck runs
on both final layouts. `make handoff` built release 1.1's hand-off folder from the run (76 files).

Open, and what was left out:

- The kit's antenna deck finds 14 markers on the partition's GDS alone, on two inputs: `wt_data[17]`
  at a ratio of 201.0 from Metal4 and `in_data[26]` at 202.6 from Metal5, against 200. The partition's
  own repair reads 197.2 and 198.7, because it leaves out the cells' Metal1 pin area. Release 1.1 must
  keep the 1.0 partition as it is, so the fix (a ratio margin in the partition's antenna repair, or a
  diode at both inputs) waits for the next partition release. In the top's GDS the top's drivers join
  both nets and the deck finds nothing. The item stands in [signoff/pending](signoff/pending).
- The ECO stage cannot hold other nets' wires: the router took up 10 nets beside the patch, one of them
  a clock leaf net. Every sign-off figure of the clock tree is unchanged.
- Mutant 111 of the 1.1 draw (the toggle of the sequencer's solve bank stuck) survives, and so do the
  eight that the 1.0 draws left at the top and the partition; [tests/mutants.rst](tests/mutants.rst)
  gives each one's reason, and for 111 the case that would show it. The bench already has the twelve
  runs that the sign-off bench takes, so no run was added for it.
- A stricter copy of the kit's antenna deck, which counts a driver only from the layer at which it
  joins, finds two top nets at ratios of 200.8 and 200.7 (`geom_error` and `u_sum/net25565`). The
  project's checks run the kit's deck as installed, which passes them.
- Setup after placement at the top is -0.462 ns in run release-1, 0.032 ns short of the 5% bar, on the
  complex unit's paths into its stage-2 k2 registers (an `xnor2_1` driving 76 fF that the placement's
  repair left). Release 1.1 keeps that placement, and the layout meets setup from the tree onwards.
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
| `make ci` | the test command, run by `.ci/run`: model tests, unit benches, sign-off of the sources, bench, coverage and mutants of the partition and of both releases of the top, the partition flow through placement, the floorplan check and its fault, and early sign-off at every level |
| `make place-part place-top` | synthesis, floorplan, scan flop swap, power grid, placement and repair of each level |
| `make final-part gds-part abstract-part` | stitching, clock tree, routing, ECO, fill, GDS and the hand-off views (LEF, Liberty per corner, netlist) of the partition |
| `make signoff-part`, `make signoff-eco`, `make signoff-top` | the whole sign-off run of the partition, of release 1.1's top and of release 1.0's top |
| `make final-eco gds-eco abstract-eco` | release 1.1's top: the functional ECO on the routed 1.0 top, its GDS and its views |
| `make signoff` | release 1.1 from its sources: both levels to GDS and the hand-off views, the ECO, the sign-off command at the partition (beside the top's back end) and at the top, and the project's checks (`scripts/signoff/checks.sh`): scan shift, the four-state power test and latency on the final netlists, partition utilization, the IR sources against the layout's taps and the kit's antenna deck on both GDS beside the top's sign-off, then flat timing and the clock tree over both levels at each corner and mode and the IR drop of both levels added up. It fails at the end if any step missed. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the recorded figures, and `SIGNOFF_ARGS=--release` makes both sign-off runs release runs |
| `make handoff` | the hand-off folder `build/handoff/` of release 1.1 (`HANDOFF_RELEASE=1.0` for 1.0) from the final databases and sign-off runs (GDS, LEF, Liberty per corner, netlists with and without physical cells, SPEF per corner, SDC per mode, UPF, pin orders, sign-off reports, and a MANIFEST that marks the estimates); it never runs the flow and stops on a missing view or on a view that is not the file that sign-off checked |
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
