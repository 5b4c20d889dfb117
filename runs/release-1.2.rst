Release 1.2 build
=================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit ccf9105 with an empty
``build/`` (a folder of its own), at that one commit from start to end. The make built both levels of
release 1.0 from their sources, applied the ECO stage to each, and ran both sign-offs as release runs,
so they are the ``signoff run --release`` of this build. It took 115 minutes (22:08 to
00:04) on 15 cores, with 4 threads for the partition and 8 for the top.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - partition of release 1.0, sources to GDS and views, beside the top's synthesis and placement
     - 22:08
     - 22:26
   * - partition ECO, its GDS, views and pin antenna areas, beside the top's back end
     - 22:26
     - 22:32
   * - top of release 1.0, scan stitching to fill
     - 22:26
     - 23:00
   * - partition sign-off, beside the top's ECO
     - 23:00
     - 23:07
   * - top ECO, GDS, views and patched netlist
     - 23:00
     - 23:12
   * - top sign-off
     - 23:12
     - 23:25
   * - project's simulations and antenna decks, beside the top's sign-off
     - 23:12
     - 23:52
   * - project's checks on the sign-off runs
     - 23:52
     - 00:04

The make ended with exit status 0. ``make handoff`` then built release 1.2's hand-off folder from this
build, 76 files, each database, layout, mode SDC and partition view the file that its sign-off run
hashed.

The rebuilt databases of release 1.0 (``build/azc_part/final.odb`` and ``build/azc_top/final.odb``)
are those of run release-1, bit for bit. The partition's ECO database is bit for bit the one that the
development build made from the same script.

An earlier attempt at commit 1809d3c stopped in the top's ECO stage, after the repair and before the
database was written, on the stage's own timing report::

    [ERROR STA-2201] get_property -object_type must be specified with object name argument.
    Error: eco_timing.tcl, 26 STA-2201

``find_timing_paths`` gives one path for each path group, and the top has two (clk and pclk), so the
script passed a list where ``get_property`` wants one path. The partition has one group, where the
script had been tried. Commit ccf9105 takes the worst path of the list, and the run was started again
from a clean clone.

The margin
----------

The router's antenna check leaves out the cells' Metal1 pin area, which the kit's deck counts, so it
reads a net lower than the deck. Release 1.0's flow starts its post-route antenna loop only when the
router reports a violation, and so left nets just under the limit by the router's reading.

.. list-table::
   :header-rows: 1

   * - net
     - level
     - router
     - kit deck
     - strict copy of the deck
   * - ``wt_data[17]``
     - partition
     - 197.15, Metal4
     - 201.0
     - 201.0
   * - ``in_data[26]``
     - partition
     - 198.71, Metal5
     - 202.6
     - 202.6
   * - ``geom_error``
     - top, release 1.0
     - 199.85, Metal3
     - no marker
     - 200.8
   * - ``u_sum/net25565``
     - top, releases 1.0 and 1.1
     - 199.75, Metal4
     - no marker
     - 200.7

The deck reads up to 2% more than the router, and the strict copy, which counts a driver only where
the lower layers join it to the gate, 0.5% more on the top's nets, whose drivers the installed deck
counts through a higher metal. The ECO stages repair every gate that the router reads above 90% of
the limit (``ECO_ANTENNA_MARGIN = 10``), which leaves five times the largest measured difference. In the
1.1 top, the 1.1 patch had routed ``geom_error`` again and the strict copy flagged only
``u_sum/net25565``.

Partition ECO
-------------

The stage (``flow/scripts/eco_release.tcl`` on ``build/azc_part/final.odb``) read 20,698 nets with
the router, put a diode beside each of the 7 gate pins above 180 and routed their nets again. The
router then read ``hold6927/A`` on ``wt_data[15]`` at 245.36 on Metal3, over the limit, so a second
round put another diode beside it. From its report (``runs/reports/azc_part_eco.txt``)::

    antenna repair: ratio margin 10 %, diodes at 7 gate pins
    antenna check after: 1 violations, 20698 nets read
    antenna repair round 2: diodes at 1 gate pins
      hold6927/A on wt_data[15] at 245.36 of 200 on Metal3
    antenna check after: 0 violations, 20698 nets read
    cells removed: 0
    cells resized: 0
    instances moved: 0
    fill cells: 30898 before, 30887 after
    nets routed again: 17, of which 10 outside the patch and the repair
    detailed route: 0 violations left
    nets over the limit less the margin after the repair: 0
    before: worst setup 0.216 ns, TNS 0.000 ns, worst hold 0.065 ns
    after: worst setup 0.216 ns, TNS 0.000 ns, worst hold 0.065 ns

