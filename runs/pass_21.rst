Run pass-21: the ECO reads the constraints after its extraction and trims the core tree
==========================================================================================

Pass-21 is ``make signoff`` from a fresh clone of 2259f07 at eight threads,
started at 20:49. It is pass-20's flow (release 1.1, eaaa5f6) with three
changes to the timing ECO, each first tried as an ECO round on pass-20's
routed and filled database (below):

- each round loads its database with an empty SDC and reads the project's
  constraints once its extraction is in (``flow/eco_load.tcl``), so that each
  port's budget refers to a register chosen on the routed tree, as sign-off
  chooses it;
- the first three rounds read the core tree with the round's extraction
  (``scripts/clock_arrivals.tcl``) and take out, or make faster, the tree
  stage's delay cells ahead of the late small subtrees
  (``flow/eco.tcl``, ``tree_trims``);
- the second round runs in a session of its own, not in the fill step's
  hook, whose session has the stage's SDC loaded.

Why: pass-20's misses
---------------------

Fast-corner hold. Pass-20 ended at +0.036 ns on ``scan_in[5]`` into
``u_pred_array.record_job[275]``, below the 0.05 ns margin to which the ECO
repairs. The port's budget refers to a register near the clock's mean
arrival (``-reference_pin``). The flow's stage SDC carries the register chosen
at the tree stage (``u_pred_array.g_lane[3].u_lane.accumulator[26]``);
sign-off chooses on the routed database
(``u_pred_array.g_entry[11].s_entry[14]``), whose fast-corner arrival is 36 ps
earlier. Read on pass-20's final database with sign-off's extraction and both
corners loaded, as the ECO times it:

