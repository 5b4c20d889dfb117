Morbihan-AZC integration
========================

You integrate Morbihan-AZC as one hard block, ``azc_top``, in IHP SG13G2. The block is always on (VDD)
and contains the four channel partitions ``u_part0`` to ``u_part3``, one hardened ``azc_part`` placed
four times, which form the switched domain on VDD_SW. VSS is shared. The partitions are inside the top's
layout and netlist, so you place and route only the top. The partition's own views are handed over for
flat analysis.

Each figure below names the run that it comes from. Release 2.2 keeps the outline, pins, pin order,
supply taps, clocks, modes, budgets and grids of release 2.1, 2.0 and 1.x, so it replaces release 2.1
without a change to the chip. It differs from 2.1 only in the top's TopMetal2 tap straps along the
north and south edges (section Supply taps). Its cells, signal wiring, parasitics and timing are those
of release 2.1, which differs from 2.0 only inside the top, in how a TABLE write meets ``rst_n``
(*Morbihan-AZC specification*, section Clocks and resets). Seen from APB, CLK_READY rises two clk
cycles later after a reset in 2.1 than in 2.0, and START loads the table one clk cycle later. Figures
of the top are from run build-2.1 (commit 1fc6e02), which built the top of release 2.1 from its
sources and signed off both levels, and hold for release 2.2, whose release run release-2.2 (commit
e80c62b) gave the same sign-off, flat timing and clock tree figures. The IR drop and the supply taps
are from run release-2.2. The partition's sources and flow are those of release 2.0, and its figures
are those of run build-2.0c (commit 8749e5d), which runs build-2.1 and release-2.2 repeated.
From release 2.0 the output stream's timing
differs from 1.x (section Output stream), and release 1.1's rule for resets during a handshake
(*Morbihan-AZC interface*, section Resets during a handshake) is part of the sources.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - layers used
     - signal pins
     - run
   * - ``azc_top``
     - 2,337.68 x 2,366.28
     - Metal1 to TopMetal2
     - west 136, south 113, east 50, north none
     - build-2.1
   * - ``azc_part``
     - 1,610 x 548.10
     - Metal1 to TopMetal1
     - west 34 (``in_``), east 121 (all others)
     - build-2.0c

The abstract blocks every layer that the block uses, so you cannot route across the top on any layer up
to TopMetal2. Every signal pin touches the die edge. Pins on the west and east edges are on Metal3, and
pins on the south edge on Metal2. The ports and their clocks are listed in *Morbihan-AZC interface*,
section Top ports. The pins of the top lie as follows (run build-2.1, the same as in release 1.x,
position along the edge from the southwest corner):

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - position (um)
   * - ``inC_valid``, ``inC_data``, ``inC_ready`` (C = 0 to 3)
     - west, beside ``u_partC``
     - 314 to 356, 889 to 931, 1,463 to 1,505, 2,038 to 2,080
   * - ``out_valid``, ``out_data``, ``out_ready``
     - east
     - 1,152 to 1,214
   * - ``clk``
     - south, southwest corner
     - 19.68
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``
     - south, below the partitions
     - 846 to 1,629
   * - APB, ``pclk``, ``presetn``, ``pwr_iso_req``, ``pwr_iso_ack``
     - south, below the column
     - 1,672 to 1,792

The exact order, layer and centre of every pin shape are in ``pins/azc_top_pins.csv`` of the hand-off
folder, numbered west to east on the south and north edges and south to north on the west and east
edges.

Supply taps
-----------

Each rail enters the top at six TopMetal2 taps, three on the south edge and three on the north edge. A
tap is an 8 x 8 um square, set back 4 to 16 um from the die edge. The centres are those of run
release-2.2, the same as in release 1.x, and the sign-off IR analysis used exactly these points as sources (a project check,
``scripts/signoff/power_taps.py``, holds the sign-off configuration to the taps of the layout).

.. list-table::
   :header-rows: 1

   * - rail
     - serves
     - x of the taps (um)
     - y south, north (um)
   * - VDD
     - top logic, table SRAM, clamps, clock tree
     - 1,777.83, 1,993.76, 2,209.69
     - 20.00, 2,358.28
   * - VDD_SW
     - the four partitions
     - 291.69, 834.92, 1,378.15
     - 20.00, 2,358.28
   * - VSS
     - both domains
     - 834.92, 1,831.80, 2,155.72
     - 8.00, 2,346.28

