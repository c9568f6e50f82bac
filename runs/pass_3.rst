Run pass-3: routing corridors beside the macro strips
=====================================================

RTL of commit fd42a18 with the flow of commit 02e4358 (corridors), built in
the worktree's ``build/flow`` from pass-2's synthesis, then global routing
again with the flow of commit 4229e05 (overflow handed to the detailed router,
the tree's non-default rules taken off). Global routing had not finished its
repair rounds when the session's time ran out, so pass-3 has no routed
database, GDS or full sign-off run either.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - pass-2
     - pass-3
   * - core
     - 2,574 x 1,610 um
     - 2,815 x 1,610 um (1.748:1)
   * - placement setup WNS, ideal clocks
     - +0.024 ns
     - +0.080 ns
   * - after the tree: setup WNS, TNS (flow)
     - -0.004 ns, -0.004 ns
     - +0.006 ns, 0
   * - after the tree: hold (flow)
     - +0.019 ns
     - -0.040 ns
   * - hold cells, ``hold_area.tcl``
     - 1,528, 1.88%
     - 1,929, 2.34%
   * - SRAM clock leads, slow corner
     - 0.479 to 0.541 ns
     - 0.498 to 0.560 ns
   * - core tree insertion, skew (slow)
     - 1.90 to 2.40 ns, 0.50 ns
     - 1.91 to 3.06 ns, 1.14 ns
   * - clock drivers over 8 sinks
     - 2
     - none

The wider core lengthened the core tree: its skew at the slow corner rose
from 0.50 to 1.14 ns. The flow still closed setup after the tree, and hold
was left 40 ps short at its last pass, which the repair after global routing
takes up.

Global routing
--------------

With the corridors the overflow fell from 9,703 gcell edges (pass-2, 15
rounds) to 1,684 after 5 rounds and 268 after 20. The router then spent a
series of 20 rounds on each clock net whose non-default rule it gave up, so
the run was restarted with the rules taken off and 20 rounds allowed. It
ended with 2,856 edges over capacity, 2,722 of them over the west strip's
middle pair (``wc_c_f``, ``wc_c_b``) and the pair above it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          315116        153350           48.66%             1 /  7 / 596
    Metal3          742274        362118           48.78%            12 /  1 / 1629
    Metal4          780848        173780           22.26%             1 / 12 / 1481
    Metal5          941894        196374           20.85%             8 /  0 / 165
    Total          2780132        885622           31.86%            22 / 20 / 3871

.. image:: pass_3_congestion.png

Checks on the tree's database
-----------------------------

Run on ``4_cts.odb`` of pass-3, since no final database exists:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.tcl``
     - pass: 7 chains of 1,297 flops and one of 1,296, every bit and every
       flop as the chain order says, 0 errors
   * - ``clock_tree.tcl``
     - pass: leads 0.498 to 0.560 ns, at most 8 sinks a driver
   * - ``hold_area.tcl``
     - pass: 1,929 hold cells, 31,500 um2, 2.34% of cell area
   * - ``ir_bist.tcl``
     - fail: worst drop 2.108% on VDD in group 2 (limit 2%); 155 mW, of which
       the standard cells 128 mW at input activity 0.1 with every clock
       running, and the three macros 27.6 mW
   * - ``floorplan_figures.tcl``
     - fail: aspect 1.748 against 1.6; utilization 53.4%
   * - sign-off ``structure``, ``crossings``, ``equiv``, ``gatesim``, ``size``
     - pass (``-D final=4_cts``)
   * - sign-off ``bench``, ``coverage``, ``mutants``, ``design``, ``lock``
     - pass (mutants 26 of 30 and 16 of 20)
   * - sign-off ``rtl``
     - fail: 2,726 of 10,325 registers and 77 macro inputs not matched
       (178 differ, 2,548 unmatched), nearly all in ``u_pred_array``'s job
       records, where synthesis removed or merged 123 RTL bits

A trial with the job records listed as ``[[retimed]]`` (so that they rest on
random runs) still left 2,251 registers differing, now in other units too
(``u_coef_queue.count``), and was not kept. The cause of the ``rtl`` failure is
not found yet.

Next
----

The middle pair of the west strip still overflows. Its channel serves the
chroma banks and the BIST and address nets of all three pairs. Detailed
routing of this database, or a wider channel there, decides it.
