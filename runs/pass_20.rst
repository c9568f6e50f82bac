Run pass-20: release 1.1
========================

Pass-20 is ``make signoff`` from a fresh clone of eaaa5f6 at eight threads,
started at 15:25. It is pass-18's flow with two changes to the ECO, both
decided by pass-18 and pass-19:

- a macro output over its capacitance limit in the round's extraction gets a
  buffer at the pin (pass-18 failed sign-off's electrical check on
  ``cq_0.u_macro/A_DOUT[27]``, 66.41 fF against 64 fF);
- setup is repaired to a 0.08 ns margin, and the third and fourth rounds skip
  only with setup of at least 0.075 ns and hold at the 0.05 ns margin
  (pass-19's change; release 1.0 ended at +0.086 ns on one machine and
  +0.016 ns on another).

It keeps pass-18's clock trees: pass-19's gate copies met the core tree's
skew target but broke setup on lane 4's multiplier (``runs/pass_19.rst``).
Up to global routing its logs repeat pass-18's figure for figure (the tree
3.044 to 3.211 ns with 2,268 delay cells, global routing's repair -0.425 ns
and 203 hold buffers), and so do the stage databases' digests (below).

The flow
--------

Synthesis to placement took 8 minutes, the tree 11, global routing 25,
detailed routing 42, and the four ECO rounds 24, 21 (with the fill), 14 and
13; the GDS was written at 18:09, 2 h 44 min after the start, on a machine
shared with up to four other runs.

=========================  ==========  ==========  ==========  ==========
ECO round                  1           2           3           4
=========================  ==========  ==========  ==========  ==========
setup WNS before (ns)      -1.397      +0.107      +0.107      +0.107
hold WNS before (ns)       -0.103      +0.006      +0.051      +0.051
new or resized cells       336         31          5           2
nets routed again          688         59          10          4
setup WNS after (ns)       +0.107      +0.107      +0.107      +0.107
hold WNS after (ns)        +0.006      +0.051      +0.051      +0.051
=========================  ==========  ==========  ==========  ==========

The first round buffered three macro outputs at their pins
(``cq_0.u_macro/A_DOUT[27]``, ``wc_y0_b.u_macro/A_DOUT[15]``,
``wc_y0_f.u_macro/A_DOUT[11]``), and sign-off's electrical check passes. Timing
closed in two rounds: the third and fourth ran only because 14 SRAM leads lay
outside the window (the skip needs every lead inside it), found no timing or
electrical miss, and made 5 and 2 edits (weak drivers isolated); the trims
that they could step were at the ladder's end. So the third round was needed
by the SRAM leads alone, and their estimate was wrong at the tree stage, not in
the ECO (below).

SRAM clock leads at the slow corner by the flow's measure, window 0.45 to
0.6 ns:

==============================  =================  =================  ========
stage                           ``A_CLK``          ``A_BIST_CLK``     outside
==============================  =================  =================  ========
tree stage                      0.456 to 0.558     0.458 to 0.562     0
routed, before ECO round 1      0.308 to 0.511     0.352 to 0.549     15
after round 1                   0.293 to 0.512     0.355 to 0.549     16
after round 2                   0.317 to 0.512     0.355 to 0.547     14
after round 3                   0.317 to 0.511     0.354 to 0.547     14
==============================  =================  =================  ========

Routing, not the ECO, moves them: ``runs/pass_18.rst`` traces the 0.07 ns fall
of the registers' mean and the branch's long wires, which routed up to three
times the estimated load on the east stack's descent.

Sign-off
--------

