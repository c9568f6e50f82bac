Run pass-24: the SRAM clock branch off the macros' edges, and the weak drivers of long nets on near paths
=========================================================================================================

Pass-24 is ``make signoff`` from a fresh clone of 6be4fa6 at eight
threads, started at 08:26. It is pass-22's flow (f42e48b, with 808b171's
ECO step for pins that share their cells) with three changes, each found by
reading pass-22's database:

- the SRAM clock branch's buffers and its runs along a stack stand 30 um
  from the macros, 20 um beyond the gaps' inner edge (``branch_x`` in
  ``flow/post_cts.tcl``);
- the tree stage aims the ``A_CLK`` pins 0.033 ns and the ``A_BIST_CLK``
  pins 0.045 ns above the specification's 0.525 ns, for what routing takes
  off them (``SRAM_CLOCK_ROUTE_LOSS``, ``SRAM_GATE_ROUTE_LOSS`` in
  ``flow/cts.mk``; ``LEAD_GATE`` in ``flow/clock_balance.tcl``); the ECO
  measures against 0.525 ns and steps only a pin outside 0.46 to 0.59 ns;
- after its setup repair, the ECO gives each single- or double-strength
  driver on a path under 0.23 ns of setup slack, whose slew exceeds 0.5 ns
  and whose net spans more than 100 um, an ``sg13g2_buf_8`` beside it
  (``isolate_path_drivers`` in ``flow/eco.tcl``).

Why: pass-22's leads stage by stage, and its setup miss
--------------------------------------------------------

Pass-22's leads (``scripts/clock_arrivals.tcl``: slow corner, functional
mode, derates off, the clock-tree check's measure) on its tree-stage
database with placement RC and on its final database with sign-off's
extraction moved by -0.005 to -0.050 ns on the ``A_CLK`` pins (0.033 ns on
average) and by -0.008 to -0.140 ns on the ``A_BIST_CLK`` pins (0.069 ns).
Read stage by stage, relative to the core clock multiplexer's output and to
the registers' mean (which gained 0.030 ns from the multiplexer on):

- every stage of the branch lost 0.02 to 0.03 ns to routing, and every
  collar's ``sg13g2_slgcp_1`` drove its routed output 0.015 to 0.03 ns
  slower;
- the west gate side's run from y = 709 to 898 um at x = 929 um, 9 um from
  the west stack (920 um), lost 0.06 ns on its own: its wire read 0.028 ns
  where the tree stage had 0.011 ns, and ``wc_c``'s ``A_BIST_CLK`` leads
  lost 0.14 ns in all;
- the east gate side's run down to the ``os`` gap at x = 1677 um, 6 um
  from ``os_1``'s edge (1683 um), lost 0.075 ns over its two repeater
  stages, and the ``os`` ``A_BIST_CLK`` leads lost 0.11 ns.

Pass-22 missed setup by 0.041 ns on lane 4's ``two[0]`` to ``product[24]``.
Its last gate, ``_116139_`` (``sg13g2_xnor2_1``, at 837, 1070 um), drove
236 um of wire to the register (at 873, 869 um): 80 fF at 1.05 ns of slew,
0.86 ns of the path, and the register's setup time read 0.57 ns at that slew
against 0.33 ns at a sharp edge. Placement put both there on every run since
pass-21 (pass-21 read the same net at 70 fF and +0.111 ns). The ECO's setup
repair had swapped pins on the path in three rounds, and the weak-driver
isolation takes only drivers over 1.5 ns. Of the 13 endpoints under 0.23 ns
on pass-22's sign-off, every path had such a driver (14 in all), on nets of
118 to 599 um.

Trials
------

- Trial t24e: the final stage's third ECO round with the new ECO, on
  pass-22's database after its second round (``5_route_pre_eco.odb``,
  setup -0.051 ns by the round's extraction). It isolated 11 drivers on the
  11 endpoints under 0.23 ns (``_116139_`` among them) and made 22 edits;
  routed and extracted, setup read +0.103 ns and hold +0.050 ns. In the
  session, before routing, setup read -0.210 ns: the session keeps the
  extracted wire on the driver's side of a new buffer (checked on pass-22's
  final database: the buffer added 0.36 ns and took nothing off), which is
  why the isolation runs after repair and not before it. The same round
  stepped five repeaters from ``sg13g2_buf_8`` to ``_16`` for pins under
  the window; they moved their pins by -0.003 to +0.021 ns.
