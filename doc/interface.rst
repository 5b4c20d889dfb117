Morbihan-AZC interface
======================

This is what you see at the ports and registers of ``azc_top`` and of the partition ``azc_part``. The
algorithm and the formats are in *Morbihan-AZC specification*.

Top ports
---------

All clk-domain inputs are sampled and all clk-domain outputs launched on the rising edge of ``clk``;
APB and power control use ``pclk``. Every output is driven from a register or from a clamp behind a
register, and stays at a known level while the array is unpowered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 115 MHz, southwest corner
   * - ``rst_n``
     - in
     - 1
     - async
     - clk-domain reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - pclk-domain reset, active low
   * - ``inC_valid`` (C = 0 to 3)
     - in
     - 1
     - clk
     - channel C sample valid
   * - ``inC_data``
     - in
     - 32
     - clk
     - I in [31:16], Q in [15:0], signed
   * - ``inC_ready``
     - out
     - 1
     - clk
     - channel C accepts the sample in a cycle with valid and ready high
   * - ``out_valid``
     - out
     - 1
     - clk
     - output sample valid
   * - ``out_data``
     - out
     - 48
     - clk
     - I in [47:24], Q in [23:0], signed
   * - ``out_ready``
     - in
     - 1
     - clk
     - output accepted in a cycle with valid and ready high
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready`` in the access phase
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer failed, valid with ``apb_pready``
   * - ``pwr_iso_req``
     - in
     - 1
     - pclk
     - request to isolate the array, level
   * - ``pwr_iso_ack``
     - out
     - 1
     - pclk
     - the array is isolated and may be switched off
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: reset bypass, clamps forced open, clock gates enabled
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 12
     -
     - scan chain inputs: [7:0] partitions (2 each, u_part0 in [1:0]), [10:8] top clk, [11] top pclk
   * - ``scan_out``
     - out
     - 12
     -
     - scan chain outputs, same order; low while ``scan_en`` is low

Channel inputs
--------------

A channel accepts one sample per cycle while ``inC_ready`` is high. The order within a tile is pulse by
pulse, bins 0 to 7 of each pulse. ``inC_ready`` is low while the partition has no free tile bank, while
the clk domain or the partition is in reset, while the array is isolated, and from the cycle after a
power-down request is seen. A source may hold ``inC_valid`` high across any of these, and no sample is
taken twice or lost (review finding R2).

Output stream
-------------

``out_valid`` stays high with stable ``out_data`` until ``out_ready`` is high. Outputs come in line
order, 512 a line. ``out_ready`` may be low for any number of cycles. The sequencer then stops issuing
commands once the buffer and the commands in flight fill its 16 entries, and no sample is lost or
duplicated (review finding R1). When the port takes the last buffered word in the same cycle in which a
new word is written, the new word is on ``out_data`` in the next cycle, with ``out_valid`` staying high.
Release 1.x dropped ``out_valid`` for one cycle in that case. ``out_ready`` is sampled only by registers
beside the east-edge pins, and its setup time is given in the integration notes.

Registers
---------

Registers are 32 bits wide at word addresses. A register access completes with ``apb_pready`` high in
its first access cycle, except within four rising pclk edges after ``presetn`` rises, where it waits
until the pclk reset is released and completes at the latest at the fourth edge. Outside those four
edges, a read of any register but TABLE returns the values at the pclk edge that ends its setup phase.
Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - CTRL
     - W
     - [0] START, [1] STOP; write 1 to act, reads 0
   * - 0x004
     - STATUS
     - R
     - [0] RUNNING, [1] CLK_READY, [2] ISOLATED, [3] UPSET, [4] SNAP_UPSET, [5] GEOM_ERROR, [6] BUSY
   * - 0x008
     - SOLVER_CYCLES
     - R
     - [10:0] the most cycles the solver took for one line since the last START
   * - 0x00C
     - UPSET_COUNT
     - R/W1C
     - [15:0] cycles with a disagreement among the configuration copies (saturates), [16] UPSET;
       writing 1 to bit 16 clears both
   * - 0x010
     - PERIOD
     - RW, TMR
     - [3:0] stagger period P, 1, 2, 4 or 8 (reset 4)
   * - 0x014
     - LOADING
     - RW, TMR
     - [17:0] diagonal loading lambda, 13 fraction bits (reset 0x00800, 0.25)
   * - 0x018
     - DELAY0
     - RW, TMR
     - [15:0] echo delay of bin 0 of block 0, units (reset 0)
   * - 0x01C
     - BIN_STEP
     - RW, TMR
     - [15:0] echo delay step per range bin, units (reset 0)
   * - 0x020
     - BLOCK_STEP
     - RW, TMR
     - [15:0] echo delay step per range block, units (reset 0)
   * - 0x024
     - PULSE_LEN
     - RW, TMR
     - [15:0] transmit pulse length, units (reset 0, no gaps)
   * - 0x028
     - BLOCK_TILES
     - RW, TMR
     - [7:0] tiles per range block, 1 to 255 (reset 1)
   * - 0x02C
     - INJECT
     - W
     - [17:0] XORed into copy 2 of LOADING, for upset tests; reads 0
   * - 0x030
     - ID
     - R
     - [3:0] lanes per partition (L), [15:8] 0x01 (interface revision)
   * - 0x800 to 0xBFC
     - TABLE
     - RW
     - the 256 words of the table SRAM

