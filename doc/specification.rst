Morbihan-AZC specification
==========================

Morbihan-AZC is the azimuth combiner of a four-channel staggered-PRI SAR payload processor. It takes
range-compressed samples from four receive channels whose pulses are sent at a staggered, periodic
sequence of intervals, and rebuilds from them one azimuth stream on a uniform grid at four times the
mean pulse rate. It is built in IHP SG13G2 for a 115 MHz clock as two levels:

* ``azc_part``, one partition a channel, hardened once and placed four times (``u_part0`` to ``u_part3``,
  channel c in ``u_partc``). The partitions form the switched domain on VDD_SW.
* ``azc_top``, always on (VDD), with the weight solver, the table SRAM, the isolation clamps, the
  four-way sum, the output buffer, the power controller and the APB register file.

VSS is shared. The block holds 17 SRAMs: two tile banks and two weight tables in each partition, and the
table SRAM in the top. What you see at the ports and registers is given in the interface description
(*Morbihan-AZC interface*), and the review findings with their tests in *Morbihan-AZC design review*.

Grid and units
--------------

Every position is measured along azimuth in units of 1/16 of an output step. An output step is a quarter
of the mean pulse interval, so a mean pulse interval is 64 units and a tile of 128 pulses spans exactly
512 output steps.

The stagger period P is the number of pulses after which the interval sequence repeats. P is 1, 2, 4 or
8, so that a tile of 128 pulses holds a whole number of stagger periods. Every tile then starts at the
same point of the sequence and contains the same 512 grid points (see review case C3). The intervals
I\ :sub:`0` to I\ :sub:`P-1` are read from the table SRAM. Each lies between 16 and 128 units, and they
must add up to exactly 64 P. Pulse g of a period is sent at T\ :sub:`g` = I\ :sub:`0` + ... +
I\ :sub:`g-1`, and the times continue periodically, so that T\ :sub:`g+P` = T\ :sub:`g` + 64 P.

Channel c receives pulse p at position x(p, c) = T\ :sub:`p` + D\ :sub:`c`, where D\ :sub:`c` is the
channel position from the table SRAM (signed, magnitude below 256 units).

Output n of a range line (n = 0 to 511) lies at Y\ :sub:`n` = 16 n - (I\ :sub:`P-2` + I\ :sub:`P-1`),
where indices are taken modulo P. This puts output 0 at pulse -2 of the tile, so that the outputs fill
exactly the pulse slots -2 to 125. The slot s(n) of an output is the pulse p with
T\ :sub:`p` <= Y\ :sub:`n` < T\ :sub:`p+1`, and the output uses the four taps p = s-1, s, s+1 and s+2. Taps
-3 to -1 come from the previous tile of the same range block (the history), and all taps lie within
-3 to 127.

The phase of output n is f = n mod 4P (0 to 31). Outputs with the same phase have the same weights,
because the grid and the pulse sequence both repeat after 4P outputs. The slot of output n is
s(n) = s(f) + P (n div 4P). The first tap pulse sent to the partitions is j = s(n) - 1.

Data flow
---------

Samples arrive in each channel pulse by pulse, the eight range bins of pulse 0 first, then pulse 1, and
so on to pulse 127. One tile is 8 range bins by 128 pulses (1,024 samples). The tiles of one range block
arrive in azimuth order, and the range blocks of a take follow one another. BLOCK_TILES gives the number
of tiles in a range block. A take begins when the engine starts and after every power-up.

A range line is one range bin of one tile. The block produces 512 outputs a line, and the eight lines of
a tile in bin order 0 to 7. Lines are processed in order: tile 0 bins 0 to 7, tile 1 bins 0 to 7, and so
on.

Partition
~~~~~~~~~

