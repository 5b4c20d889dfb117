# Morbihan-AZC

Morbihan-AZC is the four-channel staggered-PRI azimuth combiner of a SAR payload processor. It takes
range-compressed samples from four receive channels, whose pulses follow a staggered, periodic sequence
of intervals, and rebuilds one azimuth stream on a uniform grid at four times the mean pulse rate. A
weight solver in the top computes, for every range line, the interpolation weights from the channel
positions and the gap pattern, and four identical partitions apply them. It is built in IHP SG13G2 for
115 MHz as two levels: the partition `azc_part` (one a channel, on the switched supply VDD_SW, placed
four times) and the always-on top `azc_top` with the solver, the table SRAM, the isolation clamps, the
four-way sum and the APB register file.

![Final layout of the top, run backend-4 (commit 25943a2), cells by unit: the four partitions stacked on the west, the solver (red) filling the column, the output buffer (green) in its northeast, the snapshot (purple) and register file (orange) at the south, the table SRAM in the southeast corner; grey is filler and other top-level cells](runs/azc_top_layout.png)

![Final layout of the partition, the layout of commit 43fb92b signed off in runs backend-2 and backend-3, cells by unit: the lane (red) and the reader (green) between the tile banks in the north row and the weight tables in the south row; grey is filler and other partition-level cells](runs/azc_part_layout.png)

## Targets and results

Each figure names the commit and the run that produced it. The runs are described in [runs/](runs/)
and listed in [runs/runs.csv](runs/runs.csv); sign-off's own figures are in
[runs/signoff.csv](runs/signoff.csv). **The partition is signed off (SIGNOFF PASS). The top is not:**
its sign-off run at commit 25943a2 (run backend-4) ends SIGNOFF OPEN, with setup slack as the only
failing check (-0.177 ns at the slow corner on 9 endpoints, under its row in
[signoff/pending](signoff/pending)). Routing, LVS, DRC, hold, the clocks, IR drop, the RTL comparison,
gate simulation and every other check pass.

| target | limit | measured | commit, run |
|---|---|---|---|
| setup slack, slow corner, func, partition | 0 at sign-off | +0.180 ns | 7019086, backend-3 (sign-off, layout of 43fb92b) |
| hold slack, fast corner, partition | 0 at sign-off | +0.066 ns | 7019086, backend-3 (sign-off, layout of 43fb92b) |
| setup slack after placement, slow corner, func | -0.43 ns (5% of the period) | partition +0.591 ns (pass); top -0.473 ns after repair in backend-4 (misses by 0.043 ns; -0.005 ns in backend-3, whose floorplan had the table SRAM at mid-height) | 29eddc9, placement-2; 0ece009, backend-4 |
| setup slack, slow corner, func and func_off, top | 0 at sign-off | -0.177 ns, 9 endpoints, TNS -0.714 ns: the solver's tick counter into the complex unit's stage-1 data registers (-0.177 ns) and the unit's multiplier paths into its stage-2 k2 registers (-0.086 ns); [worst path](runs/reports/azc_top_worst_setup.txt) | 25943a2, backend-4 (sign-off) |
| hold slack, fast corner, top | 0 at sign-off | +0.062 ns, every mode (pass) | 25943a2, backend-4 (sign-off) |
| flat timing over both levels, every mode | 0 | slow corner: func and func_off setup -0.177 ns (hold +0.261 ns), shift +5.359 ns; fast corner: func and func_off +2.525 ns setup, +0.069 ns hold, shift +0.062 ns hold (pass) | 25943a2, backend-4 (scripts/signoff/flat_timing.tcl) |
| clock insertion and skew over both levels | at most 5.1 ns and 0.7 ns | every mode passes; func: slow 4.057 ns and 0.590 ns, typical 2.573 ns and 0.371 ns, fast 1.751 ns and 0.247 ns over 14,071 clk registers | 25943a2, backend-4 (scripts/signoff/clock_tree.tcl) |
| clock slew at register pins, top | 150 ps at sign-off | 101.7 ps (pass); port skew 0.159 ns (pass) | 25943a2, backend-4 (sign-off) |
| static IR drop, top | 0.8% at workload power | VDD 0.658%, VSS 0.737%, VDD_SW 0.129% (pass) | 25943a2, backend-4 (sign-off) |
| DRC, LVS, routing, top | clean | clean: router's check 0 violations, LVS pass, DRC 0 markers | 25943a2, backend-4 (sign-off) |
| RTL comparison, gate simulation, crossings, top | pass | pass: 6,434 registers proved equal to the RTL; 24 gate runs; 950 crossings listed | 25943a2, backend-4 (sign-off) |
| clock insertion and skew, partition alone | | 1.75 ns mean at the slow corner, port registers within 0.048 ns | 43fb92b, backend-2 (sign-off) |
| static IR drop, partition | 0.8% at workload power | VDD 0.260%, VSS 0.219% | 7019086, backend-3 (sign-off) |
| DRC, LVS, antenna, partition | clean | clean | 7019086, backend-3 (sign-off) |
| partition utilization | 52% | 51.8% at synthesis (the floorplan is sized on it), 61.1% placed, 67.3% routed (pass: 51.0% to 68.9%) | 25943a2, backend-4 (scripts/signoff/utilization.tcl, layout of 43fb92b) |
| line cycles x lanes | at most 2,048 | 2,048 x 1 | 25943a2, backend-4 (bench workload) |
| solver cycles x lanes | at most 2,048 | 2,008 x 1 | 25943a2, backend-4 (bench workload) |
| latency, corner-turn read to output port | at most 15 cycles | 13 cycles, on the RTL | 25943a2, backend-4 (tests/latency in scripts/signoff/checks.sh, and in CI) |
| coverage, lines and branches | 90% each | top 99.3% and 98.0% (25943a2, backend-4, sign-off); partition 100% and 99.0% (7019086, backend-3, sign-off) | as given |
| mutants, all and control | 85% and 70% | top 93.3% and 90.0% (25943a2, backend-4, sign-off); partition 100% and 75% (7019086, backend-3, sign-off) | as given |
| partition cells | estimate 15,000 | 15,049 at sign-off (buffers and ties aside), L = 1 | 43fb92b, backend-2 (sign-off) |
| top cells, own logic | estimate 15,000 (size limit 45,000) | 44,419 at synthesis, buffers and ties aside (30,523 in the solver without ABC buffers) | 25943a2, backend-4 (sign-off) |
| partition outline | rectangular | die 1,610 x 548.10 um, core 1,600.32 x 532.98 um (141 rows) | 43fb92b, backend-2 |
| top outline | rectangular, channels at most 30 um | die 2,323.76 x 2,366.28 um, core 2,323.68 x 2,305.80 um, channels 26.46 um | 25943a2, backend-4 |
| power, partition at the top's workload | | 25.86 mW (typical corner) | 7019086, backend-3 (sign-off) |
| power, top and partitions, workload | | 176.1 mW (typical corner) | 25943a2, backend-4 (sign-off) |