STATUS fields:

* RUNNING is the clk domain's engine state, synchronized. It reads 1 during the first three pclk cycles
  after ``presetn`` until the true state has passed the synchronizer.
* CLK_READY is 1 when the clk domain is out of reset, synchronized.
* ISOLATED equals ``pwr_iso_ack``.
* UPSET is the sticky flag of the pclk configuration copies; SNAP_UPSET that of the clk-domain snapshot,
  cleared by START.
* GEOM_ERROR is set when START finds a table whose first P intervals do not add up to 64 P or lie outside
  16 to 128 units; the engine then does not run. START clears it.
* BUSY is 1 while a START or STOP handshake is in progress, and while a TABLE access waits for the clk
  domain. A TABLE access that arrives while the previous one is still returning its handshake to idle
  waits with ``apb_pready`` low, so back-to-back table writes need no polling.

Table SRAM
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0 to 7
     - interval I\ :sub:`g` of pulse g, [15:0] unsigned, units; words P to 7 unused
   * - 8 to 11
     - position D\ :sub:`c` of channel c, [15:0] signed, units
   * - 12 to 255
     - free for software

The engine reads words 0 to 11 once at START.

Errors
~~~~~~

``apb_pslverr`` is high, with ``apb_pready``, in the first access cycle for:

* an address outside the map, or ``apb_paddr[1:0]`` not zero;
* a write to STATUS, SOLVER_CYCLES or ID;
* a PERIOD write of a value other than 1, 2, 4 or 8, or a BLOCK_TILES write of 0, judged on the field
  alone with the bits above it ignored (PERIOD 0x11 is taken as 1, and BLOCK_TILES 0x100 is refused),
  after which the register keeps its value;
* a write to a configuration register while BUSY is 1;
* a CTRL write with START while CLK_READY is 0;
* a TABLE access while RUNNING is 1, CLK_READY is 0 or BUSY is 1.

A TABLE access that is accepted holds ``apb_pready`` low until the clk domain has done it, about 6 pclk
cycles. If ``rst_n`` is asserted meanwhile, the access completes with PSLVERR within 3 pclk cycles of the
reset reaching the pclk side (review finding R4), and a read returns zero. A TABLE write that gets
PSLVERR because of ``rst_n`` leaves its word with the old or the new value and changes no other word.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB and engine on the table SRAM
     - APB reaches the table only while the engine is stopped; the engine reads it only at START, which
       waits for a table handshake to finish (BUSY)
   * - configuration write while running
     - accepted; the engine keeps its snapshot until the next START
   * - configuration write during a START handshake
     - PSLVERR, the register keeps its value
   * - START while running
     - ignored without an error, also while a STOP finishes the tile in progress, so write START once
       RUNNING reads 0
   * - START right after STOP
     - waits until the solver has finished the line that the STOP discarded, so BUSY can stay high for up
       to one line time (2,048 clk cycles, about 900 pclk cycles)
   * - samples sent while the engine is stopped
     - kept in the tile banks; they belong to the take that the next START begins
   * - START and STOP in one write, or CTRL written while BUSY
     - the bits are collected and sent once the handshake is free; STOP wins over START
   * - STOP
     - the engine finishes the tile in progress and stops; RUNNING falls after the last output of that tile
       is issued
   * - ``rst_n`` alone
     - clk domain reset; engine stopped, array isolated, buffered outputs discarded with ``out_valid``
       low and ``out_data`` zero until the next output, pending table access answered with PSLVERR;
       configuration registers keep their values. A START or STOP not yet served is dropped. GEOM_ERROR
       and SNAP_UPSET read 0, and SOLVER_CYCLES reads 0 or its last value, until the next START.
   * - ``presetn`` alone
     - register file and handshakes reset; a running engine continues from its snapshot; a TABLE access is
       refused until RUNNING has been synchronized after the reset. A table write whose request was raised
       before the reset either completes or is dropped, so the word holds the old or the new value.
       A START is either served on a snapshot taken wholly before the reset or dropped, and a STOP is
       either served or lost (see Resets during a handshake).
   * - weight write against read
     - the solver writes only the idle table of each partition; the lanes read the other
   * - tile banks
     - the writer fills one bank while the reader reads the other; a bank is written again only after its
       release
   * - power request during traffic
     - inputs blocked at once. A running engine finishes every full tile, and the rest is discarded. A
       stopped engine's tiles are discarded, and a START in its handshake (BUSY 1) may take effect after
       the drain, so wait for BUSY 0 after START to keep the tiles. The acknowledge follows once the buffer
       has drained.

