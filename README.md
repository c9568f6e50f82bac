# Rodna-DCD

Rodna-DCD is the HD-to-SD down-converting MPEG-2 reconstruction block of a
set-top decoder. It reconstructs every 1080i30 4:2:0 picture at half
resolution in each direction, working in the truncated-DCT domain: it keeps the
4x4 corner of each dequantized block, forms motion-compensated predictions as
4x4 DCT coefficients from decimated reference pixels with a multiply-accumulate
lane array, adds the residual, inverse-transforms and writes the decimated
pixels back to memory. It is one flat level, `rodna_dcd`, in IHP SG13G2 at
137 MHz with 13 kit SRAMs, full scan, an IEEE 1149.1-style TAP and memory BIST.

![layout of pass-29](runs/pass_29_layout.png)

## Release 1.3

**Release 1.3 is commit 6f6f129, and it is signed off.** Its run, pass-29
(`runs/pass_28.rst`), is `make signoff` in a fresh clone of 628ce9f at
eight threads with pass-28's build folder: the stages from synthesis to the
fourth ECO round were built by pass-28 from a fresh clone of 13b04cd, whose
inputs to them equal 628ce9f's, and the new fifth round and every check ran
anew. Sign-off printed **SIGNOFF PASS** with 29 checks passed. The clone was
then fast-forwarded to 6f6f129, which adds only the bench's guard for Icarus
and the recorded figures, and `signoff run signoff/rodna_dcd.toml --release`
on the same build printed **SIGNOFF PASS** with 30 passed, the record check
included. Every project step passed: scan shift at zero delay and with the
fast corner's delays, the TAP table, TAP-driven BIST on the final netlist with
and without a faulty macro, the physical checks and the hand-off views with
their checks, and `make signoff` ended with 11 passed, 0 failed.

Release 1.3 puts the TAP's synchronizer of the BIST status handshake behind
a wrapper, `rodna_sync_clr` (two stages with an asynchronous clear), where it
was written in `rodna_tap` itself (13b04cd); the behaviour is unchanged. It
adds a fifth ECO round that steps up drivers over their capacitance limit by
the routed extraction (628ce9f), since pass-28, the first layout of 13b04cd,
failed sign-off's `electrical` check on one scan-enable buffer at 328.5 fF
against 300 fF. It also corrects the throughput target's read latency to 191
`clk_core` cycles at 11 lanes, as `make throughput` measures it from random
starts, and the interface chapter's account of the core status after a
fabric reset.

## Targets and results

Figures come from run pass-29 (`runs/pass_28.rst`): sign-off's extracted
timing with 5% OCV at the three corners, and the project's scripts on the
same database with sign-off's extraction.