## RTL freeze

The RTL is frozen at commit bd80a40. The last changes came from the runs of backend-3: the solver's
packed register arrays (RTL comparison), the reader's assertion guard (gate simulation), the gap mask's
reset (four-state simulation of the netlists), the scan outputs gated by scan_en (budgets and unknown
scan outputs in the functional modes) and the multipliers' prefix final sum (setup). A later RTL change
needs a reason from a report, a review or a failing test. At the freeze:

| level | standard cells | core | die |
|---|---|---|---|
| azc_part | 15,062 cells at synthesis, 216,884 um2 | 1,600.32 x 532.98 um | 1,610 x 548.10 um |
| azc_top | 44,444 cells of its own at synthesis, 694,944 um2 | 2,323.68 x 2,305.80 um | 2,323.76 x 2,366.28 um |

The partition's layout is that of commit 43fb92b. Its RTL has changed since only in the reader's
assertion guard, which synthesis drops, and sign-off's rtl and equiv checks prove the layout against the
frozen RTL. A rebuild from this commit synthesizes a netlist of the same function that ABC maps
differently, so its layout would differ.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and its vectors; the
RTL of both levels, frozen; a self-checking testbench of twelve runs that passes on the RTL and on both
levels' netlists, with every output compared against the model; coverage and the mutant bars at both
levels; the partition from placement to GDS and its hand-off views, signed off with 29 passing checks;
at the top, routing, LVS and DRC (the table SRAM now sits in the column's southeast corner, where no
wire crosses it), hold, clock slew and port skew, IR drop, the RTL comparison, gate simulation and
crossings at sign-off; and every project check of `scripts/signoff/checks.sh` on the final layouts
except flat setup timing at the slow corner.

Open:

- Top setup, -0.177 ns at the slow corner in func and func_off on 9 endpoints (TNS -0.714 ns), run
  backend-4. Two path groups miss: from the solver's tick counter through its operand selection into
  the complex unit's stage-1 data registers (-0.177 ns), and from the unit's swap register through a
  radix-8 Booth multiplier into its stage-2 k2 registers (-0.086 ns). The ECO delays the stage-2
  clocks by three buffers and clocks the swap and busy registers a tree level earlier; more skew would
  break the 0.7 ns limit on the skew over every register (0.590 ns now). The logic is deep (about 60
  gates from the swap register to stage 2, with ripple triple and pre-addition), and the unit's
  registers are spread over some 500 um of the column. Next steps: a region that keeps the complex unit
  together at placement, or an RTL change that moves the operand selection or the Booth recoding
  across a register, which needs the solver's schedule changed.
- Top setup after placement: -0.473 ns after repair, 0.043 ns beyond the 5% bar, on the same multiplier
  paths; backend-3's floorplan reached -0.005 ns.
- Known weaknesses: each partition has 56 prefix-merge inverters that drive nothing, kept by the merges'
  keep_hierarchy (the top now removes its own unloaded cells, 333 of them, before routing). The
  partition's layout dates from 43fb92b, and its flow scripts have changed since (timing repair, ECO),
  so a rebuild would differ from the signed-off layout. A ``presetn`` during a START handshake can give
  the engine a reset or mixed configuration; the interface states the rule.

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
| `make signoff` | every level from its sources to GDS and the hand-off views, the sign-off command at both levels, then the project's checks (`scripts/signoff/checks.sh`: flat timing and clock tree over both levels at each corner and mode, partition utilization, scan shift and the four-state power test on the final netlists, latency on the RTL); it fails at the end if any step missed |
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