=====================================================  ==============
constraints                                            hold, fast (ns)
=====================================================  ==============
the stage SDC (the tree stage's reference registers)   +0.0715
the project's SDC read after the extraction            +0.0361
sign-off (shift, fast corner)                          +0.0357
=====================================================  ==============

Reading the project's SDC again in a session that had the stage SDC loaded
crashed OpenSTA (``ORD-2018`` in ``enqueueRefPinInputDelays``), hence the
empty SDC at load.

Core tree skew. The latest registers of pass-20's core tree (to 3.271 ns)
are ``u_pred_array.u_residual_gate``'s, whose subtree spans the east stack's
gaps. The same registers read at three stages (slow corner, derates off,
``scripts/clock_arrivals.tcl``):

============================  ==================  ==================  ==================
reading                       core tree (ns)      routed less this    residual registers
============================  ==================  ==================  ==================
tree stage, placement RC      3.048 to 3.224      -0.082 (sd 0.050)   +0.049
global routing's RC           2.991 to 3.555      -0.121 (sd 0.037)   -0.189
routed, sign-off's SPEF       2.877 to 3.271      0                   0
============================  ==================  ==================  ==================

Routing makes the tree 0.08 ns earlier on the whole but the residual subtree
0.05 ns later: its nets between the gaps (``clkbuf_1_1_0``, ``3_4_0``,
``5_17__f`` and ``5_23__f`` of ``u_pred_array.residual_clk``, 170 to 215 um
each) routed 0.06 to 0.17 ns slower a stage than the tree stage estimated.
Global routing's RC reads them later still, and the whole tree 0.12 ns late,
so neither estimate would have placed them; the routed extraction does. The
late tail is narrow (ten registers above 3.237 ns, fifty above 3.179 ns) and
sits below delay cells that the tree stage put ahead of small subtrees
(``clkbuf_pad_*``: ``clkbuf_pad_1289`` ahead of six residual registers,
``591`` to ``594`` and ``2054`` to ``2057`` and ``1579`` each ahead of one),
while the early tail is broad (200 registers below 2.912 ns). So the trim
takes delay off the late end.

Trials on pass-20's database
----------------------------

Two ECO rounds of the new ``flow/eco.tcl`` on a copy of pass-20's routed and
filled database (``5_route.odb``), each as the third round runs:

====================================  ===========================  ===========================
                                      trial A (20:23, 19 min)      trial B (21:12, 25 min)
====================================  ===========================  ===========================
start                                 pass-20's ``5_route.odb``    trial A's output
setup / hold before (ns)              +0.107 / +0.036              +0.107 / +0.051
tree before (ns)                      2.877 to 3.271 (0.393)       2.877 to 3.245 (0.368)
tree edits                            ten delay cells taken out    ``clkbuf_pad_5`` from
                                                                   ``sg13g2_buf_2`` to ``_8``
tree by estimate (ns)                 2.877 to 3.242               3.245 less 0.044 timed
tree after routing (ns)               2.877 to 3.245 (0.368)       2.877 to 3.199 (0.322)
setup / hold after (ns)               +0.107 / +0.051              +0.107 / +0.051
====================================  ===========================  ===========================

Trial A ran with a first version of the trim whose subtree walk was broken
(it counted one register below ``clkbuf_pad_1289`` for six and offered no
resize); the corrected code, run offline on pass-20's readings, takes out the
same ten cells and offers ``clkbuf_pad_5`` (701 registers, 2.962 to 3.242 ns)
a faster size, which trial B made. ``clkbuf_pad_5`` could not go whole: its
0.142 ns would have put its earliest register 75 ps below the tree's
earliest. Timed in place, ``sg13g2_buf_8`` took 0.025 ns off at the cell's
own output and 0.044 ns at its latest register, since the larger buffer also
sharpens the slew below it; the trim therefore times a size at the subtree's
registers. The hold repair of trial A took ``scan_in[5]`` to +0.051 ns with
one buffer.

The flow
--------

Synthesis to placement ended at 20:56, the tree at 21:05, global routing at
21:21, detailed routing at 21:52, and the four ECO rounds at 22:21, 22:43,
22:57 and 23:09 (the fill between the second and third); the GDS was written
at 23:14, 2 h 25 min after the start, beside the extra DRC run of pass-20 and
two trials. The stage databases' digests (``scripts/stage_digests.tcl``)
equal pass-20's through ``4_cts.odb``; from ``5_1_grt.odb`` on they differ,
as pass-18's and pass-20's did. Yet the layout repeats: the two runs'
``5_1_grt.odb`` written out as DEF are byte for byte equal, and so are their
route guides; the databases differ by 60 bytes in size, in data that neither
carries. Detailed routing then ended with the same wire length (5,856,207 um),
vias and violations in both runs, and the ECO's first round read the same
slack before its edits. So on this machine the flow repeats up to the ECO,
whose code is what changed.

=========================  ==========  ==========  ==========  ==========
ECO round                  1           2           3           4
=========================  ==========  ==========  ==========  ==========
setup WNS before (ns)      -1.397      +0.111      +0.111      +0.111
hold WNS before (ns)       -0.103      -0.029      +0.051      +0.051
core tree before (ns)      0.395       0.330       0.330       not read
tree cells out / faster    13 / 1      0 / 0       0 / 0       not trimmed
new or resized cells       340         31          6           2
nets routed again          701         59          10          3
setup WNS after (ns)       +0.111      +0.111      +0.111      +0.111
hold WNS after (ns)        -0.029      +0.051      +0.051      +0.051
core tree after (ns)       0.330       not read    not read    not read
=========================  ==========  ==========  ==========  ==========

The first round took out thirteen delay cells (the ten of trial A and
``clkbuf_pad_1381``, ``1293`` and ``1294``, whose subtrees lay above 3.210 ns on
this database) and made ``clkbuf_pad_5`` an ``sg13g2_buf_8`` (0.044 ns at its
latest register); the tree by the trim's estimate was 2.875 to 3.241 ns
before that resize, and read 2.867 to 3.196 ns once routed. Timing closed in
two rounds. The third and fourth ran because 15 SRAM leads lay outside the
window, and because the rounds' own count, with their extraction, read 10
and 9 slew misses and one capacitance miss before their edits (pass-20's
third and fourth rounds read none). The fourth round's edits (one weak driver
isolated behind an ``sg13g2_buf_8``, one resize) cleared them: the same count
on the final database reads none, with the ECO's extraction and with
sign-off's, and sign-off's electrical check passes (37 of 37). Which nets they
were was not listed, since only the rounds' sessions held them. The rounds
made 6 and 2 edits.

SRAM clock leads at the slow corner by the flow's measure, window 0.45 to
0.6 ns:

