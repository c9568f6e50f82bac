Run pass-22: the SRAM clock branch clear of the macros, its leads measured legalized
=====================================================================================

Pass-22 is ``make signoff`` from a fresh clone of f42e48b at eight threads,
started at 02:57; its GDS was written at 05:38. It printed **SIGNOFF FAIL**
on one setup endpoint (-0.041 ns), so it is not a release. It is pass-21's
flow (release 1.1, 2259f07) with two
changes to the SRAM clock branch at the tree stage (``flow/post_cts.tcl``,
``flow/clock_tree_edits.tcl``), each found by reading pass-21's leads stage
by stage (below) and first tried on pass-21's placement through global
routing (trial t22):

- the branch's runs from a side buffer to its gap buffers turn on the side
  clear of the macros (``repeat_long_wires`` with ``avoid_macros``);
- the leads are measured on the legalized database, and each trim takes as
  many ``sg13g2_buf_2`` as keep its pin at most 0.03 ns under the aim (in
  place of the nearest count).

Why: where pass-21's leads went
-------------------------------

Pass-21's SRAM clock leads, read with ``scripts/clock_arrivals.tcl`` (slow
corner, functional mode, derates off: the clock-tree check's measure) on its
tree-stage database with placement RC, on its global-routing database with
global routing's RC, and on its final database with sign-off's extraction;
the flow's own reading at the end of its SRAM step is in the first column.

==========================  ==========  ==========  ==========  ==========
pin                         SRAM step   tree stage  global rt.  final
==========================  ==========  ==========  ==========  ==========
``cq_0`` ``A_CLK``          0.558       0.501       0.485       0.509
``cq_0`` ``A_BIST_CLK``     0.561       0.529       0.532       0.544
``cq_2`` ``A_CLK``          0.498       0.448       0.434       0.449
``cq_2`` ``A_BIST_CLK``     0.500       0.454       0.408       0.420
``hv`` ``A_CLK``            0.465       0.400       0.359       0.405
``hv`` ``A_BIST_CLK``       0.469       0.436       0.376       0.446
``os_0`` ``A_CLK``          0.456       0.434       0.352       0.324
``os_0`` ``A_BIST_CLK``     0.558       0.535       0.430       0.342
``wc_c_b`` ``A_CLK``        0.517       0.484       0.438       0.500
``wc_c_b`` ``A_BIST_CLK``   0.460       0.433       0.375       0.399
``wc_y0_b`` ``A_CLK``       0.525       0.487       0.461       0.465
``wc_y0_b`` ``A_BIST_CLK``  0.465       0.435       0.369       0.408
``wc_y1_f`` ``A_CLK``       0.542       0.504       0.472       0.493
``wc_y1_f`` ``A_BIST_CLK``  0.483       0.450       0.374       0.366
==========================  ==========  ==========  ==========  ==========

(``cq_1``, ``cq_3``, ``os_1`` and the other ``wc`` macros read within 0.02 ns
of their pair.) Two steps move them:

- Between the SRAM step's reading and the stage's database, every lead fell
  by 0.02 to 0.065 ns, ten of them out of the window. The step measured
  the trims and delay cells where they had been put down; the repair and
  legalization after it moved them. The clock-tree check on pass-21's
  tree-stage database gives the second column exactly.
- From the tree stage to the final database, 20 of the 26 leads moved by
  0.035 ns or less. The six others are the four ``os`` pins, lower by 0.11
  (``A_CLK``) and 0.19 ns (``A_BIST_CLK``), and ``wc_y1``'s two
  ``A_BIST_CLK`` pins, by 0.07 and 0.08 ns. The ``os``
  pins' branch runs from the east side buffer (1861, 900) down the ``cq``
  stack's inner edge at x = 1848 to 1869 um to the gap between ``os_0`` and
  ``os_1`` (y = 180 um), whose buffer stands at that gap's inner edge,
  x = 1673 um: ``os_0`` and ``os_1`` reach 188 um further in than the
  ``cq`` stack (x from 1683 um), so the run crossed ``os_1``. Routed, the net
  ``clknet_repeater_12`` (repeater 170 um from its load) goes 235 um west on
  Metal3, down on Metal4 at x = 1612 um and back 243 um east on Metal5:
  127 fF in sign-off's slow extraction, where a straight run of that
  length is about 30 fF. Global routing already shows it (the stage's wire
  delay 0.048 ns against 0.009 ns at the tree stage).