The corner-turn writer stores sample (r, p) of a tile at word {r, p[6:1]} of the current tile bank, in
bits [31:0] for an even p and bits [63:32] for an odd p, using the bit mask. One read then returns two
consecutive pulses of one range bin. The writer fills T0, then T1, then T0 again. A bank is full when its
1,024th sample is written, and stays full until the sequencer releases it. ``in_ready`` is low while the
bank that the writer would fill next is still full, and while the partition is in reset.

The reader serves the sample commands that arrive on ``seq_``. For a command with range bin r and first
tap pulse j it supplies the four taps j to j+3 of bin r. Taps 0 to 127 come from the tile bank that the
command names. Taps -3 to -1 come from the history, which holds pulses 125 to 127 of each range bin of
the previous tile. They read as zero when the command is marked fresh (the first tile of a range block).
The history of bin r is replaced by pulses 125 to 127 of the current tile while line r is read. This is
safe because outputs are issued in order, so no later output of the line needs a negative tap.

The L lanes are complex multiply-accumulate units. Lane i takes the commands i, i+L, i+2L and so on, one
tap a cycle, and completes an output every four cycles, so the partition gives one output every 4/L
cycles and a range line of 512 outputs lasts 2,048/L cycles. Each lane reads its weights from the weight
table that the command names, two taps a word. With L = 2 the two lanes read the table on alternate
cycles, so one port serves both. L = 3 would need 1.5 reads a cycle, so elaboration stops for any L
other than 1 and 2.

L is set to 1. At the first synthesis the partition had 23,150 cells with L = 2 and 14,903 with
L = 1 (21,875 and 14,009 without the buffers that placement removes), against an estimate of 15,000.
A line then lasts 2,048 cycles, which meets the throughput bound of 2,048 cycles for L lines. The RTL
keeps L = 2 as a parameter value that elaborates and passes its unit test.

The partial sum of an output is the complex sum over the four taps of sample times weight:

* I = sum(dI wI - dQ wQ), Q = sum(dI wQ + dQ wI), computed exactly (35 bits, since Q reaches +2^33
  when every sample and weight is -32768).
* The sum is then rounded to 24 bits as (sum + 512) >>> 10 (arithmetic shift), and saturated to the
  signed 24-bit range.

The result is registered at the east edge as ``psum_data`` = {I[23:0], Q[23:0]} with ``psum_valid``.
Partial sums leave in command order, a fixed number of cycles after the command. Once the command
marked last of a tile has read its taps, the partition clears the tile's full flag on ``tile_full``.

Top
~~~

The sequencer drives the four partitions in lock step with the same commands. A tile starts only when
all four partitions report its bank full. A line starts only when the solver has written its weight
table and the previous line has issued its last command. Lines follow one another without a gap. Each
command is issued only while the output buffer occupancy plus the commands in flight is below 16, and
at most one command every 4/L cycles. ``out_ready`` reaches only the output buffer's port stage.

The four clamped partial sums are registered, added in two levels, saturated to the signed 24-bit range
and written to a 16-entry output buffer. The buffer offers its oldest entry, or the new sum when it is
empty, to a port stage of two registers, which drives ``out_valid`` and ``out_data`` = {I[23:0], Q[23:0]}.
The port register holds the word on the port. The skid register takes a word that is offered while the
port register waits for ``out_ready``, and the stage accepts a word only while the skid register is empty.
The stage's ready is therefore a register, and ``out_ready`` ends at the enables of the two registers, next
to the east-edge pins. A word leaves the buffer, and returns its credit to the sequencer, when it enters
the port stage, so the entries, the port register and the skid register hold at most 18 words and the
entries never overflow.