``signoff run signoff/rodna_dcd.toml --record`` (within ``make signoff``)
printed **SIGNOFF PASS**: 29 checks passed, with lock, design, bench, equiv,
crossings, coverage, placement, antenna, grid, parasitics, electrical (37 of
37), gatesim, power, slack (72 of 72), corners, macros, rtl, mutants, routing,
exceptions, clocks, constrained, sdc, ir, lvs (12 of 12), drc (3 of 3, main
deck) and goals; not applicable: frozen, rebuilt, levels, faults, record.
Setup +0.107 ns (slow, func and mbist, lane 4's ``product[24]``), hold
+0.036 ns (fast, shift). ``runs/signoff.csv`` is the record it wrote.

``signoff run signoff/rodna_dcd.toml --release --out build/signoff/release``
on this build, with that record, printed **SIGNOFF PASS**: 30 passed, the
record check (18 of 18) included; not applicable: frozen, rebuilt, levels,
faults.

The project's steps in ``make signoff`` (10 passed, 1 failed):

- scan-shift PASS (1290 flops on seven chains, 1283 on the eighth),
  tap-table PASS, final-bist PASS (every macro, 20,548 ``clk_core`` cycles to
  done), final-bist-fault PASS (``hv`` alone fails), scan-shift-fast PASS;
- phys-checks FAIL on clock-tree alone: core tree skew 0.393 ns over 0.365 ns,
  and 14 SRAM leads outside 0.45 to 0.6 ns (0.317 to 0.448 ns); hold_area PASS
  (1.02%), floorplan_figures PASS (58.3%), ir_bist PASS (1.142%, collar group
  2 on VSS), correlate PASS (largest difference 0.001 ns on the 100 worst
  endpoints), clock_share PASS;
- handoff PASS: load, agreement (setup and hold within 0.0 ps, latest
  clock-to-output within 12.9 ps on ``de_out[24]`` at the slow corner) and
  netlist (75,245 instances, sign-off's ``layout/final.v`` less its 5,028
  antenna diodes).

Worst path of each mode and corner (``scripts/worst_paths.tcl`` on sign-off's
tables; slack in ns):

.. code-block:: text

   mode     corner            side     slack  endpoint <- startpoint
   capture  fast_1p32V_m40C   setup   +3.184  tdo <- u_tap.tdo$_DFF_NN0_/Q (output setup)
   capture  fast_1p32V_m40C   hold    +0.036  u_pred_array.record_job[275]$_DFFE_PP_/SCD <- scan_in[5] (hold)
   capture  slow_1p08V_125C   setup   +2.773  tdo <- u_tap.tdo$_DFF_NN0_/Q (output setup)
   capture  slow_1p08V_125C   hold    +0.062  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   capture  typ_1p20V_25C     setup   +3.035  tdo <- u_tap.tdo$_DFF_NN0_/Q (output setup)
   capture  typ_1p20V_25C     hold    +0.058  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   func     fast_1p32V_m40C   setup   +2.328  u_output_writer.word[3]$_SDFFE_PN0P_/D <- mw_ready (setup)
   func     fast_1p32V_m40C   hold    +0.044  u_pred_array.record_job[275]$_DFFE_PP_/SCD <- scan_in[5] (hold)
   func     slow_1p08V_125C   setup   +0.107  u_pred_array.g_lane[4].u_lane.product[24]$_DFF_P_/D <- u_pred_array.g_lane[4].u_lane.two[0]$_DFF_P_/Q (setup)
   func     slow_1p08V_125C   hold    +0.062  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   func     typ_1p20V_25C     setup   +1.680  u_output_writer.word[3]$_SDFFE_PN0P_/D <- mw_ready (setup)
   func     typ_1p20V_25C     hold    +0.058  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   mbist    fast_1p32V_m40C   setup   +2.328  u_output_writer.word[3]$_SDFFE_PN0P_/D <- mw_ready (setup)
   mbist    fast_1p32V_m40C   hold    +0.044  u_pred_array.record_job[275]$_DFFE_PP_/SCD <- scan_in[5] (hold)
   mbist    slow_1p08V_125C   setup   +0.107  u_pred_array.g_lane[4].u_lane.product[24]$_DFF_P_/D <- u_pred_array.g_lane[4].u_lane.two[0]$_DFF_P_/Q (setup)
   mbist    slow_1p08V_125C   hold    +0.062  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   mbist    typ_1p20V_25C     setup   +1.680  u_output_writer.word[3]$_SDFFE_PN0P_/D <- mw_ready (setup)
   mbist    typ_1p20V_25C     hold    +0.058  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   shift    fast_1p32V_m40C   setup   +3.184  tdo <- u_tap.tdo$_DFF_NN0_/Q (output setup)
   shift    fast_1p32V_m40C   hold    +0.036  u_pred_array.record_job[275]$_DFFE_PP_/SCD <- scan_in[5] (hold)
   shift    slow_1p08V_125C   setup   +2.773  tdo <- u_tap.tdo$_DFF_NN0_/Q (output setup)
   shift    slow_1p08V_125C   hold    +0.062  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)
   shift    typ_1p20V_25C     setup   +3.035  tdo <- u_tap.tdo$_DFF_NN0_/Q (output setup)
   shift    typ_1p20V_25C     hold    +0.058  wc_c_f.u_macro/A_BIST_DIN[42] <- wc_c_f_collar.pattern_even_q$_DFF_P_/Q (hold)