Trial t22 (pass-21's placement, the tree stage and global routing)
--------------------------------------------------------------------

The tree stage with both changes, from pass-21's placement: the east side's
two runs to the ``os`` gap turn at (1674, 897) and go down clear of the
macros; the SRAM step, measuring legalized, reads every lead at 0.469 to
0.597 ns and adds no trim, and the stage's database reads the same leads
after repair and legalization (0.469 to 0.597 ns, against pass-21's 0.400 to
0.538 ns with ten outside). Setup -0.009 ns and hold +0.050 ns at the stage's
end, as pass-21. Global routing: no overflow; the ``os`` leads read 0.486 to
0.560 ns with its RC (pass-21: 0.351 to 0.435 ns). Its lowest reads are the
west ``A_CLK`` pins (``wc_c`` 0.402, ``wc_y0`` 0.413 ns), which global
routing's RC reads 0.03 to 0.07 ns under the tree stage on pass-21 too and
which pass-21's routed database read above global routing again.

Pass-22: the leads
------------------

The clean-checkout run repeated trial t22 through global routing (the same
SRAM step and stage-end leads, 0.469 to 0.597 ns). SRAM clock leads at the
slow corner, by the flow's measure (the clock-tree check on the ECO's
extraction), and on the final database by the clock-tree check with
sign-off's extraction:

==============================  =================  ========  ==========================
stage                           leads (ns)         outside   pass-21
==============================  =================  ========  ==========================
tree stage, end                 0.469 to 0.597     0         0.400 to 0.538, 10 outside
routed, before ECO round 1      0.434 to 0.542     7         0.308 to 0.549, 15 outside
after round 1                   0.418 to 0.538     7         0.301 to 0.549, 16 outside
after round 2                   0.417 to 0.534     10        0.321 to 0.545, 15 outside
after rounds 3 and 4            0.417 to 0.533     10        0.324 to 0.544, 15 outside
final, sign-off's extraction    0.417 to 0.533     10        0.324 to 0.544, 15 outside
==============================  =================  ========  ==========================

From the tree stage's end to the routed database the leads moved by
-0.134 to -0.003 ns (pass-21: -0.183 to +0.012 ns), and the ten pins
outside the window at the end lie 0.001 to 0.033 ns under it:
``os_0`` and ``os_1`` ``A_BIST_CLK`` (0.417, 0.423), ``wc_c_b`` and
``wc_c_f`` ``A_BIST_CLK`` (0.438, 0.440), ``wc_y0_b`` and ``wc_y0_f``
``A_CLK`` (0.438), ``wc_y1_b`` and ``wc_y1_f`` ``A_CLK`` (0.449, 0.448) and
``cq_0`` and ``cq_1`` ``A_CLK`` (0.449). The ECO stepped none of them: each
pair shares its last cells (a repeater or gap buffer of ``sg13g2_buf_8``),
so no cell drives one of them alone, and the ECO's first round, which takes
delay cells out of the core tree, lowered every lead by about 0.015 ns
with the registers' mean. ``scripts/sram_lead_needs.tcl`` on sign-off's
tables: each pin's lead lies inside the range that its own slacks leave, and
every pin may lie between 0.433 and 0.592 ns (pass-21: 0.347 to 0.502 ns).
What this decided: the ECO's step for pins that share their cells
(808b171, pass-23).

What routing still takes off, read stage by stage on the two runs'
databases (``scripts/clock_arrivals.tcl``): every ``A_BIST_CLK`` pin comes
0.03 to 0.045 ns later through its collar's ``sg13g2_slgcp_1`` once its
output net is routed, and the west side's run from the gate-side buffer up
to the ``wc_c`` gap, at x = 929 um beside the west stack's edge (920 um),
routed 0.028 ns of wire where the tree stage counted 0.011 ns, its next
stage 0.04 ns slower: the ``wc_c`` ``A_BIST_CLK`` leads lost 0.13 ns.
Neither is modelled at the tree stage.

Pass-22: timing
---------------

Sign-off (``make sign-off-run``): 28 checks passed, slack failed (70 of 72):
setup -0.041 ns at the slow corner in the functional and BIST modes, one
endpoint, ``u_pred_array.g_lane[4].u_lane.two[0]`` to ``product[24]`` (the
path that bounds pass-21 too, at +0.111 ns there). Its launch register's
clock arrives at 3.271 ns (late, derated) and the capture register's at
2.907 ns (early, derated), with 0.258 ns of pessimism given back. Hold
+0.050 ns (fast), +0.056 ns (typical) and +0.060 ns (slow). The ECO's
rounds (cells changed and nets routed again; the round's slack after its
repair by estimate, and once routed and extracted):