Resets during a handshake
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 a ``presetn`` pulse at any pclk cycle of a START handshake, the capture cycle
included, never lets the engine run on a configuration that was not wholly the one in force before the
reset. The clk side drops a START whose synchronized request falls before the engine has started,
because before its acknowledge the pclk side lowers a request only on a reset. The capture of the
configuration also needs the request. A capture that meets a falling configuration is always followed
by the request falling while the 12 table words are read, so that START is dropped.

.. list-table::
   :header-rows: 1

   * - ``presetn`` falls
     - outcome
   * - before the request has passed the clk synchronizer
     - the command is lost, and the engine keeps its state
   * - from then until the engine starts (about 160 ns with the solver idle, up to one line time while
       the solver finishes a discarded line)
     - the START is dropped, and the engine does not start
   * - after the engine has started
     - the engine runs on the snapshot, which was taken before the reset
   * - during a STOP handshake
     - the STOP is served or lost

After the reset, read STATUS once CLK_READY is 1. RUNNING then says whether the engine runs. The
configuration registers hold their reset values, so write them again before the next START. After a
dropped START, GEOM_ERROR, SNAP_UPSET and SOLVER_CYCLES can describe the dropped START in part, and
they are valid again after the next START. A STOP that was lost leaves RUNNING at 1 until the tile in
progress would have ended, so if RUNNING reads 1 after a reset that may have cut a STOP, write STOP
again. A second STOP to an engine that is stopping or stopped has no effect.

In release 1.0 a START whose request had reached the clk side was not withdrawn, and the engine could
start with the configuration as the reset left it, or with a mix of old and reset values. Firmware for
1.0 must assert ``presetn`` only while BUSY is 0, or assert ``rst_n`` with it.

``presetn`` also resets the synchronizer of ``pwr_iso_ack``, so the acknowledge is low during the
reset, even with the array isolated, and rises again at the latest at the fourth rising pclk edge after
``presetn`` rises: two edges release the pclk reset and two more pass the acknowledge.

Partition ports
---------------

``azc_part`` has the ports below. ``in_`` pins are on the west edge and all others on the east edge.
Every output is registered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and reset (asserted asynchronously, released synchronously by the top)
   * - ``in_valid``, ``in_data``, ``in_ready``
     - in, in, out
     - 1, 32, 1
     - channel samples, as at the top
   * - ``seq_valid``
     - in
     - 1
     - a sample command
   * - ``seq_bin``
     - in
     - 3
     - range bin of the command
   * - ``seq_tap``
     - in
     - 8
     - first tap pulse j, signed, -3 to 124
   * - ``seq_phase``
     - in
     - 5
     - phase f of the output
   * - ``seq_tbank``
     - in
     - 1
     - tile bank to read
   * - ``seq_wbank``
     - in
     - 1
     - weight table to read
   * - ``seq_fresh``
     - in
     - 1
     - negative taps read as zero (first tile of a range block)
   * - ``seq_last``
     - in
     - 1
     - last command of the tile; the bank is released after it
   * - ``wt_valid``
     - in
     - 1
     - weight write
   * - ``wt_bank``
     - in
     - 1
     - weight table to write
   * - ``wt_addr``
     - in
     - 7
     - {phase[4:0], tap[1:0]}
   * - ``wt_data``
     - in
     - 32
     - weight, I in [31:16], Q in [15:0]
   * - ``tile_full``
     - out
     - 2
     - bank b holds a full tile that is not yet released
   * - ``psum_valid``, ``psum_data``
     - out
     - 1, 48
     - partial sum, I in [47:24], Q in [23:0]
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains

Commands arrive at most one every 4/L cycles. The sequencer sends the commands of a line with consecutive
n, so the tap pulse j never decreases within a line. ``psum_valid`` follows each command by 11 cycles in
every partition (a command taken at clk edge k gives a partial sum taken at edge k+11). Weight words are
stored at {phase, tap[1]}, tap[0] selecting bits [31:0] (even) or [63:32] (odd). A weight table may be
written from the second edge after the last command that reads it until the edge before the first
command that reads it next.