Clock trees, power, hold cells and diodes
-----------------------------------------

``scripts/clock_arrivals.tcl`` on the final database with sign-off's slow
extraction, derates off: core tree 2.877 to 3.270 ns (0.393 ns; 5th to 95th
percentile 2.947 to 3.129 ns; ungated 0.271 ns, gated 0.330 ns), fabric tree
1.765 to 1.941 ns (0.176 ns). The latest registers are those below
``u_pred_array.u_residual_gate`` (194 registers in three gaps of the east
stack); the earliest are ungated AHB registers in the north-east. In shift,
timed from ``test_clk`` (pass-18's database, the same tree), the two trees'
means are 3.256 and 3.299 ns, 0.043 ns apart. ``runs/pass_20_clock_tree.png``
draws the core tree, each segment and register coloured by its arrival from
2.877 ns (blue) to 3.271 ns (red).

Power at the workload's activity (sign-off's power check; the breakdown by
``scripts/clock_power.tcl`` from its ``power/instances.tsv``, each cell with
the switching of the net that it drives, so the switching column is the clock
nets' wires and sink pins, register clock pins included):

============================  ==================  ==================
mW                            release 1.0         pass-20
============================  ==================  ==================
tree buffers                  51.43 (3,352)       36.09 (3,186)
balance delay cells           0                   4.44 (2,295)
SRAM clock branch             0.75 (37)           1.37 (68)
clock gates, multiplexers     0.34                0.34
clock network                 52.52               42.24
of which switching            18.79               16.82
sign-off ``clock_power_mw``   52.49               42.22
sign-off ``power_mw``         125.59              114.79
============================  ==================  ==================

Release 1.0's column is a rebuild of 91230f0 on this machine whose
``power_mw`` (125.59 mW) equals pass-17's (125.596 mW); its ECO differed from
pass-17's from the second round (above). The clock network's share fell from
41.8% to 36.8%.

Hold buffers (``scripts/hold_area.tcl``): 831 cells, 13,570 um2, 1.02% of standard-cell area (release 1.0: 1,914 cells, 31,244 um2, 2.27%); 12 clock-tree delay cells (178 um2) are counted apart. Global routing's hold repair placed 203 of them.

Antenna diodes on the final database (``scripts/antenna_diodes.tcl``): 5,028,
of which 4,631 are ``macro_diode`` cells of ``flow/macro_antennas.tcl`` (one
beside each macro input and each gate that a macro output drives) and 397 the
router's repair; 4,564 sit on nets joined to a macro pin (26 of them the SRAM
clock nets) and 464 on other nets (2 on clock nets). By their net's highest
layer: Metal2 194, Metal3 3,820, Metal4 568, Metal5 446. Release 1.0's final
netlist carries 4,996 by the hand-off netlist check; the rebuild of 91230f0 on
this machine has 5,004 (4,631 ``macro_diode``, 373 the router's; 35 on clock
nets). The count moves only in the router's share, by 24 here: the macro
diodes follow the macro pins, which the tree does not change, and the router's
repair follows the routed wires, which every run lays a little differently
(pass-18: 394).

Extra DRC rules
---------------

Not run on pass-20's database: the decks take about 2 h 50 min, and its GDS
came at 18:09. On pass-18's database, whose layout differs from pass-20's only
in the ECO's edits, ``make extra-drc`` started at 15:26 beside the other runs
and printed ``PASS  drc  3 of 3 items passed, 15468 s`` (4 h 18 min on a shared
machine; 2 h 47 min on pass-16e alone), with the notes that the kit's macros
are black boxes and density was not checked.