The stages from a tile read to the output port are listed below. The latency counts from the cycle in
which the read of a tile word is issued to the cycle in which the first output that uses that word is
on ``out_data`` with ``out_valid`` high, with ``out_ready`` high and the buffer empty. The limit is 15
cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - tile SRAM read and first weight read issued (partition reader)
   * - 1
     - tile word registered at the macro pins, second weight read issued
   * - 2
     - tap selected from the window or the history, lane operands and pre-adds registered
   * - 3
     - half products of tap 0
   * - 4
     - halves combined into the complex product
   * - 5
     - tap 0 and the rounding constant accumulated
   * - 6, 7
     - taps 1 and 2 accumulated
   * - 8
     - tap 3 accumulated, shifted, saturated, partial-sum register loaded
   * - 9
     - ``psum_data`` at the east edge
   * - 10
     - clamped partial sums registered in the top
   * - 11
     - first adder level
   * - 12
     - second adder level and saturation, written to the buffer or to the port register
   * - 13
     - ``out_data`` valid at the port

A tile word is read by the command that first needs it, never ahead, so the latency is 13 cycles for
every word. The lanes use a three-multiply complex product, I = wI (dI + dQ) - dQ (wI + wQ) and
Q = wI (dI + dQ) + dI (wQ - wI), with each 16 x 17 product split in two halves over two cycles.

Weight solver
-------------

Before each range line the solver computes the weights of all 4P phases for the four channels and
writes them into the idle weight table of every partition. It must finish within the line time of
2,048/L cycles, which is 2,048 cycles at L = 1.

