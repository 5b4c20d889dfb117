# Morbihan-AZC

Morbihan-AZC is the four-channel staggered-PRI azimuth combiner of a SAR payload processor. It takes
range-compressed samples from four receive channels, whose pulses follow a staggered, periodic sequence
of intervals, and rebuilds one azimuth stream on a uniform grid at four times the mean pulse rate. A
weight solver in the top computes, for every range line, the interpolation weights from the channel
positions and the gap pattern, and four identical partitions apply them. It is built in IHP SG13G2 for
115 MHz as two levels: the partition `azc_part` (one a channel, on the switched supply VDD_SW, placed
four times) and the always-on top `azc_top` with the solver, the table SRAM, the isolation clamps, the
four-way sum and the APB register file.

![Layout of the top, run release-2.2 (commit e80c62b), cells by unit: the four partitions stacked on the west, the solver filling the column, the output buffer in its northeast with its port stage at the east pins, the snapshot and register file at the south, the table SRAM in the southeast corner; grey is filler, spare cells and other top-level cells. runs/azc_top_spares.png and runs/azc_part_spares.png mark the spare groups, and runs/azc_part_layout.png shows the partition.](runs/azc_top_layout.png)

Release 2.2, the block for a second tapeout, is signed off. In run release-2.2, `make signoff
SIGNOFF_ARGS=--release` rebuilt it from a clean checkout of commit e80c62b in 158 minutes and gave
SIGNOFF PASS for `azc_part` (30 checks) and `azc_top` (31 checks), each comparing its figures with the
record of run build-2.1, and every project check passed ([runs/release-2.2.rst](runs/release-2.2.rst)).
It replaces release 2.1 (commit bc7ef7c) in the chip without a change there.

## Release 2.2

Release 2.2 is release 2.1 with the top's supply tap straps on TopMetal2 moved apart. Each edge of the
top carries two 8 um straps, and the inner one now lies 17 to 25 um from the die edge, 5 um from the
outer one, as the kit's rule TM2.bR requires beside a line over 5 um wide that runs more than 50 um.
The 18 supply taps keep their places and size, so an inner tap overhangs its strap by 1 um towards the die
edge ([flow/floorplan.rst](flow/floorplan.rst), section Top). The kit's deck checks such rules
only between a wide line and a narrower one and passes two wide lines that face each other, so a
project check (`scripts/signoff/wide_space.py`) measures the space beside every wide metal line of both
levels for the kit's rules M1.e to M5.f and TM2.bR. It finds the 4 pairs on release 2.1's top and none
on release 2.2.

The RTL, the partition and the top's cells, signal wiring, pins, parasitics and timing are those of
release 2.1. The top's final DEF differs from 2.1's only in the tap straps and their vias to TopMetal1,
and its SPEF is the same but for the date of writing.

## Changes in release 2.1

Release 2.1 is release 2.0 with one change in the RTL, at the table SRAM. A TABLE write that `rst_n`
cuts now leaves its word with the old or the new value and changes no other word, as the interface
states. The registers that drive the SRAM take their inputs only from registers that `rst_n` does not
change between clk edges. The clk side of the table handshake is cleared at the third clk edge after
`rst_n` falls, through a synchronizer of its own, and the engine's reads of the table are held one
cycle in registers without reset, so they take one cycle more. A netlist check
(`scripts/signoff/table_inputs.py`) walks back from every input of the SRAM to its registers and from
their D inputs to the registers that feed them, and fails on any of them with an asynchronous clear or
set.

## Changes in release 2.0

Release 2.0 builds both levels from `rtl/` with the flow alone, with no ECO stage, and keeps the
outline, pins, pin order, clocks, modes, port budgets and grids of release 1.x, so that it can replace
1.2 in the chip without a change there. The top's 299 signal pins are those of release 1.2 in name,
layer and place. It changes the following, each for a weakness that 1.2's records or a later
check found.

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
  left (`flow/scripts/antenna.tcl`). 1.2 did this only as an ECO stage on 1.0's routed databases. The
  router leaves out an SRAM's own metal on its pins, which left 10 markers of the kit deck's strict copy
  on `A_ADDR[7]` of tile bank 0 in the first builds of 2.0, so the repair adds the ratio that the SRAM's
  LEF states for each pin.
- Timing views. Each level's Liberty view of a corner rests on that corner's extraction, scaled as the
  level's own timing reads it, and the top's views on the routed partition's views. Views written as
  before were 42 ps (partition) and 100 ps (top) optimistic at the slow corner on the checked arcs.
  The partition's flow now times at the same corner scale as the top's, and repairs capacitance to a
  45% margin, since its placement estimates read an SRAM output net 1.5 times low.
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

## Targets and results of release 2.2

