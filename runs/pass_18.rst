Run pass-18: the balanced clock trees, first full run
=====================================================

Pass-18 is ``make signoff`` from a fresh clone of 3f445e7 at eight threads,
started at 12:41. It carries the clock trees of ``runs/pass_18_trials.rst``
(trial t16): each gap's sinks behind a buffer at the stack's inner edge, a
buffer at each clock port, each multiplexer at its sinks' middle, no dummy
loads, leaves sized down to ``sg13g2_buf_4`` and every subtree delayed to
the tree's latest register by ``flow/clock_balance.tcl``; the SRAM branch
drawn round the stacks with its leads set at the tree stage; the ECO's
third and fourth rounds making no edit on a clean extraction. Its ECO still
repaired setup to zero. It printed **SIGNOFF FAIL** on one electrical item
and decided the two changes of pass-20.

The flow
--------

Synthesis to placement took 7 minutes, the tree 8, global routing 12,
detailed routing 30, and the four ECO rounds 19, 20 (with the fill), 19 and
10; the GDS was written at 14:53, 2 h 12 min after the start (pass-17: 2 h
47 min to the final stage).

Up to global routing every figure that the logs print equals those of a run of
the same flow (e54e4e2) on another machine of this kind earlier the same day,
whose run was stopped in detailed routing (the tree:
3.044 to 3.211 ns, 2,268 delay cells, 9 SRAM trims; global routing's
repair: setup -0.425 ns, 203 hold buffers).

=========================  ==========  ==========  ==========  ==========
ECO round                  1           2           3           4
=========================  ==========  ==========  ==========  ==========
setup WNS before (ns)      -1.397      -0.117      +0.113      +0.112
hold WNS before (ns)       -0.103      +0.006      +0.050      +0.051
new or resized cells       331         36          6           0
nets routed again          679         69          12          0
setup WNS after (ns)       -0.117      +0.113      +0.112      +0.112
hold WNS after (ns)        +0.006      +0.050      +0.051      +0.051
=========================  ==========  ==========  ==========  ==========

Figures before a round are its extraction of the database it starts from;
after, the next round's. The third and fourth rounds ran because one macro
output stayed over its capacitance limit and 14 SRAM leads lay outside the
window; neither round could change either.

SRAM clock leads
----------------

At the slow corner, by the flow's measure (the tree stage with placement
parasitics, each ECO round with its extraction); the window is 0.45 to 0.6 ns.

==============================  =================  =================  ========
stage                           ``A_CLK``          ``A_BIST_CLK``     outside
==============================  =================  =================  ========
tree stage                      0.456 to 0.558     0.458 to 0.562     0
routed, before ECO round 1      0.308 to 0.511     0.352 to 0.549     15
after round 1                   0.293 to 0.512     0.355 to 0.549     16
after round 2                   0.318 to 0.513     0.355 to 0.546     14
after round 3                   0.318 to 0.513     0.355 to 0.546     14
==============================  =================  =================  ========

Routing took up to 0.2 ns off the leads that the tree stage had set, and
two things did it. The core registers' mean arrival fell from 3.116 ns at
the tree stage to 3.043 ns at sign-off (the estimates are pessimistic on the
tree's wires), which takes 0.07 ns off every lead. And the SRAM branch's long
wires routed longer than estimated: ``os_0``'s ``A_CLK`` path (slow corner,
sign-off's extraction against placement parasitics) runs 700 um down the east
stack's inner edge through four ``sg13g2_buf_8`` repeaters, a gap buffer and a
further repeater, and that descent took 1.006 ns where the estimate gave
0.901 ns; the repeater nets' loads rose from 0.036 to 0.104 pF and from 0.039
to 0.057 pF on two of them, where the route went round its obstacles. So the
leads of ``os_0`` and ``os_1`` fell by 0.14 to 0.19 ns and the others by
0.01 to 0.1 ns. The ECO's one resize a pin (``sg13g2_buf_2`` to ``_4``)
gains 0.02 to 0.04 ns, and ten pins have no cell of their own to resize.

Sign-off
--------

``signoff run signoff/rodna_dcd.toml --record`` printed **SIGNOFF FAIL**: 28
checks passed, and electrical failed on one pin, ``cq_0.u_macro/A_DOUT[27]``
at 66.41 fF against the macro's 64 fF at the slow corner, in all four modes.
The pin drives 220 um of wire to a repair buffer that placement had put
beyond the next column of rows, and a macro diode. The ECO's rounds saw the
miss in their extraction but ``repair_design`` times each net by its own
estimate and did not. Pass-20's ECO buffers such a pin at the pin.

===================  ==========  ==========  ==========
worst slack (ns)     slow        typical     fast
===================  ==========  ==========  ==========
setup, func          +0.112      +1.680      +2.328
setup, mbist         +0.141      +1.680      +2.328
hold, func/mbist     +0.133      +0.086      +0.044
hold, shift/capture  +0.133      +0.086      +0.036
===================  ==========  ==========  ==========

The worst hold at the fast corner is ``scan_in[5]`` into the first flop of
its chain (``u_pred_array.record_job[275]``, +0.036 ns in shift): the flow
times that port with both corners loaded, where its input delay refers to the
slow corner's mean clock arrival, and found +0.05 ns.

Power (sign-off, the workload's activity): 114.79 mW, of which
``clock_power_mw`` is 42.22 mW (pass-17: 125.60 and 52.5 mW). Clock slew
71.9 ps, port skew 0.219 ns, IR drop 1.090%, 80,258 placed cells. Sign-off's
own clock skew figure is 0.383 ns.

Clock trees at sign-off
-----------------------

``scripts/clock_arrivals.tcl`` on the final database with sign-off's slow
extraction, derates off: the core tree's registers lie at 2.877 to 3.270 ns
(0.393 ns; 5th to 95th percentile 2.947 to 3.130 ns), the ungated ones within
0.275 ns and the gated ones within 0.330 ns. The latest are still the
registers below ``u_pred_array.u_residual_gate`` (194 registers, 3.076 to
3.270 ns), whose gate's tree joins three gaps of the east stack; the earliest
are ungated AHB registers in the north-east (2.877 ns).

Antenna diodes on the final database (``scripts/antenna_diodes.tcl``):
5,025, of which 4,631 are ``macro_diode`` cells of ``flow/macro_antennas.tcl``
and 394 the router's; 4,566 sit on nets joined to a macro pin (26 of them
clock nets, the SRAM clock pins), 459 on other nets (2 clock). By the highest
layer of their net: Metal2 194, Metal3 3,833, Metal4 557, Metal5 441.