The taps sit on two tap straps along each edge, 8 um wide and 5 um apart, the outer one 4 to 12 um
and the inner one 17 to 25 um from the die edge, so an inner tap overhangs its strap by 1 um towards
the edge. The outer strap lies 4 um inside the die edge, so a TopMetal2 line of the chip that runs
beside the north or south edge for more than 50 um must keep 1 um from the edge, whatever its width
(rule TM2.bR).

The VDD and VSS grid also reaches the die edge elsewhere (Metal1, Metal5 and TopMetal2 on the west edge,
TopMetal1 on the north and south edges), and those shapes appear as supply pins in the LEF and the pin
table. Connect the rails at the taps only, since the IR drop was analysed for that case. Both supplies
are 1.2 V nominal, so no level shifters are needed. VDD_SW is switched outside the block.

The top and partitions draw 175.77 mW at the typical corner on the workload with the solver busy
(20,998 to 448,392 ns of the bench's workload run). The static drops add over the two levels (run
release-2.2):

.. list-table::
   :header-rows: 1

   * - rail
     - top (%)
     - partition (%)
     - sum (%)
     - at 1.25 times the power (%)
     - limit (%)
   * - VDD
     - 0.659
     -
     - 0.659
     - 0.824
     - 2.0
   * - VDD_SW
     - 0.137
     - 0.300
     - 0.437
     - 0.546
     - 2.0
   * - VSS
     - 0.714
     - 0.249
     - 0.963
     - 1.203
     - 2.0

The partition's VDD is VDD_SW at the top. Its power comes from its own bench run, averaged over the
whole run, so ``scripts/signoff/ir_total.py`` scales its drops, and the top's VDD_SW and VSS drops that
carry its current, by 1.080 to the busy window, which bounds them from above.

Power sequence
--------------

The power controller runs on ``clk``. Its states and the rules for requests that arrive during a
transition are given in *Morbihan-AZC specification*, section Power sequence, and what a power request
does to traffic in *Morbihan-AZC interface*, section Where requests meet. ``pwr_iso_req`` is a level
that enters ``clk`` through a two-stage synchronizer, and ``pwr_iso_ack`` leaves through a two-stage
``pclk`` synchronizer.

.. list-table::
   :header-rows: 1

   * - event
     - delay
   * - ``pwr_iso_req`` rises, ``inC_ready`` falls
     - 2 to 3 clk cycles
   * - drain (full tiles finished, buffer emptied)
     - at least 8 clk cycles, and up to the 16 range lines of two full tiles (2,048 clk cycles each)
       while ``out_ready`` is high
   * - clamps close and partitions enter reset, ``pwr_iso_ack`` rises
     - 2 to 3 pclk cycles after the drain
   * - ``pwr_iso_req`` falls, controller wakes
     - 2 to 3 clk cycles
   * - partition reset released
     - 16 clk cycles after the wake
   * - clamps and channel inputs open
     - 2 clk cycles later
   * - ``pwr_iso_ack`` falls
     - 2 to 3 pclk cycles after the clamps open

``presetn`` resets the acknowledge synchronizer, so ``pwr_iso_ack`` is low during ``presetn`` and up to
the fourth rising pclk edge after it, even while the array stays isolated. A power controller outside the block must
not read that low level as a request to switch VDD_SW on.

You must follow two rules. Switch VDD_SW off only while ``pwr_iso_ack`` is high. Switch it on, and wait
until it has settled, before you lower ``pwr_iso_req``, because the partition reset is released 16 clk
cycles after the request is seen low. The controller resets to the isolated state, and if
``pwr_iso_req`` is low when ``rst_n`` is released it wakes the array at once, so VDD_SW must be on
by then. If you keep the array off across a reset, hold ``pwr_iso_req`` high.