The 10 nets that the router took up beside the repair are ``clknet_leaf_171_clk_regs``, ``net587``,
``net6375``, ``net6887``, ``u_reader/_0006_``, ``u_reader/command_phase[2]``,
``u_reader/command_valid``, ``u_reader/stage0_phase[0]``, ``u_reader/stage0_phase[2]`` and
``u_tile1/net7357``.

.. list-table:: Repaired nets of the partition (ratio against 200 for metal, 20 for vias)
   :header-rows: 1

   * - net
     - diodes
     - router before
     - router after
     - kit deck before
     - kit deck after
   * - ``in_data[26]``
     - ``eco_diode_0``
     - 198.71, Metal5
     - 9.82, Metal2
     - 202.6 (Metal5 to TopMetal2)
     - no marker
   * - ``tile_data1[26]``
     - ``eco_diode_1``
     - 182.53, Metal3
     - 2.34, Metal2
     - no marker
     - no marker
   * - ``wt_data[11]``
     - ``eco_diode_2``
     - 184.52, Metal5
     - 15.94, Metal2
     - no marker
     - no marker
   * - ``wt_data[15]``
     - ``eco_diode_3``, ``eco_diode_7``
     - 184.06, Metal4
     - 0.33 of 20, Via1
     - no marker
     - no marker
   * - ``wt_data[17]``
     - ``eco_diode_4``
     - 197.15, Metal4
     - 60.99, Metal2
     - 201.0 (Metal4 to TopMetal2)
     - no marker
   * - ``u_tile1/net5998``
     - ``eco_diode_5``
     - 191.25, Metal4
     - 0.11 of 20, Via1
     - no marker
     - no marker
   * - ``u_weight0/net7464``
     - ``eco_diode_6``
     - 184.80, Metal3
     - 15.95, Metal2
     - no marker
     - no marker

The deck reports only ratios over the limit, so a net without a marker has no deck figure. The
partition's views were written again from the patched database. Its abstract is the 1.0 abstract line
for line, and the abstract with antenna areas adds a diffusion area of 2.0154 um2 to ``in_data[26]``,
``wt_data[11]`` and ``wt_data[17]`` and of 4.0308 um2 to ``wt_data[15]``. The Liberty views moved where
the router took up nets. The largest changes are on the setup and hold constraints of three inputs, at
the slow corner: ``wt_data[0]`` by 37 ps, ``wt_data[31]`` and ``wt_valid`` by 24 ps, their hold
constraints higher. The change is on the data side: on the hold paths of ``wt_data[0]`` and
``wt_data[31]`` at the fast corner the input and hold buffers are 14 ps and 6 ps faster, beside the
nets routed again, while sign-off's clock figures of the partition moved by less than 1 ps, although
``clknet_leaf_171_clk_regs``, which the router took up, clocks the registers of ``wt_data[31]`` and
``wt_valid``. The nets whose coupling changed were not traced. The top's sign-off and the flat timing
meet hold with these views (below).

Top ECO
-------

The stage applied release 1.1's patch of 17 cells to ``build/azc_top/final.odb``, gave the partition
master the pins' antenna areas of the 1.2 partition, and put a diode beside each of the 12 gate pins
that the router read above 180. One round was enough. From its report (``runs/reports/azc_top_eco.txt``)::

    antenna check before: 0 violations, 62592 nets read
    patch: eco/netlist_patch.tcl, 17 cells added, 39 nets touched
    antenna repair: ratio margin 10 %, diodes at 12 gate pins
    antenna check after: 0 violations, 62609 nets read
    cells added by the patch: 17
    diodes added: 12
    cells removed: 0
    cells resized: 0
    instances moved: 0
    fill cells: 199197 before, 199126 after
    nets routed again: 65, of which 18 outside the patch and the repair
    detailed route: 0 violations left
    nets over the limit less the margin after the repair: 0
    before: worst setup 0.127 ns, TNS 0.000 ns, worst hold 0.098 ns
    after: worst setup 0.127 ns, TNS 0.000 ns, worst hold 0.098 ns

