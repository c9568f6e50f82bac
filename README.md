# Rodna-DCD

Rodna-DCD is the HD-to-SD down-converting MPEG-2 reconstruction block of a
set-top decoder. It reconstructs every 1080i30 4:2:0 picture at half
resolution in each direction, working in the truncated-DCT domain: it keeps the
4x4 corner of each dequantized block, forms motion-compensated predictions as
4x4 DCT coefficients from decimated reference pixels with a multiply-accumulate
lane array, adds the residual, inverse-transforms and writes the decimated
pixels back to memory. It is one flat level, `rodna_dcd`, in IHP SG13G2 at
137 MHz with 13 kit SRAMs, full scan, an IEEE 1149.1-style TAP and memory BIST.

![layout of pass-10](runs/pass_10_layout.png)

The design is **not signed off**. Run pass-10 is `make signoff` from a fresh
clone with an empty build folder, run to its end: synthesis to GDS with the
two-round timing ECO, the whole `signoff run` in all four modes, the scan
shift simulation and the physical checks (`runs/pass_10.rst`). The clone was
made at commit 38eb978 and brought to 2d4087b before the ECO ran; the commits
between change only the ECO script, so the run's files are those of 2d4087b.
DRC (the kit's main deck, 590 rules) and LVS are clean, and routing, antennas,
the grid, static IR drop, power, crossings, hold in every mode and corner and
every logic check pass. Setup misses by 0.773 ns at the slow corner on 85
endpoints, and the clock-slew and electrical checks fail; each stands in
`signoff/pending` with its figure. The run's sign-off verdict reads FAIL
only because `signoff/pending` still held pass-8's rows for drc, grid,
antenna and ir, which pass-10 passes and which are now removed. The kit's
extra DRC rules are left out, as a release does above 10,000 cells: on pass-6
they had not ended after 2 h 20 min. Pass-8 (commit bb24b68,
`runs/pass_8.rst`) is the first run that went through every check, and
pass-9 (`runs/pass_9.rst`) a trial of the tree and ECO fixes.

## Targets and results

Figures come from run pass-10 (commit 2d4087b, `runs/pass_10.rst`):
sign-off's extracted timing with 5% OCV, and the project's scripts on its
`6_final.odb` with sign-off's extraction.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup WNS -0.773 ns (slow, 85 endpoints, -20.11 ns in all), +1.566 ns (typical), +2.262 ns (fast) in func; the same in mbist (61 endpoints) (miss) | `signoff` slack, pass-10 |
| hold | no negative slack | +0.124 ns (slow), +0.090 ns (typical), +0.043 ns (fast), every mode | `signoff` slack, pass-10 |
| test modes | 25 MHz test clock | setup +2.830 ns (slow) in shift and capture | `signoff` slack, pass-10 |
| SRAM clock lead | 0.45 to 0.6 ns at the slow corner | 20 of 26 pins inside; six `A_BIST_CLK` pins 0.381 to 0.446 ns (miss) | `clock_tree.tcl`, pass-10 |
| clock tree | at most 8 sinks a driver; clock slew 150 ps (typical) | at most 8; clock slew 344 ps on 6 of 10,371 pins (miss); core tree spread 0.743 ns (slow); port skew passes for every clock | `clock_tree.tcl`, `signoff` clocks |
| hold buffers | under 10% of cell area | 2.27% (1,888 delay cells) | `hold_area.tcl`, pass-10 |
| scan | 8 chains within 1%, lockup latch between trees | seven chains of 1,290 flops and one of 1,283 (0.54% apart), one lockup latch, every chain shifts without error | scan shift simulation on pass-10's final netlist |
| outline | 1.6:1 at 52% | core 2,572.32 x 1,606.50 um, 1.601:1; 59.0% after routing | `floorplan_figures.tcl`, pass-10 |
| routing | Metal1 to Metal5 | no global-route overflow, no router violations, no antenna violation | pass-10, `signoff` routing and antenna |
| DRC, LVS | clean | DRC 0 markers (main deck; extra rules not run); LVS pass, 12 of 12 | `signoff` drc and lvs, pass-10 |
| static IR drop | 1.6% | 1.225% (VDD), 1.210% (VSS) at the six taps per rail | `signoff` ir, pass-10 |
| BIST power drop | 2% | 1.450% on VDD, group 2 | `ir_bist.tcl`, pass-10 |
| electrical | Liberty and SDC limits | slew over the limit on 133 pins (slow), capacitance on 73, four scan inputs without a port buffer (miss) | `signoff` electrical, pass-10 |
| lanes | 11 to 16 | 11 | `rtl/rodna_pkg.sv` |
| cycles per bidirectional macroblock | at most 560 | 504 | `signoff` bench |
| macro area | at least 1,078,000 um2 | 1,078,332 um2 (13 macros) | pass-10 |
| cells | about 31,000 placed (plan) | 77,782 standard cells after routing | `signoff` placement, pass-10 |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 18 of 18 items; 100% lines and branches (five points left out with reasons); pass | `signoff`, pass-10 |
| netlists | bench on synthesized and final netlists | pass | `signoff` gatesim, pass-10 |
| equivalence, RTL match | proved | equiv and rtl pass | `signoff`, pass-10 |

## Closed and open

Closed:
- specification, interface, reconstruction, integration and review chapters;
  the bit-exact model, its generators and cases; the schedule model
- the whole RTL, frozen at commit fd42a18 (below)
- the testbench, coverage and mutants, in CI
- the floorplan: banks that share write data share a channel, corridors inside
  the 1.6:1 outline, no routing overflow
- `make signoff` from a clean checkout to GDS and through every sign-off
  check (pass-8, pass-10)
- on pass-10: DRC (main deck) and LVS, routing and antennas, the grid, static
  IR drop, power, crossings, hold in every mode and corner, at most 8 sinks a
  clock driver, the test clock's port skew, and every logic check

Open (each stands in `signoff/pending` or below):
- setup at the slow corner (-0.773 ns, 85 endpoints) and slew and
  capacitance (133 and 73 pins): single-strength gates drive long nets routed
  round the macros. The ECO's repair met them with estimates for the nets it
  had changed, so its isolation of weak drivers, which looks only at failing
  paths, found none in either round. Isolating weak drivers by their
  extracted slew ahead of repair is the next step.
- clock slew on six `u_passthru` registers (344 ps against 150)
- four scan inputs reach logic with no port buffer
- six SRAM `A_BIST_CLK` leads 0.004 to 0.069 ns short of 0.45 ns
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
  coordinates on the present die, and move if synthesis changes its size;
  the flow's hold repair at global routing stops on scan inputs that
  sign-off, one corner at a time, finds met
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
(`make final`, whose routing stage ends with two rounds of timing ECO on the
extracted routed database, `flow/eco.tcl`, the first in a session of its own,
`flow/eco_round.tcl`, and the second as the fill step's hook), runs the whole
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
