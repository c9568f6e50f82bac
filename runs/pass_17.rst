Run pass-17: clean-checkout release run with a fourth ECO round
================================================================

Pass-17 is ``make signoff`` from a fresh clone of 652bdaa at eight threads,
started at 20:43 and through sign-off at 23:55. It is release 1.0.

Against pass-16 (bf7bd81) it carries two changes, both in the ECO:

- the ``A_CLK`` rule of 96c38cc: an ``A_CLK`` pin over 0.30 ns of slew at
  the slow corner gets an ``sg13g2_buf_4`` of its own (pass-16 read 0.59 ns
  at the typical corner on five pins fed straight from their strip);
- a fourth ECO round (652bdaa) after the third, on the filled database,
  with the branch's trims kept (``ECO_SRAM_TRIMS=0``), so that what the
  third round repairs by estimate is repaired again with extracted
  parasitics (pass-16's third round left ``fanout39422`` at 429 fF).

Everything up to the first ECO round is pass-16's, line for line in the logs,
as the thread count was the same.

The flow
--------

Synthesis to placement took 6 minutes, the tree 8, global routing 37,
detailed routing 36, and the four ECO rounds 37, 11 (with the fill), 17 and
11; the final stage ended at 23:30.

====================  ==========  ==========  ==========  ==========
flow, after round     1           2           3           4
====================  ==========  ==========  ==========  ==========
setup WNS (ns)        -0.479      +0.065      +0.086      +0.086
hold WNS (ns)         -0.054      +0.033      -0.032      +0.050
new or resized cells  326         31          14          19
nets routed again     799         64          30          38
====================  ==========  ==========  ==========  ==========

The third round left hold at -0.032 ns; the fourth repaired it. The first
round gave seven ``A_CLK`` pins a buffer of their own (``hv`` 0.800,
``os_0`` 0.821, ``os_1`` 0.812, ``wc_c_b`` 0.573, ``wc_c_f`` 0.559,
``wc_y0_b`` 0.555, ``wc_y0_f`` 0.547 ns of slew at the slow corner).

SRAM clock leads at the slow corner after each round (flow's measure with
the round's extraction; the window is 0.45 to 0.6 ns):

==============  =================  =================
after round     ``A_CLK``          ``A_BIST_CLK``
==============  =================  =================
before round 1  0.224 to 0.468     0.074 to 0.355
1               0.246 to 0.472     0.292 to 0.595
2               0.430 to 0.596     0.425 to 0.534
3               0.473 to 0.619     0.367 to 0.579
4               0.473 to 0.619     0.373 to 0.579
==============  =================  =================

Sign-off
--------

``signoff run signoff/rodna_dcd.toml --record`` printed::

  PASS  electrical   37 of 37 items passed, 392 s
  PASS  slack        72 of 72 items passed, 399 s
  PASS  clocks       38 of 38 items passed, 855 s
  PASS  routing      6 of 6 items passed, 920 s
  PASS  ir           2 of 2 items passed, 1033 s
  PASS  lvs          12 of 12 items passed, 1336 s
  PASS  drc          3 of 3 items passed, 1454 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS rodna_dcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================  ==========  ==========  ==========
worst slack (ns)      slow        typical     fast
====================  ==========  ==========  ==========
setup, func/mbist     +0.086      +1.793      +2.409
hold, func/mbist      +0.106      +0.091      +0.050
setup, shift/capture  +2.782      +3.036      +3.186
hold, shift/capture   +0.106      +0.091      +0.050
====================  ==========  ==========  ==========

Clock slew 125.9 ps, port skew 0.766 ns, IR drop 1.186%, utilization
59.3%, 79,100 placed cells, 0 DRC markers (main deck), 0 router violations.

Before and after, by the class that failed on pass-16:

===========================  =========================================  ===========
class                        pass-16                                    pass-17
===========================  =========================================  ===========
electrical, slow corner      14 slew pins (2.771 ns), 1 cap (429 fF)    0
electrical, typical corner   5 ``A_CLK`` pins (0.590 ns)                0
electrical, fast corner      5 ``A_CLK`` pins (0.493 ns)                0
setup, slow corner           +0.095                                     +0.086
hold, fast corner            +0.050                                     +0.050
===========================  =========================================  ===========

Release run
-----------

``signoff run signoff/rodna_dcd.toml --release --out build/signoff/release``
on pass-17's build, at 652bdaa, with ``runs/signoff.csv`` as the
``--record`` run had written it (committed with this record), printed::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rodna_dcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules (``make extra-drc``) were started on this
database at 23:50, beside the project steps. At 02:39, after 2 h 49 min, the
deck ``extra4`` of the eight was still running and sign-off had printed no
verdict, so the run is recorded as not ended. On pass-16e (pass-16's database
with one more ECO round) the same target printed ``PASS  drc  3 of 3 items
passed, 10026 s`` with the note that density was not checked.

Project steps on pass-17
------------------------

- scan-shift: PASS (1290, 1290, 1290, 1290, 1290, 1290, 1290, 1283 flops);
  tap-table: PASS; final-bist: PASS (every macro, 20,548 ``clk_core``
  cycles to done); final-bist-fault: PASS (``hv`` alone fails);
  scan-shift-fast: PASS (all eight chains with the fast corner's delays).
- phys-checks: hold_area PASS (1,914 cells, 31,244 um2, 2.27%);
  floorplan_figures PASS (59.3%); ir_bist PASS (1.408%, collar group 2 on
  VDD); correlate PASS (largest difference 0.002 ns on the 100 worst
  endpoints, 5 compared on sign-off's startpoint); clock_share PASS (no
  failing setup path).
- clock_tree FAIL on six SRAM clock leads: ``A_BIST_CLK`` of ``wc_c_b``
  0.377, ``wc_c_f`` 0.373, ``wc_y0_b`` 0.429 and ``wc_y0_f`` 0.430 ns, and
  ``A_CLK`` of ``wc_y0_b`` 0.615 and ``wc_y0_f`` 0.619 ns; the other 20 are
  inside. Core tree 2.406 to 3.407 ns (skew 1.001 ns) and fabric tree 1.407
  to 1.878 ns (0.471 ns) at the slow corner.
- handoff (at 652bdaa, in ``make signoff``): every view built;
  handoff-load and handoff-netlist PASS; handoff-agree FAIL on one figure of
  the slow corner, ``trst_n`` setup to ``tck`` (model 1.4912 ns, block
  1.4862 ns, +5.0 ps against the 5 ps tolerance); the fast corner passes.
- handoff again at c4bd40f, whose model SDC leaves out every input port's
  driving cell (not only the clock ports'), into a folder of its own on the
  same database: the same verdicts; the ``trst_n`` figures fell by 25 ps on
  both sides (model 1.4664 ns, block 1.4614 ns) and the difference stayed at
  +5.0 ps. Without derates the raw model gives 1.3607 ns where the block's
  STA finds 1.3557 ns, on a path of 1.5999 ns to ``u_tap.state[5]``'s
  recovery check of 0.2706 ns.
- The cause was the block's own measure: it took each input's worst-slack
  endpoint, and under ``set_max_delay -ignore_clock_latency`` the slack leaves
  the capture clock's latency out. Over all 23 endpoints of ``trst_n``,
  ``u_tap.state[4]`` (data 1.5996 ns, latency 0.5085 ns, recovery 0.2697 ns)
  has the largest setup, 1.3607 ns, the model's figure; ``u_tap.state[5]``
  has latency 0.5148 ns. The measure now takes every endpoint of such an
  input (5542974). ``make handoff`` at 5542974 on pass-17's database,
  into a folder of its own, passed: handoff-load, handoff-netlist, and
  handoff-agree at both corners, setup and hold within 0.0 ps, the latest
  clock-to-output within 11.8 ps (slow) and 14.4 ps (fast) on ``de_out[24]``,
  inside its net's allowance.
  ``make handoff-bad`` on those views: every check failed on its broken
  view (two LEF and Liberty cases for handoff-load, an underated, a
  wrong-corner and a missing model for handoff-agree, three netlist cases).

The leads
---------

Each round reads the leads with extracted parasitics and sets them by two
moves: a side's branch rises by taking trim buffers off its strip, at
0.11 ns each, and a single pin gets or loses delay cells in front of it,
also counted at 0.11 ns each. Pass-16's rounds show the second figure is
wrong. In its second round the east branch lost two trims and rose by
0.22 to 0.27 ns as counted, but ``hv`` (0.655 ns, raised to 0.875 ns)
got three delay cells and ended at 0.214 ns, 0.22 ns a cell, and ``cq_2``
and ``os_0`` lost 0.25 and 0.17 ns a cell; its third round took the three
cells off ``hv`` again and it rose by 0.60 ns. The cells are placed at the
pin and legalized at the macro's edge; their wires and the strip's slow slew
at the first cell's input are the likely cost (not measured cell by cell). Pass-17's
rounds, with more pins behind buffers of their own, came closer (0.430 to
0.619 ns for ``A_CLK`` after the third round), but a 0.15 ns window is
narrower than one delay cell's real step, so the six pins stay outside. The
next step is a per-pin step measured on the pin (a round that times its
own edits with estimated wires before routing them) and a finer cell for
the last step.

.. image:: pass_17_layout.png
