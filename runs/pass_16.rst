Run pass-16: clean-checkout run with the tree, ECO and correlation fixes
=======================================================================

Pass-16 is ``make signoff`` from a fresh clone of bf7bd81 at eight threads.
It carries the fixes for pass-15's four misses (``runs/pass_14.rst``):

- the ECO starts incremental global routing ahead of its first edit, so that
  the router sees every net that the ECO creates, and it stops if any net
  with two or more pins is left without wires (``flow/unrouted.tcl``; on
  pass-15's ``5_route.odb`` it lists ``sram_clock_cq_0_u_macro_gate_eco_0``,
  on pass-14's none);
- far registers of a trunk buffer are grouped by span, at most 60 um and
  eight registers a group, each behind its own ``sg13g2_buf_8`` (247 drivers,
  307 groups, where pass-15 had 247 groups);
- the SRAM strips drive the ``A_CLK`` pins directly, without a per-macro
  buffer (the tree step's first leads rose by 0.155 ns, from 0.869 to
  1.023 ns on ``wc_c_b``);
- correlate compares the flow's path through sign-off's startpoint where the
  flow's worst path to an endpoint is another path (``runs/correlation.rst``).

Trials before it
----------------

Trial-16 ran the tree and global routing of abff70f on a copy of pass-15's
placed database at six threads. Global routing stopped in hold repair::

  [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_mbist.active_q$_SDFFE_PN0P_/Q'.

``u_mbist.active_q`` feeds the kept mode buffer ``u_mbist.u_active_buf.u_cell``,
which is dont_touch so that buffer removal keeps the pin that the mode SDCs
hold by case analysis, and the resizer cannot put a buffer in front of a
dont_touch load (``insert_buffer -load_pins`` on that pin alone stops with
RSZ-3017 on the tree stage's database). The first clean run of 1d927db was
stopped at its tree stage, whose output had matched the trial's line for line.
The tree stage now puts a plain ``sg13g2_buf_2`` ahead of each of the two kept
mode buffers (4c1c49f); its first form stopped at once with ODB-0370 (a
dont_touch cell's pin can't be reconnected), and bf7bd81 lifts dont_touch
for the reconnection. Trial-16c, bf7bd81 at eight threads on the same placed
database, passed the tree and global routing.

The run
-------

The flow took from 15:35 to 18:36 at eight threads, beside the trial and a
CI dry run for part of it. The first ECO round ended at -0.686 ns in the
flow (pass-15's at -0.131 ns), the second at +0.095 ns and the third at
+0.095 ns, with hold at +0.050 ns. Its wire check found no net without wires.

Sign-off was first refused (``SIGNOFF ERROR: ... holds files that signoff
did not write``): the sign-off step of the first, stopped attempt at
bf7bd81's parent had gone on after its flow was stopped, and wrote its
failure tracebacks into the new build folder at the same path a minute after
that folder was made. The stale folder was removed and ``make sign-off-run``,
``scan-shift-fast``, ``phys-checks`` and ``handoff`` were run again on the
same build; nothing of the flow was rerun. Sign-off printed::

  FAIL  electrical   13 of 37 items passed
        fail slew/func/slow_1p08V_125C: 14 pins over; worst wc_y0_f_collar.bist_addr[4]$_DFF_P_/D 2.771 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout39422/X 429 fF (at most 300)
        fail slew/func/typ_1p20V_25C: 5 pins over; worst wc_y0_b.u_macro/A_CLK 0.5897 ns (at most 0.476)
        fail slew/func/fast_1p32V_m40C: 5 pins over; worst wc_y0_b.u_macro/A_CLK 0.4934 ns (at most 0.38)
  PASS  clocks       38 of 38 items passed
  SIGNOFF FAIL rodna_dcd (not signed off): 28 passed; failed: electrical

Clock slew and port skew pass (pass-15: 207 ps and 0.512 ns), and so do
parasitics, routing and LVS (pass-15's open net is gone), setup, hold, DRC,
antennas, the grid and IR drop.

====================  ==========  ==========  ==========
worst slack (ns)      slow        typical     fast
====================  ==========  ==========  ==========
setup, func/mbist     +0.095      +1.792      +2.408
hold, func/mbist      +0.141      +0.090      +0.050
setup, shift/capture  +2.782      +3.036      +3.186
hold, shift/capture   +0.141      +0.090      +0.050
====================  ==========  ==========  ==========

The two electrical causes:

- Five ``A_CLK`` pins hang on their strip's wire with no cell of their own,
  and a wire's slew is about the same at every corner, while the SRAM's limit
  falls from 0.595 ns (slow) to 0.476 ns (typical) and 0.38 ns (fast). The
  per-macro buffer that pass-15 had, and this run took off to gain 0.155 ns
  of lead, kept that slew off the pins. The flow's repairs never see it,
  since it times only the slow and fast corners, and at the fast corner the
  ECO's macro-input rule reads slew against 0.55 ns.
- ``fanout39422`` is a repair buffer of the third ECO round, whose net the
  round timed by estimate; routed, it carries 429 fF and gives 14 collar
  address flops 2.77 ns of slew.

The SRAM clock leads oscillated through the three ECO rounds: a delay cell
put in front of a pin that hangs on the strip sees the strip's slow slew and
costs about 0.2 ns, twice the 0.11 ns that the ECO assumes, so round 2 took
``hv`` from 0.655 to 0.214 ns and round 3 back to 0.814 ns. The final
``A_CLK`` leads are 0.420 to 0.814 ns and the ``A_BIST_CLK`` leads 0.492 to
0.566 ns, all of the latter inside the window.

Release run
-----------

``signoff run signoff/rodna_dcd.toml --release --out build/signoff/release``
on pass-16's build, at bf7bd81, printed::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL rodna_dcd (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The record check compared the run with ``runs/signoff.csv`` as the
``--record`` run had written it (committed with this record). The kit's extra
DRC rules were left out by the release bar for a design over 10,000 cells, and
were not run on this database by ``make extra-drc`` for want of time in the
session (they gave 0 markers on pass-14's database).

Project steps on pass-16
------------------------

- scan-shift, tap-table, final-bist, final-bist-fault: PASS (in the first
  pass of ``make signoff``).
- scan-shift-fast: PASS, all eight chains with the fast corner's delays (it
  failed in the first pass, correctly, since sign-off's fast-corner SPEF was
  missing).
- phys-checks: hold_area PASS (1,897 delay cells, 30,966 um2, 2.25%),
  floorplan_figures PASS (59.3%), ir_bist PASS, correlate PASS (largest
  difference 0.002 ns, 5 endpoints compared on sign-off's startpoint),
  clock_share PASS; clock_tree FAIL on three ``A_CLK`` leads (``cq_0``
  0.420 ns, ``cq_1`` 0.425 ns, ``hv`` 0.814 ns). Core tree 2.405 to
  3.425 ns (skew 1.019 ns) and fabric tree 1.406 to 1.874 ns at the slow
  corner.
- handoff: every view built; handoff-load and handoff-netlist PASS;
  handoff-agree FAIL on one figure of the slow corner, ``trst_n`` setup to
  ``tck`` (model 1.4912 ns, block 1.4862 ns, +0.0050 ns against the 5 ps
  tolerance; pass-15 read 4.7 ps, pass-13 6.2 ps). Hold agrees to 0.0 ps;
  the fast corner passes.

Pass-16e: one more ECO round on pass-16's database
--------------------------------------------------

Pass-16e is pass-16's build, copied, with ``make -C flow eco-extra`` of
f19bf35: one more round of ``flow/eco.tcl`` on ``5_route.odb`` with the SRAM
branch's trims left as they were (``ECO_SRAM_TRIMS=0``), then the final
stage's steps. The round gave the five ``A_CLK`` pins over 0.30 ns of slew
(``hv`` 0.666, ``wc_c_b`` 0.710, ``wc_c_f`` 0.694, ``wc_y0_b`` 0.700,
``wc_y0_f`` 0.690 ns at the slow corner) an ``sg13g2_buf_4`` each, isolated
one weak driver, and routed 12 nets again; setup stayed at +0.095 ns and hold
at +0.050 ns in the flow. The first try of the target ran ORFS's ``finish``,
which judged the copied build by date and began again from synthesis; it was
stopped at the tree stage, before anything after ``5_route.odb`` was
touched, and the target now runs the final stage's steps alone. Sign-off
(``make sign-off-run``) printed::

  PASS  electrical   37 of 37 items passed
  SIGNOFF PASS rodna_dcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the same setup (+0.095 ns) and hold (+0.050 ns) as pass-16.
``signoff run signoff/rodna_dcd.toml --release --out build/signoff/release``
on pass-16e printed::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rodna_dcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` on pass-16e built every view; handoff-load and
handoff-netlist pass, and handoff-agree fails on the same one figure as on
pass-16 (``trst_n`` setup at the slow corner, model 1.4912 ns against
1.4862 ns, +5.0 ps). The new
buffers took the west strip's ``A_CLK`` leads down to 0.238 to 0.261 ns;
the leads after the round are 0.238 to 0.667 ns for ``A_CLK`` and 0.489 to
0.566 ns for ``A_BIST_CLK`` (flow's measure, slow corner). The project's
clock-tree check was not run on pass-16e.

.. image:: pass_16_layout.png
