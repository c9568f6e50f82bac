# Rodna-DCD

Rodna-DCD is the HD-to-SD down-converting MPEG-2 reconstruction block of a
set-top decoder. It reconstructs every 1080i30 4:2:0 picture at half
resolution in each direction, working in the truncated-DCT domain: it keeps the
4x4 corner of each dequantized block, forms motion-compensated predictions as
4x4 DCT coefficients from decimated reference pixels with a multiply-accumulate
lane array, adds the residual, inverse-transforms and writes the decimated
pixels back to memory. It is one flat level, `rodna_dcd`, in IHP SG13G2 at
137 MHz with 13 kit SRAMs, full scan, an IEEE 1149.1-style TAP and memory BIST.

![layout of pass-21](runs/pass_21_layout.png)

## Release 1.1

**Release 1.1 is commit 2259f07.** Its clean-checkout `make signoff` (run
pass-21, `runs/pass_21.rst`) printed **SIGNOFF PASS** with 29 checks passed:
setup and hold are met in all four modes at the three corners (setup
+0.111 ns at the slow corner, hold +0.051 ns at the fast), and electrical
limits, clocks, routing, DRC (main deck), LVS, antennas, the grid, IR drop and
goals pass. `signoff run signoff/rodna_dcd.toml --release` on that build
printed **SIGNOFF PASS** with 30 passed, the record check included. The project's steps
pass but for the clock-tree check, on the SRAM clock leads alone, and `make
handoff` passes every check on the release database. The kit's extra DRC
rules pass on it: `make extra-drc` printed PASS, drc 3 of 3 in 11,993 s
(3 h 19 min, beside other runs; density not checked). A first run of it, started
when the release run ended, was stopped with its session before it ended;
the verdict is from a second run on the same GDS.

