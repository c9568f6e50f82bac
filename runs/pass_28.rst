Run pass-28: the TAP's frozen synchronizer behind its wrapper, laid out and signed off
======================================================================================

Pass-28 is ``make signoff`` from a fresh clone of 13b04cd at eight threads,
started at 07:48. Its RTL is 13b04cd's: the two-flop synchronizer that
carries the BIST status handshake's ``status_frozen`` into ``tck`` is an
instance of the wrapper ``rodna_sync_clr`` (two stages with an asynchronous
clear, ``trst_n``), where it was written in ``rodna_tap`` itself. The
behaviour is unchanged. The flow, constraints and checks are main's since
f97210e, unchanged. While the flow ran, the clone was fast-forwarded to later
commits that change documents, the testbench, the sweep of the throughput
target, the crossings file and the sign-off configuration, none of them an
input of a flow stage (``scripts/stage_stamps.tcl``).

The RTL synthesizes to a smaller core than 51bc461's: the die is 2,604.00 x
1,636.74 um (pass-27: 2,604.48 x 1,640.52 um). b3a56f2 gives the sign-off
configuration the present supply taps, read from the placed database's pins,
before the first sign-off ran.

The ECO
-------

Slack at the slow corner and hold at the fast one by each round's
extraction, cells changed and nets routed again:

=====  ============  =================  ===================  =================
round  cells / nets  before             after repair (est.)  routed
=====  ============  =================  ===================  =================
1      289 / 583     -1.316 / -0.096    -0.079 / +0.051      -0.219 / +0.039
2      39 / 73       -0.219 / +0.039    +0.249 / +0.051      -0.912 / +0.052
3      13 / 24       -0.912 / +0.052    +0.053 / +0.052      +0.240 / +0.052
4      3 / 4         +0.240 / +0.052    +0.240 / +0.052      +0.240 / +0.052
=====  ============  =================  ===================  =================

The first round took two delay cells out of the core tree (2.941 to 3.360 ns
became 2.941 to 3.238 ns by estimate), stepped three SRAM clock cells,
isolated 162 weak drivers over 1.5 ns of slew and 24 on the 13 endpoints
under 0.23 ns, made 16 drivers of macro inputs stronger and buffered two
macro outputs at the pin. The second isolated 19 more weak drivers and
repaired to +0.249 ns by estimate, but its routed extraction read -0.912 ns
with nine slew misses and one capacitance miss on long nets that its routing
had lengthened. The third round isolated five weak drivers of 327 to 664 um
nets (slews 1.12 to 1.49 ns) and routed to +0.240 ns. The fourth, on the
third's output, found one capacitance miss and mended it with three cells,
leaving slack unchanged. So this run took four rounds with edits, where the
target asks for at most two: rounds 3 and 4, which the flow runs on every
build, repaired what the second round's routing broke.

SRAM clock leads by the rounds' extraction: before the ECO 0.471 to 0.610 ns
(``cq_0`` and ``cq_1`` over 0.59 ns); after the first round 0.467 to 0.558 ns,
all inside 0.46 to 0.59 ns, and the later rounds stepped none.

Sign-off of pass-28
-------------------

b3a56f2 gave the sign-off configuration the present taps before the first
sign-off. That sign-off failed ``crossings`` (15 of 19): synthesis names the
wrapper's second stage after its output port, ``u_tap.u_status_frozen_sync.q``,
and the ``trst_n`` entry named ``.stage2``. ce9564e names it so, and
``signoff run --only crossings`` on the same database passed 19 of 19; that
sign-off was stopped and ``make signoff`` started again in the clone, with
every flow stage kept by its stamp.

The second sign-off passed lock, size, structure, design, bench, equiv,
crossings (19 of 19), coverage, placement, antenna, grid, gatesim (24 of
24), rtl, macros, parasitics, slack (72 of 72), corners, power, mutants and
routing, and failed ``electrical`` on one pin of 37 items:
``capacitance/capture/slow_1p08V_125C: fanout37997/X 328.5 fF (at most
300)``. That pin is an ``sg13g2_buf_1`` that carries ``scan_en`` to ten
clock-gate ``SCE`` pins and buffers. The fourth ECO round had counted it as
its one capacitance miss, but the rounds meet capacitance with
``repair_design``, which times a net by its own estimate, and it stayed. The
run was then ended by the kernel's out-of-memory killer (8.7 GB, while a
second sign-off and two runs of the extra DRC rules shared the machine)
before ``drc``, ``lvs``, ``ir`` and the rest had reported, so pass-28 has
no verdict of those. Its project steps ran on: scan-shift (seven chains of
1,292 flops and one of 1,287, 0 bit errors), tap-table, final-bist,
final-bist-fault and scan-shift-fast passed; phys-checks and handoff were
stopped.

Pass-29: the fifth ECO round
----------------------------