The 18 nets that the router took up beside the patch and the repair include two clock leaf nets,
``clknet_leaf_248_clk_registers`` and ``clknet_leaf_349_solver_clk``. Release 1.1's ECO took up 10.
The 17 cells of the patch and their places are those of release 1.1. Sign-off's frozen check counts 70
nets routed again (50 in release 1.1).

.. list-table:: Repaired nets of the top (the kit's deck found none of them; the last column is its strict copy)
   :header-rows: 1

   * - net
     - diode
     - router before
     - router after
     - strict copy before
     - strict copy after
   * - ``cfg_block_tiles[0]``
     - ``eco_diode_0``
     - 191.81, Metal4
     - 0.20 of 20, Via1
     - no marker
     - no marker
   * - ``geom_error``
     - ``eco_diode_1``
     - 199.85, Metal3
     - 14.03, Metal2
     - 200.8 in 1.0 (Metal3 to TopMetal2), no marker in 1.1
     - no marker
   * - ``net25306``
     - ``eco_diode_2``
     - 181.31, Metal2
     - 176.58, Metal2, at another gate
     - no marker
     - no marker
   * - ``psum_data[10]``
     - ``eco_diode_3``
     - 197.99, Metal4
     - 0.16 of 20, Via1
     - no marker
     - no marker
   * - ``u_solver/_07617_``
     - ``eco_diode_4``
     - 192.67, Metal4
     - 4.99, Metal2
     - no marker
     - no marker
   * - ``u_solver/_08104_``
     - ``eco_diode_5``
     - 190.63, Metal4
     - 0.15 of 20, Via1
     - no marker
     - no marker
   * - ``u_sum/net25565``
     - ``eco_diode_6``
     - 199.75, Metal4
     - 0.16 of 20, Via1
     - 200.7 in 1.0 and 1.1 (Metal4 to TopMetal2)
     - no marker
   * - ``u_outbuf/net25691``
     - ``eco_diode_7``
     - 181.80, Metal4
     - 0.15 of 20, Via1
     - no marker
     - no marker
   * - ``u_solver/net26532``
     - ``eco_diode_8``
     - 181.49, Metal3
     - 0.15 of 20, Via1
     - no marker
     - no marker
   * - ``u_solver/net27120``
     - ``eco_diode_9``
     - 183.43, Metal4
     - 0.15 of 20, Via1
     - no marker
     - no marker
   * - ``u_solver/net27226``
     - ``eco_diode_10``
     - 183.27, Metal4
     - 0.20 of 20, Via1
     - no marker
     - no marker
   * - ``net27237``
     - ``eco_diode_11``
     - 181.39, Metal4
     - 5.39, Metal3
     - no marker
     - no marker

The strict copy's figures before are from its runs on the GDS of releases 1.0 and 1.1 (the 1.1 patch
had routed ``geom_error`` again). The worst slack of the paths through each repaired net moved by at
most 66 ps in the partition and 50 ps in the top, and none fell below +0.311 ns for setup or
+0.220 ns for hold (the table in the README). The
VDD, VSS and VDD_SW wiring of both levels is that of release 1.0 shape for shape: a script that is
not kept hashed every special wire of the 1.0 and 1.2 databases of the development build, which are
this run's bit for bit, and found the same shapes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - notes
   * - ``azc_part-eco``
     - SIGNOFF PASS, 31 checks, ``--release``
     - setup +0.382 ns, hold +0.056 ns, IR VDD 0.231%, VSS 0.211%, DRC 0, LVS pass, the router's antenna
       check 0, frozen to release-1 (ports, pins, pin order, outline, clock tree, placement and logic),
       8 diodes added and none moved, removed or resized, 17 nets routed again, every recorded figure
       within tolerance (19 items)
   * - ``azc_top-eco``
     - SIGNOFF PASS, 32 checks, ``--release``
     - setup +0.115 ns, hold +0.058 ns, IR VDD 0.682%, VSS 0.700%, VDD_SW 0.129%, power 176.26 mW,
       DRC 0, LVS pass, frozen to release-1 outside the patch and the diodes, 70 nets routed again,
       levels read the partition's run above, every recorded figure within tolerance (22 items)

