Run pass-27: the BIST status handshake into the TAP, laid out and signed off
=============================================================================

Pass-27 is ``make signoff`` from a fresh clone of 60944b5 at eight threads,
started at 01:22. Its RTL is 51bc461's: the TAP reads the BIST status as one
snapshot over a four-phase handshake (676d6e2), whose frozen synchronizer
``trst_n`` clears (51bc461). Its flow, constraints and checks are main's
since f97210e, unchanged. While the flow ran, the clone was fast-forwarded to
later commits that change documents, the testbenches, the TAP table check
and the sign-off configuration, none of them an input of a flow stage
(``scripts/stage_stamps.tcl``).

An earlier start from 676d6e2 (before 51bc461) was stopped in detailed
routing, once ``make tap-status`` had shown that a ``trst_n`` pulse could put
the handshake out of step. Its placed database passed ``crossings`` after
trst_n's entry listed ``u_tap.status_tck`` (74fe4eb), the name that
synthesis gives the status word's done and running flops.

The ECO
-------

Slack at the slow corner and hold at the fast one by each round's
extraction, cells changed and nets routed again:

=====  ============  =================  ===================  =================
round  cells / nets  before             after repair (est.)  routed
=====  ============  =================  ===================  =================
1      293 / 578     -0.354 / +0.027    -0.335 / +0.050      -0.441 / +0.030
2      34 / 66       -0.441 / +0.030    +0.128 / +0.050      +0.200 / +0.050
3      none          +0.200 / +0.050    (clean, no edit)
4      none          +0.200 / +0.050    (clean, no edit)
=====  ============  =================  ===================  =================

The first round isolated 159 weak drivers over 1.5 ns of slew and 19 on the
13 endpoints under 0.23 ns, made 13 drivers of macro inputs stronger,
buffered two macro outputs at the pin and stepped six SRAM clock cells. Its
routed extraction read -0.441 ns on ``u_intake.error_count[15]``; the second
round's repair took that path to +0.187 ns by estimate with three resizes,
and routed it read +0.200 ns. No net was split in any round, and no macro
output was near its limit after the first.

SRAM clock leads by the rounds' extraction: before the ECO 0.450 to 0.620 ns
(eight pins outside 0.46 to 0.59 ns); after the first round two
``A_BIST_CLK`` pins under (``wc_c_b`` 0.430, ``wc_y0_f`` 0.425 ns), whose
trim buffers the second round stepped from ``sg13g2_buf_4`` to ``_8``;
after the second 0.462 to 0.577 ns, all 26 inside, and the clock-tree check
on the final database read the same.

Sign-off
--------

The first ``make sign-off-run`` printed **SIGNOFF FAIL** with 28 checks
passed, on ``ir`` alone: ``power.sources: ['TopMetal2', 433.84, 1625.62]
lies on no wire of VSS``, and the same for ``VDD``. The RTL's new flops grew
the core, and the die is now 2,604.48 x 1,640.52 um (2,603.04 x 1,636.74 um
before), so the north taps moved up by 3.78 um and all taps east by up to
1.2 um; the sign-off configuration gave the old die's coordinates. df49484
gives the present taps' centres. ``signoff run --only ir`` then passed, and
``make signoff`` was run again in the same clone at df49484: its flow stages
were kept by their stamps, and the rest ran anew.

That run's ``make sign-off-run`` printed **SIGNOFF PASS** with 29 checks
passed (frozen, rebuilt, levels and faults not applicable). Every project
step passed: scan-shift, tap-table, final-bist (20,551 and 20,548
``clk_core`` cycles, TAP and AHB-Lite 0x8000), final-bist-fault,
scan-shift-fast, phys-checks and handoff. ``signoff run
signoff/rodna_dcd.toml --release`` on the same build at 81353bc (with the
recorded figures) printed **SIGNOFF PASS** with 30 passed, ``record`` among
them.

::

    figures: bench_bidir_mb_cycles=504 bench_lanes=11 synth_cells=1.1884e+05
      die_area_um2=4.2727e+06 core_area_um2=4.1445e+06 cell_area_um2=1.3244e+06
      wire_length_um=5.8586e+06 power_mw=111.86 period_ns=7.299
      setup_slack_ns=0.19952 hold_slack_ns=0.050032 timed_endpoints=1.0127e+05
      exceptions=13 excepted_endpoints=1712 max_delays_ns=107.3
    SIGNOFF PASS rodna_dcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst path a mode and corner (``scripts/worst_paths.tcl``):

