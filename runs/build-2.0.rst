Release 2.0 builds
==================

Release 2.0 was built from its sources in two runs. Neither is the release run, which is still to be
made: a clean ``make signoff SIGNOFF_ARGS=--release`` at one commit.

Run build-2.0: the clean make at 0dfef21
----------------------------------------

``make signoff SIGNOFF_ARGS="--release --record"`` ran from a clean clone of commit 0dfef21 with an
empty ``build/``, from 03:21. It built both levels to GDS and views in one piece (partition 03:21 to
03:46, top placement beside it, top back end 03:46 to 04:24), but both sign-off runs stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Release 2.0 moves the recorded figures (spare cells, a new placement), and a release run compares them
with ``runs/signoff.csv`` instead of writing it. The figures must therefore be recorded from a build
in a run of their own and committed before the release run. ``signoff run --record`` was then run at
both levels on this build, from its own checkout:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, slow (ns)
     - hold, fast (ns)
     - note
   * - ``azc_part``
     - SIGNOFF PASS, 29 checks
     - +0.470
     - +0.063
     - release 1.2: +0.382 and +0.056
   * - ``azc_top``
     - SIGNOFF FAIL on ``slack``, 29 other checks pass
     - -0.142 in func and func_off
     - +0.060
     - one endpoint: ``scan_in[6]`` to ``u_part3/scan_in[0]``

The top's miss is a scan input in the functional mode, where sign-off gives the scan ports half-period
budgets (4.35 ns). The flow's constraints gave those ports the whole period, a choice of release 1.0
that kept its repair off the scan enable, and the path from the south edge to ``u_part3``'s chain,
about 2 mm, had not been repaired. Commit b47587e gives the scan inputs and outputs their functional
budgets with the 0.3 ns port margin in the flow.

The project's checks on the netlists and layouts (``CHECKS=early``) ran inside the make:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization
     - pass, 68.3% of the partition's free core area (51.0% to 68.9%)
   * - scan_shift_part, latency, latency_netlist
     - pass, 13 cycles on the RTL and on the netlists
   * - spares_part
     - pass, 33 groups, 363 spares, farthest cell 143.2 um
   * - spares_top
     - fail: one output buffer cell 175.9 um from a group, against a flat bound of 175 um. The bound is
       now derived per level (two lattice pitches and 20 um of group spread, 168 um and 182 um)
   * - antenna_deck_part, antenna_deck_top (the kit's deck)
     - pass, no marker on either GDS
   * - antenna_deck_part_strict, antenna_deck_top_strict
     - fail, 10 markers at one place, x 379.19, y 392.3 to 394.9 of the partition, inside tile bank 0
       where its VDDARRAY! pin starts, with ratios of 209.6 (Metal3) and 212.8 (Metal4 and above)
   * - power_taps, its fault, both antenna fault runs
     - pass

The strict copy's markers lie inside the tile bank's outline, over a flip-flop of its row register
(``RSC_IHPSG13_DFNQMX2IX1`` in ``RM_IHPSG13_1P_ROWREG0``), where the partition's own shapes are a
Metal4 to Metal5 via of the supply grid on the bank's VDDARRAY! pin and four Metal3 to Metal4 vias.
The router read no gate of the partition above 88.4% of the limit after its repair
(``u_reader/hold6998`` on ``seq_tap[3]``), and the kit's deck passes. Which net the strict copy
judges there, and why it found no marker on release 1.2's partition, was not worked out in this
session, so the markers are an open item.

The earlier attempts stopped in the build. The first, at 9e22816, was stopped by hand after two
minutes, because the top's die had grown by 0.96 um with the cells of 2.0, and commit 906332e holds the
outline of release 1.x. The second, at 906332e, stopped in the top's placement, where four spare flops of
the west-margin groups ran past the ends of their rows::

    [WARNING DPL-0004] Placed in rows check failed (4).
    [ERROR DPL-0033] detailed placement checks failed.

Commit 0dfef21 lays each group out in runs that stay inside their row segments and clear of the cells
placed already.

Run build-2.0b: the top again at f004f36
----------------------------------------

The top was built again at f004f36 on the partition of run build-2.0, from a clone with a copy of
that build. Its flow constraints now give the scan ports their half-period budgets, so synthesis and
every stage of the top ran again (04:41 to 05:29). Commit f004f36 also drops the routing rounds that
0dfef21 ran after the antenna repair: without the pass limit, and with the violating nets' wires
destroyed, they left the same 12 violations at three pins of a development build, at five minutes a
round.

.. list-table::
   :header-rows: 1

   * - stage
     - build-2.0 (0dfef21)
     - build-2.0b (f004f36)
   * - placed, setup after repair
     - -0.002 ns
     - -0.030 ns
   * - global route, setup after repair
     - -0.343 ns
     - -0.460 ns
   * - ECO, flow's timing
     - setup +0.149 ns, hold +0.098 ns, 8 diodes, 15 violations left
     - setup -0.216 ns against the 0.3 ns port margin, hold +0.022 ns, 5 diodes, 5 violations left
   * - sign-off setup, slow corner
     - -0.142 ns (``scan_in[6]``)
     - +0.190 ns
   * - sign-off hold, fast corner
     - +0.060 ns
     - +0.022 ns
   * - flat setup from ``out_ready``, slow corner
     - not run
     - +0.903 ns (release 1.2: +0.008 ns)

The flow's worst path at the ECO is ``u_part3/scan_out[0]`` to ``scan_out[6]``: 3.69 ns inside the
partition from its clock to the pin, against the flow's 4.65 ns budget with the margin. In the flat
timing over both levels it keeps +0.353 ns against the real budget. Signoff on this build gave
SIGNOFF PASS with 30 checks, the figures recorded (``--record``, so the record check was not applicable). The project's checks ran on it by hand: flat timing at both corners in every mode
passes with every port group at or above +0.25 ns at the slow corner, the clock tree passes at every
corner, the kit's antenna deck passes on both GDS and its strict copy finds the same 10 markers in the
partition, and the spare report passes at both levels. The simulations on the final netlists pass: scan shift
through all 12 chains of both levels, the four-state power test with its clamp fault run, and latency
(13 cycles). ``ir_total.py`` gives VDD 0.860%, VDD_SW 0.548% and VSS 1.227% at 1.25 times the workload
power over both levels, against 2%.

The flat hold margin at the fast corner is +0.022 ns, on the scan data input of
``u_sum/sum_data[15]`` from ``u_solver/u_cmac/stage2_k1[2]``, against +0.070 ns in release 1.2. The
ECO's hold repair stopped at that figure in its own timing. The skew of ``clk`` over both levels is
0.494 ns at the slow corner against 0.351 ns in 1.2. Neither cause was analysed in this session.
