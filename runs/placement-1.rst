Placement of both levels
========================

Both levels ran through ``make place-part place-top`` at commit d76af89: ORFS synthesis, then the
project's floorplan, scan flop swap, power grid, placement and repair stages, with scan flops, the
solver's clock gate, 5% derates and 0.25 ns of setup uncertainty in. Timing is at the slow corner in
func with ideal clocks, as the flow reports it in ``build/<level>/reports/timing.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS
     - TNS
     - hold WNS (fast, slow)
     - utilization
   * - azc_part
     - +0.524 ns
     - 0
     - +0.029, +0.025 ns
     - 60.8%
   * - azc_top
     - -0.635 ns
     - -20.7 ns
     - +0.031, +0.079 ns
     - 58.5%

The partition meets the target of -0.43 ns with margin. The top misses it by 0.2 ns, and all 79 failing
endpoints are in the solver's multiply-accumulate unit::

    Startpoint: u_solver/u_cmac/stage2_negate$_DFF_P_
    Endpoint: u_solver/u_cmac/result_q[16]$_DFF_P_
                                         -0.635   slack (VIOLATED)

The conditional negate of the product drives 0.1 pF from one XOR gate and is followed by the carry
chain of the accumulate adder in the same cycle. The second group starts at ``stage1_conj`` and runs
through the conjugate and pre-add into the multiplier. The fix is in the RTL: register the negate and
the pre-add a stage earlier. The excerpt of the full paths was later replaced by run backend-4's and is not kept.

During the top's repair, ``repair_timing`` strung chains of up to 24 buffers on one side path, which had
taken the top to -4.67 ns. The repair stage now removes chains of four or more of its own buffers and
repairs again without buffering.

What was not run: the clock tree, scan stitching, routing and IR analysis. Hold is judged with ideal
clocks only.