The clamps are AND gates on the always-on side that hold every partition output at 0: ``in_ready``
(shown as ``inC_ready`` at the port), ``psum_valid``, ``psum_data``, ``tile_full`` and ``scan_out``.
``inC_ready`` closes with the input enable at the start of the drain, the others with the clamp enable
when the array is isolated. Every top output stays at a known level while VDD_SW is off. With
``test_mode`` high the clamps are forced open, so VDD_SW must be on during any test.

A partition keeps nothing across a power-down. Its tile banks, weight tables, history and registers are
lost, and a tile that was full in only some channels is discarded in the drain. The top keeps its
configuration registers, the engine's snapshot, the table SRAM and the running state. The sequencer,
the solver's line state and the credits are reset when the array is isolated. After the wake, a running
engine starts a new take, whose first line waits for a newly solved table and a full tile.

Clocks
------

``clk`` (115 MHz) enters at the southwest corner and ``pclk`` (50 MHz) on the south edge. They are
asynchronous to each other. In scan shift both run at 25 MHz. The figures below were measured over
both levels in run build-2.1 with their extracted parasitics (``scripts/signoff/clock_tree.tcl``), and are the same in
every mode. Insertion is the latest arrival at a register, and skew is taken over
every register of the clock.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - slow insertion, skew (ns)
     - typical insertion, skew (ns)
     - fast insertion, skew (ns)
   * - ``clk``
     - 14,153
     - 3.817, 0.372
     - 2.432, 0.242
     - 1.679, 0.185
   * - ``pclk``
     - 414
     - 0.814, 0.125
     - 0.510, 0.078
     - 0.340, 0.053

The port budgets count from the mean arrival of the clock at the top's own registers, not from the
clock pin, and the SDC refers them to the register whose clock is nearest that mean. That arrival was
3.421 ns (slow), 2.169 ns (typical) and 1.479 ns (fast) on ``clk``, and 0.761 ns, 0.477 ns and
0.318 ns on ``pclk``, with the port registers within 0.086 ns of it on ``clk`` and 0.110 ns on
``pclk`` in the functional modes (sign-off of run build-2.1). To use the budgets as they
stand, balance your clock so that the neighbouring registers see the clock at that mean arrival. The
specification's limits are 5.1 ns insertion and 0.7 ns skew.

Port budgets
------------

A budget is the part of the period that the chip uses outside the block. For an input it is the time
from the clock edge to the data at the port, and for an output the time from the port to the capturing
edge. The minimum is 0 ns on every port, for hold. Every port is driven by a ``sg13g2_buf_4`` and
loaded with 20 fF. The constraints add 0.25 ns setup and 0.05 ns hold uncertainty and 5% on-chip
variation. The SDC of each mode is in the hand-off folder.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func and func_off (ns)
     - shift (ns)
   * - ``inC_valid``, ``inC_data`` in, ``inC_ready`` out
     - clk
     - 3.9
     - 8.0
   * - ``out_ready`` in, ``out_valid``, ``out_data`` out
     - clk
     - 4.35
     - 8.0
   * - APB inputs and outputs, ``pwr_iso_ack``
     - pclk
     - 8.0
     - 8.0
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - clk
     - 4.35 (half period)
     - 8.0
   * - ``scan_in[11]``, ``scan_out[11]``
     - pclk
     - 10.0 (half period)
     - 8.0
   * - ``scan_en``, ``test_mode``
     - clk
     - held at 0
     - held at 1
   * - ``rst_n``, ``presetn``
     - none
     - 8.0 maximum delay, no hold
     - 8.0 on clk and pclk
   * - ``pwr_iso_req``
     - none
     - 8.0 maximum delay, no hold
     - 8.0 maximum delay, no hold

In func_off the clamp enables are held at 0, which is the isolated array. The clock periods are 8.695 ns
(clk) and 20 ns (pclk) in the functional modes and 40 ns in shift.

Every path from or to a port keeps at least 0.25 ns of setup slack at the slow corner in the flat
timing over both levels, so that the budgets hold through a later routing change of the block. The
flow holds these paths to 0.3 ns above the budgets. The worst flat setup slack of each port group in
run build-2.1 was:

