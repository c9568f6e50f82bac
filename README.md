# Rodna-DCD

Rodna-DCD is the HD-to-SD down-converting MPEG-2 reconstruction block of a
set-top decoder. It reconstructs every 1080i30 4:2:0 picture at half
resolution in each direction, working in the truncated-DCT domain: it keeps the
4x4 corner of each dequantized block, forms motion-compensated predictions as
4x4 DCT coefficients from decimated reference pixels with a multiply-accumulate
lane array, adds the residual, inverse-transforms and writes the decimated
pixels back to memory. It is one flat level, `rodna_dcd`, in IHP SG13G2 at
137 MHz with 13 kit SRAMs, full scan, an IEEE 1149.1-style TAP and memory BIST.

![layout of pass-16](runs/pass_16_layout.png)

**Release 1.0 is commit bf7bd81, and it is not signed off.** Its
clean-checkout `make signoff` (run pass-16, `runs/pass_16.rst`) printed
**SIGNOFF FAIL** with 28 checks passed and one failed, electrical: slew on five
SRAM `A_CLK` pins at the typical and fast corners, and one repair buffer at
429 fF with 2.77 ns of slew on 14 flops. `signoff run signoff/rodna_dcd.toml
--release` on the same build printed **SIGNOFF FAIL** as well (29 passed, the record check included; failed: electrical). Setup and hold are met in all
four modes at the slow, typical and fast corners, and clocks, DRC (main
deck), LVS, antennas, the grid and IR drop pass. Every pending row is in
`signoff/pending` and below. The release goes on from the best routed
database: pass-16e, pass-16's build with one more ECO round (`make eco-extra`, commit f19bf35, which gives those `A_CLK` pins a buffer of their own and repairs again with extracted parasitics, after which the 429 fF net passes too), printed **SIGNOFF PASS** (29 checks passed) with `signoff run --record`, and `signoff run --release` on it printed **SIGNOFF PASS** (30 passed, the record check included); setup +0.095 ns and hold +0.050 ns are unchanged. Its hand-off views are built (`make handoff`); their agreement check misses on the one `trst_n` figure, as on pass-16. Pass-16e is not a clean-checkout run, and its `A_CLK` leads on the west strip fell to 0.24 to 0.26 ns (project's own check).

## Targets and results

Figures come from run pass-16 (`runs/pass_16.rst`), `make signoff` from a fresh
clone of bf7bd81: sign-off's extracted timing with 5% OCV, and the project's
scripts on the same database with sign-off's extraction.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup WNS +0.095 ns (slow), +1.792 ns (typical), +2.408 ns (fast) in func and mbist | `signoff` slack, pass-16 |
| hold | no negative slack | +0.141 ns (slow), +0.090 ns (typical), +0.050 ns (fast), the worst over the four modes | `signoff` slack, pass-16 |
| test modes | 25 MHz test clock | setup +2.782 ns (slow) in shift and capture | `signoff` slack, pass-16 |
| flow against sign-off | within 20 ps on the 100 worst endpoints | largest difference 0.002 ns; 5 endpoints compared on sign-off's startpoint | `correlate`, `runs/correlation.rst` |
| SRAM clock lead | 0.45 to 0.6 ns at the slow corner | `A_BIST_CLK` 0.492 to 0.566 ns; `A_CLK` 0.420 to 0.814 ns, three pins outside (`cq_0`, `cq_1`, `hv`; miss) | `clock_tree.tcl` |
| clock tree | at most 8 sinks a driver; clock slew 150 ps (typical) | clock slew and port skew pass; core tree 2.405 to 3.425 ns at the slow corner (spread 1.019 ns), fabric tree 1.406 to 1.874 ns | `clock_tree.tcl`, `signoff` clocks |
| hold buffers | under 10% of cell area | 2.25% (1,897 delay cells, 30,966 um2) | `hold_area.tcl` |
| scan | 8 chains within 1%, lockup latch between trees | seven chains of 1,290 flops and one of 1,283 (0.54% apart), one lockup latch; every chain shifts without error through the final netlist, at zero delay and with the fast corner's delays | `make scan-shift`, `make scan-shift-fast` |
| memory BIST | all 13 macros, status over TAP and AHB-Lite | status 0x8000 after 20,548 `clk_core` cycles on the final netlist; a faulty `hv` model is reported | `make final-bist`, `make final-bist-fault` |
| outline | 1.6:1 at 52%; die 4,175,000 to 4,345,000 um2 | core 2,572.32 x 1,606.50 um, 1.601:1; die 4,260,500 um2; 59.3% after routing | `floorplan_figures.tcl`, `signoff` goals |
| routing | Metal1 to Metal5 | no open, no router violation, no antenna violation | `signoff` routing and antenna |
| DRC, LVS | clean | DRC 0 markers (main deck; extra rules below); LVS 12 of 12 | `signoff` drc and lvs |
| static IR drop | 1.6% | 1.178% (VDD), 1.186% (VSS) at the six taps per rail | `signoff` ir |
| BIST power drop | 2% | at most 1.408% (VDD, collar group 2) | `ir_bist.tcl` |
| electrical | Liberty and SDC limits, a buffer at each switching port | miss: 5 `A_CLK` pins at 0.59 ns (typical, limit 0.476) and 0.49 ns (fast, limit 0.38); `fanout39422` at 429 fF, 14 pins at 2.77 ns (slow) | `signoff` electrical |
| lanes | 11 to 16 | 11 | `rtl/rodna_pkg.sv` |
| cycles per bidirectional macroblock | at most 560 | 504 | `signoff` bench |
| macro area | at least 1,078,000 um2 | 1,078,332 um2 (13 macros) | `signoff` |
| cells | about 31,000 placed (plan) | 79,079 standard cells after routing | `hold_area.tcl` |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | bench, coverage and mutants pass | `signoff` |
| netlists | bench on synthesized and final netlists | pass | `signoff` gatesim |
| equivalence, RTL match | proved | equiv and rtl pass | `signoff` |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, each checked | views built on pass-16 and on pass-16e; load and netlist checks pass on both; the agreement check fails on one of 2,488 figures at the slow corner (`trst_n` setup to `tck`, +5.0 ps against the 5 ps tolerance; miss); fast corner passes | `make handoff` |

