First back-end pass
===================

The partition went from placement to GDS and through the whole sign-off run
(``make signoff-part``, ``build/signoff/azc_part_full``) at commit c6f5534, with the RTL of d76af89. The
top reached its clock tree. Figures below are the flow's own reports per stage and sign-off's for the
final partition.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - notes
   * - 6_repair
     - +0.524
     - 0
     - +0.025
     - ideal clocks, 60.8% utilization
   * - 7_stitch
     - -0.143
     -
     - +0.036
     - two chains of 1,010 flops
   * - 8_cts
     - -0.099
     - -0.215
     - +0.036
     - tree from the east-edge clk pin
   * - 9_groute
     - -0.524
     - -17.1
     - +0.024
     - overflow 0, antennas repaired
   * - 10_route
     -
     -
     -
     - 0 routing violations
   * - 11_eco
     - -0.323
     - -3.48
     - 0.000
     - hold repair on extracted parasitics, 407 nets rerouted
   * - sign-off
     - -0.680
     - -15.5
     - -0.019
     - slow corner for setup, fast for hold

Sign-off gave 26 passing checks, among them drc (0 markers), lvs, routing, antenna, equiv, rtl, gatesim,
crossings, clocks, coverage and mutants. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency, skew, slew (slow)
     - 1.80 ns, 0.069 ns, 47 ps
   * - static IR drop at workload power
     - 0.243% (2.92 mV), limit 0.8%
   * - power at the top's workload
     - 25.3 mW
   * - cell area, placed cells
     - 284,932 um2, 18,831
   * - wire length, vias
     - 871 mm, 115,264

It failed on three checks, each listed in ``signoff/pending``:

* slack: setup -0.680 ns at the slow corner, 79 endpoints, all on the carry chain from the lane's last
  stage into ``u_psum/psum_data`` (about 40 gates in one cycle); hold -0.019 ns at the fast corner on one
  weight SRAM address bit.
* electrical: slew at the weight SRAMs' ``A_DIN`` pins up to 1.07 ns (limit 0.595), load on their
  ``A_DOUT`` pins up to 88 fF (limit 64). The read registers of the wrappers are not placed beside the
  macro pins.
* record: no row in ``runs/signoff.csv`` yet; a recording run followed.

The first sign-off run also failed structure (``test_mode`` unread, now allowed with its reason), antenna
(five nets at SRAM inputs, ratio up to 431 against 200) and port buffers (53 ports); the flow now inserts
antenna diodes and port buffers, and the second run passed all three. Extraction in the router's own
session had given a false hold miss of -0.49 ns, so ``extract.tcl`` now runs in a session of its own.

Top
---

The top was stitched (three clk chains of about 1,990 flops, one pclk chain of 414) and its clock tree
was built: a trunk of 15 buffers from the southwest clk pin east through the south margin and north on
the west side of the column, with a tap to each partition and to the solver's clock gate. The partitions'
mean arrivals lie between 3.955 and 4.025 ns. Insertion is 2.68 to 4.50 ns, inside 5.1 ns, but the skew
over every register is 1.82 ns against 0.7 ns, from the top's own register tree (2.67 to 4.33 ns) and
the gated solver branch.

After the tree, setup is -2.005 ns with 3,870 endpoints on ``scan_en``: the test ports get half the clock
period in the functional modes, which leaves about 3.6 ns to reach 6,400 scan-enable pins across the
column. A trial global route was still removing overflow at iteration 25 of 30 after 400 s, so no
detailed route was started and the top has no GDS and no sign-off run.

What was not run: the top's routing, GDS and sign-off; flat timing, the insertion and skew script and the
scan shift simulation on final layouts of both levels.
