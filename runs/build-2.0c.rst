Release 2.0 rebuild: table SRAM inputs, corner views, antennas
==============================================================

Two faults of release 2.0 as built in runs build-2.0 and build-2.0b were mended at their causes, and
both levels were built again from the sources and signed off with their figures recorded. One build
of the session was stopped after the partition's sign-off found a capacitance miss, and its strict
antenna markers were traced at the same time. Run build-2.0c is the build that followed.

Table SRAM inputs and the reset
-------------------------------

``rtl/azc_table.sv`` cleared ``sram_enable``, ``sram_write``, ``sram_address`` and ``sram_wdata`` on
the asynchronous ``rst_n``. They drive the table macro's A_MEN, A_WEN, A_REN, A_ADDR and A_DIN, which
the macro samples up to 0.85 ns after its clock edge (hold of A_ADDR in the kit's slow Liberty), so a
reset just before the edge that takes a TABLE write could write a partly cleared word to a partly
cleared address. Commit 1f3ac88 removes the reset from those 42 registers. The enable follows the
state register, which ``rst_n`` clears, so it falls at the first clk edge of a reset. The tile banks
and weight tables need no such change, since their contents are refilled and solved again after a
reset.

``scripts/signoff/table_inputs.py`` walks back from every input of the table macro to the registers
and ports that drive it. On the top synthesized from commit 5f749eb it failed::

    table_inputs: u_table_sram.u_macro, 15 input pins besides A_CLK
    table_inputs: 44 bits walked back to 42 registers
      u_table.sram_address[0]$_DFFE_PN0P_ (sg13g2_dfrbpq_1, RESET_B not tied high) -> A_ADDR
      ...
      u_table.sram_write$_DFF_PN0_ (sg13g2_dfrbpq_1, RESET_B not tied high) -> A_REN, A_WEN
    FAIL table_inputs: 42 of the sources of the table SRAM's inputs can change them between clk edges

On the changed RTL it passes on the synthesized top (``make check-table-inputs``, in CI, with a
netlist in ``tests/cases/netlists/`` on which it must fail) and on the final netlist of this build.

Timing views at each corner
---------------------------

``flow/scripts/timing_model.tcl`` read the nominal SPEF for every corner, while the level's own timing
scales the capacitance by 1.12 at the slow and 0.88 at the fast corner (``RC_CORNER_SCALE``), and the
partition had no scale at all. The top's views were also written on the placed partition's early
views, while its late stages read the routed partition's. ``scripts/signoff/view_arcs.tcl`` models
the level again at each corner and compares the clock-to-output arc of ``psum_valid`` (partition) or
``out_valid`` (top) with the view. On this build's layouts, views written as before fail:

.. list-table::
   :header-rows: 1

   * - view at the slow corner
     - arc in the view
     - the level's own timing
     - difference
   * - ``azc_part``, nominal extraction
     - 1.962 ns
     - 2.004 ns
     - 41.6 ps optimistic
   * - ``azc_top``, nominal extraction on the early partition views
     - 3.922 ns
     - 4.022 ns
     - 100.3 ps optimistic

The views of this build pass at all three corners within 0.1 ps.

Strict antenna markers
----------------------

The 10 markers that the strict copy of the kit's deck found in tile bank 0 in run build-2.0 were
traced in the layout of build-2.0's partition as worked back from its record, and in the first
partition of this session, clipped around the same place. They lie on the D input of the macro's row register 7 (``RSC_IHPSG13_DFNQMX2IX1`` in
``RM_IHPSG13_1P_ROWREG7``), which is pin ``A_ADDR[7]``, and not on the supply grid as the record of
build-2.0 said. The macro holds 12.5 um2 of its own Metal2 on that pin and no diffusion, stated in its
LEF as ``ANTENNAMAXAREACAR 62.724919 LAYER Metal2``, and the router's check leaves that metal out. A
net that the router read at 146.6 against 200, below the 180 at which the flow adds a diode, was at
209.6 in the deck. The macro alone with a 29.4 um2 Metal2 wire on ``A_ADDR[7]`` gave the same markers
at ratio 209.7. Commit 3bb2294 adds the ratio that an SRAM's LEF states to every cumulative ratio of
its pins in the flow's repair. In this build the repair put diodes on 15 gates of the partition in one
round, ``u_tile0/u_macro/A_ADDR[7]`` among them at 268.4 with the SRAM's metal counted, and the strict
copy finds no marker on either GDS.

Capacitance at the weight tables
--------------------------------