Release 1.1's first cut, eaaa5f6 (run pass-20, `runs/pass_20.rst`), stays
buildable and signed off (SIGNOFF PASS, and again under `--release`); its
database has the kit's extra DRC rules' verdict, PASS (drc 3 of 3, 2 h 40
min). 2259f07 changes only the timing ECO (and the flow stages' keys), which pass-20 had shown to miss
two targets: the ECO now reads the project's constraints after its
extraction, so that port budgets refer to the registers that sign-off
chooses on the routed tree (pass-20's fast hold, +0.036 ns, came from a
stale reference register), and it trims the core tree by its routed arrivals
(pass-20's tree was 0.393 ns wide, its residual registers late by the long
nets across the east stack).

Release 1.1 rebuilds the clock trees and the SRAM clock branch, and retimes
the ECO; the RTL, floorplan, placement settings, constraints and checks of
release 1.0 are unchanged. The run records are `runs/pass_18_trials.rst`
(tree-stage trials), `runs/pass_18.rst`, `runs/pass_19.rst`,
`runs/pass_20.rst` (the first cut) and `runs/pass_21.rst` (the ECO's trials
on pass-20's database and the release run).

| target (release 1.1) | specification | release 1.0 (pass-17) | release 1.1 (pass-21) | |
|---|---|---|---|---|
| core clock tree skew | every register within 0.365 ns (5% of 7.299 ns), slow corner, sign-off's extraction | 1.001 ns (2.406 to 3.407 ns) | 0.330 ns (2.867 to 3.196 ns); ungated 0.282, gated 0.280 | met |
| core latest arrival | at most 3.407 ns | 3.407 ns | 3.196 ns | met |
| fabric tree skew | within 0.50 ns | 0.471 ns | 0.176 ns (1.765 to 1.941 ns) | met |
| test clock in shift | the two trees' means within 0.3 ns | not recorded | 0.048 ns | met |
| SRAM clock leads | all 26 pins 0.45 to 0.6 ns ahead, slow corner | 20 inside (0.373 to 0.619 ns) | 11 inside (0.324 to 0.544 ns); sign-off's macro timing passes, and every lead lies in the range that its macro's slacks leave | miss |
| power at the workload | total must not rise | 125.60 mW, clock network 52.5 mW (41.8%) | 114.78 mW, clock network 42.2 mW (36.8%) | met |
| hold cells | fall with the skew | 1,914 cells, 31,244 um2 (2.27%) | 833 cells, 13,603 um2 (1.02%) | met |
| ECO rounds | at most two, or the record says why | four, each with edits (326, 31, 14, 19 cells) | timing closed in two (340, 31 cells); rounds 3 and 4 ran for the SRAM leads and for slew misses in their own extraction, 6 and 2 edits | miss, recorded |
| setup, slow corner | at least +0.073 ns | +0.086 ns | +0.111 ns | met |
| hold, fast corner | +0.05 ns | +0.050 ns | +0.051 ns | met |
| sign-off | SIGNOFF PASS, four modes, three corners | PASS | SIGNOFF PASS, 29 checks | met |
| project checks | pass | all but the clock tree | all pass but the clock-tree check (SRAM leads) | miss, recorded |
| hand-off | `make handoff` passes | pass (5542974) | pass: load, agreement, netlist | met |

Changes since release 1.0 (652bdaa):
- clock trees (`flow/pre_cts.tcl`, `flow/cts.mk`, `flow/clock_tree_edits.tcl`,
  `flow/clock_balance.tcl`): each gap's sinks of a tree behind a buffer at
  the macro stack's inner edge, a buffer at each clock port and each clock
  multiplexer at its sinks' middle, no dummy loads, leaf drivers sized down to
  `sg13g2_buf_4` where their slew allows, and every subtree delayed to the
  tree's latest register by measured delay chains, timed as the clock-tree
  check times them
- SRAM clock branch (`flow/post_cts.tcl`): drawn along the stacks' edges and
  gaps, its leads set at the tree stage; the ECO makes at most one resize a
  pin and adds no delay cell
- ECO (`flow/eco.tcl`, `flow/eco_load.tcl`, `flow/eco_round.tcl`,
  `flow/route.mk`): setup repaired to a 0.08 ns margin; the third and fourth
  rounds make no edit on a clean extraction; a macro output over its
  capacitance limit gets a buffer at the pin; each round loads its database
  with an empty SDC and reads the project's constraints after its
  extraction; the first three rounds take out or make faster the tree
  stage's delay cells ahead of late small subtrees; the second round runs in
  a session of its own
- the flow masks glibc's FMA and AVX2 maths variants (`flow/config.mk`)
- checks and records: `scripts/clock_tree.tcl` judges the trees' skew (5% of
  each period) and the core tree's latest arrival; `scripts/hold_area.tcl`
  counts clock-tree delay cells apart from hold buffers; new record scripts
  `clock_arrivals.tcl`, `clock_picture.tcl`, `clock_power.tcl`,
  `worst_paths.tcl`, `sram_lead_needs.tcl`, `antenna_diodes.tcl` and
  `stage_digests.tcl`; the specification's clock-tree and SRAM clock sections

## Since release 1.1: the SRAM clock leads and the setup margin

Main carries changes since release 1.1 (2259f07) that close the SRAM clock
leads and the 1% setup margin on a full run, but no commit since 2259f07 has
a signed-off run yet, so release 1.1 stays at 2259f07. Records:
`runs/pass_22.rst` (pass-22, pass-23) and `runs/pass_24.rst` (pass-24,
pass-24e, the trials and pass-26).

- f42e48b, 808b171: the branch's runs turn clear of the macros, the tree
  stage measures the leads legalized, and the ECO steps a cell that several
  pins share (pass-22, pass-23).
- 6be4fa6: the branch's buffers and runs stand 30 um from the macros (runs
  beside a macro's edge had lost 0.06 to 0.075 ns once routed); the tree
  stage aims each kind of pin higher by what routing takes off it; the ECO
  steps only pins outside 0.46 to 0.59 ns; and after its setup repair the
  ECO buffers weak drivers of long nets on paths under 0.23 ns (pass-22's
  setup miss was an `sg13g2_xnor2_1` driving 236 um at 1.05 ns of slew).
  Its clean-checkout run, **pass-24, printed SIGNOFF FAIL** on two items,
  with 27 checks passed: the extraction's network of one tie net is split
  (`parasitics`; the router, LVS and the antenna check find the net joined),
  and one macro output carries 64.99 fF against 64 (`electrical`). On the
  same run setup is +0.259 ns at the slow corner and hold +0.050 ns at the
  fast, all 26 SRAM clock leads lie inside the window (0.486 to 0.579 ns),
  the core tree spans 0.327 ns and the fabric tree 0.155 ns, power is
  114.74 mW (clock network 42.18 mW) and there are 741 hold buffers
  (0.91%); the project's steps all pass, the clock-tree check among them.
- 3cd1043, f97210e: the ECO routes again any net whose extracted network is
  split, gives each standard-cell input of a split tie net a tie cell of its
  own, and buffers a macro output at 95% of its capacitance limit.
  Two ECO rounds more with them on a copy of pass-24's build folder
  (pass-24e, not a clean checkout) gave a database on which every sign-off
  check passes: 29 passed, with setup +0.259 ns and hold +0.050 ns; the run
  printed SIGNOFF FAIL on `record` alone, since its figures (setup
  +0.259 ns, 1,540 excepted endpoints) lie outside the tolerances of the
  figures recorded from release 1.1 (+0.111 ns, 1,576) in `runs/signoff.csv`.
- Pass-26, `make signoff` from a clean checkout of f97210e (main's flow),
  started at 11:20 at eight threads, repeated pass-24 through global
  routing and closed its ECO in two rounds (306 and 28 cells): by the
  rounds' extraction setup +0.254 ns, hold +0.050 ns, all 26 SRAM clock
  leads inside (0.486 to 0.579 ns), no split net and no macro output near
  its limit, and its third round found nothing to repair. It was stopped
  with this session's runs in the final stage, before sign-off, so it has
  no verdict; it is the run that can sign off the leads and the margin.

| target (release 1.1) | specification | release 1.1 (pass-21) | pass-24 (6be4fa6) | |
|---|---|---|---|---|
| core clock tree skew | every register within 0.365 ns, latest at most 3.407 ns | 0.330 ns, latest 3.196 ns | 0.327 ns (2.933 to 3.261 ns) | met |
| fabric tree skew | within 0.50 ns | 0.176 ns | 0.155 ns (1.807 to 1.962 ns) | met |
| test clock in shift | the two trees' means within 0.3 ns | 0.048 ns | 0.004 ns | met |
| SRAM clock leads | all 26 pins 0.45 to 0.6 ns ahead, slow corner | 11 inside (0.324 to 0.544 ns) | 26 inside (0.486 to 0.579 ns) | met on pass-24 |
| power at the workload | total must not rise from 125.60 mW | 114.78 mW, clock 42.21 mW | 114.74 mW, clock 42.18 mW (36.8%) | met |
| hold cells | fall with the skew (1,914 on release 1.0) | 833, 13,603 um2 | 741, 12,100 um2 (0.91%) | met |
| ECO rounds | at most two, or the record says why | four with edits | three with edits; the third for hold (+0.024 ns routed against +0.050 estimated) and two slew misses | miss, recorded |
| setup, slow corner | at least +0.073 ns | +0.111 ns | +0.259 ns | met on pass-24 |
| hold, fast corner | +0.05 ns | +0.051 ns | +0.050 ns | met |
| sign-off | SIGNOFF PASS | PASS | FAIL: parasitics, electrical | open |
| project checks | pass | all but the clock-tree check | all pass | met on pass-24 |
| extra DRC | verdict on the release database | PASS (3 h 19 min) | no verdict: `make extra-drc` on pass-24's GDS was stopped with the session after 2 h 57 min | open |

## Release 1.0

**Release 1.0 is commit 652bdaa, and it is signed off.** It stays buildable
at that commit. Its clean-checkout `make signoff` (run pass-17,
`runs/pass_17.rst`) printed **SIGNOFF PASS** with 29 checks passed, and
`signoff run signoff/rodna_dcd.toml --release` on the same build printed
**SIGNOFF PASS** with 30 passed. The project's own checks passed but for the
clock-tree check (six SRAM clock leads outside the 0.45 to 0.6 ns window). Its
hand-off views pass every check at 5542974. The kit's extra DRC rules have no
verdict on its database: `make extra-drc` was stopped unfinished after 2 h 49
min; on pass-16e, an earlier database of the same floorplan and placement,
they passed with 0 markers. The table below gives release 1.0's figures.

## Release 1.0 targets and results

Figures come from run pass-17 (`runs/pass_17.rst`), `make signoff` from a fresh
clone of 652bdaa: sign-off's extracted timing with 5% OCV, and the project's
scripts on the same database with sign-off's extraction.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup WNS +0.086 ns (slow), +1.793 ns (typical), +2.409 ns (fast) in func and mbist | `signoff` slack, pass-17 |
| hold | no negative slack | +0.106 ns (slow), +0.091 ns (typical), +0.050 ns (fast), the worst over the four modes | `signoff` slack, pass-17 |
| test modes | 25 MHz test clock | setup +2.782 ns (slow) in shift and capture | `signoff` slack, pass-17 |
| flow against sign-off | within 20 ps on the 100 worst endpoints | largest difference 0.002 ns; 5 endpoints compared on sign-off's startpoint | `correlate`, `runs/correlation.rst` |
| SRAM clock lead | 0.45 to 0.6 ns at the slow corner | `A_CLK` 0.473 to 0.619 ns, two pins over (`wc_y0_b` 0.615, `wc_y0_f` 0.619); `A_BIST_CLK` 0.373 to 0.579 ns, four pins under (`wc_c_f` 0.373, `wc_c_b` 0.377, `wc_y0_b` 0.429, `wc_y0_f` 0.430); miss | `clock_tree.tcl` |
| clock tree | at most 8 sinks a driver; clock slew 150 ps (typical) | clock slew 125.9 ps and port skew pass; core tree 2.406 to 3.407 ns at the slow corner (spread 1.001 ns), fabric tree 1.407 to 1.878 ns | `clock_tree.tcl`, `signoff` clocks |
| hold buffers | under 10% of cell area | 2.27% (1,914 delay cells, 31,244 um2) | `hold_area.tcl` |
| scan | 8 chains within 1%, lockup latch between trees | seven chains of 1,290 flops and one of 1,283 (0.54% apart), one lockup latch; every chain shifts without error through the final netlist, at zero delay and with the fast corner's delays | `make scan-shift`, `make scan-shift-fast` |
| memory BIST | all 13 macros, status over TAP and AHB-Lite | status 0x8000 after 20,548 `clk_core` cycles on the final netlist; a faulty `hv` model is reported | `make final-bist`, `make final-bist-fault` |
| outline | 1.6:1 at 52%; die 4,175,000 to 4,345,000 um2 | core 2,572.32 x 1,606.50 um, 1.601:1; die 4,260,500 um2; 59.3% after routing | `floorplan_figures.tcl`, `signoff` goals |
| routing | Metal1 to Metal5 | no open, no router violation, no antenna violation | `signoff` routing and antenna |
| DRC, LVS | clean | DRC 0 markers (main deck; extra rules below, no verdict on pass-17); LVS 12 of 12 | `signoff` drc and lvs |
| static IR drop | 1.6% | 1.178% (VDD), 1.186% (VSS) at the six taps per rail | `signoff` ir |
| BIST power drop | 2% | at most 1.408% (VDD, collar group 2) | `ir_bist.tcl` |
| electrical | Liberty and SDC limits, a buffer at each switching port | 37 of 37 items pass at the three corners | `signoff` electrical |
| lanes | 11 to 16 | 11 | `rtl/rodna_pkg.sv` |
| cycles per bidirectional macroblock | at most 560 | 504 | `signoff` bench |
| macro area | at least 1,078,000 um2 | 1,078,332 um2 (13 macros) | `signoff` |
| cells | about 31,000 placed (plan) | 79,100 standard cells after routing | `hold_area.tcl` |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | bench, coverage and mutants pass | `signoff` |
| netlists | bench on synthesized and final netlists | pass | `signoff` gatesim |
| equivalence, RTL match | proved | equiv and rtl pass | `signoff` |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, each checked | views built on pass-17 at 5542974: load, agreement (setup and hold within 0.0 ps, clock-to-output within the net's allowance) and netlist checks pass at both corners; within `make signoff` at 652bdaa the agreement check had missed on `trst_n` (+5.0 ps), since the block's own measure took the worst-slack endpoint of a maximum-delay input | `make handoff` |

## Closed and open

Closed:
- specification, interface, reconstruction, integration and review chapters;
  the bit-exact model, its generators and cases; the schedule model
- the RTL, frozen at fd42a18 with one change since (below)
- the testbench, coverage and mutants, in CI
- the floorplan: banks that share write data share a channel, corridors inside
  the 1.6:1 outline, no routing overflow
- the flow's timing agrees with sign-off's (`runs/correlation.rst`)
- release 1.0 (652bdaa, pass-17): SIGNOFF PASS on a clean-checkout run and
  under `--release`, its test program data, final-netlist simulations and
  hand-off views
- release 1.1 (2259f07, pass-21): SIGNOFF PASS on a clean-checkout run;
  setup +0.111 ns and hold +0.051 ns, the core tree within 0.330 ns (latest
  3.196 ns), the fabric tree within 0.176 ns, power 114.78 mW (clock network
  42.2 mW), hold buffers 833 (1.02%); SIGNOFF PASS under `--release` on the same
  build; the kit's extra DRC rules (drc 3 of 3, 11,993 s, density not checked); the test program
  data, final-netlist scan shift and BIST simulations, and the hand-off views
  with their checks
- release 1.1's first cut (eaaa5f6, pass-20): SIGNOFF PASS on a clean-checkout
  run and under `--release`, the hand-off views, and the kit's extra DRC
  rules (drc 3 of 3, 9,581 s, density not checked)
- the core tree's skew: 0.330 ns on pass-21 against 0.365 ns, after four
  attempts that missed it (tree-stage trials t7 to t16, pass-18's and
  pass-20's tree at 0.393 ns, pass-19's clock-gate copies at 0.298 ns with
  setup at -0.155 ns); the ECO's routed trims closed it
- hold at the fast corner: +0.051 ns on pass-21; pass-20's +0.036 ns on
  `scan_in[5]` came from the flow's stale reference register for the port's
  budget

Open (each stands in `signoff/pending` or below):
- release 1.1's SRAM clock leads (clock-tree check, pending row): 15 of 26
  pins outside 0.45 to 0.6 ns on pass-21 (0.324 to 0.449 ns). Pass-24
  (6be4fa6) holds all 26 inside (0.486 to 0.579 ns) with setup at +0.259 ns,
  but it is not signed off (below); the item closes with a signed-off run of
  main's flow
- sign-off on main's flow: pass-24 failed `parasitics` (the extraction's
  network of `net2030` split at a stacked via, a net that the router and LVS
  find joined) and `electrical` (`cq_0`'s `A_DOUT[27]` at 64.99 fF against
  64 fF). f97210e's ECO mends both (pass-24e: every sign-off check passes on pass-24's database after two more rounds); a clean-checkout run of it
  (pass-26) closed its ECO in two rounds and was stopped before sign-off
- ECO rounds: pass-24's third round ran for hold (the second round's routed
  hold read +0.024 ns where its repair had estimated +0.050 ns) and two slew
  misses; the fourth found nothing to repair