.. list-table::
   :header-rows: 1

   * - port group
     - func (ns)
     - func_off (ns)
     - shift (ns)
   * - channel inputs ``inC_valid``, ``inC_data``
     - +0.862
     - +2.593
     - +28.067
   * - ``inC_ready``
     - +1.189
     - held low
     - +29.500
   * - ``out_ready``
     - +0.929
     - +0.929
     - +28.584
   * - ``out_valid``, ``out_data``
     - +3.309
     - +3.309
     - +30.964
   * - APB
     - +6.576
     - +6.576
     - +26.576
   * - power control
     - +6.959
     - +6.959
     - +6.959
   * - test ports
     - +0.415
     - +0.415
     - +27.698
   * - ``rst_n``, ``presetn``
     - +6.133
     - +6.133
     - +24.658

In release 1.2 ``out_ready`` had +0.008 ns, and in release 2.0 (run build-2.0c) +0.458 ns.

Output stream
~~~~~~~~~~~~~

From release 2.0 the output stream is driven by a port stage of two registers beside the east-edge
pins, a port register and a skid register. ``out_ready`` reaches only the enables of these registers,
through two gate levels and a buffer tree, and the stage's ready towards the output buffer is a
register. ``out_valid`` and ``out_data`` come straight from the port register. The protocol at the
ports is unchanged (*Morbihan-AZC interface*, section Output stream), with one difference: release 1.x
dropped ``out_valid`` for one cycle when a new sample was written as the last buffered one was taken,
and 2.0 shows the new sample in the next cycle. Up to 18 samples now wait while ``out_ready`` is low,
against 17 before. The latency from a corner-turn read to the port stays 13 cycles.

Resets
------

``rst_n`` resets the clk domain and the power controller, which isolates the array. ``presetn`` resets
the APB register file. Both are asserted asynchronously and released through a two-stage synchronizer
of their own clock. What each reset clears is given in *Morbihan-AZC specification*, section Clocks and
resets, and what a reset does to an access in progress in *Morbihan-AZC interface*, section Where
requests meet.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 8 clk cycles and 3 pclk cycles
   * - ``presetn``
     - 4 pclk cycles

With ``test_mode`` high, both reset ports reach the registers directly.

Scan
----

Twelve chains are stitched by location after placement, each inside one power domain and on one clock.
During shift, hold ``test_mode``, ``scan_en`` and both resets high, and run ``clk`` and ``pclk`` at
25 MHz.
``test_mode`` bypasses the reset synchronizers, enables the clock gates and opens the clamps.
``scan_out`` stays low while ``scan_en`` is low.

.. list-table::
   :header-rows: 1

   * - chain (``scan_in``, ``scan_out`` bit)
     - domain
     - clock
     - flip-flops
     - run
   * - 0, 1
     - ``u_part0``, VDD_SW
     - clk
     - 1,010 each
     - build-2.0c
   * - 2, 3
     - ``u_part1``, VDD_SW
     - clk
     - 1,010 each
     - build-2.0c
   * - 4, 5
     - ``u_part2``, VDD_SW
     - clk
     - 1,010 each
     - build-2.0c
   * - 6, 7
     - ``u_part3``, VDD_SW
     - clk
     - 1,010 each
     - build-2.0c
   * - 8, 9, 10
     - top, VDD
     - clk
     - 2,028, 2,023, 2,022
     - build-2.1
   * - 11
     - top, VDD
     - pclk
     - 414
     - build-2.1

A shift of a 1010 and a random pattern through all twelve chains on the final netlists passed in run
build-2.1 (``scripts/signoff/scan_shift.sh``).

Hand-off views
--------------

``make handoff`` collects the views of release 2.2 into ``build/handoff`` from the final databases and
the sign-off runs. It never runs the flow, and it stops if a view is missing or if a database, layout,
mode SDC or partition view is not the file that sign-off checked. Its ``MANIFEST`` names the release,
lists every file with its source and marks the estimates. The partition's ``lef/azc_part.lef`` is the
abstract with the antenna areas of its pins (``build/azc_part/azc_part_antenna.lef``), which the top's
flow and sign-off read. ``HANDOFF_SIGNOFF`` selects another folder of sign-off runs under ``build/``.
Earlier releases are built and handed over from their own commits, which the README lists with the
commands for each (section What is closed and what is open).

