# Rodna-DCD

Rodna-DCD is the HD-to-SD down-converting MPEG-2 reconstruction block of a
set-top decoder. It reconstructs every 1080i30 4:2:0 picture at half
resolution in each direction, working in the truncated-DCT domain: it keeps the
4x4 corner of each dequantized block, forms motion-compensated predictions as
4x4 DCT coefficients from decimated reference pixels with a multiply-accumulate
lane array, adds the residual, inverse-transforms and writes the decimated
pixels back to memory. It is one flat level, `rodna_dcd`, in IHP SG13G2 at
137 MHz with 13 kit SRAMs, full scan, an IEEE 1149.1-style TAP and memory BIST.

![layout of pass-6](runs/pass_6_layout.png)

The design is **not signed off**. Run pass-6 is the first `make signoff` run
from a fresh clone (commit cd04e4c) with an empty build folder: synthesis to
GDS and the whole `signoff run` in all four modes (`runs/pass_6.rst`). It was
stopped while the DRC deck was still running, so drc, goals and the record
did not finish; the scan shift simulation and the physical checks, which
follow sign-off in `make signoff`, were run by their own make targets on the
same build. Routing, antennas, LVS, the grid, power and every logic check
pass. Extracted timing still misses (setup -1.669 ns and hold -0.746 ns at the
slow corner), and the electrical and clock checks fail. Every open check
stands in `signoff/pending` with its figure. The timing ECO on the routed
database (commits 2505332 to 4118fe6) and the clock-gate buffer fix
(c357324) came after pass-6 and are not in its figures.

## Targets and results

Figures come from run pass-6 (commit cd04e4c, `runs/pass_6.rst`): sign-off's
extracted timing with 5% OCV, and the project's scripts on its `6_final.odb`
with sign-off's extraction.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup WNS -1.669 ns (slow, 277 endpoints), +1.542 ns (typical), +2.255 ns (fast) in func; -1.274 ns (slow) in mbist (miss) | `signoff` slack, pass-6 |
| hold | no negative slack | -0.746 ns (slow), -0.405 ns (typical), -0.242 ns (fast), every mode (miss) | `signoff` slack, pass-6 |
| test modes | 25 MHz test clock | setup +2.810 ns (slow) in shift and capture | `signoff` slack, pass-6 |
| SRAM clock lead | 0.45 to 0.6 ns at the slow corner | 0.053 to 0.447 ns with extraction (miss); 0.488 to 0.550 ns at the tree with placement parasitics | `clock_tree.tcl`, pass-6 |
| clock tree | at most 8 sinks a driver | two drivers with 16 (miss); core tree spread 1.596 ns (slow); `clk_core` port skew passes; `test_clk` port skew 1.504 ns against 1.2 (miss) | `clock_tree.tcl`, `signoff` clocks |
| hold buffers | under 10% of cell area | 2.92% (2,453 delay cells) | `hold_area.tcl`, pass-6 |
| scan | 8 chains within 1%, lockup latch between trees | seven chains of 1,290 flops and one of 1,283 (0.54% apart), one lockup latch, every chain shifts without error | scan shift simulation on pass-6's final netlist |
| outline | 1.6:1 at 52% | core 2,572.32 x 1,606.50 um, 1.601:1; 59.3% after routing | `floorplan_figures.tcl`, pass-6 |
| routing | Metal1 to Metal5 | no global-route overflow, no router violations, antenna check passes | pass-6, `signoff` routing and antenna |
| DRC, LVS | clean | LVS pass; DRC deck not finished when the run was stopped | `signoff`, pass-6 |
| static IR drop | 1.6% | 1.281% (VDD), 1.251% (VSS) at the six taps per rail; the whole run's ir check failed on taps placed for pass-4's die | `signoff` ir, pass-6 (rerun with commit b0af422) |
| BIST power drop | 2% | 1.667% on VDD, group 1 | `ir_bist.tcl`, pass-6 |
| lanes | 11 to 16 | 11 | `rtl/rodna_pkg.sv` |
| cycles per bidirectional macroblock | at most 560 | 504 | `signoff` bench |
| macro area | at least 1,078,000 um2 | 1,078,332 um2 (13 macros) | pass-6 |
| cells | about 31,000 placed (plan) | 78,376 standard cells after routing | `hold_area.tcl`, pass-6 |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 18 of 18 items; 100% lines and branches (five points left out with reasons); pass | `signoff`, pass-6 |
| netlists | bench on synthesized and final netlists | pass | `signoff` gatesim, pass-6 |
| equivalence, RTL match | proved | equiv and rtl pass | `signoff`, pass-6 |

Pass-7 is a trial from pass-6's placement with the test-clock delay cells
and the ECO (commits 2107626 and 4118fe6); only sign-off's slack, clocks and
electrical checks were run on it. Against pass-6 at the slow corner, setup
WNS went from -1.669 to -1.386 ns (88 endpoints, TNS -19.33 ns), hold from
-0.746 to -0.021 ns (one endpoint; +0.027 ns at the fast corner), and the
`test_clk` port skew passes. Clock slew (533 ps against 150 at the typical
corner), slew, capacitance and the 16-sink drivers still fail.

## Closed and open

Closed:
- specification, interface, reconstruction, integration and review chapters;
  the bit-exact model, its generators and cases; the schedule model
- the whole RTL, frozen at commit fd42a18 (below)
- the testbench, coverage and mutants, in CI
- the floorplan: banks that share write data share a channel, corridors inside
  the 1.6:1 outline, no routing overflow
- `make signoff` from a clean checkout to GDS and through every sign-off check
  but DRC (pass-6)
- routing, antennas, LVS, the grid, IR drop, power, crossings, the logic
  checks and the fast hold corner on pass-6

Open (each stands in `signoff/pending` or below):
- setup, slew and capacitance: registers and gates drive loads that are routed
  round the macros and were repaired only with global-route parasitics
  (worst: `u_window_cache.head[11]` drives 365 fF). The ECO stage repairs
  them with extracted parasitics; on pass-7 it took the flow's own figure
  (no OCV) from -1.228 to -0.907 ns setup and from -0.694 to +0.018 ns hold.
- hold and clock slew: where legalizing moved the first buffer below a clock
  gate across a macro, the gate drives the detour (`cq_3_collar`: 218 fF,
  1.16 ns), so collar registers clock late. Fixed in commit c357324, not yet
  through a routed run.
- clock routes round the macros: 154 clock nets route more than 100 um over
  their bounding boxes, so extraction puts the core tree 1.1 ns later than the
  tree builder's estimate and the SRAM leads fall short. The ECO retrims the
  leads; keeping each collar's registers on one side of its macro is to do.
- test clock port skew (1.504 ns against 1.2): fixed in commit 2505332 by delay
  cells ahead of the fabric multiplexer, pass-7 trial below
- DRC: the deck had not finished on pass-6 when the run was stopped (nor on
  pass-4), so there is no count yet
- slew at `_150288_/A` (4.9 ns), which the ECO's `repair_design` could not
  buffer (RSZ-0075)
- two clock-tree drivers with 16 sinks under
  `u_pred_array.g_vbuf[1].g_group[1].group_clk`, not yet diagnosed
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
