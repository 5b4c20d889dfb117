Release 1.0 build
=================

``make -j2 signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit 539e5f8 with an empty
``build/`` (a folder of its own), and the clone was brought to commit 4a9424b before its sign-off stage
began. The commits in between change no input of the flow: they set the top's IR sources to the
widened column's taps, add the check that holds them to the layout (``power_taps``) and empty
``signoff/pending``. Both levels were synthesized, placed, routed and finished from their sources, and
``-j2`` placed the top while the partition was routed. The partition came out identical to that of run
backend-5 (the same placed database, bit for bit) and its sign-off figures equal those recorded at
commit 5c1779f. The make took 193 minutes from the clone to the end of the project's checks (04:36 to 07:50), on 15
cores with 4 threads for the partition and 8 for the top.

Sign-off of this build
----------------------

The Makefile of 4a9424b ran both levels' sign-off side by side. The partition passed (SIGNOFF PASS, 29
checks). The top's run read no partition report, since the partition's run had emptied its folder, and
so counted the partitions at 0 mW and failed LVS and levels::

    total | pass | 73.02 mW on the run test=workload, mode func, corner typ_1p20V_25C
    inside/azc_part | error | nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    azc_part | fail | no run of its own has judged this GDS; see 'signoff help levels'

Its DRC was also stopped (``klayout exited with -9``) when a second sign-off run started beside it and
the machine ran out of memory. The Makefile runs the two levels one after the other again (commit
97c1e64). The top's figures were then recorded by a run of the checks that give them (bench, size,
placement, routing, power, slack, constrained, exceptions), and ``signoff run --release`` ran at both
levels on the same build:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - notes
   * - ``azc_part``
     - SIGNOFF PASS, 30 checks
     - setup +0.382 ns, hold +0.056 ns, IR VDD 0.231% and VSS 0.211%, DRC 0, LVS pass
   * - ``azc_top``
     - SIGNOFF PASS, 31 checks
     - setup +0.115 ns, hold +0.058 ns, IR VDD 0.682%, VSS 0.700%, VDD_SW 0.129%, power 176.26 mW, clock slew 73.3 ps, DRC 0, LVS pass

A first release run of the top compared its power against the 73.02 mW that the side-by-side run had
recorded (``fail power_mw: 176.26, recorded as 73.022``), and passed every other check. It was run again
once the correct figures were recorded.

Project checks
--------------

``scripts/signoff/checks.sh`` ran as the last step of the build, on the final netlists and
extractions:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, slow corner
     - setup +0.008 ns in func and func_off (from ``out_ready`` into the output buffer), +5.656 ns in
       shift; hold +0.212 ns (pass)
   * - flat timing, fast corner
     - setup +2.496 ns; hold +0.070 ns in func and func_off, +0.058 ns in shift (pass)
   * - clock tree over both levels, every mode
     - clk over 14,097 registers: 3.891 ns and 0.351 ns (slow), 2.469 ns and 0.224 ns (typical),
       1.714 ns and 0.181 ns (fast); pclk 0.852 ns and 0.132 ns at slow (pass)
   * - flat annotation fault
     - fails on a partition net left out of the parasitics (pass)
   * - partition utilization
     - 66.9% of the free core, within 51.0% to 68.9% (pass)
   * - scan shift
     - 12 chains of both levels and the partition's 2 alone, a 1010 and a random pattern (pass)
   * - latency
     - 13 cycles on the RTL and on the final netlists, limit 15; a limit of 12 fails (pass)
   * - four-state power test
     - 304 cycles with VDD_SW unknown, 100 output bits and 6,431 always-on registers watched, none
       became unknown; 517 of 517 samples after power-up matched; fails with one clamp removed (pass)
   * - IR sources on the layout's taps
     - 18 sources on the taps; fails on a tap moved by 10 um (pass)
   * - IR drop of both levels at 1.25 times the workload power
     - failed in the make (``FAIL ir_total: azc_top: VDD_SW drop of 0.0 %``), since the top's report
       of the side-by-side run counted the partitions at 0 mW; on the reports of the release runs:
       VDD 0.852%, VDD_SW 0.486%, VSS 1.230% (pass), and 2.198% and 2.969% on a partition report
       raised to 1.5% (fails as it must)

The netlists and extractions that the checks read are those of the release runs: the netlists are
the same files, and the extractions differ only in their date line.

Setup after placement
---------------------

The top reached -0.462 ns after the placement's repair, 0.032 ns short of the 5% bar, on the complex
unit's paths into its stage-2 k2 registers. The worst of them drives 76 fF from an ``xnor2_1`` in a
Booth row select (0.85 ns, 0.99 ns of slew) that the placement's repair left. The same sources,
placed on the partition's earlier placed views in run backend-5, reached +0.006 ns, so the figure
moves by about 0.5 ns with small changes of its inputs. The tree's repair took the top to -0.018 ns
and the layout met setup at sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - partition setup, hold (ns)
     - top setup, hold (ns)
     - notes
   * - placement and repair
     - +0.359, +0.031
     - -0.462, +0.031
     - top before repair -2.226 ns
   * - clock tree
     - -0.018, +0.032
     - -0.018, +0.030
     - top skew 0.387 ns over both levels in the flow's estimate
   * - global route
     - +0.001, +0.011
     - -0.733, +0.042
     - no overflow at either level
   * - detailed route
     -
     -
     - partition 0 violations, top 7
   * - ECO
     - +0.191, +0.065
     - +0.127, +0.098
     - top: no useful skew needed, 873 nets routed again, 2 violations in the router's own count
   * - sign-off
     - +0.382, +0.056
     - +0.115, +0.058
     - routing, DRC and LVS clean at both levels

Not run: a second clean build, so that the whole ``make signoff`` of commit 97c1e64 has not run in one
piece; and the strict antenna deck of the kit on the top's GDS.