| target | specification | release 1.3 (pass-29) | release 1.2 (pass-27) | |
|---|---|---|---|---|
| core clock | 137 MHz (7.299 ns), setup at least +0.073 ns (1%) at the slow corner | setup +0.240 ns (slow), +1.756 ns (typical), +2.364 ns (fast) in func and mbist | +0.200 ns | met |
| hold | +0.05 ns at the fast corner | +0.052 ns (fast), +0.066 ns (typical), +0.081 ns (slow), the worst over the four modes | +0.050 ns | met |
| test modes | 25 MHz test clock | setup +2.559 ns (slow) in shift and capture | +2.540 ns | met |
| flow against sign-off | within 20 ps on the 100 worst endpoints | largest difference 0.001 ns (`correlate`) | 0.000 ns | met |
| core clock tree | every register within 0.365 ns (5% of 7.299 ns), latest at most 3.407 ns, slow corner | 2.943 to 3.249 ns (0.306 ns) | 2.826 to 3.155 ns (0.328 ns) | met |
| fabric tree | within 0.50 ns | 2.045 to 2.361 ns (0.316 ns) | 0.261 ns | met |
| test clock in shift | the two trees' means within 0.3 ns | 0.178 ns | 0.079 ns | met |
| SRAM clock leads | all 26 pins 0.45 to 0.6 ns ahead, slow corner | 0.469 to 0.558 ns, all 26 inside | 0.462 to 0.577 ns | met |
| clock slew and port skew | 150 ps (typical); port skew per clock | 78.8 ps; port skew at most 0.206 ns (clk_fab, slow) | 77.0 ps; 0.154 ns | met |
| power at the workload | must not rise above release 1.0's 125.60 mW | 112.86 mW, clock network 40.39 mW (35.8%) | 111.86 mW, clock 39.23 mW | met |
| hold buffers | under 10% of cell area, falling with the skew | 1,037 cells, 16,934 um2 (1.28%): under 10%, but more than release 1.2's with a smaller core-tree skew | 708 cells, 11,561 um2 (0.87%) | met (10%) |
| ECO rounds | at most two with edits, or the record says why | five: four with edits (289, 39, 13 and 3 cells), since the second round's routing broke slack that the third mended, and the fifth stepped one driver over its capacitance limit (the record says why) | two | recorded |
| scan | 8 chains within 1%, lockup latch between trees | seven chains of 1,292 flops and one of 1,287 (0.39% apart), one lockup latch; every chain shifts through the final netlist at zero delay and with the fast corner's delays | same | met |
| memory BIST | all 13 macros, status over TAP and AHB-Lite | 0x8000 over both after 20,551 and 20,548 `clk_core` cycles on the final netlist; a faulty `hv` model is reported | same | met |
| BIST_STATUS over the TAP | a captured word is one that the status held | `bist` bench run and `make tap-status` pass (16 runs, 8 of them with `trst_n` stress) | same | met |
| outline | 1.6:1 at 52%; die 4,175,000 to 4,345,000 um2 | die 2,604.00 x 1,636.74 um (4,262,100 um2); 58.1% after routing | 4,272,700 um2, 58.0% | met |
| routing | Metal1 to Metal5 | no open, no short, no router violation, no antenna violation | pass | met |
| DRC, LVS | clean | DRC 0 markers (main deck, 590 rules); LVS 12 of 12 | pass | met |
| extra DRC rules | verdict on the release database | not run on pass-29's GDS (about three hours here); a run on pass-27's GDS was stopped to keep memory for this sign-off | no verdict | open |
| static IR drop | 1.6% | 1.050% (VDD), 1.043% (VSS) at the six taps per rail | 1.066% | met |
| BIST power drop | 2% | 1.450% (VSS, collar group 2) | 1.417% | met |
| electrical | Liberty and SDC limits, a buffer at each switching port | 37 of 37 items pass at the three corners | pass | met |
| lanes | 11 to 16 | 11 | 11 | met |
| cycles per bidirectional macroblock | at most 5,760 / `LANES` (523.6 at 11 lanes), with reads answered within 191 `clk_core` cycles (173, 139 and 124 at 12, 14 and 16 lanes) | 504 in the bench; `make throughput` (bb61312): no miss from random starts at any tested latency up to 191, 173, 139 and 124 cycles | 504 | met |
| macro area | at least 1,078,000 um2 | 1,078,332 um2 (13 macros) | same | met |
| cells | about 31,000 placed (plan) | 79,306 standard cells after routing (1,323,708 um2) | 79,773 | over the plan, recorded |
| testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | bench 18 of 18, coverage 6 of 6, mutants 26 of 30 and 18 of 20 | same | met |
| netlists | bench on synthesized and final netlists | gatesim 24 of 24 | pass | met |
| equivalence, RTL match | proved | equiv and rtl pass | pass | met |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, each checked | views built within pass-29's `make signoff`; the load, agreement and netlist checks pass at both corners | pass | met |

## Earlier releases

- Release 1.2, commit 81353bc (run pass-27, `runs/pass_27.rst`): SIGNOFF
  PASS from a fresh clone and under `--release`; the kit's extra DRC rules
  have no verdict on its database. It is release 1.3's function with the
  TAP's status synchronizer written in place.