.. list-table::
   :header-rows: 1

   * - task
     - view
   * - floorplan and routing of the chip
     - ``lef/azc_top.lef``, ``pins/azc_top_pins.csv``
   * - timing of the chip with the block as a cell
     - ``lib/azc_top_{slow,typ,fast}.lib``, an estimate (see below)
   * - flat timing
     - ``netlist/azc_top.v`` and ``netlist/azc_part.v``, ``spef/`` of both levels at each corner, and the
       SDC of the mode, from ``sdc/`` or the resolved one from ``sdc/effective/``
   * - merge and DRC of the chip layout
     - ``gds/azc_top.gds``, which contains the partitions and SRAMs
   * - LVS
     - ``netlist/azc_top.pg.v`` and ``netlist/azc_part.pg.v``
   * - gate-level simulation
     - ``netlist/azc_top.v`` and ``netlist/azc_part.v`` with the kit's cell and SRAM models
   * - power intent
     - ``upf/azc_top.upf``
   * - sign-off results
     - ``reports/``

The plain netlists leave out the fill cells and antenna diodes, and the ``.pg.v`` netlists contain every
cell with its supply pins, the spare cells included. A timer that reads the SPEF with the plain netlists
warns about the missing diode pins and leaves out their load, about 1.1 fF a diode. The databases hold 31 diodes on 31 nets of the partition (run build-2.0c) and 624 on
620 nets of the top, 616 of them at the partition edges (run build-2.1).
The SDC files in ``sdc/`` source ``/opt/signoff/sdc.tcl``, which computes
the clock's mean arrival on the layout, while the files in ``sdc/effective/`` are self-contained with
that arrival resolved for one corner. The three SPEF files of a level are one extraction with the
capacitance scaled by 1.12 (slow), 1 (typical) and 0.88 (fast). Each Liberty view of a level rests on
the flow's extraction with the same scale at its corner, as the level's own timing there does, and
the top's views on the routed partition's views. ``make view-arcs-part view-arcs-top`` compares the
clock-to-output arc of ``psum_valid`` and of ``out_valid`` in each view with the level's own timing.

Spare cells
-----------

Both levels carry spare cells, so that a fault found after the masks are made can be fixed in the metal
layers alone. The spares stand in groups, and every group holds one cell of each of eleven kinds and
four ``sg13g2_tielo`` cells that tie the group's inputs low. The kinds are the gates that the block's
last netlist fix used (``sg13g2_and2_1``, ``mux2_1``, ``nor2b_1``, ``or2_1``, ``or3_1``, ``inv_1``) and
``nand2_1``, ``nor2_1``, ``xor2_1``, ``buf_2`` and the flip-flop with reset ``dfrbp_1``.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spares
     - ties
     - spare area (um2)
     - leakage, typical corner
     - share of the level's standard cells
   * - partition, each of the four
     - 33
     - 363
     - 132
     - 5,089
     - 63 nW
     - 1.73% by count, 1.65% by area (2.36% and 1.96% with the ties)
   * - top
     - 114
     - 1,254
     - 456
     - 17,582
     - 218 nW
     - 1.92% by count, 1.83% by area (2.62% and 2.17% with the ties)

The groups sit on every other point of a square lattice, 74 um apart in the partition and 81 um at the
top, over the rows that the macros and placement blockages leave free: the partition's logic band, and
the top's column and the south margin below it. The top has four more groups in the west margin, one
beside each partition's input clamps. The partition's spares are on VDD_SW and the top's on VDD. Each
name gives the group and the kind (``spare_12_mux2``, ``spare_12_tie_0``), and
``flow/scripts/spare_report.tcl`` lists every group with its place. Every standard cell outside the
placement blockages lies within 143.2 um of a complete group in the partition (run build-2.0c) and
174.5 um at the top (run build-2.1), against bounds of 168 um and 182 um. The cells in the top's
blockages (the clock trunk and port buffers below and west of the stack, 381 cells) are up to
992 um from a group. The spares cost the leakage in the table and their area, which the
partition's routed utilization of 68.3% includes.