==============================  =================  =================  ========
stage                           ``A_CLK``          ``A_BIST_CLK``     outside
==============================  =================  =================  ========
tree stage                      0.456 to 0.558     0.458 to 0.562     0
routed, before ECO round 1      0.308 to 0.511     0.352 to 0.549     15
after round 1                   0.301 to 0.515     0.344 to 0.549     16
after round 2                   0.321 to 0.508     0.343 to 0.545     15
after rounds 3 and 4            0.324 to 0.509     0.342 to 0.544     15
==============================  =================  =================  ========

As on pass-20, routing, not the ECO, moves them, and the trims that could
step were at the ladder's end. ``scripts/sram_lead_needs.tcl`` on this run's
sign-off tables: every lead may lie between 0.347 ns and 0.502 ns for the
macros' own timing (``os_0``'s ``A_CLK`` input setup bounds it from above,
``wc_c_f``'s ``A_BIST_CLK`` input hold from below), and each pin's lead lies
inside the range that its own slacks leave (pass-20: 0.348 to 0.452 ns).

Sign-off
--------

``signoff run signoff/rodna_dcd.toml --record`` (within ``make signoff``)
printed **SIGNOFF PASS**: 29 checks passed (lock, size, structure, design,
bench, equiv, placement, crossings, coverage, grid, antenna, parasitics,
electrical 37 of 37, slack 72 of 72, corners, gatesim, power, mutants,
macros, rtl, exceptions, constrained, clocks, sdc, routing, ir, drc 3 of 3
on the main deck, lvs 12 of 12, goals); not applicable: frozen, rebuilt,
levels, faults, record. Setup +0.111 ns (slow, func and mbist, lane 4's
``product[24]``), hold +0.051 ns (fast, every mode). ``runs/signoff.csv`` is
the record it wrote. ``signoff run signoff/rodna_dcd.toml --release --out
build/signoff/release`` on this build, with that record, printed **SIGNOFF
PASS**: 30 passed, the record check (18 of 18) included; not applicable:
frozen, rebuilt, levels, faults. Sign-off's own figures: clock skew 0.342 ns, clock slew
71.9 ps, IR drop 1.09%, power 114.78 mW of which clock 42.21 mW.

The project's steps in ``make signoff`` (10 passed, 1 failed):

- scan-shift, tap-table, final-bist, final-bist-fault and scan-shift-fast
  PASS;
- phys-checks FAIL on clock-tree alone, for the SRAM leads: 15 of 26 outside
  0.45 to 0.6 ns (0.324 to 0.449 ns); the core tree's skew (0.330 ns) and
  latest arrival (3.196 ns) and the fabric tree (0.176 ns) pass. hold_area
  PASS (1.02%), floorplan_figures PASS (58.3%), ir_bist PASS (1.142%, collar
  group 2 on VSS), correlate PASS (largest difference 0.001 ns on the 100
  worst endpoints), clock_share PASS;
- handoff PASS: load, agreement (least room on a clock-to-output 5.3 ps, on
  ``mw_addr[30]`` at the fast corner) and netlist (75,234 instances, sign-off's
  ``layout/final.v`` less its 5,031 antenna diodes), in 669 s.

Worst path of each mode and corner (``scripts/worst_paths.tcl`` on sign-off's
tables; slack in ns). The fast-corner hold end is now a shift path between
two prediction-buffer registers at +0.051 ns; ``scan_in[5]``'s path, the
worst of pass-20, passes the margin.

