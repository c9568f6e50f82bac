# Rodna-DCD

Rodna-DCD is the HD-to-SD down-converting MPEG-2 reconstruction block of a
set-top decoder. It reconstructs every 1080i30 4:2:0 picture at half
resolution in each direction, working in the truncated-DCT domain: it keeps the
4x4 corner of each dequantized block, forms motion-compensated predictions as
4x4 DCT coefficients from decimated reference pixels with a multiply-accumulate
lane array, adds the residual, inverse-transforms and writes the decimated
pixels back to memory. It is one flat level, `rodna_dcd`, in IHP SG13G2 at
137 MHz with 13 kit SRAMs, full scan, an IEEE 1149.1-style TAP and memory BIST.

![layout of pass-4](runs/pass_4_layout.png)

The design is **not signed off**. Run pass-4 (flow of commit e6f6158) is the
first to reach GDS and a whole `signoff run`: routing, antennas, LVS, IR drop,
power and the logic checks pass, but extracted timing misses badly (setup
-7.382 ns, hold -1.168 ns at the slow corner), the electrical and clock checks
fail, and the DRC deck had not finished when the pass was recorded. Every open
check stands in `signoff/pending` with its figure. `make signoff` has not run
end to end in one go: pass-4's stages were built by `make final` in a worktree
and sign-off was run on that build.

## Targets and results

Figures come from run pass-4 (`runs/pass_4.rst`): sign-off's extracted timing
with 5% OCV, and the project's scripts on its `6_final.odb`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup WNS -7.382 ns (slow), -1.054 ns (typical), +2.306 ns (fast), func and mbist (miss) | `signoff` slack, pass-4 |
| hold | no negative slack | -1.168 ns (slow), -0.718 ns (typical), -0.449 ns (fast), every mode (miss) | `signoff` slack, pass-4 |
| test modes | 25 MHz test clock | setup +2.540 ns (slow) in shift and capture | `signoff` slack, pass-4 |
| SRAM clock lead | 0.45 to 0.6 ns at the slow corner | inside the window, all 26 pins (estimated parasitics) | `clock_tree.tcl`, pass-4 |
| clock tree | at most 8 sinks a driver | 8 at most (antenna diodes aside); core spread 0.957 ns (slow); port skew 1.072 ns against 0.5 (miss) | `clock_tree.tcl`, `signoff` clocks |
| hold buffers | under 10% of cell area | 2.29% | `hold_area.tcl`, pass-4 |
| scan | 8 chains within 1%, lockup latch between trees | 7 of 1,297 and one of 1,296 flops, one lockup latch | floorplan check, pass-4 placement; shift simulation on pass-3 |
| outline | 1.6:1 at 52% | 2,574.72 x 1,610.28 um, 1.599:1; 59.0% after routing | `floorplan_figures.tcl`, pass-4 |
| routing | Metal1 to Metal5 | no global-route overflow, no router violations, no antenna violations | pass-4, `signoff` routing and antenna |
| DRC, LVS | clean | LVS pass; DRC not finished | `signoff`, pass-4 |
| static IR drop | 1.6% | pass | `signoff` ir, pass-4 |
| BIST power drop | 2% | 1.467% on VDD, group 2 | `ir_bist.tcl`, pass-4 |
| lanes | 11 to 16 | 11 | `rtl/rodna_pkg.sv` |
| cycles per bidirectional macroblock | at most 560 | 504 | `signoff` bench |
| macro area | at least 1,078,000 um2 | 1,078,332 um2 (13 macros) | pass-4 |
| cells | about 31,000 placed (plan) | 78,209 standard cells after routing | `hold_area.tcl`, pass-4 |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 18 of 18 items; 100% lines and branches (three exclusions); pass | `signoff`, pass-4 |
| netlists | bench on synthesized and final netlists | pass | `signoff` gatesim, pass-4 |
| equivalence, RTL match | proved | equiv pass (pass-4, pass-5); rtl fails on pass-4's synthesis, passes on pass-5 (commit dc7c1e5) | `signoff` |

## Closed and open

Closed:
- specification, interface, reconstruction, integration and review chapters;
  the bit-exact model, its generators and cases; the schedule model
- the whole RTL, frozen at commit fd42a18 (below)
- the testbench, coverage and mutants, in CI
- the floorplan: banks that share write data share a channel, corridors inside
  the 1.6:1 outline, no routing overflow
- routing, antennas, LVS, the grid, IR drop and power on pass-4
- synthesis that keeps registers pairable with the RTL (rtl passes on pass-5)

Open (each stands in `signoff/pending` or below):
- timing: cells in one macro channel drive cells in another, and the detour
  is repaired nowhere, since the flow skips its repair after global routing
  (setup -7.382 ns, 591 slew and 149 capacitance misses). A trial with that
  repair back on, now that nothing overflows, finished in minutes and took the
  flow's setup WNS from -1.904 to -0.405 ns.
- hold and port skew: each collar's clock gate (`sg13g2_slgcp_1`) drives its
  tree's root across a channel (228 fF), so collar registers clock up to
  1.2 ns late (hold -1.168 ns, port skew 1.072 ns); test clock port skew
  1.606 and 1.666 ns against 1.2
- DRC: the deck had not finished on pass-4
- `clock_tree.tcl` crashes in OpenSTA with the flow's `6_final.spef`, so its
  figures are with estimated parasitics; the scan shift simulation has not run
  on a routed netlist
- four mutants over all modules and four in control logic survive (the bars
  allow for them); one, the TAP bypass capture at Select-DR, can't change any
  output, since Capture-DR always follows and reloads the register
- known weaknesses: the scan output of chain 7 ends on a fabric flop but is
  timed against `clk_core` outside the scan modes; the TAP reset relies on
  `tms` high while `trst_n` rises (stated in the interface chapter); two array
  guards can't be reached by any input, so their lines are excluded from
  coverage with reasons; the handshake outputs hold their power-up value for
  up to four `clk_core` edges after `rst_core_n` falls (stated in the
  interface chapter)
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
(`make final`), runs the whole `signoff run signoff/rodna_dcd.toml`, the scan
shift simulation (`make scan-shift`, which also writes the chain order for the
test program) and the project's physical checks (`make phys-checks`:
hold-buffer area, clock tree and SRAM clock leads, floorplan figures, IR drop
at BIST power). Flow stages are keyed on the content of their inputs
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
