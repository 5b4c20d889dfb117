Morbihan-AZC design review
==========================

The plan was reviewed against the customer's requirements before the RTL was written, and a second time
by reading the plan alone. Each finding below gives its failing case, its severity, the fix or the reason
for none, and the test or run that covers it. Bench runs are named by their ``+test`` argument, model
tests by their function in ``tests/test_model.py`` or ``tests/test_solver.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - ``out_ready`` low for 50 cycles in mid-line overflows a buffer that was checked only at line
       start.
     - serious
     - Per-sample credits: a command is issued only while buffer occupancy plus commands in flight is
       below 16. The partitions accept gaps between commands.
     - bench ``stalls``
   * - R2
     - A partition leaves reset while ``inC_ready`` is still clamped, takes a held sample, then takes it
       again when the clamp opens.
     - serious
     - Each partition's ``in_valid`` is ANDed with the clamp enable, so a partition sees a transfer only
       when the port does.
     - bench ``power``
   * - R3
     - A power-down request at the end of a take is acknowledged with tiles unread, and the sequencer keeps
       its line state.
     - serious
     - The acknowledge waits until the full tiles are output and the buffer is empty. The sequencer,
       solver line state and credits are reset with the partitions.
     - bench ``power``
   * - R4
     - An APB table read during a clk-domain reset waits for a handshake that never completes.
     - serious
     - A clk-ready flag cleared by the clk-domain reset is synchronized into pclk, and table accesses get
       PSLVERR while it is low.
     - bench ``resets``, ``resets_min``
   * - R5
     - A scan pattern pulses the partition reset and the reset synchronizers during shift.
     - serious
     - In test mode the reset wrappers pass the reset ports straight through.
     - scan shift simulation (planned with scan stitching)
   * - R6
     - With zero taps outside the tile, 12 outputs of every line miss taps.
     - serious
     - The reader keeps pulses 125 to 127 of each bin, and the output window starts two pulse intervals
       back.
     - bench ``tiles``, model ``test_history_matches_continuous_record``
   * - R7
     - An uneven stagger puts three phases in one slot and five in the other, but systems had four
       phases each.
     - minor
     - Each system takes the phases of its slot, with four right-hand sides per phase.
     - bench ``uneven``, model ``test_uneven_stagger_slots``
   * - R8
     - The partition estimate of 10,000 cells left out that the kit has no full adder.
     - serious
     - Estimates raised to 16,500 cells in the partition and 17,500 in the top. The floorplan is sized from
       the first synthesis count.
     - first synthesis cell count, recorded in ``runs/``
   * - R9
     - Port budgets read against the clock source would cap insertion at 3.2 ns.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers.
     - sign-off timing checks and the insertion and skew script
   * - R10
     - Vertical Metal5 straps run parallel to the SRAMs' Metal4 supply pins and miss them.
     - minor
     - Metal5 is horizontal over the SRAMs, the partition supply pins are vertical TopMetal1 straps, and
       the top carries VDD_SW and VSS on TopMetal2.
     - sign-off grid and IR checks at both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - Solving each tap alone gives each tap the whole signal. With channels at 0 to 3 output steps and an
       interval of 3 steps, two taps both see the output position and the output is doubled.
     - serious
     - The sixteen weights of each phase are normalized to unit response to a constant input, using
       u = A\ :sup:`-1` 1 once per system and four extra multiply-accumulates per phase. The budget was
       redone (864 cycles a line).
     - model ``test_c1_unit_response``, solver unit bench, bench ``uneven``
   * - C2
     - The history of the last range block is used for the first tile of the next block.
     - serious
     - BLOCK_TILES gives the tiles of a range block. The first tile of each block is sent with
       ``seq_fresh``, so its negative taps read as zero, and the block index advances the echo delay for
       the gap mask.
     - bench ``tiles``, model ``test_c2_block_start_has_no_history``
   * - C3
     - With P = 3 a tile does not hold a whole number of stagger periods, so the grid drifts from tile to
       tile and an output needs a fourth history pulse.
     - serious
     - P is limited to 1, 2, 4 and 8, so every tile holds whole periods and the same 512 grid points.
       Other values of PERIOD are refused with PSLVERR.
     - model ``test_c3_grid_is_continuous``, bench ``registers``
   * - C4
     - The power-down condition drops the last outputs of a line, or never becomes true when one channel
       is a sample short of a full tile.
     - serious
     - On request the inputs are blocked, full tiles are finished and partial ones discarded, and the
       clamps close only with no line active, no command in flight and the buffer empty.
     - bench ``power``, ``power_partial``
   * - C5
     - A clk-domain reset while the array is off starts the power controller unclamped.
     - serious
     - The controller resets to ISOLATED with its request synchronizer preset to 1, and leaves only on a
       synchronized low request.
     - bench ``resets``
   * - C6
     - The effect of ``presetn`` alone on a running engine is not defined, and a table access could meet
       the engine on the table SRAM.
     - serious
     - ``presetn`` alone leaves the engine running from its snapshot. Table access is gated by the
       synchronized running state, which reads as running until it has passed the synchronizer after the
       reset.
     - bench ``resets``