=========  ====================  =======  ========================================================
mode       corner                side     slack, endpoint
=========  ====================  =======  ========================================================
func       slow_1p08V_125C       setup    +0.200, lane 5's ``accumulator[27]`` from ``product_first``
func       slow_1p08V_125C       hold     +0.109, ``hv`` ``A_DIN[29]`` from ``u_intake.header_wr_data[29]``
func       typ_1p20V_25C         setup    +1.739, ``u_window_cache.mr_rsp_ready`` from ``mr_rsp_valid``
func       typ_1p20V_25C         hold     +0.078, ``hv`` ``A_DIN[29]``
func       fast_1p32V_m40C       setup    +2.333, as typical
func       fast_1p32V_m40C       hold     +0.050, ``hv`` ``A_BIST_DIN[1]`` from ``hv_collar.pattern_odd_q``
mbist      slow / typ / fast     setup    +0.200 / +1.739 / +2.333, as func
mbist      slow / typ / fast     hold     +0.131 / +0.081 / +0.050
shift      slow / typ / fast     setup    +2.540 / +2.911 / +3.122, ``tdo``
shift      slow / typ / fast     hold     +0.109 / +0.078 / +0.050
capture    slow / typ / fast     setup    +2.540 / +2.911 / +3.122, ``tdo``
capture    slow / typ / fast     hold     +0.109 / +0.078 / +0.050
=========  ====================  =======  ========================================================

Figures against release 1.1 (pass-21) and pass-24
--------------------------------------------------

===================================================  ===========================  =========================  =========================
figure (slow corner, sign-off's extraction)          pass-27                      pass-24 (6be4fa6)          pass-21 (release 1.1)
===================================================  ===========================  =========================  =========================
core tree                                            2.826 to 3.155 ns (0.328)    2.933 to 3.261 ns (0.327)  2.867 to 3.196 ns (0.330)
fabric tree                                          2.157 to 2.418 ns (0.261)    1.807 to 1.962 ns (0.155)  1.765 to 1.941 ns (0.176)
SRAM clock leads                                     0.462 to 0.577 ns, 0 out     0.486 to 0.579 ns, 0 out   0.324 to 0.544 ns, 15 out
test clock in shift (trees' means' gap)              0.079 ns                     -0.004 ns                  0.048 ns
power, clock network                                 111.86 mW, 39.23 mW (35.1%)  114.74 mW, 42.18 mW        114.78 mW, 42.21 mW
hold buffers                                         708, 11,561 um2 (0.87%)      741, 12,100 um2 (0.91%)    833, 13,603 um2 (1.02%)
setup (slow) / hold (fast)                           +0.200 / +0.050 ns           +0.259 / +0.050 ns         +0.111 / +0.051 ns
ECO rounds with edits                                2                            3                          4
antenna diodes (final netlist)                       5,072 (4,616 at macro pins)  5,004 (4,631)              5,031 (4,631)
static IR drop, worst rail                           1.066% (VDD)                 passed, not in its record  1.09%
BIST power drop (``ir_bist.tcl``)                    1.417% (group 3, VDD)        passed, not in its record  1.142% (group 2, VSS)
sign-off                                             PASS, 29 checks              FAIL (parasitics, electr.) PASS, 29 checks
===================================================  ===========================  =========================  =========================

The fabric tree sits 0.34 to 0.46 ns later than on pass-24 with its skew at
0.261 ns, inside the 0.50 ns limit; the test-clock gap in shift is read from
``scripts/clock_arrivals.tcl`` with ``MODE=shift`` (core mean 3.186 ns,
fabric 3.107 ns). The flow's timing against sign-off's on the 100 worst
endpoints differs by at most 0.000 ns (``correlate``). Standard cells
79,773 (1,324,436 um2), utilization 58.0% (``floorplan_figures.tcl``).

Pictures: ``pass_27_layout.png`` and ``pass_27_clock_tree.png`` (the core
tree, blue 2.826 ns to red 3.155 ns).

The kit's extra DRC rules
-------------------------

``make extra-drc`` on pass-27's GDS was started at 03:37, once the final
stage had written it. It had not ended when release 1.2 landed (the
maximal deck alone ran from 03:43; on pass-24's GDS it took 9,168 s), and it
was stopped with the session, so release 1.2 has no verdict of the extra
rules. The main deck, which sign-off runs whole, has 0 markers.

Not run or not checked: the kit's density rules (no metal fill); the test
bench of the TAP's status crossing is a simulation of the RTL, not of the
final netlist.
