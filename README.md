# Rodna-DCD

Rodna-DCD is the HD-to-SD down-converting MPEG-2 reconstruction block of a
set-top decoder. It reconstructs every 1080i30 4:2:0 picture at half
resolution in each direction, working in the truncated-DCT domain: it keeps the
4x4 corner of each dequantized block, forms motion-compensated predictions as
4x4 DCT coefficients from decimated reference pixels with a multiply-accumulate
lane array, adds the residual, inverse-transforms and writes the decimated
pixels back to memory. It is one flat level, `rodna_dcd`, in IHP SG13G2 at
137 MHz with 13 kit SRAMs, full scan, an IEEE 1149.1-style TAP and memory BIST.

![layout of pass-17](runs/pass_17_layout.png)

**Release 1.0 is commit 652bdaa, and it is signed off.** Its clean-checkout
`make signoff` (run pass-17, `runs/pass_17.rst`) printed **SIGNOFF PASS**
with 29 checks passed, and `signoff run signoff/rodna_dcd.toml --release` on
the same build printed **SIGNOFF PASS** with 30 passed, the record check
included. Setup and hold are met in all four modes at the slow, typical and
fast corners, and electrical limits, clocks, DRC (main deck), LVS, antennas,
the grid and IR drop pass. The project's own checks pass but for one, with
its row in `signoff/pending` and below: six SRAM clock leads lie outside the
0.45 to 0.6 ns window (clock tree). The hand-off views of the release database
were built at 652bdaa within `make signoff`, where their agreement check
missed on one figure, and again at 5542974, whose port measure takes
every endpoint of a maximum-delay input: every check passes. The kit's extra DRC rules,
which sign-off leaves out above 10,000 cells, were started on the release database by `make extra-drc` at 23:50, beside
the other steps; after 2 h 49 min one of their decks had not ended when these
records were written, so they have no verdict on it. On pass-16e, an earlier
routed database of the same floorplan and placement, they passed with 0 markers in
2 h 47 min. The kit's density rules are not run (no metal fill).

## Targets and results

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
- sign-off: SIGNOFF PASS on a clean-checkout run (pass-17, 652bdaa), and
  under `--release` on the same build; setup and hold in every mode and
  corner, electrical limits (pass-16: five `A_CLK` pins and one 429 fF net),
  clocks, routing, LVS, DRC, antennas, the grid and IR drop
- the test program data (chain order, TAP instruction table) and the
  final-netlist scan shift (zero delay and fast corner) and BIST simulations
- the hand-off views (`make handoff`), with their load, agreement and netlist
  checks, on the release database

Open (each stands in `signoff/pending` or below):
- the SRAM clock leads (project's own check, pending row): on pass-17 two
  `A_CLK` pins at 0.615 and 0.619 ns and four `A_BIST_CLK` pins at 0.373 to
  0.430 ns, against 0.45 to 0.6 ns; the other 20 are inside. The ECO counts
  0.11 ns for each delay cell in front of a pin, where pass-16's rounds
  measured 0.17 to 0.25 ns, so its rounds overshoot (`runs/pass_17.rst`).
  Sign-off's setup and hold at the macros pass
- the kit's extra DRC rules on the release database: `make extra-drc` was
  started on pass-17's database and had not ended after 2 h 49 min (one deck
  of the latch-up and maximal set still running), so there is no verdict; on
  pass-16e they passed with 0 markers in 2 h 47 min (10,026 s), and on
  pass-14 in 2 h 19 min. `make signoff` leaves them out (`decks.extra_rules
  = false`, as at a release above 10,000 cells). Not run: the density rules
  (no metal fill)
- six mutants survive (2, 10, 23, 28, 104, 106), each argued equivalent in the
  test plan
- known weaknesses: the scan output of chain 7 ends on a fabric flop but is
  timed against `clk_core` outside the scan modes; the TAP reset relies on
  `tms` high while `trst_n` rises (stated in the interface chapter); two array
  guards can't be reached by any input, so their lines are excluded from
  coverage with reasons; the handshake outputs hold their power-up value for
  up to four `clk_core` edges after `rst_core_n` falls (stated in the
  interface chapter); the supply taps in the sign-off configuration are
  coordinates on the present die; the flow's hold repair at global routing
  stops on scan inputs that sign-off, one corner at a time, finds met; the
  timing model's derates are added to its arcs by script, since
  `write_timing_model` ignores `set_timing_derate` (integration chapter)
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
  ECO on the extracted routed database (`flow/eco.tcl`, the first in a session
  of its own, `flow/eco_round.tcl`, the second as the fill step's hook), a
  third round on the filled database (`flow/eco_final_round.tcl`) and a fourth
  on the third's output with the SRAM branch's trims kept
  (`flow/eco_extra_round.tcl`), ahead of the final stage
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
