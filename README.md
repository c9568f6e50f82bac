# Rodna-DCD

Rodna-DCD is the HD-to-SD down-converting MPEG-2 reconstruction block of a
set-top decoder. It reconstructs every 1080i30 4:2:0 picture at half
resolution in each direction, working in the truncated-DCT domain: it keeps the
4x4 corner of each dequantized block, forms motion-compensated predictions as
4x4 DCT coefficients from decimated reference pixels with a multiply-accumulate
lane array, adds the residual, inverse-transforms and writes the decimated
pixels back to memory. It is one flat level, `rodna_dcd`, in IHP SG13G2 at
137 MHz with 13 kit SRAMs, full scan, an IEEE 1149.1-style TAP and memory BIST.

![layout of pass-13](runs/pass_13_layout.png)

The design passes sign-off: `signoff run signoff/rodna_dcd.toml --record`
printed **SIGNOFF PASS** (29 checks passed) on run pass-13, with setup and
hold met in all four modes at the slow, typical and fast corners, DRC (the
kit's main deck, 590 rules) and LVS clean, and no electrical miss. Pass-13 is
not a clean-checkout run: it continues pass-11, a `make signoff` from a fresh
clone, through a third ECO round (pass-12) and a fourth (pass-13) on the
routed database, each now part of the committed flow. Release 1.0, which needs
one clean-checkout `make signoff` at the closing commit, is not made yet. Two
of the project's own checks fail on pass-13 and stand below: the SRAM
`A_BIST_CLK` clock leads, and the scan shift simulation with fast-corner
delays. The kit's extra DRC rules are left out, as a release does above
10,000 cells.

## Targets and results

Figures come from run pass-13 (`runs/pass_11.rst`): sign-off's extracted
timing with 5% OCV on pass-13's database, and the project's scripts on the
same database with sign-off's extraction. Pass-13 is pass-12's routed database
with a fourth ECO round from commit 86de422; pass-12 is pass-11's build with
the third round of adfe970; pass-11 is `make signoff` from a fresh clone of
0bc7064 whose ECO script was brought to 31db4da before routing.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup WNS +0.032 ns (slow), +1.821 ns (typical), +2.427 ns (fast) in func; +0.093 ns (slow) in mbist | `signoff` slack, pass-13 |
| hold | no negative slack | +0.109 ns (slow), +0.064 ns (typical), +0.035 ns (fast) at worst over the modes | `signoff` slack, pass-13 |
| test modes | 25 MHz test clock | setup +2.749 ns (slow) in shift and capture | `signoff` slack, pass-12 |
| flow against sign-off | within 20 ps on the 100 worst endpoints | 0.000 ns (pass-10 and pass-11) | `correlate`, `runs/correlation.rst` |
| SRAM clock lead | 0.45 to 0.6 ns at the slow corner | 13 of 26 pins outside: 11 `A_BIST_CLK` pins at 0.304 to 0.412 ns, and the `A_CLK` pins of `wc_y0_b` and `wc_y0_f` at 0.620 and 0.615 ns (miss) | `clock_tree.tcl` |
| clock tree | at most 8 sinks a driver; clock slew 150 ps (typical) | at most 8; clock slew 138 ps; core tree 2.453 to 3.483 ns at the slow corner (spread 1.030 ns), fabric tree 1.418 to 1.929 ns; port skew passes for every clock | `clock_tree.tcl`, `signoff` clocks |
| hold buffers | under 10% of cell area | 2.12% (1,782 delay cells), pass-12 | `hold_area.tcl` |
| scan | 8 chains within 1%, lockup latch between trees | seven chains of 1,290 flops and one of 1,283 (0.54% apart), one lockup latch, every chain shifts without error through the final netlist, at zero delay and with the fast corner's delays (pass-13) | `make scan-shift`, `make scan-shift-fast` |
| memory BIST | all 13 macros, status over TAP and AHB-Lite | status 0x8000 after 20,548 `clk_core` cycles on the final netlist; a faulty `hv` model reads 0xC400 | `make final-bist`, `make final-bist-fault` |
| outline | 1.6:1 at 52%; die 4,175,000 to 4,345,000 um2 | core 2,572.32 x 1,606.50 um, 1.601:1; die 4,260,500 um2; 59.2% after routing | `floorplan_figures.tcl`, `signoff` goals |
| routing | Metal1 to Metal5 | no global-route overflow, no router violations, no antenna violation | `signoff` routing and antenna |
| DRC, LVS | clean | DRC 0 markers (main deck; extra rules not run); LVS pass, 12 of 12 | `signoff` drc and lvs |
| static IR drop | 1.6% | 1.174% (VDD), 1.168% (VSS) at the six taps per rail | `signoff` ir |
| BIST power drop | 2% | 1.408% on VDD, pass-12 | `ir_bist.tcl` |
| electrical | Liberty and SDC limits, a buffer at each switching port | no slew, capacitance or fanout miss; every switching port has a buffer | `signoff` electrical |
| lanes | 11 to 16 | 11 | `rtl/rodna_pkg.sv` |
| cycles per bidirectional macroblock | at most 560 | 504 | `signoff` bench |
| macro area | at least 1,078,000 um2 | 1,078,332 um2 (13 macros) | `signoff` |
| cells | about 31,000 placed (plan) | 78,918 standard cells after routing | `signoff` placement |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 18 of 18 items; 100% lines and branches (five points left out with reasons); 26 of 30 and 18 of 20 | `signoff` |
| netlists | bench on synthesized and final netlists | pass | `signoff` gatesim |
| equivalence, RTL match | proved | equiv and rtl pass | `signoff` |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, each checked | views built on pass-13; load and netlist checks pass, the agreement check fails on one of 2,488 figures at the slow corner (`trst_n` setup to `tck`, 6.2 ps against the 5 ps tolerance; miss); fast corner passes |  `make handoff` |

## Closed and open

Closed:
- specification, interface, reconstruction, integration and review chapters;
  the bit-exact model, its generators and cases; the schedule model
- the RTL, frozen at fd42a18 with one change since (below)
- the testbench, coverage and mutants, in CI
- the floorplan: banks that share write data share a channel, corridors inside
  the 1.6:1 outline, no routing overflow
- the flow's timing agrees with sign-off's (`runs/correlation.rst`): the
  estimates and the ECO now take sign-off's corner RC
- sign-off on pass-13: setup at the slow corner (pass-10: -0.773 ns on 85 endpoints), slew and capacitance (133 and 73 pins), clock slew (344 ps, now 138 ps), the scan input port buffers, and hold, DRC, LVS, antennas, the grid and IR drop kept
- the test program data (chain order, TAP instruction table) and the
  final-netlist scan shift and BIST simulations
- the hand-off views (`make handoff`), with their load and netlist checks

Open (each stands in `signoff/pending` or below):
- pass-14, a clean-checkout `make signoff` of 1ee3b50 (`runs/pass_14.rst`),
  printed SIGNOFF FAIL on clock slew alone: 156.7 ps against 150 ps on two
  pass-through registers of `clknet_near_13`. Pass-15, a clean-checkout run
  of 8a95548 with the SRAM gate branch, the hand-off and the scan fixes, has
  no verdict yet. Release 1.0 is not made. The kit's extra DRC rules gave 0
  markers on pass-14 (862 rules, 2 h 19 min).
- the SRAM clock leads (project's own clock-tree check): 11 `A_BIST_CLK`
  pins are 0.304 to 0.412 ns ahead at the slow corner, and two `A_CLK` pins
  0.615 and 0.620 ns. The core tree now arrives
  about 0.5 ns earlier than on pass-10, and the SRAM branch's repeaters leave
  no trim in front of the clock gates for the ECO to remove. The fix is a
  faster branch (stronger repeaters further apart, or the gates fed from the
  strip buffer), which needs a run from the tree on
- the timing model's agreement with the block's own STA (`handoff-agree`)
  fails on pass-13 at the slow corner on one figure, `trst_n` setup to `tck`,
  which differs by 6.2 ps against the 5 ps tolerance; every other input, hold
  and clock-to-output figure is inside it (largest 1.3 ps hold, 13.5 ps
  clock-to-output against its own tolerance)
- the kit's extra DRC rules are left out of `make signoff` (`decks.extra_rules
  = false`, as at a release above 10,000 cells); `make extra-drc` ran them once,
  on pass-14: 0 markers. Not run: the density rules (no metal fill)
- release 1.0 is not made: it needs one `make signoff` from a clean checkout
  of the closing commit, which pass-13 is not (it continues pass-11's build
  through two later ECO rounds), and then `signoff run --release`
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
  of its own, `flow/eco_round.tcl`, the second as the fill step's hook), and a
  third round on the filled database ahead of the final stage
  (`flow/eco_final_round.tcl`)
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
(regenerates `tests/cases` from the model), `make tables`, the bad-input runs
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