To use a spare in a metal-only fix, disconnect its inputs from the tie nets, connect them and its output
to the nets of the fix, and route the changed nets. The gates and ties are marked dont_touch in the
databases, which OpenROAD must clear before it connects them (ODB-0369). A spare flip-flop takes its
clock from the nearest leaf net of the clock tree: a ``clk`` leaf everywhere except beside the register
file, where a ``pclk`` leaf is near. Its ``RESET_B`` goes to the reset of the logic that it joins, the
output of the domain's reset synchronizer, and its clock then needs a hold and skew check against the
leaf that it joins. The spares are outside the scan chains, so a spare flip-flop that joins the logic
is not scanned. The spares are in no timing path, since every input is tied and every output is open.

Antenna areas of the partition pins
-----------------------------------

The partition's abstract gives every signal pin the gate area of the inputs that it reaches inside
the partition and the diffusion area of its drivers and antenna diodes, summed over the pin's net.
Your router must read them, or the nets into the partitions are not checked. In release 2.0 the 155 signal pins carry
16.58 um2 of gate area and 48.34 um2 of diffusion area in all (run build-2.0c), and each pin's own
values are in ``lef/azc_part.lef`` of the hand-off folder.

The router's antenna check (``check_antennas``) leaves out the cells' Metal1 pin area, which the kit's
deck counts. On two partition inputs that failed the deck in release 1.0 the router read 197.2 and
198.7 where the deck read 201.0 and 202.6, about 2% low. From release 2.0 each level's flow therefore
puts a diode beside every gate that the router reads above 90% of the limit after detailed routing,
whether or not the router counts a violation, and repeats until none is left
(``flow/scripts/antenna.tcl``, ``ANTENNA_MARGIN`` of 10). At the top the partition pins' areas are
read into that check. The check also leaves out an SRAM's own metal on its pins, which the SRAM's LEF
states as ``ANTENNAMAXAREACAR`` (62.7 on Metal2 for ``A_ADDR[7]`` of the 512x64), so the flow adds that
ratio to every cumulative ratio of an SRAM pin. Keep the same margin and the SRAMs' ratios if you route
nets into the block.

Open items and estimates
------------------------

Release 2.2 is signed off at both levels (run release-2.2). The integration notes of release 1.2 are
those of commit 7f85c38. The tightest flat margins of release 2.2 are hold at the fast corner, +0.075 ns
in shift and +0.084 ns in func (run release-2.2), and setup from the test ports at the slow corner
(section Port budgets).

The following rest on estimates or were not checked:

* The top's Liberty views, timing reports and sign-off timing figures rest on the partition's abstract
  LEF and its Liberty timing model. The flat timing with the partition's netlist and parasitics does
  not.
* The top's extraction sees the partitions as abstracts, so its wires over the partitions are
  extracted without the partitions' own wires, and the top's IR analysis counts each partition as one
  load at its supply pins.
* The SRAMs are black boxes in DRC and LVS, and density was not checked. Release 1.0 did not check
  the antenna rules at the partition inputs in the top, because the partition's LEF gave no gate area.
  From release 1.1 on the abstract gives the pins' antenna areas, and sign-off's check at the top
  covers those nets.
* The kit has slow, typical and fast views of every SRAM used, but its fast views are at -55 C while
  the fast corner is at -40 C.
* The kit's antenna deck and its strict copy, which counts a driver only where the lower layers join
  it to the gate, are run on both GDS by ``scripts/signoff/checks.sh``. Neither finds a marker on either
  GDS of run release-2.2.
* The kit's deck checks the space beside wide metal lines (rules M1.e to M5.f and TM2.bR) only between a
  wide line and a narrower one. Two wide lines that face each other are measured by
  ``scripts/signoff/wide_space.py``, which finds no pair on either GDS of run release-2.2.
* The partition's abstract gives its pins' gate and diffusion areas but not the partition's own metal
  on them, which the SRAMs' LEFs state as ``ANTENNAMAXAREACAR``. A router that reads the abstract
  therefore leaves that metal out. The top puts a diode beside every partition input (616 at the
  partition edges), and the strict deck on the top's GDS, which holds both levels, finds no marker.