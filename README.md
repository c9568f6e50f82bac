# Rodna-DCD

Rodna-DCD is the HD-to-SD down-converting MPEG-2 reconstruction block of a
set-top decoder. It reconstructs every 1080i30 4:2:0 picture at half
resolution in each direction, working in the truncated-DCT domain: it keeps the
4x4 corner of each dequantized block, forms motion-compensated predictions as
4x4 DCT coefficients from decimated reference pixels with a multiply-accumulate
lane array, adds the residual, inverse-transforms and writes the decimated
pixels back to memory. It is one flat level, `rodna_dcd`, in IHP SG13G2 at
137 MHz with 13 kit SRAMs, full scan, an IEEE 1149.1-style TAP and memory BIST.

![global-route overflow of pass-3](runs/pass_3_congestion.png)

The design is **not signed off**. The RTL is frozen at commit fd42a18. The
flow runs through placement, the clock trees and global routing at 137 MHz
with scan, the SRAM clock branch and hold repair, but global routing still
leaves 2,856 overflowing gcell edges over the west macro strip, so there is no
detailed routing, GDS or whole `signoff` run yet, and `make signoff` has not
run end to end. Every check that needs the final database stands in
`signoff/pending`. The figures below come from commit c14783a and the runs it
names.

## Targets and results

Figures come from run pass-3 (RTL of commit fd42a18, flow of commits 02e4358
and 4229e05, `runs/pass_3.rst`), measured on its clock-tree database
`4_cts.odb`, and from `signoff` on the RTL at commit fd42a18. Timing is the
flow's, at the slow corner (setup) and the fast corner (hold), with placement
parasitics and built clock trees.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | setup WNS +0.006 ns after the tree (flow) | pass-3 |
| hold | 50 ps uncertainty, fast corner | -0.040 ns after the tree's repair (flow) | pass-3 |
| SRAM clock lead | 0.45 to 0.6 ns at the slow corner | 0.498 to 0.560 ns, all 26 pins | `clock_tree.tcl`, pass-3 |
| clock tree | at most 8 sinks a driver | 8 at most; core skew 1.14 ns, insertion 1.91 to 3.06 ns (slow) | `clock_tree.tcl`, pass-3 |
| hold buffers | under 10% of cell area | 1,929 cells, 2.34% | `hold_area.tcl`, pass-3 |
| scan | 8 chains within 1%, lockup latch between trees | 7 of 1,297 and one of 1,296 flops, one lockup latch; every bit shifts through every chain | `scan_shift.tcl`, pass-3 |
| outline | 1.6:1 at 52% | core 2,815 x 1,610 um, 1.748:1, 53.4% (miss: routing corridors) | `floorplan_figures.tcl`, pass-3 |
| routing | Metal1 to Metal5, no overflow | 2,856 gcell edges over capacity after global routing (miss) | pass-3 |
| lanes | 11 to 16 | 11 | `rtl/rodna_pkg.sv` |
| cycles per bidirectional macroblock | 5,760 / lanes (523.6 at 11), at most 560 | 504 | `signoff` bench |
| macro area | at least 1,078,000 um2 | 1,078,332 um2 (13 macros) | pass-3 |
| cells | about 31,000 placed (plan) | 45,039 before scan and repair; 73,080 after the tree | `scripts/unit_cells.tcl`, pass-3 |
| testbench | every run passes | 12 of 12 runs | `signoff` bench |
| coverage | 90% of lines and branches | 100% of both, three exclusions with reasons | `signoff` coverage |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | `signoff` mutants |
| netlists | bench on synthesized and final netlists | every run passes on the synthesized netlist and on `4_cts.odb` from four starts, BIST with a faulty macro included | `signoff` gatesim, `-D final=4_cts` |
| equivalence | final netlist equal to the synthesized one | proved on `4_cts.odb` | `signoff` equiv, `-D final=4_cts` |
| RTL match | final netlist matches the RTL | fails: 2,726 of 10,325 registers not matched (pending) | `signoff` rtl, `-D final=4_cts` |
| crossings, structure | every crossing listed with its scheme | pass in every mode | `signoff`, `-D final=4_cts` |
| static IR drop | 2% at 1.25 times decode power | not measured on a routed grid | |
| BIST power drop | 2% | 2.108% on VDD, group 2 (miss; standard cells at activity 0.1 with every clock running, 128 of 155 mW) | `ir_bist.tcl`, pass-3 |

## Closed and open

Closed:
- specification, interface, reconstruction, integration and review chapters;
  the bit-exact model, its generators and cases; the schedule model
- the whole RTL, frozen at commit fd42a18 (below)
- the testbench: 12 runs, 100% line and branch coverage, both mutant bars,
  every run on the synthesized netlist and on the clock-tree netlist
- constraints for the four modes, crossings and allowed structures listed for
  sign-off, all passing on the clock-tree netlist
- scan (eight chains, lockup latch, chain order file) and its shift
  simulation; SRAM clock branch with every lead in its window; hold area

Open (each stands in `signoff/pending` or below):
- routing: global routing leaves 2,856 gcell edges over capacity over the
  west strip's middle pairs; no detailed routing, fill, GDS, DRC or LVS yet,
  and no whole `signoff` run, so power, IR drop, extracted timing in the four
  modes and the electrical checks are unmeasured
- sign-off `rtl` fails on the clock-tree netlist (2,726 registers not
  matched, mostly the array's job records that synthesis trimmed); `equiv`
  and every netlist simulation pass on the same netlist
- the core is 1.748:1 instead of 1.6:1 because of the routing corridors
- the core tree's skew is 1.14 ns at the slow corner
- the static drop at BIST power reads 2.108% against 2% with an upper-bound
  activity for the standard cells
- four mutants over all modules and four in control logic survive (the bars
  allow for them); one, the TAP bypass capture at Select-DR, can't change any
  output, since Capture-DR always follows and reloads the register
- known weaknesses: the scan output of chain 7 ends on a fabric flop but is
  timed against `clk_core` outside the scan modes; the TAP reset relies on
  `tms` high while `trst_n` rises (now stated in the interface chapter);
  two array guards (`pictures != 4` in the intake and the array's `freeze`)
  can't be reached by any input, so their lines are excluded from coverage
  with reasons; the handshake outputs hold their power-up value for up to four
  `clk_core` edges after `rst_core_n` falls (stated in the interface chapter)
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