.. code-block:: text

   mode     corner            side     slack  endpoint <- startpoint
   capture  fast_1p32V_m40C   setup   +3.184  tdo <- u_tap.tdo$_DFF_NN0_/Q (output setup)
   capture  fast_1p32V_m40C   hold    +0.051  u_pred_array.g_vbuf[2].g_group[0].g_entry[9].entry[3]$_DFF_P_/SCD <- u_pred_array.g_vbuf[0].g_group[0].g_entry[7].entry[1]$_DFF_P_/Q (hold)
   capture  slow_1p08V_125C   setup   +2.773  tdo <- u_tap.tdo$_DFF_NN0_/Q (output setup)
   capture  slow_1p08V_125C   hold    +0.061  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   capture  typ_1p20V_25C     setup   +3.035  tdo <- u_tap.tdo$_DFF_NN0_/Q (output setup)
   capture  typ_1p20V_25C     hold    +0.058  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   func     fast_1p32V_m40C   setup   +2.314  u_output_writer.word[3]$_SDFFE_PN0P_/D <- mw_ready (setup)
   func     fast_1p32V_m40C   hold    +0.051  u_pred_array.g_vbuf[2].g_group[0].g_entry[9].entry[3]$_DFF_P_/SCD <- u_pred_array.g_vbuf[0].g_group[0].g_entry[7].entry[1]$_DFF_P_/Q (hold)
   func     slow_1p08V_125C   setup   +0.111  u_pred_array.g_lane[4].u_lane.product[24]$_DFF_P_/D <- u_pred_array.g_lane[4].u_lane.two[0]$_DFF_P_/Q (setup)
   func     slow_1p08V_125C   hold    +0.061  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   func     typ_1p20V_25C     setup   +1.658  u_output_writer.word[3]$_SDFFE_PN0P_/D <- mw_ready (setup)
   func     typ_1p20V_25C     hold    +0.058  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   mbist    fast_1p32V_m40C   setup   +2.314  u_output_writer.word[3]$_SDFFE_PN0P_/D <- mw_ready (setup)
   mbist    fast_1p32V_m40C   hold    +0.051  u_pred_array.g_vbuf[2].g_group[0].g_entry[9].entry[3]$_DFF_P_/SCD <- u_pred_array.g_vbuf[0].g_group[0].g_entry[7].entry[1]$_DFF_P_/Q (hold)
   mbist    slow_1p08V_125C   setup   +0.111  u_pred_array.g_lane[4].u_lane.product[24]$_DFF_P_/D <- u_pred_array.g_lane[4].u_lane.two[0]$_DFF_P_/Q (setup)
   mbist    slow_1p08V_125C   hold    +0.061  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   mbist    typ_1p20V_25C     setup   +1.658  u_output_writer.word[3]$_SDFFE_PN0P_/D <- mw_ready (setup)
   mbist    typ_1p20V_25C     hold    +0.058  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   shift    fast_1p32V_m40C   setup   +3.184  tdo <- u_tap.tdo$_DFF_NN0_/Q (output setup)
   shift    fast_1p32V_m40C   hold    +0.051  u_pred_array.g_vbuf[2].g_group[0].g_entry[9].entry[3]$_DFF_P_/SCD <- u_pred_array.g_vbuf[0].g_group[0].g_entry[7].entry[1]$_DFF_P_/Q (hold)
   shift    slow_1p08V_125C   setup   +2.773  tdo <- u_tap.tdo$_DFF_NN0_/Q (output setup)
   shift    slow_1p08V_125C   hold    +0.061  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   shift    typ_1p20V_25C     setup   +3.035  tdo <- u_tap.tdo$_DFF_NN0_/Q (output setup)
   shift    typ_1p20V_25C     hold    +0.058  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)

``scan_in[5]`` into ``u_pred_array.record_job[275]`` reads +0.274 ns at the
fast corner in shift: the ECO, reading the constraints as sign-off does,
repaired it with a hold buffer in the first round.

Clock trees, power, hold cells and diodes
-----------------------------------------

``scripts/clock_arrivals.tcl`` on the final database with sign-off's slow
extraction, derates off: core tree 2.867 to 3.196 ns (0.330 ns; 5th to 95th
percentile 2.943 to 3.123 ns; ungated 2.867 to 3.149 ns, gated 2.917 to
3.196 ns), fabric tree 1.765 to 1.941 ns (0.176 ns). The latest registers are
now lane 8's (``u_pred_array.g_lane[8].u_lane.preload_held[9]``, 3.196 ns) and
the residual registers (to 3.193 ns); the earliest are the ungated AHB
registers in the north-east, as on pass-20. In shift, timed from
``test_clk`` on this database, the two trees' means are 3.251 ns (core) and
3.299 ns (fabric), 0.048 ns apart. ``runs/pass_21_clock_tree.png`` draws the
core tree, each segment and register coloured by its arrival from 2.867 ns
(blue) to 3.196 ns (red); ``runs/pass_21_layout.png`` is the layout.