Review of release 1.1
---------------------

The change of release 1.1, which drops a START whose request falls before the engine starts, was
reviewed before its RTL was written by one reviewer who had the specification, the interface and the
change. The reviewer swept ``presetn`` over a START write in steps of 0.25 to 0.5 ns, on the register
file, handshake and table RTL with the solver and sequencer replaced by stubs. At its minimum length
the reset started the 1.0 RTL on reset values at 49 of 841 offsets, and the changed RTL at none, with 443
starts and 398 drops. Shorter resets and a new START at once after the reset gave no fault either.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A ``presetn`` about 28 ns after the START write lowers the configuration and the request together.
       The capture one clk edge later still sees the request high and takes PERIOD 4, and 1.0 starts the
       engine on it. The 1.1 change drops the START while the table words are read, since the request
       falls at most two edges after such a capture and the reads last at least 15 cycles. The existing
       bench test of resets during START accepted either outcome and never checked the configuration
       that ran.
     - not a fault of the change
     - None. A new bench test sweeps the reset over the handshake and checks the output of every start
       against the model.
     - bench ``presetn_handshake``, which runs after ``resets_min``
   * - E2
     - After a dropped START, GEOM_ERROR, SNAP_UPSET and SOLVER_CYCLES depend on the cycle of the drop,
       so STATUS can look like a refused table with RUNNING at 0.
     - minor
     - The interface says that only RUNNING, read once CLK_READY is 1, gives the outcome, and that the
       other fields are valid again after the next START, which software writes anyway after writing the
       configuration again. No RTL change.
     - bench ``presetn_handshake``: RUNNING decides each trial, and a dropped START is followed by a new
       one. The case where a refused table is fixed before the START is not run.
   * - E3
     - A STOP cut by ``presetn`` and a STOP being served both leave RUNNING at 1 for up to a tile, so
       software cannot tell them apart.
     - minor
     - The interface tells software to write STOP again when RUNNING reads 1 after such a reset. A second
       STOP has no effect on an engine that is stopping or stopped.
     - bench ``presetn_handshake``: a STOP sweep that accepts either outcome and checks the output of an
       engine that keeps running. The second STOP is not written.
   * - E4
     - With the array isolated, ``presetn`` resets the acknowledge synchronizer and ``pwr_iso_ack`` falls
       for the reset and two pclk cycles. This is 1.0 behaviour that the integration notes did not give.
     - minor
     - Documented in the interface and the integration notes. The reset value stays 0, since 1 could let
       a supply be switched off under a running array.
     - bench ``power_presetn``, which runs after ``power_partial``: three ``presetn`` pulses with the
       array isolated, the acknowledge checked at every pclk edge. It showed that the acknowledge stays low
       up to the fourth rising edge after ``presetn``, not two cycles as first written, and the documents
       now give the four edges.

Review of release 2.0
---------------------