The figures come from run release-2.2 ([runs/release-2.2.rst](runs/release-2.2.rst)), the release run
of commit e80c62b, which built both levels from a clean checkout, signed them off as release runs and
ran the project's checks on them. Its sign-off figures equal those that run build-2.1 recorded in
[runs/signoff.csv](runs/signoff.csv), and so do its flat timing and clock tree figures. The IR drop moved
by at most 0.005 points. The wide-space check of commit e61d5b1 ran on the same build.

| target | limit | measured | commit, run |
|---|---|---|---|
| setup slack, slow corner, partition | 0 at sign-off | +0.374 ns in func (pass) | e80c62b, release-2.2 (sign-off) |
| hold slack, fast corner, partition | 0 at sign-off | +0.069 ns (pass) | e80c62b, release-2.2 (sign-off) |
| setup slack, slow corner, top | 0 at sign-off | +0.270 ns in func and func_off, +5.593 ns in shift (pass; release 2.0 +0.170 ns) | e80c62b, release-2.2 (sign-off) |
| hold slack, fast corner, top | 0 at sign-off | +0.093 ns in func, +0.075 ns in shift (removal at the `presetn` synchronizer) (pass) | e80c62b, release-2.2 (sign-off) |
| setup slack after placement, slow corner, func | -0.43 ns (5% of the period) | partition +0.443 ns (pass); top -0.028 ns (pass) | e80c62b, release-2.2 |
| flat setup slack from or to each port group, slow corner | +0.25 ns | channel inputs +0.862, `in*_ready` +1.189, `out_ready` +0.929, `out_valid`/`out_data` +3.309, APB +6.576, power control +6.959, test +0.415, resets +6.133 ns in func; func_off and shift no lower (pass) | e80c62b, release-2.2 (scripts/signoff/flat_timing.tcl) |
| flat timing over both levels, every mode | 0 | slow corner: setup +0.270 ns in func and func_off, +5.593 ns in shift, hold +0.233 ns; fast corner: setup +2.736 ns, hold +0.084 ns in func and +0.075 ns in shift (pass) | e80c62b, release-2.2 (scripts/signoff/flat_timing.tcl) |
| clock insertion and skew over both levels | at most 5.1 ns and 0.7 ns | clk over 14,153 registers: slow 3.817 ns and 0.372 ns, typical 2.432 ns and 0.242 ns, fast 1.679 ns and 0.185 ns; pclk 0.814 ns and 0.125 ns at slow (pass, func) | e80c62b, release-2.2 (scripts/signoff/clock_tree.tcl) |
| clock slew and port skew, top | 150 ps; 0.5 ns (1.2 ns in shift) | 76.5 ps; port skew 0.086 ns in func and 0.169 ns in shift at the slow corner (pass) | e80c62b, release-2.2 (sign-off) |
| static IR drop, each level | 0.8% at workload power | top VDD 0.659%, VSS 0.661%, VDD_SW 0.127% (pass); partition VDD 0.278%, VSS 0.230% (pass); both levels added at 1.25 times the power VDD 0.824%, VDD_SW 0.546%, VSS 1.203% against 2% (pass) | e80c62b, release-2.2 (sign-off, scripts/signoff/ir_total.py) |
| DRC, LVS, routing | clean | partition: DRC 0, LVS pass, router's check 0; top: DRC 0 (the kit's extra rules left out, as in every release run over 10,000 cells; build-2.1 ran them, 0), LVS pass, routing pass, 0 router violations | e80c62b, release-2.2 (sign-off) |
| space beside wide metal lines, kit rules M1.e to M5.f and TM2.bR | no pair closer than the rule | 0 at both levels (pass); release 2.1's top 4 TM2.bR pairs at 4 um | e61d5b1 on the release-2.2 build (scripts/signoff/wide_space.py) |
| antennas | no marker | the kit's deck and its strict copy find no marker on either GDS; sign-off's antenna check passes at both levels | e80c62b, release-2.2 (scripts/signoff/antenna_deck.py, sign-off) |
| table SRAM inputs; timing views against each level's own timing | pass | the inputs of the table SRAM come from 42 registers, and their D inputs from 89 registers, none with an asynchronous clear or set; the clock-to-output arcs of both levels' views equal their own timing within 0.1 ps at every corner (pass) | e80c62b, release-2.2 (scripts/signoff/table_inputs.py, view_arcs.tcl) |
| RTL comparison, equivalence, gate simulation, crossings | pass | pass at both levels; the top's netlist equals the RTL, unchanged since release 2.1 | e80c62b, release-2.2 (sign-off) |
| outline and pins | those of release 1.x | top die 2,337.68 x 2,366.28 um, 299 signal pins and 18 supply taps equal to release 2.1's, whose signal pins equal 2.0's and 1.2's in name, layer and rectangle; partition die 1,610 x 548.10 um (pass) | e80c62b, release-2.2 |
| partition utilization | 52% | 51.6% at synthesis, 62.1% placed, 68.3% routed with the spares (pass: 51.0% to 68.9%) | e80c62b, release-2.2 (scripts/signoff/utilization.tcl) |
| spare cells | about 2% of each level's cells, every unit near a group | partition 33 groups, 363 spares (1.73% by count), farthest cell 143.2 um; top 114 groups, 1,254 spares (1.92%), farthest cell outside the blockages 174.5 um (pass: 168 and 182 um) | e80c62b, release-2.2 (flow/scripts/spare_report.tcl) |
| line cycles x lanes, solver cycles x lanes | at most 2,048 | 2,048 x 1 and 2,008 x 1 (pass) | e80c62b, release-2.2 (bench workload) |
| latency, corner-turn read to output port | at most 15 cycles | 13 cycles on the RTL and on the final netlists (pass) | e80c62b, release-2.2 (scripts/signoff/checks.sh) |
| four-state power-up, scan shift through every chain on the final netlists | pass | both levels' 12 chains and the partition's 2 alone shift a 1010 and a random pattern; with VDD_SW unknown none of 100 top output bits and 6,601 always-on registers became unknown (5,797 known at power-down), 517 samples after power-up matched the model, and a netlist with one clamp removed fails (pass) | e80c62b, release-2.2 (scripts/signoff/checks.sh) |
| coverage, lines and branches; mutants, all and control | 90% each; 85% and 70% | top 99.4% and 98.0%, 93.3% and 90.0%; partition 100% and 99.0%, 100% and 75% (pass) | e80c62b, release-2.2 (sign-off) |
| cells | about 15,000 a partition, 45,000 in the top | partition 15,062 logic cells, 20,967 placed with scan, tree, repair and spares; top 45,993 logic cells, 65,303 placed | e80c62b, release-2.2 |
| power, workload with the solver busy, typical corner | | 175.77 mW, top and four partitions (25.91 mW each; release 2.0 176.38 mW) | e80c62b, release-2.2 (sign-off) |

