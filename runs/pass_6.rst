Run pass-6: first make signoff from a clean checkout
===================================================

``make signoff`` at commit cd04e4c on a fresh clone with an empty build
folder, at 8 threads: synthesis to GDS in 2 h 10 min, then the whole
``signoff run`` (``--record``), then the scan shift simulation and the
physical checks. It is the first pass built from committed files in one go.
The run was stopped while the DRC deck was still running (below). Against
pass-4 it adds two flow changes:

- each of the 111 ``sg13g2_slgcp_1`` clock gates is moved to the mean of its
  sink pins before the tree (up to 668 um; the macro gates to their
  ``A_BIST_CLK`` pins)
- the global-route stage repairs slew, capacitance and timing again
  (``SKIP_INCREMENTAL_REPAIR`` removed), now that global routing ends with no
  overflow

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time
   * - clock tree
     - setup WNS +0.008 ns, hold -0.041 ns (placement parasitics), 1,972 hold
       buffers
     - 11 min
   * - global routing
     - 0 overflow after 17 extra rounds; repair: 307 buffers for 197 slew and
       104 fanout misses, setup WNS -0.002 ns, hold -0.006 ns
       (``wc_c_b_collar.bist_addr[6]``)
     - 26 min
   * - detailed routing
     - 0 violations
     - 73 min
   * - final
     - GDS, 6_final.spef
     - 6 min