=====  ===============  ===================  ================
round  cells / nets     after repair (est.)  routed
=====  ===============  ===================  ================
1      313 / 729        +0.021               -0.201
2      31 / 72          +0.098               -0.051
3      6 / 26           +0.093               -0.032
4      0 / 10           +0.071               -0.041
=====  ===============  ===================  ================

The second to fourth rounds repaired lane 4's path almost only by pin swaps
(seven, five and five); the fourth made no other edit and ended worse than
it began. What this decided: no pin swaps in the ECO's setup repair
(``-skip_pin_swap``, in pass-23).

Pass-22: other figures
----------------------

=========================================  =============================  ==============
figure                                     pass-22                        pass-21
=========================================  =============================  ==============
core tree (slow, sign-off's extraction)    2.854 to 3.188 ns (0.335 ns)   2.867 to 3.196 ns (0.330 ns)
fabric tree                                1.786 to 1.978 ns (0.192 ns)   1.765 to 1.941 ns (0.176 ns)
sign-off clock skew, clock slew            0.366 ns, 71.2 ps              0.342 ns, 71.9 ps
power, clock network (sign-off)            114.67 mW, 42.13 mW            114.78 mW, 42.21 mW
hold buffers                               809, 13,211 um2 (0.99%)        833, 13,603 um2 (1.02%)
antenna diodes (final netlist)             5,047 (4,631 at macro pins)    5,031 (4,631)
=========================================  =============================  ==============

The project's steps: scan-shift, tap-table, final-bist, final-bist-fault and
scan-shift-fast PASS; phys-checks FAIL on the clock-tree check alone (the
ten leads above). Pictures: ``pass_22_layout.png``, ``pass_22_clock_tree.png``.

Pass-23: the ECO's shared steps, without pin swaps (stopped in the final stage)
---------------------------------------------------------------------------------

Pass-23 is ``make signoff`` from a fresh clone of 808b171 at eight threads,
started at 04:28, with c67af11's ``flow/eco.tcl`` (no pin swaps in the
setup repair) copied into the clone before its route stage began; its stages
through global routing repeat pass-22's (the same tree stage and leads).
It is not a clean checkout of any commit, and it did not end: the final
stage's fourth ECO round stopped in ``repair_timing``, whose rebuffering,
which pin swaps had pre-empted on pass-22, failed with ``RSZ-0074`` (a net
whose global route reached one of its two pins). ``make final`` failed, so
there is no GDS and no sign-off; the figures below are the flow's, from its
rounds' extraction. c67af11 is taken back on main for that reason.

SRAM clock leads at the slow corner (the clock-tree check on the rounds'
extraction) and the cells that the ECO stepped, each from ``sg13g2_buf_8``
to ``sg13g2_buf_16`` and each feeding the two pins of a gap:

=======================  =================  ========  =========================================
reading                  leads (ns)         outside   steps made by the round that follows
=======================  =================  ========  =========================================
routed, before round 1   0.434 to 0.542     7         six repeaters (``cq_0``/``1`` clock,
                                                      ``os`` gate, ``wc_c`` clock and gate,
                                                      ``wc_y0`` and ``wc_y1`` clock)
after round 1            0.427 to 0.534     4         six: the next cell up on each path
after round 2            0.453 to 0.533     0         five: the next cell up again
after round 3            0.443 to 0.548     2         (the fourth round steps none)
=======================  =================  ========  =========================================

After the second round all 26 leads lay inside the window, the first run
to get there. A step moved its two pins by -0.020 to +0.089 ns (the stepped
cell's net is routed again, and the new route counts for more than the
cell); the third round stepped pins that were inside the window but more
than 0.05 ns under the aim (0.453 to 0.475 ns), and ``wc_y1``'s two
``A_CLK`` pins fell from 0.463 to 0.443 ns. Setup at the slow corner by the
rounds' extraction: -0.321 ns after the first round (an estimate of +0.021
after its repair), +0.018 after the second (+0.022 estimated) and +0.018
after the third (no edit that gained); hold +0.050 ns throughout. Without
pin swaps the estimate held, but the repair found no move that took lane
4's ``product[24]`` path past +0.018 ns.
