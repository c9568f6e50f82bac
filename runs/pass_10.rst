Run pass-10: make signoff with the fixes from pass-8
===================================================

``make signoff`` on a fresh clone of commit 38eb978 with an empty build
folder, at 8 threads: synthesis to GDS in 1 h 56 min, the whole
``signoff run`` (``--record``) in 24 min, then the scan shift simulation and
the physical checks. Before its routing stage reached the ECO, the clone was
brought to commit 2d4087b; the commits between change only ``flow/eco.tcl``
among the flow's inputs, and the run's files are those of 2d4087b. Against
pass-8 it has:

- rows cut within 2.4 um above and below the macros, and the TopMetal2 supply
  pins on a 10 nm grid (38eb978), so placement differs from pass-8's
- the tree built without obstruction awareness, and drivers over 8 sinks
  split (481ad67)
- the test-clock delay cells joined to the supplies (67f9649)
- two ECO rounds, each in a session of its own (3ad08b8); antenna repair
  until none is left and supplies for kept cells (f0ab52e); a strong buffer
  beside weak drivers of failing paths (360b1f3); locked cells freed by list
  (2d4087b)

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time
   * - clock tree
     - setup WNS +0.002 ns, hold +0.009 ns (placement parasitics), 836 hold
       buffers; four drivers over 8 sinks split behind eight buffers; SRAM
       leads 0.496 to 0.558 ns with 38 trim buffers; test clock gap 0.923
       ns, -0.204 ns after two delay cells
     - 6 min
   * - global routing
     - 0 overflow; repair: 308 buffers in 255 nets, setup WNS 0.000 ns; hold
       repair stopped at -0.168 ns (``u_window_cache.captured[135]``, scan
       input) in the flow's two-corner session
     - 12 min
   * - detailed routing
     - 0 violations
     - 41 min
   * - ECO, first round
     - extracted (flow RCX, no OCV): setup -0.805 ns and hold -0.192 ns
       before; +0.032 and +0.050 after repair (no weak driver left on a
       failing path); -1.421 and +0.043 after routing 153 cells and 331 nets
     - 22 min
   * - ECO, second round, and fill
     - +0.025 and +0.050 after repair; -0.212 ns (TNS -0.757) and +0.050
       after routing 28 cells and 60 nets
     - 18 min
   * - final
     - GDS, 6_final.spef
     - 5 min

.. image:: pass_10_layout.png

.. image:: pass_10_congestion.png

Sign-off
--------

Worst slack in ns, extracted, with the modes' 5% OCV derates:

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
     - -0.773 (85 endpoints, -20.11 in all)
     - +1.566
     - +2.262
     - +0.124
     - +0.090
     - +0.045
   * - shift
     - +2.830
     - +3.080
     - +3.225
     - +0.124
     - +0.090
     - +0.043
   * - capture
     - +2.830
     - +3.080
     - +3.225
     - +0.124
     - +0.090
     - +0.043
   * - mbist
     - -0.773 (61 endpoints, -12.64 in all)
     - +1.566
     - +2.262
     - +0.124
     - +0.090
     - +0.045

Worst setup path (func and mbist, slow corner): the first ECO round's repair
met it with estimates for the nets it had changed, so the second round's
isolation found no failing path, and a single-strength ``o21ai_1`` still
drives 245 fF of routed wire::

                    0.0431    0.0014    3.6906 ^ u_window_cache.half_delay[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
     ...
     8  286.8234    0.0811    0.1750    5.1436 v fanout32181/X (sg13g2_buf_16)
     1  245.4239    3.6212    3.0312    8.1748 ^ _150249_/Y (sg13g2_o21ai_1)
     1   54.7974    1.5221    2.2546   10.4294 v _150251_/Y (sg13g2_nand4_1)
                    1.5221    0.0078   10.4372 v u_pred_array.broadcast[35]$_DFF_P_/D (sg13g2_sdfrbpq_1)

Checks (``signoff`` 1.6d):

- passed (22): lock, size, structure, bench, design, equiv, placement,
  crossings, coverage, parasitics, corners, gatesim, rtl, power, macros,
  mutants, exceptions, constrained, sdc, routing, lvs, goals
- drc: the deck ran 590 KLayout rules, 0 markers; grid: every supply pin on
  its net; antenna: 0 nets; ir: 1.225% on VDD and 1.210% on VSS against 1.6%.
  These four items pass; the checks reported fail only because their
  pass-8 rows were still in ``signoff/pending``, which now drops them. With
  the new list, ``signoff run --only antenna,grid,ir,slack,clocks,electrical``
  on pass-10's build passed antenna, grid and ir and left slack, clocks and
  electrical open on their rows (verdict PARTIAL); drc was not run again.
- open, with a pending row: slack (70 of 72 items: setup at the slow corner
  in func and mbist), clocks (34 of 38: clock slew 344 ps against 150 at the
  typical corner on 6 of 10,371 pins, worst ``u_passthru.data_out[12]``),
  electrical (16 of 37: slew on 133 pins at the slow corner, worst
  ``_150149_/A`` 3.855 ns against 2.507; capacitance on 73, worst
  ``place31871/X`` 439.8 fF against 300; slew at seven SRAM data pins at the
  typical corner, worst 0.509 ns against 0.476; four scan inputs reach logic
  with no buffer, ``scan_in[0]``, ``[4]``, ``[5]``, ``[6]``)
- not run: the kit's extra DRC rules (left out by configuration) and its
  density rules (no metal fill)

Own checks on pass-10's ``6_final`` with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.tcl`` (``make scan-shift``)
     - pass: chains of 1,290 (seven) and 1,283 flops, 0.54% apart, one lockup
       latch, 0 bit errors over every chain
   * - ``hold_area.tcl``
     - pass: 1,888 hold buffers, 30,830 um2, 2.27% of 1,359,468 um2
   * - ``floorplan_figures.tcl``
     - pass: core 2,572.32 x 1,606.50 um, 1.601:1, utilization 59.0%
   * - ``ir_bist.tcl``
     - pass: worst 1.450% on VDD (group 2) against 2%
   * - ``clock_tree.tcl``
     - fail: 6 of 26 SRAM clock pins outside 0.45 to 0.6 ns, all
       ``A_BIST_CLK`` (0.381 to 0.446 ns); at most 8 sinks a driver; core
       tree 2.904 to 3.647 ns at the slow corner (spread 0.743 ns), fabric
       tree 1.614 to 2.110 ns

Failure classes left
--------------------

1. Setup, 85 endpoints at the slow corner: weak gates on long routed nets that
   the last ECO round did not see as failing, since its repair met them with
   estimates for the nets that it changed. Isolating weak drivers by their
   extracted slew, ahead of repair, is the next step.
2. Slew and capacitance (133 and 73 pins at the slow corner): the same nets.
3. Clock slew on six ``u_passthru`` registers (344 ps).
4. Four scan inputs without a port buffer.
5. Six SRAM ``A_BIST_CLK`` leads 0.004 to 0.069 ns short.