Layout after routing, and routing usage from the final report (no edge
overflows; the darkest areas are the macros and the array's middle):

.. image:: pass_6_layout.png

.. image:: pass_6_congestion.png

Sign-off
--------

Worst slack in ns, extracted, with the 5% OCV derates of the modes:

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
     - -1.669
     - +1.542
     - +2.255
     - -0.746
     - -0.405
     - -0.242
   * - shift
     - +2.810
     - +3.057
     - +3.204
     - -0.746
     - -0.405
     - -0.242
   * - capture
     - +2.810
     - +3.057
     - +3.204
     - -0.746
     - -0.405
     - -0.242
   * - mbist
     - -1.274
     - +1.542
     - +2.255
     - -0.746
     - -0.405
     - -0.242

Against pass-4 the slow-corner setup WNS went from -7.382 to -1.669 ns (277
endpoints miss, 109.2 ns in all), and ``clk_core``'s port skew now passes.

Checks of the whole run:

- passed: lock, size, structure, design, placement, antenna, equiv, bench,
  crossings, coverage, grid, parasitics, gatesim, corners, mutants, power,
  macros, rtl, exceptions, constrained, sdc, routing, lvs
- failed: slack (58 of 72 items), clocks (32 of 38: ``test_clk`` port skew
  1.504 ns against 1.2 in shift and capture, clock slew 448 ps against 150 at
  the typical corner on 148 pins), electrical (0 of 37: slew, capacitance and
  the two 16-sink drivers in every mode and corner)
- error: ir. Its taps were still placed for pass-4's die, and this synthesis
  made the die 2,603.04 x 1,636.74 um, so every point lay on no wire. Run
  again alone with the taps on the present die (commit b0af422), ir passes:
  1.281% on VDD and 1.251% on VSS against 1.6%.
- not finished: drc. Its decks run side by side. The kit's main deck had
  ended, but two of the extra decks were still running after 2 h 20 min
  when the run was stopped, so goals and
  record were not reached and ``runs/signoff.csv`` holds no figures. The
  scan shift simulation and the physical checks, which ``make signoff`` runs
  after sign-off, were run by the same make targets on the same build.

Failure classes
---------------

1. Unbuffered high loads (setup, slew, capacitance). The worst path starts at
   a register whose own output drives 365 fF, since the load is routed round
   the macros and the repair at global routing saw a shorter net::

       2  364.9621    2.2962    1.8328    5.5235 ^ u_window_cache.head[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       2  166.4340    2.1069    1.6985   11.0232 ^ _163937_/Y (sg13g2_nor2b_1)
                      0.3167    0.0426   12.4712 v wc_y1_f.u_macro/A_DIN[7]

   Slew is over the limit on 223 pins and capacitance on 103 at the slow
   corner (worst ``place31994/X``, 555 fF against 300). The fix is a repair
   with extracted parasitics on the routed database (the ECO below).
2. Clock gates whose first buffer was moved across a macro (hold, clock
   slew). Legalizing moved the tree's first buffer below some gates out of a
   macro's outline to the far side of it, so the gate's single-strength
   output drives the route round the macro::

       1  217.9531    1.3707    1.1628    4.0165 ^ cq_3_collar.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)

   Collar registers clock up to 1.2 ns late, and hold fails on their scan
   inputs by -0.746 ns at the slow corner (213 endpoints). Commit c357324 puts
   the buffer back beside its gate (31 gates on this placement).
3. Clock routes round the macros. Across the 3,182 clock nets the routed
   length is 546 mm against 437 mm of bounding boxes; 154 nets route more
   than 100 um over theirs and 90 more than 300 um, where the tree builder
   clustered sinks on both sides of a macro. Extraction puts the core tree's
   mean insertion at 3.667 ns against 2.548 ns at the tree with placement
   parasitics, so the SRAM clock leads, trimmed at the tree, fall to 0.053 to
   0.447 ns (aim 0.45 to 0.6). The ECO retrims them on the extracted
   database; keeping each collar's registers on one side of its macro is
   still to be done.
4. Test clock (port skew 1.504 ns against 1.2 in shift and capture). The
   fabric tree is 1.525 ns shallower than the core tree under ``test_clk``.
   Commit 2505332 puts delay cells on the fabric multiplexer's test input.
5. Two tree drivers with 16 sinks (``clkbuf_1_0_0`` and ``clkbuf_1_1_0`` of
   ``u_pred_array.g_vbuf[1].g_group[1].group_clk``), already present after
   the tree; not yet diagnosed.

Own checks on pass-6's ``6_final`` with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.tcl`` (``make scan-shift``)
     - pass: chains of 1,290 (seven) and 1,283 flops, 0.54% apart, one lockup
       latch, 0 bit errors over every chain
   * - ``hold_area.tcl``
     - pass: 2,453 hold buffers, 40,057 um2, 2.92% of 1,372,046 um2
   * - ``floorplan_figures.tcl``
     - pass: core 2,572.32 x 1,606.50 um, 1.601:1, utilization 59.3%
   * - ``ir_bist.tcl``
     - pass: worst 1.667% on VDD (group 1) against 2%
   * - ``clock_tree.tcl``
     - fail: SRAM leads 0.053 to 0.447 ns, two drivers with 16 sinks; core
       tree 3.336 to 4.932 ns, fabric tree 1.856 to 2.121 ns (slow); test
       clock gap 1.525 ns

Next run
--------

Pass-7, a trial of classes 1, 3 and 4, was built from pass-6's placement in
a worktree: commit 2107626 (test-clock delay cells after the tree, and the
ECO) through detailed routing. Run as the router's post hook, the ECO's
second ``detailed_route`` crashed in pin access (signal 11 in
``FlexGCWorker::initDesign``). The ECO was then run ahead of the fill in a
fresh session on the saved routed database, as commit 4118fe6 does, and the
stage went on to GDS. Only sign-off's slack, clocks and electrical checks were
run on it.

The tree put two delay cells ahead of the fabric multiplexer, which took the
test clock's gap from 1.291 to 0.163 ns with placement parasitics. The ECO's
own figures, with the flow's extraction and no OCV:

.. list-table::
   :header-rows: 1

   * - ECO step
     - setup WNS
     - setup TNS
     - hold WNS
   * - routed database
     - -1.228
     - -12.641
     - -0.694
   * - after repair, before placing and routing
     - -0.238
     - -0.327
     - +0.050
   * - after routing (376 new or resized cells, 827 nets, 0 router
       violations, 14 antenna violations repaired)
     - -0.907
     - -2.684
     - +0.018

The SRAM leads went from -0.419 to 0.548 ns to 0.188 to 0.575 ns (15 trim
buffers removed, 27 added); 20 of 26 pins are inside 0.45 to 0.6 ns, and
``wc_c_b`` and ``wc_c_f`` stay short. The stage took 45 minutes.

Sign-off on pass-7 against pass-6 (slow corner, func unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - pass-6
     - pass-7
   * - setup WNS, endpoints, TNS
     - -1.669 ns, 277, -109.2 ns
     - -1.386 ns, 88, -19.33 ns
   * - setup WNS in mbist
     - -1.274 ns
     - -1.298 ns
   * - hold WNS slow, typical, fast
     - -0.746, -0.405, -0.242 ns
     - -0.021, +0.043, +0.027 ns
   * - ``test_clk`` port skew
     - 1.504 ns (fail)
     - pass
   * - clock slew, typical corner
     - 448 ps, 148 pins
     - 533 ps, 143 pins
   * - slew and capacitance misses
     - 223 and 103 pins
     - 175 and 96 pins

What remains after the ECO: the repair with placement estimates on new nets
leaves 0.67 ns that routing takes back, so a second round on the ECO's own
routed database is the next step (a first try stopped on a name clash of the
added trim buffers, fixed in commit 2a7b846, and was not run again); the worst slew pin (``_150288_/A``, 4.9 ns,
driven by ``_150286_/Y``) was not repaired, and ``repair_design`` reported
that it could not buffer the net that ``_150288_`` drives (RSZ-0075), which
is not yet diagnosed; the clock routes
round the macros (class 3) are untouched.
