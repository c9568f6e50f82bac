# Rodna-DCD

Rodna-DCD is the HD-to-SD down-converting MPEG-2 reconstruction block of a
set-top decoder. It reconstructs every 1080i30 4:2:0 picture at half
resolution in each direction, working in the truncated-DCT domain: it keeps the
4x4 corner of each dequantized block, forms motion-compensated predictions as
4x4 DCT coefficients from decimated reference pixels with a multiply-accumulate
lane array, adds the residual, inverse-transforms and writes the decimated
pixels back to memory. It is one flat level, `rodna_dcd`, in IHP SG13G2 at
137 MHz with 13 kit SRAMs, full scan, an IEEE 1149.1-style TAP and memory BIST.

![layout of pass-8](runs/pass_8_layout.png)

The design is **not signed off**. Run pass-8 is `make signoff` from a fresh
clone (commit bb24b68) with an empty build folder, run to its end: synthesis
to GDS with the timing ECO, the whole `signoff run` in all four modes with
DRC and LVS, the scan shift simulation and the physical checks
(`runs/pass_8.rst`). LVS, routing, power, crossings and every logic check
pass. Setup misses by 0.528 ns at the slow corner and hold by 0.021 ns on
one pin; DRC has 353 markers in two rules; the clock, electrical, grid,
antenna and IR checks fail. Every open check stands in `signoff/pending`
with its figure. The kit's extra DRC rules are left out, as a release does
above 10,000 cells: on pass-6 they had not ended after 2 h 20 min. The fixes
that pass-8 called for (commits 481ad67 to 38eb978) came after it and are not
in its figures.

## Targets and results

Figures come from run pass-8 (commit bb24b68, `runs/pass_8.rst`): sign-off's
extracted timing with 5% OCV, and the project's scripts on its `6_final.odb`
with sign-off's extraction.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup WNS -0.528 ns (slow, 127 endpoints), +1.579 ns (typical), +2.286 ns (fast) in func; -0.503 ns (slow) in mbist (miss) | `signoff` slack, pass-8 |
| hold | no negative slack | -0.021 ns (slow, one endpoint), +0.031 ns (typical), +0.029 ns (fast), every mode (miss) | `signoff` slack, pass-8 |
| test modes | 25 MHz test clock | setup +2.824 ns (slow) in shift and capture | `signoff` slack, pass-8 |
| SRAM clock lead | 0.45 to 0.6 ns at the slow corner | 16 of 26 pins inside; the west column's `A_BIST_CLK` pins 0.270 to 0.299 ns (miss) | `clock_tree.tcl`, pass-8 |
| clock tree | at most 8 sinks a driver; clock slew 150 ps (typical) | two drivers with 16 (miss); clock slew 385.77 ps on 146 pins (miss); core tree spread 1.131 ns (slow); port skew passes for every clock | `clock_tree.tcl`, `signoff` clocks |
| hold buffers | under 10% of cell area | 2.54% (2,127 delay cells) | `hold_area.tcl`, pass-8 |
| scan | 8 chains within 1%, lockup latch between trees | seven chains of 1,290 flops and one of 1,283 (0.54% apart), one lockup latch, every chain shifts without error | scan shift simulation on pass-8's final netlist |
| outline | 1.6:1 at 52% | core 2,572.32 x 1,606.50 um, 1.601:1; 59.2% after routing | `floorplan_figures.tcl`, pass-8 |
| routing | Metal1 to Metal5 | no global-route overflow, no router violations; one antenna net at a ratio of 243 (miss) | pass-8, `signoff` routing and antenna |
| DRC, LVS | clean | DRC 353 markers: `NW.b1` 321, `topmetal2_pin_Offgrid` 32 (miss); LVS pass, 12 of 12 | `signoff` drc and lvs, pass-8 |
| static IR drop | 1.6% | no figure: ir stopped on two delay cells with no supply (error); pass-6 read 1.281% (VDD) and 1.251% (VSS) | `signoff` ir |
| BIST power drop | 2% | 1.825% on VDD, group 1 | `ir_bist.tcl`, pass-8 |
| lanes | 11 to 16 | 11 | `rtl/rodna_pkg.sv` |
| cycles per bidirectional macroblock | at most 560 | 504 | `signoff` bench |
| macro area | at least 1,078,000 um2 | 1,078,332 um2 (13 macros) | pass-8 |
| cells | about 31,000 placed (plan) | 78,235 standard cells after routing | `signoff` placement, pass-8 |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 18 of 18 items; 100% lines and branches (five points left out with reasons); pass | `signoff`, pass-8 |
| netlists | bench on synthesized and final netlists | pass | `signoff` gatesim, pass-8 |
| equivalence, RTL match | proved | equiv and rtl pass | `signoff`, pass-8 |

