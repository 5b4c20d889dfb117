Release 2.1 rebuild: the table handshake cleared at clk edges
=============================================================

Release 2.0 removed the asynchronous clear from the 42 registers that drive the table SRAM, but
``rst_n`` still reached their D inputs between clk edges. Run build-2.1 rebuilt the top with the mend
and signed off both levels with their figures recorded.

Cause
-----

In ``rtl/azc_table.sv`` of release 2.0 the registers that drive the SRAM took ``apb_start`` and
``engine_start``. Those were decoded from the handshake state ``cstate``, the request synchronizer
``request_sync`` and the snapshot's read port (``engine_req``, ``engine_read``, ``engine_addr``), all
of which ``rst_n`` clears asynchronously. A reset about 1.3 ns before the clk edge that loads a TABLE
write changed each register's D input through its own decode, at its own time, so the registers could
load the old and the new values in any mix, and the SRAM could write a word that was neither the old
nor the new one, or write another word. Zero-delay simulation, sign-off timing and the table-input check
of release 2.0 did not show it, since that check walked back only to the registers.

Mend
----

Commit 1fc6e02 clears the handshake's clk side (state, acknowledge, wait count and read pipeline) with
a synchronous reset, ``rst_n`` passed through a two-flop synchronizer (``u_reset_sync``), so it is
cleared at the third clk edge after ``rst_n`` falls. The request synchronizer has no reset, and the
state still waits for the request to be low after a reset. The engine's read and address are held for
one cycle in registers without reset before they reach the SRAM's registers, so an engine read takes
one cycle more. The clk-ready flag still falls with ``rst_n`` at once, and rises only when the
handshake's state has left its reset. The partitions' memories are refilled and solved again after a
reset, so no other memory needs the change. The bench, coverage and mutants passed unchanged (16 of 16 bench items, line and solver figures 2,048 and
2,008, survivors 28, 29, 93 and 94 as before).

``scripts/signoff/table_inputs.py`` now also walks back from the D pin of every register that drives
the SRAM, and fails on a source with an asynchronous clear or set, or on a port. On the top synthesized
from commit 6821497 (release 2.0) it failed::

    table_inputs: u_table_sram.u_macro, 15 input pins besides A_CLK
    table_inputs: 44 bits walked back to 42 registers
    table_inputs: 598 bits walked back from their D pins to 90 registers
      u_snapshot.cstate[5]$_DFF_PN0_ (sg13g2_dfrbpq_1, RESET_B not tied high) -> u_table.sram_address[0]$_DFFE_PP_/D, ...
      u_snapshot.engine_addr[0]$_DFFE_PN0P_ (sg13g2_dfrbpq_1, RESET_B not tied high) -> u_table.sram_address[0]$_DFFE_PP_/D
      ...
      u_table.cstate[3]$_DFF_PN0_ (sg13g2_dfrbpq_1, RESET_B not tied high) -> u_table.sram_address[0]$_DFFE_PP_/D, ... and 34 more
      u_table.u_request_sync.q$_DFF_PN0_ (sg13g2_dfrbpq_1, RESET_B not tied high) -> u_table.sram_address[0]$_DFFE_PP_/D, ... and 34 more
    FAIL table_inputs: 9 of the sources of the table SRAM's inputs, or of their registers' D inputs, can change them between clk edges

On the synthesized top of 1fc6e02 and on the final netlist of this build it passes::

    table_inputs: u_table_sram/u_macro, 15 input pins besides A_CLK
    table_inputs: 136 bits walked back to 42 registers
    table_inputs: 618 bits walked back from their D pins to 89 registers
    PASS table_inputs: every input of the table SRAM comes from 42 registers without an asynchronous clear or set, whose D inputs come from 89 such registers

``make check-table-inputs`` runs it in CI with a second netlist in ``tests/cases/netlists/``, an
enable register fed by a cleared register, on which it must fail. A review of the change is rows F3
and W1 of the design review, section Review of release 2.1.

Run build-2.1
-------------