628ce9f adds a fifth ECO round in a stamp stage of its own (``finish``,
``flow/eco_capacitance.tcl``): from the fourth round's database, every
driver over its Liberty capacitance limit by the routed extraction with
sign-off's 1.12 scaling is stepped up to the next drive strength of its cell
until the limit holds, or takes a strong buffer at its pin; only those cells
move and only their nets are routed again. Pass-29 is ``make signoff`` in a
fresh clone of 628ce9f with a copy of pass-28's build folder: the stages
synth to final were kept by their stamps, since their inputs are unchanged,
and the finish stage ran. Its round found one driver over its limit,
stepped ``fanout37997`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2``, routed two
nets again, and read no driver over its limit afterwards, with setup
+0.240 ns and hold +0.052 ns unchanged by its extraction.

Pass-29's ``make sign-off-run`` printed **SIGNOFF PASS** with 29 checks
passed (frozen, rebuilt, levels and faults not applicable; record is judged
under ``--release``), ``electrical`` 37 of 37 among them. Scan-shift,
tap-table, final-bist (20,551 and 20,548 ``clk_core`` cycles, TAP and
AHB-Lite 0x8000), final-bist-fault and scan-shift-fast passed, first run on
their own beside the sign-off and again within ``make signoff``; phys-checks
(hold area, clock tree, floorplan figures, IR drop at BIST power, correlate
at a largest difference of 0.001 ns, clock share) and handoff (layout,
extraction, SDC of the four modes, models, load, agreement and netlist
checks) passed, and ``make signoff`` ended with 11 passed, 0 failed. The
clone was fast-forwarded to 6f6f129 (the bench's guard for Icarus and the
recorded figures) once the sign-off had ended; ``signoff run
signoff/rodna_dcd.toml --release`` on the same build printed **SIGNOFF
PASS** with 30 passed, ``record`` among them. The final netlist has 5,005
antenna diodes.

::

    figures: bench_bidir_mb_cycles=504 bench_lanes=11 synth_cells=1.1895e+05
      die_area_um2=4.2621e+06 core_area_um2=4.134e+06 cell_area_um2=1.3237e+06
      wire_length_um=5.8361e+06 power_mw=112.86 period_ns=7.299
      setup_slack_ns=0.23962 hold_slack_ns=0.051555 timed_endpoints=1.0127e+05
      exceptions=13 excepted_endpoints=1708 max_delays_ns=107.3 mb_cycles_times_lanes=5544
    SIGNOFF PASS rodna_dcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst path a mode and corner (``scripts/worst_paths.tcl``):

=========  ====================  =======  ========================================================
mode       corner                side     slack, endpoint
=========  ====================  =======  ========================================================
func       slow_1p08V_125C       setup    +0.240, ``u_pred_array.out_mb_tag[1]`` from lane 4's ``work[0]``
func       slow_1p08V_125C       hold     +0.081, ``hv`` ``A_DIN[20]`` from ``u_window_fetch.summary[20]``
func       typ_1p20V_25C         setup    +1.756, ``u_window_cache.answer[86]`` from ``mr_rsp_valid``
func       typ_1p20V_25C         hold     +0.066, ``hv`` ``A_DIN[20]``
func       fast_1p32V_m40C       setup    +2.364, as typical
func       fast_1p32V_m40C       hold     +0.052, a ``u_pred_array`` vertical buffer entry's ``SCD``
mbist      slow / typ / fast     setup    +0.240 / +1.756 / +2.364, as func
mbist      slow / typ / fast     hold     +0.097 / +0.079 / +0.052
shift      slow / typ / fast     setup    +2.559 / +2.937 / +3.148, ``tdo``
shift      slow / typ / fast     hold     +0.081 / +0.066 / +0.052
capture    slow / typ / fast     setup    +2.559 / +2.937 / +3.148, ``tdo``
capture    slow / typ / fast     hold     +0.081 / +0.066 / +0.052
=========  ====================  =======  ========================================================

Figures against release 1.2 (pass-27)
-------------------------------------

===================================================  ===========================  ===========================
figure (slow corner, sign-off's extraction)          pass-29                      pass-27 (release 1.2)
===================================================  ===========================  ===========================
core tree                                            2.943 to 3.249 ns (0.306)    2.826 to 3.155 ns (0.328)
fabric tree                                          2.045 to 2.361 ns (0.316)    2.157 to 2.418 ns (0.261)
SRAM clock leads                                     0.469 to 0.558 ns, 0 out     0.462 to 0.577 ns, 0 out
test clock in shift (trees' means' gap)              0.178 ns                     0.079 ns
power, clock network                                 112.86 mW, 40.39 mW (35.8%)  111.86 mW, 39.23 mW (35.1%)
hold buffers                                         1,037, 16,934 um2 (1.28%)    708, 11,561 um2 (0.87%)
setup (slow) / hold (fast)                           +0.240 / +0.052 ns           +0.200 / +0.050 ns
ECO rounds with edits                                4, and the fifth round       2
static IR drop, worst rail                           1.050% (VDD)                 1.066% (VDD)
sign-off                                             PASS, 29 checks              PASS, 29 checks
===================================================  ===========================  ===========================

The test-clock gap in shift is read from ``scripts/clock_arrivals.tcl`` with
``MODE=shift`` (core mean 3.278 ns, fabric 3.100 ns). Standard cells 79,306
(1,323,708 um2), utilization 58.1% (``floorplan_figures.tcl``). Port skew
at most 0.206 ns (``clk_fab``, slow), clock slew at most 78.8 ps (typical).
Hold buffers rose by 329 against pass-27 with a smaller core-tree skew;
they stay at 1.28% of cell area against the 10% limit.

Pictures: ``pass_29_layout.png`` and ``pass_29_clock_tree.png`` (the core
tree, blue 2.943 ns to red 3.249 ns).

Static IR drop with the activity of a BIST run (``scripts/ir_bist.tcl``):
at most 1.450% (collar group 2, ``VSS``) against 2%; release 1.2 read
1.417% (group 3, ``VDD``).