The partition's sign-off counts no added cell, since a diode has no function, and the top's counts the
17 cells of the patch. The top's DRC took 752 s of the run's sign-off.

Project checks
--------------

``scripts/signoff/checks.sh`` ran in its two phases and every check passed, 14 in the first and 18 in
the second. Each phase now counts only its own checks::

    checks: early phase, 14 passed, 0 failed
    checks: late phase, 18 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - kit antenna deck
     - no marker on the partition's GDS (263 s) or on the top's (1,143 s); the fault run with 1,000 um of
       Metal2 on a gate fails with 12 markers
   * - strict copy of the deck (new)
     - no marker on the partition's GDS (231 s) or on the top's (1,030 s); the same fault run fails
   * - scan shift
     - 12 chains of both levels and the partition's 2 alone shift a 1010 and a random pattern with no
       mismatch
   * - latency
     - 13 cycles on the 1.1 RTL (the patched copy) and on the final netlists, against 15
   * - four-state power test
     - 517 of 517 samples matched after power-up, and the netlist with one clamp removed fails
   * - utilization
     - 66.9%, within 51.0% to 68.9%
   * - IR sources against the taps
     - pass, and the fault run with one tap moved fails
   * - flat timing
     - slow corner: setup +0.008 ns in func and func_off, +5.623 ns in shift, hold +0.212 ns; fast
       corner: setup +2.496 ns, hold +0.070 ns in func and +0.058 ns in shift
   * - clock tree over both levels
     - clk over 14,097 registers: slow 3.891 ns and 0.351 ns, typical 2.469 ns and 0.224 ns, fast
       1.714 ns and 0.181 ns; pclk at slow 0.852 ns and 0.132 ns
   * - flat annotation fault
     - fails, as it must, on a partition net left out of the parasitics
   * - IR of both levels added, at 1.25 times the workload power
     - VDD 0.852%, VDD_SW 0.486%, VSS 1.230%, and the fault run with a 1.5% partition fails

The flat checks read the netlists and parasitics of ``azc_part-eco``'s sign-off run, so they time the
top with the partition of release 1.2. ``runs/signoff.csv`` holds the partition's figures from a
``--record`` run on the development build, whose partition database is this run's bit for bit; the
top's rows are release 1.1's, and this run's differ from them by less than 0.01%.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - partition setup and hold at sign-off
     - +0.382 ns, +0.056 ns
     - +0.382 ns, +0.056 ns
   * - top setup and hold at sign-off
     - +0.115 ns, +0.058 ns
     - +0.115 ns, +0.058 ns
   * - top IR drop, VDD, VSS and VDD_SW
     - 0.682%, 0.700%, 0.129%
     - 0.682%, 0.700%, 0.129%
   * - power, workload
     - 176.26 mW
     - 176.26 mW
   * - top placed cells, cell area
     - 63,090, 933,378 um2
     - 63,102, 933,443 um2
   * - partition placed cells, cell area, wire length
     - 20,427, 302,268 um2, 905,554 um
     - 20,435, 302,312 um2, 905,588 um
   * - nets routed again, top (sign-off)
     - 50
     - 70
   * - top mutants, all and control
     - 93.3%, 85.0%
     - 93.3%, 85.0%

No figure of release 1.1 got worse by more than sign-off's recording tolerance of 2%: the record
check compared 19 partition and 22 top figures with ``runs/signoff.csv`` and passed them all.

What was not checked
--------------------

- The strict copy's figures before the repair come from its runs on the GDS of releases 1.0 and 1.1,
  made before this run. This run ran both decks on the 1.2 GDS only.
- The ECOs' routing was compared with the start through the stage reports and sign-off's frozen
  check, not wire by wire. The supply wiring was compared shape by shape with a script that is not
  kept.
- The constraint changes of ``wt_data[0]`` and ``wt_data[31]`` were traced to their input and hold
  buffers, not to the nets whose coupling changed, and that of ``wt_valid`` was not traced.
- Release 1.2 changes no RTL or bench. Mutant 111 is answered by reading the RTL, with scratch runs
  that are not kept (``tests/mutants.rst``).
