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
The flow had finished and sign-off had not, when the session ended; pass-15
has no verdict, and release 1.0 is not made.

The kit's extra DRC rules ran once on pass-14's database (``make extra-drc``,
sign-off's drc with 862 rules in place of 590): 0 markers, in 2 h 19 min
(8,347 s), with three clean runs sharing the machine. Density was not
checked (no metal fill).
