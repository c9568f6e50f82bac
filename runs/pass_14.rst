Runs pass-14 and pass-15: clean-checkout runs
=============================================

Pass-14 is ``make signoff`` from a fresh clone of 1ee3b50, the flow that
pass-13 ran in three steps, at eight threads. Its flow repeats pass-11 up to
the second ECO round exactly (the same SRAM leads, 0.249 to 0.515 ns, before
the first round's trims), and its final round, which now includes the
stronger drivers of macro inputs, ended at +0.011 ns in the flow.

Sign-off on pass-14 printed::

    SIGNOFF FAIL rodna_dcd (not signed off): 28 passed; failed: clocks

    slew/func/typ_1p20V_25C fail 156.71 ps (at most 150),
      u_passthru.west_stage[91]$_DFF_P_/CLK; 2 of 10371 pins over

Setup, hold, electrical, DRC, LVS and IR drop passed. The two pins hang on
``clknet_near_13``, one ``sg13g2_buf_8`` that the tree step placed for five
pass-through registers more than 100 um from their trunk buffer. The five
spread over 240 um and the buffer's own input slew is 0.26 ns at the typical
corner, so the net is marginal and its routing decides it; pass-13's extra ECO
round left it at 138 ps. Both clean runs carry the miss until the group is
split or driven harder.

Project steps on pass-14: scan-shift, tap-table, final-bist and
final-bist-fault passed. scan-shift-fast failed, as on pass-13, which 1d3a057
explains and fixes (below). phys-checks failed on clock_tree (11
``A_BIST_CLK`` leads at 0.303 to 0.413 ns); the others passed. The hand-off
built, and its agreement check failed on the ``trst_n`` figure alone.

Fixes made during the run
-------------------------

- 55f3196: the macros' clock gates hang on a second strip buffer beside each
  side's A_CLK strip buffer, so a gate's delay no longer comes on top of the
  per-macro buffer (0.3 ns at the slow corner). The clock-tree check's
  placement estimate now propagates the clocks first; before, it left every
  clock wire out (mean insertion 1.696 ns in place of 2.745 on pass-13's tree).
- a5325a8: the timing model gains its derates against the worst port values
  measured without derates. On pass-13's database every hold figure agrees
  to 0.0 ps; ``trst_n``'s recovery stays 6.2 ps pessimistic, in
  ``write_timing_model``'s own value. ``make handoff-bad`` passed.
- 1d3a057: the fast-corner scan simulation lost the delays of 208 hold delay
  cells, whose names matched the latch pattern of the shift-cell search, so
  five links raced. With the search fixed, all eight chains pass on pass-13's
  database, and the bench fails when a chain cell has no delays.

Pass-15
-------

Pass-15 is ``make signoff`` from a fresh clone of 8a95548, with the three
fixes. Its first ECO round measured, after its trims:

====================  ==================  ==================
lead (ns, slow)       pass-14             pass-15
====================  ==================  ==================
``A_CLK``             0.454 to 0.566      0.381 to 0.550
``A_BIST_CLK``        0.303 to 0.548      0.513 to 0.586
====================  ==================  ==================

Every ``A_BIST_CLK`` pin reached the window. ``wc_c_b`` and ``wc_c_f``
``A_CLK`` stayed at 0.38 ns, since their branch had no trim left to remove.

The previous record said that pass-15 had no verdict. In fact its whole
``make signoff`` had completed (flow 5,022 s in the stock stages, plus the
three ECO rounds) before that record landed, and its log was read only
afterwards. Sign-off printed::

  FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 1 of 74688 loaded nets have no or partial parasitics (unrouted or open?): sram_clock_cq_0_u_macro_gate_eco_0
  FAIL  clocks       32 of 38 items passed
        fail port_skew/func/slow_1p08V_125C/clk_fab: 0.512 ns (at most 0.5), u_passthru.west_stage[91]$_DFF_P_/CLK at 2.002, mean 1.49; 2 of 450 port registers over
        fail slew/func/typ_1p20V_25C: 207.12 ps (at most 150), u_passthru.west_stage[91]$_DFF_P_/CLK; 2 of 10371 pins over
  FAIL  routing      5 of 6 items passed
        fail opens: 1 of 74693 signal nets open: sram_clock_cq_0_u_macro_gate_eco_0 (...)
  FAIL  lvs          11 of 12 items passed
        fail opens: 1 opens: sram_clock_cq_0_u_macro_gate_eco_0 is in 2 pieces (...)
  SIGNOFF FAIL rodna_dcd (not signed off): 25 passed; failed: routing, lvs, parasitics, clocks

Setup (+0.033 ns), hold (+0.052 ns), electrical, DRC and IR drop passed.
Three causes:

- The open: the ECO's second round put a delay cell in front of
  ``cq_0_collar.u_macro_clock_gate`` (its lead was 0.584 ns) before starting
  incremental global routing, so the router never saw the new net. It had no
  guide, the detailed router reported nothing, and the net stayed without a
  wire through the third round (``flow/unrouted.tcl`` lists it on pass-15's
  ``5_route.odb``, and no net on pass-14's).
- Clock slew and port skew: the same pass-through group as pass-14 (five
  registers over 240 um behind one ``sg13g2_buf_8``), now at 207 ps and an
  arrival 0.51 ns after the fabric ports' mean.
- The two short ``A_CLK`` leads: with every trim of the west strip taken off,
  the per-macro buffer ahead of each ``A_CLK`` pin (0.15 ns at the slow
  corner) left them 0.14 ns below the gates on the same strip.

Project steps on pass-15: scan-shift, tap-table, final-bist,
final-bist-fault and scan-shift-fast (all 8 chains, fast-corner delays)
passed, and ``make handoff`` passed, its agreement check included (largest
setup difference 4.7 ps on ``trst_n`` at the slow corner, against 5 ps).
phys-checks failed on clock_tree (the two ``A_CLK`` leads, 0.380 and
0.382 ns) and on correlate: 7 of the flow's 100 worst endpoints read 1.4 to
1.6 ns below sign-off. Each one's flow path starts at port ``rst_core_n`` and
passes the reset's test bypass, which the flow's constraints leave open and
sign-off's func mode holds off by case analysis, under ``set_max_delay
-ignore_clock_latency``. Through sign-off's own startpoint
(``u_core_reset_sync.stage2``) the flow reads the same slack to within
0.002 ns. Hold buffers: 1,878 cells, 30,667 um2, 2.23% of cell area. Core
tree 2.474 to 3.472 ns and fabric tree 1.464 to 2.017 ns at the slow corner.

Fixes, for pass-16 (commits abff70f and 1d927db): the ECO starts incremental
global routing ahead of its first edit and fails on any net left without
wires; far registers are grouped at most 60 um and eight registers a group;
the strip buffers drive the ``A_CLK`` pins directly; and correlate compares
the flow's path through sign-off's startpoint wherever the flow's worst path
to an endpoint is another path.

The kit's extra DRC rules ran once on pass-14's database (``make extra-drc``,
sign-off's drc with 862 rules in place of 590): 0 markers, in 2 h 19 min
(8,347 s), with three clean runs sharing the machine. Density was not
checked (no metal fill).