## Closed and open

Closed:
- specification, interface, reconstruction, integration and review chapters;
  the bit-exact model, its generators and cases; the schedule model
- the whole RTL, frozen at commit fd42a18 (below)
- the testbench, coverage and mutants, in CI
- the floorplan: banks that share write data share a channel, corridors inside
  the 1.6:1 outline, no routing overflow
- `make signoff` from a clean checkout to GDS and through every sign-off
  check, DRC included (pass-8)
- routing, LVS, power, crossings, the logic checks, the test clock's port skew
  and the fast and typical hold corners on pass-8

Open (each stands in `signoff/pending` or below):
- setup, slew and capacitance: registers and single-strength buffers drive
  loads routed round the macros (worst: `u_window_cache.head[11]` drives
  279 fF). The ECO's one round reached +0.033 ns before its own routing and
  -0.853 ns after (flow extraction, no OCV); commit 3ad08b8 adds a second
  round in a session of its own. `_150286_` drives `_150288_` from one
  channel to the next across two macros (4.665 ns slew), and repair cannot
  buffer that net (RSZ-0075).
- clock slew (385.77 ps against 150) and spread: the tree builder put the
  buffers of channel trees at the macro columns' edge; commit 481ad67 builds
  the tree without obstruction awareness (on pass-8's placement: 51 clock nets
  across a macro in place of 156, core insertion 2.269 ns in place of 2.768)
- two clock-tree drivers with 16 sinks, where an H-tree level was left
  unbuffered: commit 481ad67 splits them
- the two test-clock delay cells had no supply (grid, ir), since
  `global_connect` skips cells marked dont_touch: commits f0ab52e and 67f9649
- one antenna net after the ECO: commit f0ab52e repairs until none is left
- DRC: `NW.b1` at the SRAMs' top edges and the off-grid TopMetal2 supply
  pins: commit 38eb978
- SRAM clock leads: the west column's `A_BIST_CLK` gates stay short with no
  trim buffer left to remove
- not run: the kit's extra DRC rules (`decks.extra_rules = false`, as at a
  release above 10,000 cells) and its density rules (no metal fill yet)
- four mutants over all modules and four in control logic survive (the bars
  allow for them); one, the TAP bypass capture at Select-DR, can't change any
  output, since Capture-DR always follows and reloads the register
- known weaknesses: the scan output of chain 7 ends on a fabric flop but is
  timed against `clk_core` outside the scan modes; the TAP reset relies on
  `tms` high while `trst_n` rises (stated in the interface chapter); two array
  guards can't be reached by any input, so their lines are excluded from
  coverage with reasons; the handshake outputs hold their power-up value for
  up to four `clk_core` edges after `rst_core_n` falls (stated in the
  interface chapter); the supply taps in the sign-off configuration are
  coordinates on the present die, and move if synthesis changes its size
- the four-state check runs on the synthesized netlist, because Icarus cannot
  build the array's RTL

## RTL freeze

The RTL is frozen at commit fd42a18. Later RTL changes need a reason from a
report, a review or a failing test, written in the commit.

## Test command

    make ci

CI (`.ci/run`) installs the Debian packages it needs and calls this command.
It runs the schedule model, the reference model's checks, the testbench,
mutants and coverage through `signoff`, the flow through placement, the
four-state check, the floorplan check and `signoff run --early` on the placed
database, and ends with a count of passed and failed steps.

`make signoff` rebuilds the design from a clean checkout to GDS
(`make final`, whose routing stage ends with a timing ECO on the extracted
routed database, `flow/eco.tcl`), runs the whole
`signoff run signoff/rodna_dcd.toml --record` into `build/signoff/rodna_dcd`,
the scan
shift simulation (`make scan-shift`, which also writes the chain order for the
test program) and the project's physical checks (`make phys-checks`:
hold-buffer area, clock tree and SRAM clock leads, floorplan figures, IR drop
at BIST power, all read with sign-off's extraction). Flow stages are keyed on the content of their inputs
(`scripts/stage_stamps.tcl`), so a kept build folder reruns only what changed.
Other targets: `make bench`, `make mutants`, `make coverage`, `make cases`
(regenerates `tests/cases` from the model), `make tables`, and the flow's
stages `synth`, `floorplan`, `place`, `cts`, `grt`, `route` and `final`.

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
| `tb/`, `tests/cases/` | the top-level testbench, the scan shift testbench, cell and faulty-macro models, and the model's test cases |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`, `mbist`) and the flow SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks (four-state, floorplan, scan shift, chain order, clock tree, hold area, IR drop at BIST power, cell counts) and the stage stamps |
| `mk/` | make fragments for coverage, scan and the physical checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, reconstruction, integration notes, review table, test plan |
| `runs/` | the table of runs and a record of each run that decided something |
