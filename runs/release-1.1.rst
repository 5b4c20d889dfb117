Release 1.1 build
=================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit c77ef49 with an empty
``build/`` (a folder of its own). Before the top's sign-off began, the clone was brought to commit
52c0f5c, whose changes from c77ef49 are the bench patch of the new test, which the sign-off stage
copies anew, and the latency check's choice of RTL. No input of the flow changed. The make built both
levels of release 1.0 from their sources, applied the ECO, and ran both sign-offs as release runs, so
they are the ``signoff run --release`` of this build. It took 117 minutes (16:32 to 18:30) on 15 cores, with 4
threads for the partition and 8 for the top.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - partition, sources to GDS, views and pin antenna areas, beside the top's synthesis and placement
     - 16:32
     - 16:52
   * - partition sign-off, beside the top's back end
     - 16:52
     - 16:58
   * - top of release 1.0, scan stitching to fill
     - 16:52
     - 17:30
   * - ECO of release 1.1, GDS, views and patched netlist
     - 17:30
     - 17:38
   * - top sign-off
     - 17:38
     - 17:51
   * - project's simulations and antenna decks, beside the top's sign-off
     - 17:38
     - 18:17
   * - project's checks on the sign-off runs
     - 18:17
     - 18:30

The rebuilt top of release 1.0 is the database of run release-1, bit for bit (``final.odb``), and the
ECO's report equals that of run eco-1 line for line. The partition's database, Liberty views, netlist
and abstract are those of release-1, bit for bit, and its GDS differs only in the date stamps of its
library and structure records. The abstract with antenna areas differs from the 1.0 abstract by 155 added antenna lines.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - notes
   * - ``azc_part``
     - SIGNOFF PASS, 30 checks, ``--release``
     - every recorded figure within tolerance (19 items)
   * - ``azc_top-eco``
     - SIGNOFF PASS, 32 checks, ``--release``
     - setup +0.115 ns, hold +0.058 ns, IR VDD 0.682%, VSS 0.700%, VDD_SW 0.129%, power 176.26 mW,
       DRC 0, LVS pass, frozen to release-1 outside the patch, every recorded figure within tolerance
       (22 items)

The partition's pending row, the kit antenna deck's markers on its GDS, is a project row, and neither
release run counted it as open.

Project checks
--------------

``scripts/signoff/checks.sh`` ran in its two phases, 28 checks passing and one failing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 12 chains of both levels and the partition's 2 alone shift a 1010 and a random pattern with no
       mismatch
   * - latency
     - 13 cycles on the 1.1 RTL (the patched copy) and on the final netlists, against 15
   * - four-state power test
     - none of 100 output bits and 6,431 always-on registers became unknown in 304 cycles with VDD_SW
       unknown, 517 of 517 samples matched after power-up, and the netlist with one clamp removed fails
   * - utilization
     - 66.9%, within 51.0% to 68.9%
   * - IR sources against the taps
     - pass, and the fault run with one tap moved fails
   * - kit antenna deck
     - the top's GDS has no marker; the partition's GDS has 14 (fail, listed in ``signoff/pending``); the
       fault run with 1,000 um of Metal2 on a gate fails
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

The make ended with exit status 2 and listed the checks as its only misses::

    checks: 28 passed, 1 failed
    signoff: misses in
    project checks on the netlists and layouts, see build/scripts/checks.txt
    project checks on the sign-off runs, see build/scripts/checks.txt

The second line repeats the first miss: the later phase counts the results of both phases, and every
check of its own passed. ``make handoff`` then built the hand-off folder of release 1.1 from this
build, 76 files, each database, layout, mode SDC and partition view the file that its sign-off run
hashed.

What was not checked
--------------------

The partition's GDS was compared with release-1's record by record: the 259 records that differ are
all BGNLIB and BGNSTR records, whose only content is the date stamps, and every other record is equal.
The ECO's routing was compared with run eco-1 through the stage report, not wire by wire.
