Release 1.1 ECO on the release-1 build
======================================

Run eco-1 applied the functional ECO of release 1.1 to the routed top of run release-1, a copy of that
clean build, and signed the result off as ``azc_top-eco``. The partition is the one of release-1, with
its sign-off run of record. The ECO stage is ``flow/scripts/eco_function.tcl`` with the netlist patch
``eco/netlist_patch.tcl``, run by ``make final-eco gds-eco abstract-eco`` at commit e5cf627.

Patch
-----

The 1.0 synthesis encoded the START handshake's state machine one-hot, and the patch works on those
registers: a START whose synchronized request has fallen in C_WAIT_SOLVER, C_LOAD or C_CHECK sends the
machine to C_IDLE, and the capture of the configuration needs the request. A first version took the
request for the capture straight from the synchronizer, which then drove nine loads, and sign-off's
fanout check failed on it (``u_snapshot/u_request_sync/q$_DFF_PN0_/Q 9 (at most 8)``). The capture now
takes the drop in C_WAIT_SOLVER instead, which adds one load to the synchronizer. Cells and nets of the
patch were first named alike, and the exported netlist would not read (``Cannot add cell `\eco_drop'
because a signal with the same name was already created``), so the nets have names of their own.

The stage report (``build/azc_top_eco/reports/eco_function.txt``)::

    before: worst setup 0.127 ns, TNS 0.000 ns, worst hold 0.098 ns
    antenna areas: .../azc_part_antenna.lef, 0 nets over the ratio before the patch
    patch: .../eco/netlist_patch.tcl, 17 cells added, 39 nets touched
    cells removed: 0
    cells resized: 0
    instances moved: 0
    fill cells: 199197 before, 199141 after
    nets routed again: 46, of which 10 outside the patch clknet_leaf_248_clk_registers {delay0\[8\]}
      engine_req net20997 u_snapshot/_097_ u_snapshot/_264_ {u_snapshot/cstate\[3\]}
      u_snapshot/u_period/_024_ {u_snapshot/u_pulse_len/copy1\[8\]} u_solver/u_mask/_0324_
    detailed route: 0 violations left
    after: worst setup 0.127 ns, TNS 0.000 ns, worst hold 0.098 ns

The 17 cells are seven 2-input ANDs, five 2-input muxes, two NOR2 with an inverted input, an OR2, an
OR3 and an inverter, all beside the handshake's registers in the south of the top column.
The worst path through the patch has 2.817 ns of setup slack and 0.274 ns of hold slack in the flow's
timing. The router took 10 neighbouring nets up again while it cleared the new wires, one of them a
leaf net of the clock tree. No instance of the tree moved, and sign-off's clock checks give the same
figures as release-1. The stage does not keep other nets' wires fixed, which the router has no
option for.

Equivalence
-----------

Synthesis of the 1.1 RTL was compared first, as ``files.synth``. It failed on 66 registers, 64 of them
in the solver, whose source did not change::

    fail registers: 66 of 6436 registers' next states differ from the synthesised netlist:
      u_snapshot.cstate[4], u_snapshot.engine_req, u_solver.scale_next_i[0], ...
    note: 31 registers of the final netlist have no partner: u_solver.scale_i[27], ...

A synthesis of the unchanged 1.0 RTL from another folder gave the registers of the 1.0 netlist again,
and one of the 1.1 RTL from a folder at the same depth gave the 66 differences, so they come from the
changed snapshot, most likely through the order in which Yosys meets equal registers. That cause was
not traced further. ``files.synth`` is therefore the 1.0 synthesis
with the same patch applied (``flow/scripts/eco_netlist.tcl``), and the proof that the patch is the
1.1 RTL is sign-off's ``rtl`` check, which compares the final netlist with the patched RTL register by
register. Both pass.

Bench
-----

The bench test of release 1.1 (``presetn_handshake``, in ``eco/bench.patch``) sweeps ``presetn`` over
every pclk cycle of a START, a STOP and a START that follows a STOP, with three minimum-length pulses in
each cycle up to the change of RUNNING and longer pulses beside them. Each start's first 576 outputs are
compared with the model of the programmed configuration, whose every field at its reset value changes
them. The sign-off bench takes twelve runs at most and already had twelve, so the test follows the
``resets_min`` run, from a new reset. On the 1.0 RTL that run fails, and the wrong output is the model's
for the whole reset configuration::

    FAIL bench: run/test=resets_min,seed=7,presetn_handshake: BENCH FAIL: 21 errors in test resets_min,
      after: MISMATCH [clk cycle 141719] take 0 index 0 line 0 n 0 expected 00083cffb952 got 000182ffda79

On the 1.1 RTL all 16 bench items pass (``signoff run signoff/azc_top_eco.toml --only design,bench``).
The test alone on 1.1 ran 154 trials in 4.5 s: 30 STARTs started and 29 were dropped, 29 STOPs stopped
the engine and 4 were lost with the engine running on, and of the STARTs after a STOP 23 started and
39 were dropped, with no trial failing. After ``resets_min`` in the sign-off bench it ran 152 trials,
none failing. It checks only the first tile, so a mix in BLOCK_STEP or
BLOCK_TILES, which act from the second tile on, shows only through SNAP_UPSET. The sign-off run below
used the bench before this test; the release run uses it.

Sign-off
--------

``signoff run signoff/azc_top_eco.toml --record`` gave SIGNOFF PASS with 31 checks (rebuilt, faults and
record not applicable). The frozen table held ports, pins, pin order, outline, clock tree and placement
to release-1, with 17 cells added and 49 nets routed again by sign-off's count.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1 (1.0)
     - eco-1 (1.1)
   * - setup slack, slow corner
     - +0.115 ns
     - +0.115 ns
   * - hold slack, fast corner
     - +0.058 ns
     - +0.058 ns
   * - IR drop VDD, VSS, VDD_SW
     - 0.682%, 0.700%, 0.129%
     - 0.682%, 0.700%, 0.129%
   * - power
     - 176.26 mW
     - 176.26 mW
   * - clock slew
     - 73.3 ps
     - 73.3 ps
   * - DRC, LVS, router
     - 0, pass, 0
     - 0, pass, 0
   * - antenna
     - pass, partition inputs not checked
     - pass, with the partition pins' antenna areas
   * - coverage, lines and branches
     - 99.4%, 98.0%
     - 99.4%, 98.0%
   * - mutants, all and control
     - 93.3%, 90.0%
     - 93.3%, 85.0% (the 1.1 RTL gives another draw)

The top's DRC, with the kit's extra rules, took 36 minutes of the 40 that the run took.

Project checks
--------------

``CHECKS=early`` ran beside the sign-off on the final netlists and layouts: scan shift through every
chain of both levels and of the partition alone, latency on the RTL and the netlists, the four-state
power test, utilization, the IR sources against the taps, and the kit's antenna deck, with their fault
runs. All passed except the deck on the partition's GDS, which the 1.0 partition fails with 14
markers on two inputs (see ``signoff/pending``)::

    FAIL antenna_deck: 14 markers on azc_part, listed in .../antenna_deck/azc_part/markers.txt
    PASS antenna_deck_top

The deck took 17 minutes on the top's GDS and found nothing there.