## What is closed and what is open

Closed: release 2.2's release run (run release-2.2), SIGNOFF PASS for both levels as release runs with
every project check passed, 21 on the netlists and layouts and 18 on the sign-off runs (scan shift,
four-state power, latency, the table SRAM's inputs and the registers that feed them, the views against
each level's own timing, utilization, spares, supply taps, the kit's antenna deck and its strict copy,
the kit deck's TopMetal2 table, flat timing with every port group at +0.25 ns or more, the clock tree
and the IR drop of both levels); the space beside wide metal lines on both levels and its fault
layout, checked on that build by commit e61d5b1, which replaces the kit deck's TopMetal2 table with
that check; placed setup within 5% of the period at both levels; the top's router violations after
its ECO (0). Run build-2.1 recorded the sign-off figures (SIGNOFF PASS, 29 and 30 checks) and ran the
kit's extra rules at the top.
[signoff/pending](signoff/pending) is empty.

Open:

- The flows' own final timing reads -0.233 ns in the partition, on `scan_en` into the scan enables,
  and -0.244 ns at the top against its 0.3 ns port margin, from `u_part2/scan_out[0]` to
  `scan_out[4]`. Both paths exist only with `scan_en` free, as the flows time it for hold repair.
  Sign-off holds `scan_en` at 0 in the functional modes, where the top gates `scan_out` with it, and
  times 40 ns in shift. The ECOs still spend repair on them.
- `out_ready`'s flat setup slack moves between builds of the same port stage: +0.903 ns in build-2.0b,
  +0.458 ns in build-2.0c and +0.929 ns in build-2.1, against the 0.25 ns that the flat check
  requires. The cause was not analysed.
- A `presetn` that falls near the pclk edge at which the register file accepts a TABLE write can load
  the held address and data partly. The request register is cleared by the same reset, so no write
  follows unless the reset reaches that register later than the decoded access changes, by more than
  a register's clear-to-output delay plus the decode (about 0.8 ns, estimated). The case was found by
  reading and was neither timed nor simulated, and the interface states no outcome for a TABLE write
  cut by `presetn`.
- The first loads of the weight tables' outputs sit up to 244 um from the SRAM pins, although the plan
  registers SRAM data at the pins. The partition's capacitance margin of 45% covers the routed loads
  (0 violations in the flow, sign-off passes), and the registers were not moved.
- The partition's abstract gives its pins' gate and diffusion areas but not its own metal on them. The
  top puts a diode beside every partition input, and the strict deck on the top's GDS finds no marker.
- A partition holds 33 spare groups, 1.73% of its cells, below the 2% aimed at, because its logic band
  is 3.4 lattice pitches high. Two groups at the ends of the band are spread over up to 113 um.
