Run pass-4: banks re-paired, corridors inside the outline, first GDS
====================================================================

Flow of commit e6f6158 on the RTL frozen at fd42a18, built in a worktree's
``build/flow`` at 13 threads. It is the first pass to reach GDS and a whole
``signoff run`` (``-D work=`` that build, started at 09:10). Pass-5 (commit
dc7c1e5, synthesis that keeps registers pairable with the RTL) was routed to
GDS the same way but only its ``rtl`` and ``equiv`` checks were run.

Cause and fix
-------------

Pass-3's overflow over the west strip came from the window banks' write data.
The forward and the backward bank of a component take the same ``A_DIN``, but
the plan paired the forward banks, so 72 buffered write data nets ran from one
channel to another across the middle pair (``net27858``: ``wc_y1_f/A_DIN[47]``
at y = 226 um and ``wc_y1_b/A_DIN[47]`` at y = 941 um). The west pairs are now
``wc_y0_f``/``wc_y0_b``, ``wc_y1_f``/``wc_y1_b`` and ``wc_c_f``/``wc_c_b``.
Only the 18 read address nets go between channels.

Three variants were judged at global routing from the same synthesis:

.. list-table::
   :header-rows: 1

   * - variant
     - core
     - overflow after global routing
   * - pairs changed, corridors added to the width
     - 2,814.72 x 1,610.28 um, 1.748:1
     - 97 edges (picture below)
   * - pairs changed, no corridors
     - 2,574.72 x 1,610.28 um, 1.599:1
     - 2,984 after 15 rounds, stopped
   * - pairs changed, corridors inside the 1.6:1 core
     - 2,574.72 x 1,610.28 um, 1.599:1
     - 36, all at the ``de_in``/``de_out`` pins
   * - the same, pass-through pins on every second track (pass-4)
     - 2,574.72 x 1,610.28 um, 1.599:1
     - 0

.. image:: pass_4_wide_core_congestion.png

The stage's incremental reroute after ``repair_design`` stalled in the maze
router on the first variant (``GlobalRouter::endIncremental`` ->
``mazeRouteMSMD`` after 10 minutes, as in pass-3), so pass-4 ran with
``SKIP_INCREMENTAL_REPAIR``. Its later incremental routes stop on any overflow
(``GRT-0116``), which the pin spacing removed.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - pass-4
   * - after the tree: setup WNS, hold (flow)
     - +0.006 ns, -0.040 ns
   * - global routing
     - no overflow, 7.7 m of wire, 10 minutes
   * - detailed routing
     - 22,551 violations in round 0, none after round 4; antenna repair added
       two more routes, each clean; 44 minutes
   * - antenna diodes
     - 4,662 at the macros, 348 by repair; ``check_antennas`` clean
   * - whole flow
     - about 80 minutes at 13 threads

.. image:: pass_4_layout.png

Sign-off
--------

Whole ``signoff run`` on pass-4's ``6_final``. The DRC deck had not finished
when the pass was recorded, so there is no verdict line.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, design, bench (18 of 18), coverage, mutants, structure,
       equiv, crossings, placement, macros, grid, routing, antenna, power,
       ir, lvs, corners, parasitics, sdc, constrained, exceptions, gatesim
       (their pending rows were removed)
   * - fail
     - slack, clocks, electrical (below); rtl (the old synthesis, passes on
       pass-5)
   * - not finished
     - drc, goals, record

Worst slack, extracted, 5% OCV, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -7.382
     - -1.054
     - +2.306
     - -1.168
     - -0.718
     - -0.449
   * - shift
     - +2.540
     - +2.919
     - +3.125
     - -1.168
     - -0.718
     - -0.449
   * - capture
     - +2.540
     - +2.919
     - +3.125
     - -1.168
     - -0.718
     - -0.449
   * - mbist
     - -7.382
     - -1.054
     - +2.306
     - -1.168
     - -0.718
     - -0.449

Failure classes
---------------

1. Channel detours (setup, slew, capacitance). 523 setup endpoints at the
   slow corner, 591 slew and 149 capacitance pins. Cells that placement put
   in a macro channel drive cells in another channel; the route runs out of
   one mouth and into the other, which placement parasitics don't show, and
   nothing repaired after global routing::

       1  341.1263    5.0591    3.7650   12.5605 ^ _139758_/Y (sg13g2_o21ai_1)
       1  222.1245    3.3463    4.6214   17.1819 v _139760_/Y (sg13g2_nand3_1)

   ``_139758_`` stands at y = 869 um (``wc_c`` channel), ``_139760_`` at
   y = 537 um (``wc_y1`` channel). A trial from pass-5's tree database with the
   stage's repair back on (no ``SKIP_INCREMENTAL_REPAIR``) finished its
   incremental routes in 34 and 71 s, now that nothing overflows, and took the
   flow's setup WNS from -1.904 to -0.405 ns with global-route parasitics.
2. Collar clock gates (hold, clock skew). ``sg13g2_slgcp_1`` of each collar
   drives its tree's root across a channel (228 fF, 1.43 ns slew), so the
   collar registers clock up to 1.2 ns after the window cache registers that
   feed their scan inputs. Hold fails by -1.168 ns in every mode at the slow
   corner (652 endpoints), and port skew at ``cq_3_collar.bist_addr[7]`` is
   1.072 ns.
3. Test clock port skew: 445 (shift) and 805 (capture) port registers more
   than 1.2 ns from the mean.

Own checks on pass-4's ``6_final``: ``hold_area.tcl`` pass (2.29%),
``floorplan_figures.tcl`` pass (1.599:1, 59.0%), ``ir_bist.tcl`` pass
(1.467% on VDD, group 2), ``clock_tree.tcl`` pass with estimated parasitics
after antenna diodes were taken out of the sink count (SRAM leads inside the
window, core spread 0.957 ns); with the flow's ``6_final.spef`` the check
crashes in OpenSTA (``pinArrival``, signal 11), so the extracted figure is
missing. ``scan_shift.tcl`` was not run on pass-4.
