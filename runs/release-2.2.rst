Release 2.2: tap straps 5 um apart
==================================

Release 2.1's top broke the kit's rule TM2.bR at 4 places, where its two TopMetal2 tap straps of an
edge ran 4 um apart. Commit e80c62b moved the inner straps, and run release-2.2 built and signed off
both levels from a clean checkout of that commit.

Cause
-----

Each north and south edge of the top carries two 8 um tap straps on TopMetal2. In release 2.1 the outer
one lay 4 to 12 um from the die edge and the inner one 16 to 24 um, 4 um apart, over 1,630 um above the
stack (VSS beside VDD_SW) and 648 um above the column (VSS beside VDD). TM2.bR asks for 5 um beside a
line over 5 um wide that runs more than 50 um. The kit's deck derives the wide lines by sizing the
layer down and up by 2.5 um and measures the space from the layer to them with shielding, so a wide
line's own edge shields the wide line that it faces. It reports a wide line beside a narrower one and
passes two wide lines. The sign-off command's DRC of build-2.1 found 0 markers, and the kit deck's
TopMetal2 table (``run_drc.py --table=topmetal2``, recommended rules on) passed a rebuild of commit
02b3764 on this machine::

    topmetal2_deck: TM2.a 0
    topmetal2_deck: TM2.b 0
    topmetal2_deck: TM2.bR 0
    PASS topmetal2_deck: no marker on azc_top (3 rules, 78 s)

Mend
----

Commit e80c62b sets the inner strap of each edge 1 um further in, 17 to 25 um from the die edge, so
the straps are 5 um apart. The 18 supply taps keep their centres (8 and 20 um from the edge) and their
8 um size, so an inner tap overhangs its strap by 1 um towards the edge, and the TopMetal1 bridges from
the partitions end on the moved straps. ``power_taps.txt`` is unchanged, and so are the IR sources.

``scripts/signoff/wide_space.py`` (commit e61d5b1) measures from every edge of a metal layer to its wide
parts without shielding, for the kit's rules M1.e to M5.f and TM2.bR, with the figures from the kit's
rule table. On the rebuild of 02b3764 it fails::

    wide_space: TM2.bR 4 (space 5.0 um beside lines over 5.0 um, run over 50.0 um, 273 polygons, 2 s)
      TM2.bR at (836.42, 14.00)
      TM2.bR at (836.42, 2352.28)
      TM2.bR at (1992.26, 14.00)
      TM2.bR at (1992.26, 2352.28)
    FAIL wide_space: 4 markers on azc_top, listed in ...

It finds nothing on Metal1 to Metal5 of that layout. On a small layout with two 8 um lines 4 um apart,
an 8 um line 4 um from a 2 um line, the same 5 um apart, and two 0.5 um Metal2 lines 0.22 um apart, it
finds 2 TM2.bR markers and 1 M2.e marker (``make check-wide-space-fault``, in CI). Commit e80c62b had
run the kit deck's TopMetal2 table in ``checks.sh``, which this release run still ran; e61d5b1 replaces
it with the wide-space check.

Run release-2.2
---------------

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit e80c62b with an empty
``build/`` (a folder of its own), at that one commit from start to end. It took 158 minutes (10:06 to
12:44) on 15 cores, with 4 threads for the partition and 8 for the top. A rebuild of commit 02b3764 in
another checkout shared the machine for its first 60 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - partition, sources to GDS, views and pin antenna areas, beside the top's synthesis and placement
     - 10:06
     - 10:36
   * - top, synthesis to placement
     - 10:06
     - 10:13
   * - partition sign-off, beside the top's back end
     - 10:36
     - 10:45
   * - top, scan stitching to GDS and views
     - 10:37
     - 11:32
   * - top sign-off
     - 11:32
     - 11:49
   * - project's simulations, netlist checks and layout decks, beside the top's sign-off
     - 11:32
     - 12:27
   * - project's checks on the sign-off runs
     - 12:27
     - 12:44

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

The make ended with exit status 0, and the project's checks passed, 21 on the netlists and layouts
and 18 on the sign-off runs. The wide-space check of commit e61d5b1 then ran on this build and passed
on both levels, 11 rules each, in 3 minutes (top) and 40 seconds (partition). ``make handoff`` then
built release 2.2's hand-off folder from this build with the hand-off script of the commit that
records this run (which names release 2.2), 76 files.

Compared with release 2.1
-------------------------

Every stage report of the top, from synthesis to the final timing (placed -0.028 ns, globally routed
-0.387 ns, 3 router violations before the ECO and 0 after it, final -0.244 ns), equals that of the
rebuild of 02b3764. The final DEFs of the two builds differ only in the special nets, at the tap straps
and their vias to TopMetal1. The components and signal nets are the same, and the final SPEF is the
same but for its date line. The partition's ``final.odb`` is the same file in both builds. The pins
of the two DEFs are the same, and so are those of the LEF written from them, whose obstructions cover
the whole die on every layer.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (build-2.1)
     - release 2.2 (release-2.2)
   * - TM2.bR pairs, wide-space check
     - 4
     - 0
   * - top setup and hold at sign-off (ns)
     - +0.270, +0.075
     - +0.270, +0.075
   * - IR drop at the top, VDD, VSS, VDD_SW (%)
     - 0.660, 0.665, 0.129
     - 0.659, 0.661, 0.127
   * - both levels at 1.25 times the power, VDD, VDD_SW, VSS (%)
     - 0.825, 0.549, 1.208
     - 0.824, 0.546, 1.203
   * - power (mW)
     - 175.77
     - 175.77

Not run or not checked: the kit's extra rules at the top, which a release run over 10,000 cells leaves
out (run build-2.1 ran them on the same cells and wiring, 0 markers); a ``--record`` run, since every
recorded figure is unchanged.