``make signoff SIGNOFF_ARGS=--record`` ran on commit 1fc6e02 in 150 minutes. The partition's sources
and flow are unchanged, so its stages were not redone and its databases are those of run build-2.0c.
Its sign-off ran again and gave the same figures. The top was built from synthesis. Commit bc7ef7c,
which records the run, changes one comment in ``rtl/azc_table.sv``.

.. list-table::
   :header-rows: 1

   * - top
     - build-2.0c
     - build-2.1
   * - placed, setup after repair
     - -0.034 ns
     - -0.028 ns (-0.807 ns before)
   * - clock tree
     - 3.651 to 4.056 ns over both levels' registers, skew 0.405 ns
     - 3.673 to 4.031 ns, skew 0.358 ns
   * - global route, setup after repair
     - not recorded
     - -0.387 ns, TNS -12.794 ns
   * - ECO
     - hold +0.095 ns, 8 diodes, 14 violations left
     - hold +0.096 ns, 6 diodes, 0 violations left
   * - flow's final setup, slow corner
     - -0.582 ns, ``u_part3/scan_out[0]`` to ``scan_out[6]``
     - -0.244 ns, ``u_part2/scan_out[0]`` to ``scan_out[4]``, against the 0.3 ns port margin
   * - sign-off setup, slow corner
     - +0.170 ns
     - +0.270 ns
   * - sign-off hold, fast corner (func, shift)
     - +0.097 ns, +0.057 ns
     - +0.093 ns, +0.075 ns
   * - power at the workload, typical corner
     - 176.38 mW
     - 175.77 mW
   * - cells (logic, placed)
     - 45,998, 65,744
     - 45,993, 65,303
   * - sign-off verdict, recording
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks

The project's checks ran in both phases, 19 in the early phase and 18 in the late one, and every one
passed:

.. list-table::
   :header-rows: 1

   * - check
     - build-2.0c
     - build-2.1
   * - flat setup, slow corner, func
     - +0.170 ns
     - +0.270 ns
   * - flat hold, fast corner (func, shift)
     - +0.082 ns, +0.057 ns
     - +0.084 ns, +0.075 ns
   * - flat setup from ``out_ready``, slow corner
     - +0.458 ns
     - +0.929 ns
   * - flat setup of the other port groups, slow corner (channel inputs, ``in*_ready``, test)
     - +0.860, +1.387, +0.406 ns
     - +0.862, +1.189, +0.415 ns
   * - ``clk`` over both levels, slow corner: insertion, skew
     - 3.880 ns, 0.445 ns
     - 3.817 ns, 0.372 ns
   * - top port skew, slow corner (func, shift)
     - 0.086 ns, 0.292 ns
     - 0.086 ns, 0.169 ns
   * - IR drop at 1.25 times the workload power (VDD, VDD_SW, VSS)
     - 0.815%, 0.549%, 1.230%
     - 0.825%, 0.549%, 1.208%
   * - antenna deck and its strict copy, both levels
     - no marker
     - no marker
   * - top spares: farthest cell outside the blockages
     - 171.9 um
     - 174.5 um (bound 182 um)
   * - top diodes
     - 626 on 623 nets
     - 624 on 620 nets, 616 at the partition edges

The top's 299 signal pins equal those of a floorplan of commit 6821497 (release 2.0), built for the
comparison from that commit's sources on this build's partition views, in name, layer and rectangle
(113 on Metal2, 186 on Metal3).

Scan shift through all 12 chains (top clk chains of 2,028, 2,023 and 2,022 flops), the four-state
power test and latency (13 cycles) pass on the final netlists, and both levels' views match their own
timing at every corner.

Not checked
-----------

The ``out_ready`` margin moved from +0.458 ns to +0.929 ns between two builds of the same port stage,
and the cause was not analysed. A ``presetn`` that falls near the pclk edge at which the register file
accepts a TABLE write can load the held address and data partly. The request register is cleared by
the same reset, so no write follows unless the reset reaches the request register later than the
decoded access changes, by more than a register's clear-to-output delay plus the decode (about 0.8 ns,
estimated). That case was found by reading and was neither timed nor simulated.