- the kit's density rules: not run on any database (no metal fill)
- six mutants survive (2, 10, 23, 28, 104, 106), each argued equivalent in the
  test plan
- known weaknesses: the scan output of chain 7 ends on a fabric flop but is
  timed against `clk_core` outside the scan modes; the TAP reset relies on
  `tms` high while `trst_n` rises (stated in the interface chapter); two array
  guards can't be reached by any input, so their lines are excluded from
  coverage with reasons; the handshake outputs hold their power-up value for
  up to four `clk_core` edges after `rst_core_n` falls (stated in the
  interface chapter); the supply taps in the sign-off configuration are
  coordinates on the present die; the flow chooses each port's reference
  register with both corners loaded (nearest the mean at both) and sign-off
  with one, so the two may still name different registers (on pass-20's
  database they read `scan_in[5]`'s hold 0.4 ps apart); the timing model's
  derates are added to its arcs by script, since `write_timing_model` ignores
  `set_timing_derate` (integration chapter); a rerun of release 1.0 on this
  build machine repeated pass-17 through the ECO's first round and differed
  from its second (`runs/pass_20.rst`); pass-21's stage databases equal
  pass-20's through the tree stage, and from global routing on differ only
  in data that the DEF and the route guides do not carry (both equal, and
  detailed routing's wire length, vias and violations equal); and whether release 1.1's flow, with
  glibc's FMA and AVX2 variants masked, repeats past global routing on
  another machine is not yet known
- the four-state check runs on the synthesized netlist, because Icarus cannot
  build the array's RTL

## RTL freeze

The RTL is frozen at commit fd42a18. Later RTL changes need a reason from a
report or a failing test, written in the commit. One has been made: commit
d63e01b makes the output writer drop its staged macroblocks when BIST starts
(design fault D1 of the test plan, found by the bench's `bist` run).

## Test command

    make ci

CI (`.ci/run`) installs the Debian packages it needs and calls this command.
It runs the schedule model, the reference model's checks, the testbench,
mutants and coverage through `signoff`, the flow through placement, the
four-state check, the floorplan check and `signoff run --early` on the placed
database, and ends with a count of passed and failed steps.

`make signoff` rebuilds the design from a clean checkout to GDS and checks it:

- `make final`: the flow, whose routing stage ends with two rounds of timing
  ECO on the extracted routed database (`flow/eco.tcl`, each in a session of
  its own, `flow/eco_round.tcl`), a third round on the filled database
  (`flow/eco_final_round.tcl`) and a fourth on the third's output with the
  SRAM branch's and the core tree's trims kept (`flow/eco_extra_round.tcl`),
  ahead of the final stage; each round reads the project's constraints after
  its extraction (`flow/eco_load.tcl`), and the first three trim the core
  tree by its routed arrivals
- `signoff run signoff/rodna_dcd.toml --record` into `build/signoff/rodna_dcd`
- `make scan-shift` (every chain through the final netlist, and the chain order
  file `build/scan/chain_order.txt`), `make tap-table` (the TAP instruction
  table `build/testprog/tap_table.txt`, checked against the RTL),
  `make final-bist` and `make final-bist-fault` (BIST of all 13 macros started
  and read over the TAP and AHB-Lite on the final netlist, and the run with a
  faulty `hv` model), `make scan-shift-fast` (scan shift with the fast
  corner's delays)
- `make phys-checks`: hold-buffer area, clock tree and SRAM clock leads,
  floorplan figures, IR drop at BIST power, the flow's timing against
  sign-off's (`correlate`) and the clock's part of each failing path
  (`clock-share`), all read with sign-off's extraction
- `make handoff`: the hand-off views in `build/handoff/` (GDS, LEF abstract,
  netlists with and without physical cells, SPEF at the slow corner with max
  RC and the fast corner with min RC, Liberty models for the slow and fast
  corners, the SDC of each mode) and their checks (`handoff-load`,
  `handoff-agree`, `handoff-netlist`); `make handoff-bad` shows each check
  failing on broken views

Flow stages are keyed on the content of their inputs
(`scripts/stage_stamps.tcl`), so a kept build folder reruns only what changed.
Other targets: `make bench`, `make mutants`, `make coverage`, `make cases`
(regenerates `tests/cases` from the model), `make tables`, `eco-extra` (one more ECO round
on a finished build, in `flow/`), the bad-input runs
of the project's checks (`scan-shift-bad`, `tap-table-bad`, `final-bist-bad`,
`scan-shift-fast-bad`, `handoff-bad`), and the flow's stages `synth`,
`floorplan`, `place`, `cts`, `grt`, `route` and `final`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
tclsh 8.6 and the IHP SG13G2 kit with its SRAM macros, all as installed on the
build machine.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rodna_tables_pkg.sv` and `rodna_array_schedule_pkg.sv` are generated |
| `model/` | phase-table generator, bit-exact reference model, case generator, schedule model |
| `tb/`, `tests/cases/` | the top-level testbench, the final-netlist benches (scan shift, fast-corner scan shift, TAP-driven BIST), cell and faulty-macro models, and the model's test cases |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`, `mbist`) and the flow SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks (four-state, floorplan, scan shift, chain order, TAP table, final-netlist BIST, clock tree, hold area, IR drop at BIST power, correlation with sign-off, clock share, cell counts), the hand-off views and their checks, and the stage stamps |
| `mk/` | make fragments for coverage, scan, the test program, the physical checks and the hand-off |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, reconstruction, integration notes, review table, test plan |
| `runs/` | the table of runs and a record of each run that decided something |
