Release 2.0 build
=================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit 8749e5d with an empty
``build/`` (a folder of its own), at that one commit from start to end. The make built both levels of
release 2.0 from their sources and ran both sign-offs as release runs, which compare their figures
with ``runs/signoff.csv`` as run build-2.0c recorded it. It took 164 minutes (14:53 to
17:37) on 15 cores, with 4 threads for the partition and 8 for the top. A CI run of a later commit and
the last checks of run build-2.0c shared the machine for its first hour.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - partition, sources to GDS, views and pin antenna areas, beside the top's synthesis and placement
     - 14:53
     - 15:22
   * - top, synthesis to placement
     - 14:53
     - 15:01
   * - partition sign-off, beside the top's back end
     - 15:22
     - 15:29
   * - top, scan stitching to GDS and views
     - 15:22
     - 16:09
   * - top sign-off
     - 16:09
     - 16:24
   * - project's simulations, netlist checks and antenna decks, beside the top's sign-off
     - 16:09
     - 17:18
   * - project's checks on the sign-off runs
     - 17:18
     - 17:37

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
     - +0.170
     - +0.057
     - 176.38

The make ended with exit status 0, and the project's checks passed, 19 on the netlists
and layouts and 18 on the sign-off runs. ``make handoff`` built release 2.0's hand-off folder
from this build once the sign-off runs had ended, 76 files, each database, layout, mode SDC and partition view the file that its
sign-off run hashed, and its MANIFEST states each Liberty view's corner scale.

The databases of both levels are those of run build-2.0c bit for bit (``final.odb`` of the partition
and ``11_eco.odb`` of the top compared), so every figure of that run's record holds for this build.
