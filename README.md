# Rodna-DCD

Rodna-DCD is the HD-to-SD down-converting MPEG-2 reconstruction block of a
set-top decoder. It reconstructs every 1080i30 4:2:0 picture at half
resolution in each direction, working in the truncated-DCT domain: it keeps the
4x4 corner of each dequantized block, forms motion-compensated predictions as
4x4 DCT coefficients from decimated reference pixels with a multiply-accumulate
lane array, adds the residual, inverse-transforms and writes the decimated
pixels back to memory. It is one flat level, `rodna_dcd`, in IHP SG13G2 at
137 MHz with 13 kit SRAMs, full scan, an IEEE 1149.1-style TAP and memory BIST.

![placed layout](runs/place_2.png)

The design is **not signed off**. It is placed at 137 MHz; clock trees,
routing, GDS and the sign-off run are not done yet.

## Targets and results

Figures come from the placed run place-2 (RTL of commit 7c0fd87, flow of
commit eb56b68, `runs/place_2.rst`) and from the testbench at commit 1bdc3e1.
Timing is at the slow corner (1.08 V, 125 C) with placement parasitics and
ideal clocks.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) | WNS -0.088 ns, TNS -0.240 ns | place-2 |
| fabric clock | 100 MHz | WNS +0.009 ns | place-2 |
| hold | 50 ps uncertainty, fast corner | +0.048 ns, ideal clocks | place-2 |
| lanes | 11 to 16 | 11 | `rtl/rodna_pkg.sv` |
| cycles per bidirectional macroblock | 5,760 / lanes (523.6 at 11), at most 560 | 504 | bench `test=workload` |
| macro area | at least 1,078,000 um2 | 1,078,332 um2 (13 macros) | place-2 |
| cells | about 31,000 placed (plan) | 45,039 before scan and repair, 68,089 placed | `scripts/unit_cells.tcl`, place-2 |
| outline | 1.6:1 at 52% starting utilization | core 1.6:1, die 2604 x 1637 um, 54.6% placed | place-2 |
| pin edges, layers, macros, ties | as specified | `check_floorplan.tcl` passes | place-2 |
| constraints | budgets, uncertainty, derates by mode | `signoff --early`: lock, sdc, constrained, exceptions pass | place-2 |
| testbench | every run passes | 12 of 12 runs, 22.6 s of simulation | bench at 1bdc3e1 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | `make mutants` at 1bdc3e1 |
| scan chains | 8 within 1%, lockup latch between trees | 8 chains of 1,296 to 1,297 flops, one lockup latch, held by `check_floorplan.tcl`; not yet shifted in simulation | place-2 |
| static IR drop | 2% at 1.25 times decode power | not run | |
| hold buffers | under 10% of cell area | not measured (no clock tree yet) | |

## Closed and open

Closed in this pass:
- specification, interface, reconstruction, integration and review chapters
- the bit-exact reference model, its table generator and five model-generated
  cases; the schedule model meets the throughput at every lane count from 11
  to 16
- the whole RTL with all 13 macros at their planned sizes, wrappers for every
  kit cell, memory BIST with one collar per macro and the TAP
- the testbench: all 12 runs pass, including malformed streams, each reset
  alone and together, TAP-driven BIST with a faulty macro model that BIST
  reports, and the review cases; mutants meet both bars
- the flow through placement at 137 MHz within 1.2% of the period, with scan
  flops, eight chains, shared tie cells and the power grid with six TopMetal2
  taps a rail

Open:
- four mutants over all modules and four in control logic survive (the bars
  allow for them): the TAP bypass capture, the window-fetch chroma summary and
  row base, the intake's picture dependence, a writer data capture, a
  collar's BIST enable in reset, the BIST-active flag and a wrapper's
  functional block; each still wants a better test
- the placed clock is 88 ps short in the lanes' multiply stage
- the cell count is 45,039 before placement against the planned 31,000; the
  specification records the corrected size
- the four-state check runs on the synthesized netlist, because Icarus cannot
  build the array's RTL
- not started: scan shift simulation, clock trees, routing, GDS, the full
  `signoff` run, coverage, IR drop, hold-buffer area and skew scripts

## Test command

    make ci

CI (`.ci/run`) installs the Debian packages it needs and calls this command.
It runs the schedule model, the reference model's checks, the testbench and
mutants through `signoff`, the flow through placement, the four-state check,
the floorplan check and `signoff run --early` on the placed database, and ends
with a count of passed and failed steps. Other targets: `make bench`,
`make mutants`, `make cases` (regenerates `tests/cases` from the model),
`make tables`, `make synth`, `make floorplan`, `make place`.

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
| `tb/`, `tests/cases/` | the top-level testbench and the model's test cases |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`, `mbist`) and the flow SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks (four-state, floorplan, cell counts) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, reconstruction, integration notes, review table, test plan |
| `runs/` | the table of runs and a record of each run that decided something |