Power at the workload's activity (sign-off's power check; the breakdown by
``scripts/clock_power.tcl`` from its ``power/instances.tsv``):

============================  ==================  ==================  ==================
mW                            release 1.0         pass-20             pass-21
============================  ==================  ==================  ==================
tree buffers                  51.43 (3,352)       36.09 (3,186)       36.09 (3,186)
balance delay cells           0                   4.44 (2,295)        4.44 (2,282)
SRAM clock branch             0.75 (37)           1.37 (68)           1.37 (68)
clock gates, multiplexers     0.34                0.34                0.34
clock network                 52.52               42.24               42.24
of which switching            18.79               16.82               16.82
sign-off ``clock_power_mw``   52.49               42.22               42.21
sign-off ``power_mw``         125.59              114.79              114.78
============================  ==================  ==================  ==================

The thirteen delay cells that the trims took out were ``sg13g2_buf_2`` cells
of 1 to 6 registers each, below the table's resolution. The clock network's
share is 36.8% (release 1.0: 41.8%).

Hold buffers (``scripts/hold_area.tcl``): 833 cells, 13,603 um2, 1.02% of
standard-cell area (pass-20: 831, 13,570 um2; release 1.0: 1,914 cells,
31,244 um2, 2.27%); 12 clock-tree delay cells (178 um2) are counted apart.

Antenna diodes on the final database (``scripts/antenna_diodes.tcl``):
5,031, of which 4,631 are ``macro_diode`` cells and 400 the router's repair;
4,563 sit on nets joined to a macro pin (26 of them the SRAM clock nets) and
468 on other nets (2 on clock nets). By their net's highest layer: Metal2
194, Metal3 3,816, Metal4 560, Metal5 461. The count moves only in the
router's share (pass-20: 397; release 1.0's netlist: 4,996 in all).

Against release 1.0
-------------------

Every figure of release 1.1's targets, slow corner and sign-off's extraction
unless said:

==================================  ========================  ========================  ========================
figure                              release 1.0 (pass-17)     pass-20 (eaaa5f6)         pass-21 (2259f07)
==================================  ========================  ========================  ========================
core tree skew (limit 0.365 ns)     1.001 (2.406 to 3.407)    0.393 (2.877 to 3.270)    0.330 (2.867 to 3.196)
core tree latest (at most 3.407)    3.407                     3.270                     3.196
fabric tree skew (limit 0.50)       0.471                     0.176                     0.176
test clock trees' gap in shift      not recorded              0.043 (pass-18's tree)    0.048
SRAM leads inside 0.45 to 0.6 ns    20 of 26                  12 of 26                  11 of 26
SRAM leads, range                   0.373 to 0.619            0.317 to 0.547            0.324 to 0.544
power_mw                            125.59 (rebuild)          114.79                    114.78
clock network (mW, share)           52.52 (41.8%)             42.24 (36.8%)             42.24 (36.8%)
hold buffers (cells, um2, share)    1,914, 31,244, 2.27%      831, 13,570, 1.02%        833, 13,603, 1.02%
ECO rounds with edits               4 (326, 31, 14, 19)       4 (336, 31, 5, 2)         4 (340, 31, 6, 2)
ECO rounds to close timing          4                         2                         2
setup, slow (at least +0.073)       +0.086                    +0.107                    +0.111
hold, fast (at least +0.05)         +0.050                    +0.036                    +0.051
sign-off                            SIGNOFF PASS              SIGNOFF PASS              SIGNOFF PASS
antenna diodes                      4,996                     5,028                     5,031
==================================  ========================  ========================  ========================

Extra DRC rules
---------------

Pass-20's database (release 1.1's first cut, eaaa5f6): ``make extra-drc``,
started at 20:04 beside this run and the trials, printed ``PASS  drc  3 of 3
items passed, 9581 s`` (2 h 40 min), with the notes that the kit's macros are
black boxes and density was not checked. Pass-21's database: ``make
extra-drc``, started at 23:19 once its GDS was written, was stopped with its
session before it ended; run again the next day on the same GDS (SHA-256
4341b321...), it printed ``PASS  drc  3 of 3 items passed, 11993 s``
(3 h 19 min), with the same notes.