- Release 1.1, commit 2259f07 (run pass-21, `runs/pass_21.rst`): SIGNOFF
  PASS from a clean checkout and under `--release`, and the kit's extra DRC
  rules passed (drc 3 of 3). The project's clock-tree check failed on the
  SRAM clock leads, 15 of 26 outside 0.45 to 0.6 ns (0.324 to 0.449 ns). Its
  first cut, eaaa5f6 (pass-20), is signed off too.
- Release 1.0, commit 652bdaa (run pass-17, `runs/pass_17.rst`): SIGNOFF PASS
  from a clean checkout and under `--release`, with six SRAM clock leads
  outside the window; its hand-off views pass at 5542974.

Each stays buildable at its commit. Releases 1.1 and 1.0 carry the
BIST_STATUS crossing fault that release 1.2 mends (a TAP capture could mix
bits from before and after a change of the BIST status).

## Closed and open

Closed:
- specification, interface, reconstruction, integration and review chapters;
  the bit-exact model, its generators and cases; the schedule model
- the RTL, frozen at fd42a18 with four changes since (below)
- the testbench, coverage and mutants, and the stand-alone testbench of the
  TAP's status crossing, in CI
- the floorplan: banks that share write data share a channel, corridors inside
  the 1.6:1 outline, no routing overflow
- the flow's timing agrees with sign-off's (`correlate`, `runs/correlation.rst`)
- release 1.3 (6f6f129, pass-29): SIGNOFF PASS and every project step, the
  clock-tree check and all 26 SRAM clock leads included; the test program
  data, final-netlist scan shift and BIST simulations, and the hand-off views
  with their checks
- every synchronizer of the RTL is an instance of a wrapper (`rodna_sync`,
  `rodna_sync_clr`, `rodna_reset_sync`)
- BIST_STATUS over the TAP: every captured word is one that the core held
  (676d6e2, 51bc461)
- the throughput target's read latency, measured from random starts after
  power-up and after core resets (`make throughput`)

Open:
- the kit's extra DRC rules on release 1.3's database: not run (about three
  hours here; the run on pass-28's GDS was stopped when the fifth ECO round
  superseded it). Release 1.2's database has no verdict either (its run was
  stopped before its last deck to keep memory for this sign-off); release
  1.1's database passed them (3 of 3)
- the kit's density rules: not run on any database (no metal fill)
- six mutants survive (2, 10, 24, 29, 104, 106), each argued equivalent in the
  test plan
- ECO rounds: release 1.3 took four rounds with edits and a fifth, where the
  target asks for two; its record says why (the second round's routing
  lengthened nets that it had repaired by estimate)