- Mutant survivors are listed with their reasons in [tests/mutants.rst](tests/mutants.rst).

Release 2.1 was the signed-off release before 2.2. In run release-2.1, `make signoff
SIGNOFF_ARGS=--release` rebuilt it from a clean checkout of commit bc7ef7c in 168 minutes and gave
SIGNOFF PASS for `azc_part` (30 checks) and `azc_top` (31 checks), with every project check passed
([runs/release-2.1.rst](runs/release-2.1.rst)). Its tap straps are 4 um apart and break TM2.bR at 4
places.
Release 2.0 was the signed-off release before 2.1. In run release-2.0, `make signoff
SIGNOFF_ARGS=--release` rebuilt it from a clean checkout of commit 8749e5d in 164 minutes and gave
SIGNOFF PASS for `azc_part` (30 checks) and `azc_top` (31 checks), with every project check passed
([runs/release-2.0.rst](runs/release-2.0.rst)). Its records are [runs/build-2.0c.rst](runs/build-2.0c.rst)
and the README of commit 6821497.
Release 1.2 was the signed-off release before 2.0. In run release-1.2, `make signoff SIGNOFF_ARGS=--release`
rebuilt it from a clean checkout of commit ccf9105 in 115 minutes and gave SIGNOFF PASS for
`azc_part-eco` (31 checks) and `azc_top-eco` (32 checks), with every project check passed (see
[runs/release-1.2.rst](runs/release-1.2.rst) and the README of that commit). Earlier releases are
built from their own commits: release 2.1 from bc7ef7c, 2.0 from 8749e5d, 1.2 from ccf9105 and 1.1 from a7b1d18, each with `make signoff`
and then `make handoff`, and release 1.0 from 4a9424b with `make -j2 signoff` and `signoff run
--release` at both levels, as run release-1 did. The ECO stages of releases 1.1 and 1.2 stay in the
tree outside the build and CI: the patches and netlist patch in `eco/`, `flow/azc_part_eco/`,
`flow/azc_top_eco/`, `flow/scripts/eco_*.tcl` and `signoff/azc_part_eco.toml` and
`signoff/azc_top_eco.toml`. They run at commit ccf9105, whose `make signoff` builds release 1.2 with
them.

## Using the repository

The tools are those installed on the build machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11
with pytest and numpy, and the sign-off command `signoff`, which is the project's sign-off and is needed
to judge every level (`signoff help` describes it).

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: model tests, unit benches, sign-off of the sources, bench, coverage and mutants of both levels, the partition flow through placement, the floorplan check and its fault, the table SRAM's input check on the synthesized top and its faults, the wide-space check's fault layout, and early sign-off at both levels |
| `make check-table-inputs` | every input of the table SRAM traced back to its registers, and their D inputs back to the registers that feed them, none of which may have an asynchronous clear or set, on the synthesized top, and two fault netlists on which the check must fail |
| `make check-wide-space-fault` | the space check beside wide metal lines on a small layout that breaks TM2.bR twice and M2.e once, on which it must fail |
| `make view-arcs-part view-arcs-top` | each corner's Liberty view of a routed level against the level's own timing at that corner, on the clock-to-output arc of `psum_valid` or `out_valid` |
| `make place-part place-top` | synthesis, floorplan, scan flop swap, power grid, spare groups, placement and repair of each level |
| `make final-part gds-part abstract-part antenna-part` | stitching, clock tree, routing, repair and antenna diodes on the routed partition, fill, GDS and the hand-off views (LEF, Liberty per corner, netlist, abstract with the pins' antenna areas) |
| `make gds-top abstract-top` | the top from stitching to GDS and its own LEF and Liberty views |
| `make signoff-part`, `make signoff-top` | the whole sign-off run of each level |
| `make signoff` | both levels from their sources to GDS and the hand-off views, the sign-off command at the partition (beside the top's back end) and at the top, and the project's checks (`scripts/signoff/checks.sh`): scan shift, the four-state power test, latency and the table SRAM's inputs on the final netlists, each level's Liberty views against its own timing, partition utilization, the spare report and pictures of both levels, the IR sources against the layout's taps, the kit's antenna deck and its strict copy and the space beside wide metal lines on both GDS beside the top's sign-off, then flat timing with the port groups and the clock tree over both levels at each corner and mode and the IR drop of both levels added up. It fails at the end if any step missed. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the recorded figures, and `SIGNOFF_ARGS=--release` makes both sign-off runs release runs |
| `make handoff` | the hand-off folder `build/handoff/` of release 2.2 from the final databases and sign-off runs (GDS, LEF, Liberty per corner, netlists with and without physical cells, SPEF per corner, SDC per mode, UPF, pin orders, sign-off reports, and a MANIFEST that marks the estimates); it never runs the flow and stops on a missing view or on a view that is not the file that sign-off checked |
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