## Closed and open

Closed:
- specification, interface, reconstruction, integration and review chapters;
  the bit-exact model, its generators and cases; the schedule model
- the RTL, frozen at fd42a18 with one change since (below)
- the testbench, coverage and mutants, in CI
- the floorplan: banks that share write data share a channel, corridors inside
  the 1.6:1 outline, no routing overflow
- the flow's timing agrees with sign-off's (`runs/correlation.rst`)
- on a clean-checkout run (pass-16): setup and hold in every mode and corner,
  clock slew and port skew (pass-15: 207 ps and 0.512 ns), routing and LVS
  (pass-15's unrouted ECO net), DRC, antennas, the grid and IR drop
- the test program data (chain order, TAP instruction table) and the
  final-netlist scan shift (zero delay and fast corner) and BIST simulations
- the hand-off views (`make handoff`), with their load and netlist checks

Open (each stands in `signoff/pending` or below):
- electrical on pass-16 (pending row): the strips drive five `A_CLK` pins
  with no cell of their own, so the strip wire's slew (about 0.6 ns at every
  corner) reaches the pins, whose limit is 0.476 ns at the typical and 0.38 ns
  at the fast corner; and a repair buffer of the third ECO round carries
  429 fF. `make eco-extra` (one more ECO round on a finished build) gives such
  pins a buffer of their own; on pass-16's build it cleared both (pass-16e, SIGNOFF PASS, not a clean-checkout run)
- the SRAM clock leads (project's own check, pending row): three `A_CLK` pins
  at 0.420, 0.425 and 0.814 ns. The ECO takes 0.11 ns for each delay cell,
  but one in front of a pin on the strip costs about 0.2 ns, so the leads
  swung between rounds. Every `A_BIST_CLK` lead is inside the window
- release 1.0 is not signed off (above); the clean run that would sign it off
  needs the `A_CLK` pins buffered in the tree step and the ECO's delay-cell
  step measured, and is not made
- the kit's extra DRC rules are left out of `make signoff` (`decks.extra_rules
  = false`, as at a release above 10,000 cells); `make extra-drc` ran them once,
  on pass-14's database: 0 markers in 2 h 19 min. They were not run on the
  release database, for want of time in the session. Not run: the density
  rules (no metal fill)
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
  `write_timing_model` ignores `set_timing_derate` (integration chapter); the
  timing model's `trst_n` setup figure sits within about 1 ps of the
  agreement tolerance (4.7 ps on pass-15, 6.2 ps on pass-13)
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