- Trial t24: the tree stage on pass-22's placement with the aims alone
  (0.558 and 0.594 ns, before the 30 um clearance), leads 0.487 to 0.656 ns
  at the stage; superseded by the clearance, whose tree stage is pass-24's.

Pass-24: the tree stage
-----------------------

The east side's runs to the ``os`` gap turn at (1654, 897) um, 29 um from
``os_1``. The SRAM step read 0.542 to 0.650 ns before its trims and put six
``sg13g2_buf_2`` in front of single pins (``wc_y0``'s four pins and
``wc_y1``'s two ``A_BIST_CLK``, each 0.08 ns or more over its aim); the
stage ended at 0.542 to 0.644 ns, setup -0.009 ns and hold +0.050 ns at
its end by estimate. The core tree by the stage's balance: 3.044 to 3.211 ns
(0.167 ns), the fabric tree 1.830 to 1.974 ns.

SRAM clock leads (ns), the clock-tree check's measure: at the tree stage
(placement RC), at global routing (its RC), and on the routed database
before the ECO and after each round (the ECO's extraction):

==========================  ==========  ==========  ==========  ==========  ==========  ==========
pin                         tree stage  global rt.  routed      round 1     round 2     final
==========================  ==========  ==========  ==========  ==========  ==========  ==========
``cq_0`` ``A_BIST_CLK``     0.579       0.547       0.570       0.580       0.579       0.579
``cq_0`` ``A_CLK``          0.578       0.573       0.580       0.580       0.577       0.577
``cq_1`` ``A_BIST_CLK``     0.577       0.534       0.565       0.565       0.565       0.565
``cq_1`` ``A_CLK``          0.578       0.573       0.580       0.579       0.577       0.577
``cq_2`` ``A_BIST_CLK``     0.644       0.663       0.645       0.567       0.566       0.566
``cq_2`` ``A_CLK``          0.554       0.585       0.566       0.564       0.564       0.565
``cq_3`` ``A_BIST_CLK``     0.643       0.666       0.639       0.560       0.560       0.560
``cq_3`` ``A_CLK``          0.554       0.585       0.566       0.564       0.564       0.564
``hv`` ``A_BIST_CLK``       0.589       0.553       0.577       0.576       0.574       0.574
``hv`` ``A_CLK``            0.572       0.581       0.598       0.558       0.559       0.559
``os_0`` ``A_BIST_CLK``     0.590       0.547       0.531       0.530       0.530       0.530
``os_0`` ``A_CLK``          0.611       0.622       0.616       0.565       0.565       0.565
``os_1`` ``A_BIST_CLK``     0.594       0.546       0.536       0.535       0.534       0.535
``os_1`` ``A_CLK``          0.611       0.622       0.616       0.565       0.565       0.565
``wc_c_b`` ``A_BIST_CLK``   0.643       0.614       0.628       0.540       0.540       0.540
``wc_c_b`` ``A_CLK``        0.637       0.639       0.658       0.602       0.570       0.570
``wc_c_f`` ``A_BIST_CLK``   0.641       0.608       0.633       0.545       0.544       0.544
``wc_c_f`` ``A_CLK``        0.637       0.634       0.657       0.602       0.569       0.569
``wc_y0_b`` ``A_BIST_CLK``  0.548       0.517       0.486       0.492       0.492       0.492
``wc_y0_b`` ``A_CLK``       0.543       0.568       0.515       0.524       0.524       0.523
``wc_y0_f`` ``A_BIST_CLK``  0.545       0.502       0.481       0.486       0.486       0.486
``wc_y0_f`` ``A_CLK``       0.542       0.565       0.520       0.528       0.528       0.527
``wc_y1_b`` ``A_BIST_CLK``  0.566       0.525       0.520       0.518       0.518       0.518
``wc_y1_b`` ``A_CLK``       0.566       0.566       0.566       0.563       0.563       0.563
``wc_y1_f`` ``A_BIST_CLK``  0.556       0.490       0.494       0.492       0.492       0.492
``wc_y1_f`` ``A_CLK``       0.566       0.566       0.566       0.563       0.563       0.563
==========================  ==========  ==========  ==========  ==========  ==========  ==========

(the last column is the clock-tree check on the final database with sign-off's
extraction, in ``make phys-checks``; rounds 3 and 4 moved no lead by more
than 0.001 ns)

Routing read the ``A_CLK`` leads 0.028 ns under to 0.026 ns over the tree
stage's (0.004 ns over on average), and the ``A_BIST_CLK`` leads 0.064 ns
under to 0.001 ns over (0.032 ns under on average): the edge runs no longer
lose on their own, and the aims' allowance for ``A_CLK`` was 0.03 ns too
high. The eight pins over the window before the ECO (``cq_2`` and ``cq_3``
``A_BIST_CLK`` 0.645 and 0.639, ``os_0`` and ``os_1`` ``A_CLK`` 0.616,
``wc_c_b`` and ``wc_c_f`` ``A_CLK`` 0.658 and 0.657, and their
``A_BIST_CLK`` 0.628 and 0.633) were the eight that the tree stage had left
0.053 to 0.079 ns over their aims, under the 0.08 ns at which a pin took a
trim. The first round stepped five cells a size down (four repeaters from
``sg13g2_buf_8`` to ``_4``, each above a pair of pins, and ``hv``'s
``A_CLK`` repeater, at 0.598 ns), which moved their pins by -0.040 to
-0.088 ns while the other pins moved by at most 0.010 ns; the second stepped ``wc_c``'s ``A_CLK`` repeater again, to
``sg13g2_buf_2`` (0.602 to 0.570 ns). After the second round all 26 leads
lay inside the window, 0.486 to 0.579 ns.

What this suggests for a later run (not made): a single pin 0.05 ns or more
over its aim would take a trim at the tree stage, to at most 0.06 ns under
it, which on this tree trims the eight pins that ended over the window. A
run with that rule (pass-25) was started beside this one and stopped in its
routing once pass-24's ECO had all leads inside; its tree stage read 0.505
to 0.594 ns.

Pass-24: timing and sign-off
----------------------------

The ECO's rounds (cells changed and nets routed again; slack at the slow
corner and hold at the fast one by the round's extraction before it, by
estimate after its repair, and routed and extracted after it):

=====  ============  ================  ===================  ==================
round  cells / nets  before            after repair (est.)  routed
=====  ============  ================  ===================  ==================
1      304 / 723     -1.082 / +0.018   -0.274 / +0.050      +0.256 / +0.039
2      30 / 58       +0.256 / +0.039   +0.256 / +0.050      +0.257 / +0.024
3      6 / 12        +0.257 / +0.024   +0.257 / +0.050      +0.259 / +0.050
4      none          +0.259 / +0.050   (clean, no edit)
=====  ============  ================  ===================  ==================

The first round isolated 141 weak drivers over 1.5 ns and, after its
repair, 9 drivers on the 9 endpoints under 0.23 ns (``_116139_`` among
them, still at 0.99 ns of slew); its estimate after repair reads -0.274 ns
because the session keeps the extracted wire on the driver's side of each
new buffer until the nets are routed (trial t24e), and routed it read
+0.256 ns. The third round ran for hold and slew: the second round's routed
extraction read hold at +0.024 ns on two endpoints and two slew misses,
where its repair had estimated +0.050 ns; the third inserted two hold
buffers and three repair buffers and ended at +0.050 ns.

Sign-off (``make sign-off-run``) printed **SIGNOFF FAIL**: 27 checks passed,
and two failed.

- ``parasitics``: at each corner one net of 76,192 had a partial network,
  ``net2030`` (an ``sg13g2_tiehi`` driving ``wc_y0_f``'s ``A_BM`` and
  ``A_BIST_BM`` bits 61 and 62, four antenna diodes and the ``RESET_B`` of
  ``wc_y0_f_collar.expect_odd_read``). In the extraction the ``RESET_B``
  pin joins one node through its ``Via1`` and that node joins nothing: the
  route's ``Via1`` and ``Via2`` stack at (885.6, 141.12) um, with a Metal2
  patch, is one path in the router's wire and a break in the extraction's.
  The router's check, LVS (12 of 12) and the antenna check pass on the same
  database. The ECO's own extraction (the same OpenRCX and rules) shows
  the same split net, so the flow can see it.
- ``electrical``: ``cq_0``'s ``A_DOUT[27]`` carries 64.99 fF at the slow
  corner against the macro's 64 fF, in all four modes: 60.3 fF of it is
  220 um of wire to a repair buffer (``wire34610``), the net that pass-18
  had over the limit. The ECO's rounds buffer a macro output over its
  limit, and read it under.

Everything else passed: setup +0.259 ns (slow), hold +0.088 ns (slow),
+0.076 ns (typical) and +0.050 ns (fast), in all four modes; clocks, slew,
routing, DRC (main deck), LVS, antennas, the grid, IR drop, goals, the
bench on the final netlist, equivalence. The project's steps: scan-shift,
tap-table, final-bist, final-bist-fault, scan-shift-fast and phys-checks
PASS, the clock-tree check among them (all 26 SRAM clock leads inside,
0.486 to 0.579 ns). Worst path a mode and corner (``scripts/worst_paths.tcl``
on sign-off's tables):

=========  ====================  =======  ========================================================
mode       corner                side     slack, endpoint
=========  ====================  =======  ========================================================
func       slow_1p08V_125C       setup    +0.259, ``u_pred_array.out_mb_tag[2]`` from lane 9's ``work[2]``
func       slow_1p08V_125C       hold     +0.088, ``hv`` ``A_DIN[24]`` from ``u_window_fetch.summary[24]``
func       typ_1p20V_25C         setup    +1.691, ``u_output_writer.word[3]`` from ``mw_ready``
func       typ_1p20V_25C         hold     +0.076, ``hv`` ``A_DIN[24]``
func       fast_1p32V_m40C       setup    +2.331, ``u_output_writer.word[3]`` from ``mw_ready``
func       fast_1p32V_m40C       hold     +0.050, a ``g_vbuf`` entry's scan input (``SCD``)
mbist      slow_1p08V_125C       setup    +0.259, as func
mbist      slow_1p08V_125C       hold     +0.151, ``u_pred_array.residual[3]``
mbist      typ / fast            setup    +1.691 / +2.331, as func
mbist      typ / fast            hold     +0.089 / +0.050
shift      slow / typ / fast     setup    +2.782 / +3.042 / +3.188, ``tdo``
shift      slow / typ / fast     hold     +0.088 / +0.076 / +0.050
capture    slow / typ / fast     setup    +2.782 / +3.042 / +3.188, ``tdo``
capture    slow / typ / fast     hold     +0.088 / +0.076 / +0.050
=========  ====================  =======  ========================================================

Pass-24: other figures, against release 1.0 (pass-17) and release 1.1 (pass-21)
--------------------------------------------------------------------------------

===================================================  ===========================  =========================  =========================
figure (slow corner, sign-off's extraction)          pass-24                      pass-21 (release 1.1)      pass-17 (release 1.0)
===================================================  ===========================  =========================  =========================
core tree                                            2.933 to 3.261 ns (0.327)    2.867 to 3.196 ns (0.330)  2.406 to 3.407 ns (1.001)
fabric tree                                          1.807 to 1.962 ns (0.155)    1.765 to 1.941 ns (0.176)  1.407 to 1.878 ns (0.471)
SRAM clock leads                                     0.486 to 0.579 ns, 0 out     0.324 to 0.544 ns, 15 out  0.373 to 0.619 ns, 6 out
test clock in shift (trees' means' gap)              -0.004 ns                    0.048 ns                   not recorded
power, clock network                                 114.74 mW, 42.18 mW (36.8%)  114.78 mW, 42.21 mW        125.60 mW, 52.5 mW
hold buffers                                         741, 12,100 um2 (0.91%)      833, 13,603 um2 (1.02%)    1,914, 31,244 um2 (2.27%)
setup (slow) / hold (fast)                           +0.259 / +0.050 ns           +0.111 / +0.051 ns         +0.086 / +0.050 ns
ECO rounds with edits                                3 (third for hold)           4                          4
antenna diodes (final netlist)                       5,004 (4,631 at macro pins)  5,031 (4,631)              4,996
sign-off                                             FAIL (parasitics, electr.)   PASS                       PASS
===================================================  ===========================  =========================  =========================

The antenna diodes: 4,631 are the flow's diodes beside each macro input
(``macro_diode_*``) and 373 the router's repair (``ANTENNA_*``); 4,541 sit
on signal nets joined to a macro pin, 26 on the SRAM clock nets, 435 on
other signal nets and 2 on other clock nets; every such net uses Metal1 and
Metal2, 4,802 reach Metal3, 980 Metal4 and 428 Metal5
(``scripts/antenna_diodes.tcl``). The new tree does not change the count
by more than the router's repair (5,004 against 5,031 and 5,047).

Pictures: ``pass_24_layout.png`` and ``pass_24_clock_tree.png`` (the core
tree's buffers and sinks coloured by arrival, blue 2.933 ns to red 3.261
ns).

Pass-24e: the ECO's mends on pass-24's database
-----------------------------------------------

Pass-24e is pass-24's build folder, copied, with ``make -f flow/Makefile
eco-extra`` run twice from a worktree at 3cd1043 and then f97210e (each an
ECO round on the routed and filled database, without the SRAM or core-tree
trims, then the final stage's steps). It is not a clean checkout of any
commit; it shows what the two ECO changes do on pass-24's layout.

- The first round (3cd1043: split nets routed again, macro outputs at 95%
  of their limit buffered) read ``net2030`` split and ``cq_0``'s
  ``A_DOUT[27]`` at 64.99 fF (its rounds' capacitance check had counted no
  miss on that pin), buffered the output at the pin and routed ``net2030``
  again (3 cells, 7 nets): after routing the extraction read ``net2030``
  split as before, with the same via stack at ``RESET_B``.
- The second round (f97210e: each standard-cell input on a split tie net
  takes a tie cell of its own) gave ``RESET_B`` its own ``sg13g2_tiehi``
  (``eco_tie_0``, 1 cell, 2 nets): after routing no net was split. Setup
  +0.259 ns and hold +0.050 ns by the round's extraction, and the SRAM leads
  as pass-24's.

``signoff run signoff/rodna_dcd.toml`` on the result (without
``--record``): 29 checks passed, ``parasitics`` and ``electrical`` among
them (3 of 3 and 37 of 37), setup +0.259 ns at the slow corner and hold
+0.050 ns at the fast, DRC (main deck) and LVS clean; it printed
**SIGNOFF FAIL** on ``record`` alone, whose figures are compared with
``runs/signoff.csv`` as release 1.1 (pass-21) recorded them: setup
+0.259 ns against +0.111 ns and 1,540 excepted endpoints against 1,576, each
outside its tolerance. A run with ``--record`` writes the figures instead.
What this decided: f97210e's ECO for main's next clean-checkout run
(pass-26).

Pass-26: main's flow from a clean checkout
------------------------------------------

Pass-26 is ``make signoff`` from a fresh clone of f97210e at eight threads,
started at 11:20. Its stages through global routing equal pass-24's by their
inputs' content (only ``flow/eco.tcl`` differs, a routing-stage input).
Its routed database before the ECO read the same leads as pass-24's, and
its first round found the same split net and three macro outputs at 95% of
their limit or more (``cq_0`` ``A_DOUT[27]`` 64.99 fF, ``wc_y0_b``
``A_DOUT[15]`` 71.64 fF and ``wc_y0_f`` ``A_DOUT[11]`` 72.53 fF; the last
two are over the limit, and pass-24's first round buffered them too). The ECO's rounds by their extraction:

=====  ============  ===================  ==============================================
round  cells / nets  routed (setup/hold)  after routing
=====  ============  ===================  ==============================================
1      306 / 727     +0.253 / +0.039      no split net; ``RESET_B`` on ``eco_tie_0``
2      28 / 54       +0.254 / +0.050      leads 0.486 to 0.579 ns, none outside
3      none          +0.254 / +0.050      clean: nothing to repair
=====  ============  ===================  ==============================================

So the ECO closed in two rounds on this run. The run was stopped with the
session's runs in its final stage, before sign-off: it has no verdict.

The kit's extra DRC rules on pass-24's GDS (``make extra-drc`` in pass-24's
clone, started at 10:36 when its sign-off began) had no verdict after
2 h 57 min, when it was stopped with the session's runs.