- known weaknesses: the scan output of chain 7 ends on a fabric flop but is
  timed against `clk_core` outside the scan modes; the TAP reset relies on
  `tms` high while `trst_n` rises (stated in the interface chapter); two array
  guards can't be reached by any input, so their lines are excluded from
  coverage with reasons; the handshake outputs hold their power-up value for
  up to four `clk_core` edges after `rst_core_n` falls (stated in the
  interface chapter); the supply sources in the sign-off configuration are
  coordinates on the present die, so a die that changes size needs them
  again (pass-28's die did, and b3a56f2 gives its taps); the flow chooses
  each port's reference register with both corners loaded and sign-off with
  one, so the two may name different registers; the timing model's derates
  are added to its arcs by script, since `write_timing_model` ignores
  `set_timing_derate` (integration chapter); the stand-alone test of the
  TAP's status crossing bounds a captured word's age by a window but not
  from below, and a seed whose wires happen to have nearly equal delays can
  miss mixed words (seed 1 of `make tap-status-bad`); the throughput
  figures against read latency come from sampled random starts (16 to 64 a
  latency near each limit, 4 at every fifth latency below), so a rarer
  start could miss at a lower latency; the throughput sweep's random start
  needs `trst_n` to fall at time zero, since the simulator applies the TAP's
  asynchronous clear only on an edge
- the four-state check runs on the synthesized netlist, because Icarus cannot
  build the array's RTL
- `flow/eco_capacitance.tcl` repeats `flow/eco.tcl`'s extraction,
  legalization and rerouting (about 60 lines): sharing them would change an
  input of the routing stage and rebuild the layout, so they stay apart until
  the next full layout

## RTL freeze

The RTL is frozen at commit fd42a18. Later RTL changes need a reason from a
report or a failing test, written in the commit. Four have been made:
d63e01b makes the output writer drop its staged macroblocks when BIST starts
(design fault D1 of the test plan, found by the bench's `bist` run); 676d6e2
carries the BIST status into the TAP as one snapshot over a four-phase
handshake, since two separate synchronizers let a capture mix bits from
before and after a change; 51bc461 clears the handshake's synchronizer in
the TAP with `trst_n`, since a `trst_n` pulse could leave the handshake out
of step (found by `make tap-status`); and 13b04cd puts that synchronizer
behind a wrapper, `rodna_sync_clr`, as the requirements ask of every
synchronizer.

## Test command

    make ci

CI (`.ci/run`) installs the Debian packages it needs and calls this command.
It runs the schedule model, the reference model's checks, the testbench,
mutants and coverage through `signoff`, the stand-alone testbench of the
TAP's status crossing and its bad-input run (`make tap-status`, `make
tap-status-bad`), the flow through placement, the four-state check, the
floorplan check and `signoff run --early` on the placed database, and ends
with a count of passed and failed steps.

`make signoff` rebuilds the design from a clean checkout to GDS and checks it:

- `make final`: the flow, whose routing stage ends with two rounds of timing
  ECO on the extracted routed database (`flow/eco.tcl`, each in a session of
  its own, `flow/eco_round.tcl`), a third round on the filled database
  (`flow/eco_final_round.tcl`), a fourth on the third's output with the
  SRAM branch's and the core tree's trims kept (`flow/eco_extra_round.tcl`)
  and a fifth, a stage of its own, that steps up drivers over their
  capacitance limit by the extraction (`flow/eco_capacitance.tcl`), ahead of
  the final steps; each round reads the project's constraints after its
  extraction (`flow/eco_load.tcl`)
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
Other targets: `make bench`, `make mutants`, `make coverage`, `make
throughput` (the read latency sweep of the throughput target at 11, 12, 14
and 16 lanes from random starts, about 20 minutes at seven jobs; `make
throughput-bad` states a latency too high and must fail), `make cases`
(regenerates `tests/cases` from the model), `make tables`, `make extra-drc`
(the kit's extra DRC rules on the final GDS), the bad-input runs of the
project's checks (`scan-shift-bad`, `tap-table-bad`, `final-bist-bad`,
`scan-shift-fast-bad`, `tap-status-bad`, `handoff-bad`), and the flow's
stages `synth`, `floorplan`, `place`, `cts`, `grt`, `route` and `final`.
`make -f flow/Makefile eco-extra` runs one more ECO round on a finished
build; it is outside `make signoff` and CI, and was last run at f97210e, on a
copy of pass-24's database (pass-24e, `runs/pass_24.rst`).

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
| `tb/`, `tests/cases/` | the top-level testbench (with its throughput run for latency sweeps), the stand-alone testbench of the TAP's status crossing, the final-netlist benches (scan shift, fast-corner scan shift, TAP-driven BIST), cell and faulty-macro models, and the model's test cases |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`, `mbist`) and the flow SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks (four-state, floorplan, scan shift, chain order, TAP table, final-netlist BIST, clock tree, hold area, IR drop at BIST power, correlation with sign-off, clock share, cell counts, the throughput sweep), the hand-off views and their checks, the stage stamps, and the run records' readings |
| `mk/` | make fragments for coverage, scan, the test program, the TAP status testbench, the throughput sweep, the physical checks, the extra DRC rules and the hand-off |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, reconstruction, integration notes, review table, test plan |
| `runs/` | the table of runs and a record of each run that decided something |