Release 2.0 builds both levels from the sources and changes two things in the RTL, each for the reason in
the table. The changed design was then given to a reviewer who had no part in it, with the requirements,
the specification and the diff. The reviewer traced the port stage against the old buffer, ran a random
simulation of the buffer inside the sequencer's credit loop (1.6 million cycles at four stall rates) and a
bounded proof of order, loss and stability to depth 22, checked the flow constraints by reading them back
from a placed database, and ran the antenna loop's parser and its locking on a routed copy. The flow
itself was not run in that review. Its findings are rows V1 and V2.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - Release 1.1's change (row E1) exists only as a patch and a netlist ECO on the routed top of 1.0,
       so a full build from ``rtl/`` gives 1.0's behaviour.
     - serious for a new tapeout
     - The change is part of ``rtl/azc_snapshot.sv`` and the bench test is part of ``tb/``. The build
       patches nothing.
     - bench ``presetn_handshake``, sign-off ``rtl`` and ``equiv`` on the 2.0 layout
   * - F2
     - In the flat timing of run release-1.2, ``out_ready`` reached the output register with +0.008 ns
       of setup slack at the slow corner: an input buffer and three wire buffers from the pin, seven logic
       levels and three more wire buffers, 3.27 ns after the 4.35 ns budget. The output register was
       placed with the buffer's entries, up to 1,000 um from the pins.
     - serious
     - A port stage of a port register and a skid register drives the port. Its ready towards the buffer
       is a register, so ``out_ready`` ends at the stage, which the placement moves beside the pins. The
       stage removes the one-cycle gap that 1.x left when a word was written as the last one was taken.
     - bench ``stalls`` and ``workload``, latency 13 cycles, the flat timing's port groups at +0.25 ns
   * - V1
     - The specification's section RTL freeze still said that release 1.1's change is a patch that the
       build applies to a copy of ``rtl/``.
     - minor
     - The section gives the 2.0 sources and the reason for the port stage.
     - none, a document
   * - V2
     - In the port stage, ``empty`` was ``!out_valid && !skid_valid``. A full skid register always means
       a held port word, so the second term never decides. The reviewer proved ``empty == !out_valid`` by
       k-induction with free inputs.
     - minor
     - ``empty`` is ``!out_valid``.
     - the reviewer's proof, and the bench ``power`` runs, which wait for the buffer to drain
   * - V3
     - A mutant of the second draw (``--seed 2``) that removes the reset of the port register's data
       survived: no test looked at ``out_data`` between a clk reset and the next output.
     - minor
     - The interface now states ``out_data`` as zero from a clk reset until the next output.
     - bench check of ``out_data`` after every ``rst_n``


Review of release 2.1
---------------------

Release 2.1 changes the clk side of the table SRAM's handshake, for the reason in row F3. The change was
given to a reviewer who had no part in it, with the requirements, the specification, the interface and
the diff. The reviewer simulated the register file, the snapshot, the table access, both reset
synchronizers and a model of the SRAM that logs every access (Icarus, zero delay), with ``rst_n`` at its
minimum length and at 150 ns, ``presetn`` at its minimum length and both together, their start swept in
steps of 0.13 ns and 0.17 ns across TABLE writes and reads, back-to-back writes and START, about 19,000
runs at two clock phases. Every run checked that no other word changed, that the word written was old or
new, that no access hung and that the next START loaded the table exactly. None failed. A check in the
same bench that the D inputs of the SRAM's 42 input registers change only at clk edges found 341 changes
between edges on the RTL of release 2.0 and none on 2.1. Metastability and the reset tree's skew were
judged by reading, not simulated. The flow was not run in that review. Its finding is row W1.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F3
     - ``rst_n`` falls about 1.3 ns before the clk edge that loads a TABLE write into the SRAM's input
       registers. The handshake state, its request synchronizer and the engine's read port, all cleared
       asynchronously, change the decode that feeds those registers between edges, so each register
       takes the old or the new value on its own and the SRAM can write a mix of two words, or another
       word.
     - serious
     - The handshake's clk side is cleared at clk edges through a synchronizer of ``rst_n``, its request
       synchronizer has no reset, and the engine's read is held a cycle in registers without reset.
     - ``scripts/signoff/table_inputs.py``, which walks back from the D input of every register that
       drives the SRAM and fails on a source with an asynchronous clear (9 sources on release 2.0's
       synthesized top, none on 2.1's), in CI and on the final netlist
   * - W1
     - The specification said that the handshake is cleared one or two cycles after ``rst_n`` falls. It
       is cleared at the third edge, or the fourth, and a write decoded before then reaches the SRAM up
       to the fifth edge.
     - minor
     - The specification's section Clocks and resets and the RTL comment give the edges.
     - none, a document
