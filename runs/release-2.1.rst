Release 2.1 build
=================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit bc7ef7c with an empty
``build/`` (a folder of its own), at that one commit from start to end. The make built both levels of
release 2.1 from their sources and ran both sign-offs as release runs, which compare their figures
with ``runs/signoff.csv`` as run build-2.1 recorded it. It took 168 minutes (21:01 to 23:49) on 15
cores, with 4 threads for the partition and 8 for the top. A CI run of commit bc7ef7c and a floorplan
of commit 6821497 for the pin comparison shared the machine for its first 40 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - partition, sources to GDS, views and pin antenna areas, beside the top's synthesis and placement
     - 21:01
     - 21:37
   * - top, synthesis to placement
     - 21:01
     - 21:11
   * - partition sign-off, beside the top's back end
     - 21:37
     - 21:45
   * - top, scan stitching to GDS and views
     - 21:37
     - 22:30
   * - top sign-off
     - 22:30
     - 22:44
   * - project's simulations, netlist checks and antenna decks, beside the top's sign-off
     - 22:30
     - 23:32
   * - project's checks on the sign-off runs
     - 23:32
     - 23:49

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, slow (ns)
     - hold, fast (ns)
     - power (mW)
   * - ``azc_part``
     - SIGNOFF PASS, 30 checks, the record compared
     - +0.374
     - +0.069
     - 25.91
   * - ``azc_top``
     - SIGNOFF PASS, 31 checks, the record compared
     - +0.270
     - +0.075
     - 175.77

The make ended with exit status 0, and the project's checks passed, 19 on the netlists and layouts
and 18 on the sign-off runs. ``make handoff`` then built release 2.1's hand-off folder from this
build with the handoff script of the commit that records this run (which names the release 2.1), 76
files, each database, layout, mode SDC and partition view the file that its sign-off run hashed.

The databases of both levels are those of run build-2.1 bit for bit (``final.odb`` of the partition,
which is build-2.0c's, and ``11_eco.odb`` and ``final.odb`` of the top compared), so every figure of
that run's record holds for this build. The GDS files differ from build-2.1's in 2,028 bytes (top)
and 1,566 bytes (partition). The first difference of each is at byte 18, in the library's time of
writing, and the others were not examined.