The first partition of the session failed sign-off's capacitance check at the slow corner::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_weight0/u_macro/A_DOUT[21] 66.49 fF (at most 64)

The ECO repairs capacitance on placement estimates with a 30% margin. They read that net at 40.0 fF,
the flow's extraction at 59.8 fF, so the routed wire is 1.5 times the estimate, and the slow corner
adds 12%. The first load of a weight table output sits up to 244 um from its pin. ``ECO_CAP_MARGIN``
of 45% in the partition covers both (it needs 41%), and found 44 capacitance violations in the ECO of
this build against 21. The final stage now reports capacitance and slew violations on its own
extraction, and gave none at either level.

Run build-2.0c
--------------

The partition was built from synthesis at 1f3ac88 and again from its ECO stage at 3bb2294, the top
from stitching at 3bb2294, on the partition's final views. Sources and flow equal those of the commit
that records this run.

.. list-table::
   :header-rows: 1

   * - stage
     - ``azc_part``
     - ``azc_top``
   * - placed, setup after repair
     - +0.443 ns
     - -0.034 ns
   * - clock tree
     - insertion 1.776 to 2.007 ns, skew 0.231 ns
     - 3.651 to 4.056 ns over both levels' registers, skew 0.405 ns
   * - ECO
     - hold +0.069 ns, 15 diodes, 0 violations
     - hold +0.095 ns, 8 diodes, 14 violations left
   * - flow's final setup, slow corner
     - -0.233 ns, on ``scan_en`` in the functional mode, which sign-off holds at 0; +0.37 ns from
       registers
     - -0.582 ns against the 0.3 ns port margin, ``u_part3/scan_out[0]`` to ``scan_out[6]``, which the
       top gates with ``scan_en``, so sign-off does not time it
   * - sign-off setup, slow corner
     - +0.374 ns (build-2.0: +0.470 ns)
     - +0.170 ns (build-2.0b: +0.190 ns)
   * - sign-off hold, fast corner
     - +0.069 ns (build-2.0: +0.063 ns)
     - +0.057 ns (build-2.0b: +0.022 ns)
   * - sign-off verdict, recording
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

The partition's worst path at sign-off is the one of its own flow, from ``u_reader/stage2_valid``
through a chain of placement buffers to ``g_lane[0].u_lane/data_sum[16]`` (+0.3736 ns at sign-off,
+0.37 ns in the flow's timing at the slow scale), so the corner scale brings the flow's timing to
sign-off's.

The project's checks (``scripts/signoff/checks.sh``) ran on this build in both phases, 19 checks in the
early phase and 18 in the late one, and every one passed. Against run build-2.0b:

.. list-table::
   :header-rows: 1

   * - check
     - build-2.0b
     - build-2.0c
   * - flat setup, slow corner, func
     - +0.190 ns
     - +0.170 ns
   * - flat hold, fast corner (func, shift)
     - +0.022 ns
     - +0.082 ns, +0.057 ns
   * - flat setup from ``out_ready``, slow corner
     - +0.903 ns
     - +0.458 ns
   * - flat setup of the other port groups, slow corner (channel inputs, ``in*_ready``, test)
     - +1.049, +0.942, +0.353 ns
     - +0.860, +1.387, +0.406 ns
   * - ``clk`` over both levels, slow corner: insertion, skew
     - 3.865 ns, 0.494 ns
     - 3.880 ns, 0.445 ns
   * - top port skew, slow corner (func, shift)
     - 0.263 ns
     - 0.086 ns, 0.292 ns
   * - IR drop at 1.25 times the workload power (VDD, VDD_SW, VSS)
     - 0.860%, 0.548%, 1.227%
     - 0.815%, 0.549%, 1.230%
   * - strict antenna deck, partition and top
     - 10 markers in each
     - none
   * - spares: farthest cell from a group, partition and top
     - 143.2 um, 163.7 um
     - 143.2 um, 171.9 um (bounds 168 and 182 um)
   * - table SRAM inputs, views against own timing
     - not run
     - pass, pass at every corner of both levels

Scan shift through all 12 chains, the four-state power test and latency (13 cycles) pass on the final
netlists, and utilization is 68.3%. The flat hold margin grew. The one change in the partition's
hold repair is that it now reads the fast corner's scaled extraction, but the paths were not compared. The ``out_ready`` margin fell but stays above the 0.25 ns that the
flat check requires, and was not analysed further. The top's ECO leaves 14 router violations, and
sign-off's routing check and the kit's DRC pass.