System g (g = 0 to P-1) holds the phases whose slot s satisfies s mod P = g. Its taps are the pulses
g-1 to g+2 of the period, and a tap is masked when its pulse is blind (see the gap mask). With m the
number of unmasked taps, the system matrix is the 4x4 Hermitian matrix over the channels

    A[c][c'] = m K(D\ :sub:`c'` - D\ :sub:`c`) + lambda (c = c'),

where K is the kernel and lambda the diagonal loading (register LOADING). The loading keeps every pivot
positive, so no pivot search is needed.

For phase f of system g, the right-hand side of tap k (k = 0 to 3) is
r\ :sub:`k`\ [c] = K(Y\ :sub:`f` - x(s(f)-1+k, c)) for an unmasked tap and zero for a masked one. Solving
each tap alone would give each tap the whole signal, and where the samples of two taps overlap the
output would count them twice (review case C1). The taps are therefore coupled by normalizing the
sixteen weights of each phase to unit response to a constant input:

    w\ :sub:`k` = A\ :sup:`-1` r\ :sub:`k` / G,    G = sum over k and c of (A\ :sup:`-1` r\ :sub:`k`)[c] = u\ :sup:`H` s,

with u = A\ :sup:`-1` 1 and s = r\ :sub:`0` + r\ :sub:`1` + r\ :sub:`2` + r\ :sub:`3`. u is solved once
for each system, so G costs four complex multiply-accumulates a phase. When every tap is masked, or G is
zero, all weights of the phase are zero. Weight w\ :sub:`k`\ [c] is written to partition c at phase f and
tap k.

A depends on the system only through m, so the solver first factors the four matrices m = 1 to 4
(LDL\ :sup:`H` with a pipelined reciprocal of each pivot: normalize, 64-entry seed table, one Newton step)
and solves u for each. It then streams the phases. For each phase it forms s, G = u\ :sup:`H` s and
1/G, and for each tap column it solves L y = r, scales z = y d\ :sup:`-1` / G and solves
L\ :sup:`H` w = z. The datapath is one complex multiply-accumulate unit in three-multiply form, one
serial multiplier for the scale factors and the gain, one reciprocal and one kernel lookup port, driven
by a single cycle counter that acts as the microprogram. The gain of a phase is computed two phases
ahead, so the columns stream without waiting for a reciprocal.

.. list-table::
   :header-rows: 1

   * - work
     - cycles
   * - four factor sets and their u
     - 128
   * - each tap column of each phase, 14 cycles
     - 14 x 16P
   * - start, pipeline fill and drain
     - 88
   * - total at P = 1, 2, 4, 8
     - 440, 664, 1,112, 2,008

At P = 8 the solver takes 2,008 of the 2,048 cycles of a line at L = 1. A line needs 6,144 real
products at P = 8, so four multipliers are the fewest that fit in the line time. The solver has about
31,600 cells, against the plan's 13,500 (see ``runs/first-synthesis.rst``).

The status register SOLVER_CYCLES holds the most cycles that one line has taken since the engine started.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

The bit-accurate definition of every solver step, including rounding, saturation and the reciprocal, is
the reference model (``model/solver.py``). The formats are:

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input samples, I and Q
     - signed 16-bit integer
   * - kernel table entries, I and Q
     - signed 16-bit, 14 fraction bits
   * - solver values (A, L, d, u, y, z, w before output), I and Q
     - signed 18-bit, 13 fraction bits, saturated
   * - reciprocal mantissa
     - unsigned 17-bit, 16 fraction bits
   * - weights in the tables, I and Q
     - signed 16-bit, 14 fraction bits, rounded and saturated from the solver format
   * - LOADING
     - unsigned 18-bit, 13 fraction bits
   * - partial sums and output, I and Q
     - signed 24-bit, 4 fraction bits relative to the input samples

Kernel
~~~~~~

The kernel K(delta) is a fixed table in logic, indexed by the position difference delta in quarter
output steps (round(delta / 4), 4 units each). It holds 128 complex entries for 0 <= delta < 512 units.
K(-delta) is the conjugate of K(delta), and K(delta) is zero from 512 units on. The entries are a
Kaiser-windowed sinc with its first zeros at one mean pulse interval, rotated by a Doppler centroid of
1/8 of the mean pulse rate, and K(0) = 1. The model generates the table and the RTL package that holds
it.

Gap mask
~~~~~~~~

A pulse slot is blind when a transmission overlaps its echo. With the echo delay tau of the line and the
transmit pulse length tp, both in units, pulse g (0 to P-1) is blind when, for some k in 0 to P-1, the
value e = (T\ :sub:`g` + tau - T\ :sub:`k`) mod 64P satisfies e < tp or e > 64P - tp. Because 64P is a
power of two, the modulo keeps the low bits. The echo delay of bin r of a tile in range block b is

    tau = (DELAY0 + b BLOCK_STEP + r BIN_STEP) mod 2^16.

The block index b starts at 0 with each take and advances every BLOCK_TILES tiles.

Range blocks and history
~~~~~~~~~~~~~~~~~~~~~~~~

The first tile of every range block has no history: its commands are marked fresh, so taps -3 to -1
read as zero (review case C2). Later tiles of the block use pulses 125 to 127 of the previous tile.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 8.695 ns (115 MHz)
     - partitions, sequencer, solver, sum, output buffer, power controller
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to clk
     - APB register file
   * - both, scan shift
     - 40 ns
     - every scan chain

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is asserted asynchronously and
released through a two-stage synchronizer of its own clock. With ``test_mode`` high the reset wrappers
pass the ports straight through, so that scan shift never pulses an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 8 clk cycles and 3 pclk cycles
     - sequencer, solver, sum, buffer, power controller (which enters the isolated state), and through it
       the partitions. The clk-ready flag seen by the pclk domain falls within 3 pclk cycles, so a table
       access in progress is answered and later ones get PSLVERR.
   * - ``presetn``
     - 4 pclk cycles
     - register file, APB handshakes, upset counter. A running engine continues from its snapshot.

The table SRAM keeps its contents through both resets. The clk side of its handshake is cleared by
``rst_n`` passed through a two-stage synchronizer of its own, at the third clk edge after ``rst_n``
falls (the fourth if it falls just before the first). The engine's read requests pass a register
without reset before they reach the SRAM. The registers that drive the SRAM therefore take their
inputs only from registers that ``rst_n`` does not change between clk edges. A TABLE write decoded
before the handshake's reset is loaded whole into those registers and written at the next edge, up to
the fifth edge after ``rst_n`` falls, and one decoded later is not written. The clk-ready flag falls
with ``rst_n`` at once and rises only after the handshake's reset has ended.

The reset lengths are set by the slowest path that each must clear: ``rst_n`` must reach the pclk side
through a two-stage synchronizer (3 pclk cycles, 60 ns, about 7 clk cycles), and ``presetn`` must clear
a table handshake whose acknowledge is in a clk-domain synchronizer (4 pclk cycles covers the clk
side's two stages with margin).

A ``presetn`` pulse during a START handshake never starts the engine on a configuration that was not
wholly the one in force before the reset (release 1.1). The clk side of the handshake drops a START whose
synchronized request falls before the engine has started, since the pclk side lowers a request before
its acknowledge only on a reset, and it captures the configuration only while the request is high. What
software sees is given in *Morbihan-AZC interface*, section Resets during a handshake.

Power sequence
--------------

The power controller runs on clk and has the states ON, DRAIN, ISOLATED and WAKE. It resets to ISOLATED,
with the clamps closed, the partitions held in reset and its request synchronizer set to 1 (review case
C5). ``pwr_iso_ack`` is high in ISOLATED.

1. In ON, a synchronized high ``pwr_iso_req`` moves it to DRAIN. The channel inputs are blocked at once
   (``inC_ready`` low, no ``in_valid`` into the partitions).
2. In DRAIN a running engine finishes every tile that is full in all four partitions and then discards
   the rest, including a tile that is full in only some channels. A stopped engine's tiles are discarded,
   and a START in its handshake (BUSY 1) may take effect after the drain, so wait for BUSY 0 after START
   to keep the tiles. The controller waits until no line is active, no command is in flight and the
   output buffer and its port stage are empty (review case C4).
3. It then closes the clamps, holds the partitions in reset, resets the sequencer, the solver's line
   state and the credits, and enters ISOLATED. ``pwr_iso_ack`` rises through a pclk synchronizer, after
   which the supply may be switched off.
4. When the request falls, WAKE holds the partition reset for 16 more cycles, then opens the clamps and
   returns to ON, and the acknowledge falls. A running engine starts a new take: the first line waits for
   a newly solved table and a full tile.

When the controller leaves reset with the request high it stays in ISOLATED without draining. If
``out_ready`` stays low in DRAIN, the acknowledge waits for the buffer to empty. A request that falls
during DRAIN (as seen after its 2 to 3 cycle synchronizer) returns the controller to ON: the inputs open
again and the take goes on with no sample lost, and the acknowledge stays low. A request that rises
again during WAKE returns it to ISOLATED, and the acknowledge stays high.

Configuration and upsets
------------------------

The configuration registers are triplicated. Each cycle the three copies are voted bit by bit and all
copies reload the vote, so a single upset is corrected in one cycle. Every cycle with a disagreement
sets the sticky UPSET flag and increments the upset counter. START copies the voted configuration into
a triplicated snapshot in the clk domain over a request and acknowledge crossing, and the snapshot is
voted and scrubbed in the same way. Synthesis keeps every copy (``keep`` attributes).

Floorplan and clocking
----------------------

The partition is 1,610 um wide. Its north row holds T0 and T1 (784.48 x 191.34 um each) with their pins
facing south, and the south row holds W0 and W1 (784.48 x 64.36 um) mirrored to face north. The height
follows from the synthesized cell area at 52% utilization (standard-cell area over core area less macro
area): (234,128 um2 / 0.52 + 401,183 um2) / 1,600.4 um gives a core of 532.0 um, rounded up to 141 rows
(532.98 um), so the die is 1,610 x 548.10 um. The outline is then held at 141 rows, so that a small RTL
change does not move the top's floorplan, and the floorplan stage fails if the cells ever need more.
The logic band between the SRAM rows is 257.3 um high, with
the writer and reader at the west end, the lane in the middle and the partial sum at the east end. The
``in_`` pins are on the west edge and all others on the east edge.

The top stacks the four partitions on the west, ``u_part0`` at the south, with channels of 26.46 um (25 um
rounded up to whole rows, under the 30 um limit), and holds its own logic in a column on the east. The
column is 687.84 um wide rather than the planned 460 um, because the top's 710,000 um2 of cells need that
width at 45% utilization after synthesis, which leaves room for the scan flops, ties, buffers and clock
tree that come later. With a west margin of 39.84 um, a south margin of 60.48 um for the clock trunk
and a north margin of 34.02 um, the die is 2,337.68 x 2,366.28 um (2,323.76 um wide at the freeze,
before the solver's multipliers were recoded). The clk pin is at the southwest corner,
and the trunk runs east in the south margin and north along the west side of the column, with a tap to
each partition's east-edge clock pin. The grid structure and the taps are given with the floorplan
scripts in the flow (*Floorplan and flow*).

RTL freeze
----------

The RTL is frozen at commit bd80a40. A later change needs a reason from a report, a review or a failing
test. At the freeze the partition has 15,062 standard cells after synthesis (216,884 um2), a core of
1,600.32 x 532.98 um and a die of 1,610 x 548.10 um. The top has 44,444 standard cells of its own after
synthesis (694,944 um2), a core of 2,323.68 x 2,305.80 um and a die of 2,323.76 x 2,366.28 um.

Two changes were made after the freeze, each for a setup miss of the top's sign-off in run backend-4
(``runs/backend-4/azc_top_worst_setup.txt``). The solver's operation for the complex unit is decoded from
the next cycle's line state into a register, so that its operand selects come from flip-flops: the
worst path spent 1.9 ns decoding the tick counter before the operand muxes. An assertion compares the
register with the decode of the current state in every cycle. The complex unit's three multipliers use
radix-4 Booth recoding, with the sum that forms each multiplier's factor on a prefix adder: the radix-8
triple of the operand was a ripple chain of 2.2 ns on the paths into the stage-2 products. Neither
change moves the schedule, which still takes 2,008 cycles a line at P = 8, and the reference model is
unchanged.

Release 1.1 changed one behaviour of the released layout. The START handshake drops a START whose
request falls before the engine has started (section Resets), where 1.0 could start the engine on the
configuration that ``presetn`` left, or on a mix of old and reset values. Releases 1.1 and 1.2 carried
the change as a patch and a netlist ECO on the routed top of 1.0. From release 2.0 it is part of the
sources in ``rtl/``, and both levels are built from them.

Release 2.0 adds the output buffer's port stage (section Top). In the flat timing of release 1.2,
``out_ready`` reached the output register of the buffer with +0.008 ns of setup slack at the slow corner,
through the buffer's load logic and some 1.8 ns of wire buffers, since the output register had been placed
with the buffer's entries, up to 1,000 um from the pins. The port stage ends ``out_ready`` at two
registers that are placed beside the pins, and its ready towards the buffer is a register. The latency
stays 13 cycles.

Release 2.1 clears the clk side of the table handshake at clk edges (section Clocks and resets). In 2.0
``rst_n`` reached the D inputs of the registers that drive the table SRAM between edges, so a reset
just before the edge that loads a TABLE write could write a mix of two words (*Morbihan-AZC design
review*, row F3). Engine reads of the table take one cycle more, and nothing else changes.

The planned size is corrected to these counts. A partition has about 15,000 cells and the top about
45,000 of its own, so the block has about 105,000 cells in all (four partitions and the top's 44,444 at
synthesis), where the requirements estimate 75,000. The difference is the weight solver, which alone has
about 30,000 cells: its four multipliers, the factor store and the kernel table, with L = 1. The
specification's size bar for the top is 90,000 cells, twice the estimate of 45,000. The design is
neither padded nor cut to meet an estimate.

