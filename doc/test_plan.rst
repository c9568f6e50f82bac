Test plan
=========

The top-level testbench (``tb/rodna_dcd_tb.sv``) is self-checking and is run
once for each ``+test=`` name below. It compares every word written to memory
with the reference model's frame buffers, and checks the port and register
behaviour given in the interface chapter. Stimulus comes from the cases in
``tests/cases/``, which the model's generator writes. Every run ends with the
block idle and fails on a watchdog, an unknown value on a checked output, or any
mismatch.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 12 34 38 16

   * - run
     - drives
     - checks
     - review
   * - ``workload``
     - a sustained stream of bidirectional macroblocks, inputs never stalled,
       writes never back-pressured
     - every written word, ``FIGURE bidir_mb_cycles`` against 5,760 /
       ``LANES``, activity for power
     - O1, O3
   * - ``mixed``
     - frame pictures of every coding and motion type, intra and skipped
       macroblocks, partial coded block patterns, vectors beyond every edge,
       pictures back to back in different buffers, ``BUFFER_BASEn`` of the
       last picture's destination and forward reference rewritten after its
       header with macroblocks still queued, then the P picture before it sent
       again into the moved buffers
     - every written word and its order, the last picture writing and reading
       the addresses sampled at its header, the later picture the new ones,
       ``buffer_busy`` while the last picture is in the block
     - O2, O3, O5, S1, S5
   * - ``fields``
     - field pictures, field-organized blocks in frame pictures, 16x8 and dual
       prime, P frames whose second field predicts from the first
     - every written word, the fetch waiting for the first field
     - O2, S1, S2
   * - ``stalls``
     - the mixed stream with random gaps on ``ed_valid`` and
       ``mr_rsp_valid``, random ``mr_req_ready`` and ``mw_ready``, and a
       spread of read latency
     - every written word, valid and payload held until each transfer
     - O4
   * - ``malformed``
     - each malformed case of the interface chapter
     - the stated outcome of each, ``ERROR_COUNT``
     -
   * - ``ahb``
     - every register, word, byte and halfword transfers, unmapped addresses,
       idle and busy transfers, back-to-back write and read, decoding with
       ``enable`` turned off for a while, a core reset
     - read values, OKAY and two-cycle ERROR responses, no wait states, write
       and status latency to and from the core, status during the core reset
     - L3, S5
   * - ``passthru``
     - patterns on ``de_in``, fabric and core resets during them
     - ``de_out`` equals ``de_in`` two ``clk_fab`` edges earlier on every edge
     - L5
   * - ``tap``
     - ``trst_n`` (also in the middle of a shift), Test-Logic-Reset from
       ``tms``, every IR code, CHAIN followed by resets of both domains
     - IR capture 0001, BYPASS for unlisted codes, DR lengths and captured
       values, ``tdo`` timing, the pass-through on ``test_clk`` under CHAIN,
       decoding afterwards
     -
   * - ``bist``
     - BIST_START in the middle of decoding with ``mw_ready`` held low from
       before it, so that a write is offered, BIST_STATUS reads over the TAP
       and AHB-Lite, a second BIST_START while running, then a second and a
       third BIST with ``+sram_fault=cq_3``, in which the macro models of
       ``tb/sram_fault_256x*.sv`` read data bit 0 of ``cq_3`` stuck at 0 on the
       BIST port from its second session on and that of every macro from its
       third, then ``mw_ready`` raised for 4,000 cycles, a core reset while
       BIST_STATUS is read back to back over the TAP, decoding afterwards
     - input and requests stop, outstanding answers taken, ``running`` and
       ``done``, no fail bit after the first BIST, ``done``, ``fail`` and
       ``macro_fail`` bit 9 alone after the second, every ``macro_fail`` bit
       after the third (BIST_STATUS 0xDFFF), the offered write held unchanged
       through all three (the staging banks' BIST reads among them), then taken
       as the only write (staged macroblocks not yet offered are dropped),
       every word read over the TAP during the second and third BIST one that
       the status held (the word before, 0x0000, 0x2000 or the final word),
       BIST_STATUS read back to back across the core reset with the reset
       timed to clear the status one to two ``tck`` periods before a capture
       and reading only 0xDFFF or 0x0000, decoding resumes with the restored
       configuration
     - L2, L4
   * - ``reset_core``
     - core resets of the minimum length and longer in mid traffic, with reads
       outstanding, AHB accesses during them
     - ready and valid outputs low in reset, status reset values,
       configuration refresh, discard until the next picture header, an access
       in the first cycle after release
     - L1, L4, S6
   * - ``reset_fab``
     - fabric resets of the minimum length in mid traffic and during a refresh,
       an AHB write in the first cycle after release, a long one in the middle
       of a picture with the next picture header sent after it and no register
       written again until that header is taken
     - that write takes effect, register reset values, nothing sent to the
       core, both pictures written correctly from the core's own copy,
       decoding and pass-through undisturbed
     - L3, L5, S3
   * - ``reset_all``
     - core, fabric and TAP resets at minimum length in each order and
       together, from random clock phases, during a crossing register write,
       the core released while the fabric is held 40 to 80 cycles more, a
       fabric reset 2, 4, 6, 8 and 10 ``clk_fab`` cycles after a core release
       with other values left in the registers, the configuration written
       again after each fabric reset
     - the refresh after both releases, ``ed_ready`` low while the fabric is
       held and raised within 4,000 cycles after the rewrite, the next
       picture written correctly, at least one fabric reset before
       ``ed_ready`` rose, BYPASS after ``trst_n``
     - S3
   * - ``xcheck``
     - reset, then the start of decoding
     - no control output unknown (used by the four-state check)
     -

Design faults found by the bench
--------------------------------

D1. BIST_START while the writer still held staged macroblocks: the interface
chapter drops staged macroblocks not yet offered. The quiesce stopped only the
intake and the window fetch, so once the offered write was taken the writer
went on, and the staging banks, whose functional ports the BIST-active flag
blocks, returned stale words. In the ``bist`` run the held write (word 0x608)
was taken, then the rest of its macroblock with the BIST background
0x5555... as data, then the next staged macroblocks at addresses made from
stale job words (0x155634c9 and on): 48 writes in the 4,000 cycles after
``mw_ready`` rose, 36 of them outside every frame buffer. The writer now takes
the quiesce too: it finishes an offered write, then clears its staging state
and stays idle until the core reset. ``bist`` checks it, and passes on the
fixed RTL.

Mutants
-------

Sign-off's ``mutants`` check (``make mutants``) draws 30 mutants over all
modules and 20 more in control logic from the RTL as Yosys reads it, and runs
the bench on each; the bars are 26 of 30 and 14 of 20. Each survivor of the
run before this plan's tests is answered below, by a test or by an argument
that no input tells it from the design. A test was seen to fail on the mutant
in two ways: with sign-off's own mutated netlist (``+signoff_mutant=N``) and
with a local edit of the RTL, reverted afterwards.

Run of commit 13b04cd with signoff 1.6d (``make mutants`` on four cores:
``signoff run signoff/rodna_dcd.toml --only lock,design,bench,mutants --out
build/signoff/mutants -j 4``, 7 min 6 s): 26 of 30 caught over all modules
(86.7%) and 18 of 20 in control logic (90%), with one more in each draw proved
equivalent and redrawn; the bars are 26 of 30 and 14 of 20. Survivors: 2, 10,
24 and 29 over all modules, 104 and 106 in control logic. Mutants 93 and 99,
which survived before the ``bist`` run checked BIST enables and held writes,
are caught by it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - answer
   * - 2
     - ``rodna_window_fetch.sv:299``, the window-fetch summary written in every
       state but SELECT and GEOMETRY instead of in GEOMETRY
     - equivalent. The summary reaches the header store only in SUMMARY,
       after ADDRESS, and each region's field is made from ``vector_x``,
       ``vector_y`` and ``mb_x``, which CONVERT loads once a region. The mutant
       writes stale values in READ, WAIT and CONVERT, but CLAMP, MULTIPLY and
       ADDRESS rewrite the field from the region's own vector before SUMMARY,
       so the word written is the design's. A shadow register with the
       mutant's rule, compared at every summary write in five runs, never
       differed.
   * - 10
     - ``rodna_tap.sv:162``, the bypass register cleared in Select-DR instead
       of Capture-DR
     - equivalent. Select-DR always leads to Capture-DR or Select-IR, and
       every path into Shift-DR passes Capture-DR, where the design clears the
       register and the mutant keeps the 0 it loaded one state earlier.
       ``tdo`` shows the register only in Shift-DR, so a pass from Select-DR
       to Select-IR, which clears only the mutant's, is never seen.
   * - 24
     - ``rodna_keep_buf.sv:6``, the BIST-active flag stuck at 0, so no macro's
       functional port is blocked during BIST
     - not caught on commit 78b51e4, where D1 masked it. ``A_BIST_EN`` gives
       each macro to its BIST port during its group, so the flag matters only
       outside that window, and macro data reach a port only through the
       staging banks and the writer. Each staging read is followed by an
       offer, and after BIST_START the writer offers nothing new, so with D1
       fixed the mutant's ports are the design's and the mutant is
       equivalent.
   * - 29
     - ``rodna_intake.sv:559``, picture context 0 not blocked by context 1
     - equivalent. The bit is set only when context 1 holds the picture three
       headers older than context 0's, so the block then holds four pictures.
       ``ed_ready`` counts the contexts in use with the headers in the input
       buffer and stays low for every beat, not only for headers, so context
       0's picture has no macroblock in the block until the one in context 1
       is written and released, which clears the bit. A directed test (a
       picture reading the buffer written three headers earlier, two empty
       pictures between, writes held, at each of the four context places,
       and no read of that buffer allowed before its writer's last write)
       passed on the mutant and the design alike, and was not kept.
   * - 93
     - ``rodna_bist_collar.sv:81``, the BIST enable of ``wc_y0_b``'s collar
       stuck at 0
     - caught by ``bist``: the third BIST, with every macro model faulty,
       must report every ``macro_fail`` bit. The mutant never runs BIST on
       ``wc_y0_b``, so BIST_STATUS reads 0xDFF7. Seen to fail on the mutant
       (and with ``wc_y0_b_collar.bist_enable`` tied to 0 in a local edit).
   * - 99
     - ``rodna_output_writer.sv:354``, ``mw_data`` loaded in every cycle
       instead of in WORD_CAPTURE
     - caught by ``bist``: the write offered before BIST_START is held
       through the three BIST runs, whose reads of ``os_0`` and ``os_1``
       change the mutant's ``mw_data``, and the handshake check reports the
       write changed before its transfer. Seen to fail on the mutant (and with
       the condition tied to 1 in a local edit); the other runs pass on it.
   * - 104
     - ``rodna_sram_256x64.sv:22``, ``wc_c_b``'s functional port not blocked
       during BIST
     - equivalent. Outside group 2 the macro then serves the fills and the
       array, but the array's rows reach the ports only through the staging
       banks, which the same flag blocks in both from the end of the drain to
       the next core reset, and after that reset a window slot is filled
       before it is read. BIST of ``wc_c_b`` is untouched: ``A_BIST_EN`` gives
       the macro to its BIST port in group 2, March C- begins with writes, and
       the last compare takes its data before the enable falls.
   * - 106
     - ``rodna_window_fetch.sv:284``, the fill row base loaded in every state
       but GEOMETRY instead of in GEOMETRY
     - equivalent. The row base reaches the window cache only in the fill
       descriptor, which is taken only in ROWS with ``fill_push_valid``. Its
       inputs (region, structure, motion type, ``dct_type``) stay fixed from
       SELECT to the end of ROWS, so in ROWS the mutant holds the value the
       design loaded in GEOMETRY. The shadow-register run above compared it
       at every fill request.

Project scripts and flow runs
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - check
     - what it does
     - review
     - status
   * - schedule model
     - cycle-level array schedule at 11, 12 and 16 lanes
       (``model/rodna_schedule.tcl``)
     - O1
     - written
   * - four-state check
     - Icarus run of ``test=xcheck``, no control output unknown after reset
     -
     - runs in CI on the synthesized netlist, since Icarus cannot build the
       array's RTL
   * - ``scan_shift``
     - shifts patterns through every chain of the final netlist
       (``scripts/scan_shift.tcl``), checking every bit and every flop against
       the chain order, and the chain order's lengths against the lengths
       measured
     -
     - passes on pass-10's final database (exit simulations below)
   * - ``scan_shift_fast``
     - the same shift with the fast corner's delays
       (``scripts/scan_shift_fast.tcl``)
     -
     - passes on pass-10's final database (exit simulations below)
   * - ``tap_table``
     - the TAP tables of the interface chapter against the RTL
       (``scripts/tap_table.tcl``)
     -
     - passes
   * - ``final_bist``
     - BIST of all 13 macros started and read through the TAP by the steps of
       the TAP table, its status read over the TAP and AHB-Lite, and a run with
       a faulty macro model that BIST must report (``scripts/final_bist.tcl``)
     - L2
     - passes on pass-10's final database (exit simulations below)
   * - ``chain_check``
     - eight chains within 1% in length, lockup latches at domain changes, no
       TAP flop or synchronizer first stage on a chain
       (``check_floorplan.tcl``, ``chain_order.tcl``)
     -
     - passes
   * - ``hold_area``
     - hold-buffer area against 10% of cell area, and ``clock_tree`` for the
       SRAM clock leads
     - B2
     - both pass on pass-3's clock-tree database
   * - ``ir_bist``
     - static IR drop with the activity of a BIST run
     - B1
     - fails on pass-3's clock-tree database: 2.108% against 2%
   * - floorplan check
     - holds the placed design and the flow settings to the floorplan and scan
       targets (utilization, keep-outs, pin sides, macro orientation, chains,
       routing layers)
     -
     - passes in CI on the placed design
   * - ``throughput``
     - read latency sweep of the throughput target at 11, 12, 14 and 16
       lanes (``scripts/throughput.tcl``): the workload's B picture after
       power-up and twice after a core reset, each run from a random state of
       the flops and memories with random clock phases and gaps, every
       latency near each limit from 16 and 64 starts and every fifth below
       from 4, against the latencies that the specification states
     -
     - ``make throughput`` passes at bb61312 (6,248 runs, 18 min at seven
       jobs): no miss and no failed run up to 191, 173, 139 and 124 cycles,
       the first misses at 192, 174, 140 and 125; ``make throughput-bad``
       (197 cycles stated at 11 lanes) fails as expected
   * - ``flow:place``
     - placed timing and cell count
     - B3
     - pass-3: +0.080 ns at placement, 73,080 cells after the tree
   * - ``flow:signoff``
     - the full sign-off run, every mode at both corners
     - B2, B4, S4
     - not yet: no routed database

Exit simulations
----------------

Four simulations run on the netlist of the final database after sign-off's
run (``make testprog`` runs them with the TAP table), each with a make target
that ends in PASS or FAIL and a target of bad inputs, every one of which must
fail. The scan shift and BIST runs take their cell functions from the slow
corner's Liberty and run in Verilator with no delays. The TAP table's steps
are replayed as they stand, so the figures of the interface chapter are the
ones simulated.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad inputs
     - pass-10
   * - ``scan-shift``
     - every bit at ``scan_out`` and every flop after each clock, over a shift,
       one capture clock and a second shift
     - ``scan-shift-bad``, 8 cases
     - 12,548 bits a chain (12,562 on chain 7) and 71,361,899 element checks
       without error, 2 min 10 s
   * - ``scan-shift-fast``
     - every bit at ``scan_out`` over one shift with the fast corner's delays,
       and each chain's length by a single one
     - ``scan-shift-fast-bad``, 4 cases
     - 3,118 bits a chain (3,125 on chain 7) without error, 4 min 53 s
   * - ``final-bist``
     - two BIST runs through the TAP, ``BIST_STATUS`` over the TAP and
       AHB-Lite after each, the run length against the TAP table's
     - ``final-bist-bad``, 6 cases
     - ``8000`` twice, done 20,551 and 20,548 ``clk_core`` cycles after the
       start, 1 min 45 s
   * - ``final-bist-fault``
     - the same with the model of ``hv`` reading data bit 0 stuck at 0 on its
       BIST port from its second session
     -
     - ``8000``, then ``c400`` (``done``, ``fail`` and bit 10 alone),
       6 s on the build of ``final-bist``

The fast corner's SDF is written by OpenSTA from the final database with
``sg13g2_stdcell_fast_1p32V_m40C``, the macros' ``fast_1p32V_m55C``,
sign-off's fast SPEF and the shift constraints, without derates. Neither
simulator takes it as it stands. Icarus looks up every entry by name across the
72,706 instances of the flat block and annotated fewer than 10,000 entries a
minute, so the file's 183,809 interconnects and 141,320 cells would take hours.
Verilator reads no SDF, and its build of timed assignments grows beyond the
machine (2,000 of them took 5 minutes and 10 GB).

``scan-shift-fast`` therefore writes the delays into the netlist. It takes
the 16,405 cells that carry the shift on pass-13 (the trees from the clock
multiplexers, the ``scan_en`` buffers, every scan flop, the lockup latch and
the cells on the scan connections, hold delay cells included), gives each of
their pins its wire delay, adds the arc of that pin for a buffer, inverter, multiplexer or clock gate, and gives each
flop's Q its clock-to-output delay, rise and fall apart, at the minimum of the
SDF's triples. Icarus runs the shift (4,407 clocks) with the functional logic
at zero delay, which decides nothing while ``scan_en`` is high. The capture
clock and second shift of ``scan-shift`` are left out to keep the run near
five minutes (``+capture=1`` adds them).

Icarus makes no timing checks, so a hold miss shows as a bit that passes a
flop one clock early. Every scan flop has a negative hold time on SCD (about
-0.11 ns at the fast corner), which lets data change that long before the
clock edge. The script adds it to the pin's delay, as a simulator with
negative timing checks does. Without it chain 4 fails, because the data of
``u_pred_array.bus_operand[103]`` reaches
``u_pred_array.g_lane[4].u_lane.operand[3]`` (stages 988 and 989) 0.090 ns
ahead of its clock. OpenSTA gives that link +0.014 ns of hold slack at the fast
corner without derates, so shift hold is met with little to spare and the
result rests on the hold times of the kit's Liberty.

Not checked by the exit simulations: capture timing with delays, timing checks
of any kind, and delays in the functional logic and the macros.

The list of cells that carry the shift is searched backwards from the scan
pins and stops at flops, latches and ties. The hold fix puts up to four
``sg13g2_dlygate4sd3_1`` cells in series on a chain link, and a search that
also stopped at delay cells kept only the last of them. On pass-13's database
this left 208 delay cells and 4 buffers of the chains at zero delay, as well as
the two ``test_clk`` buffers ahead of ``test_clock_fabric_delay_0_cell``.
Five links from the window cache collars, whose capturing flops are clocked
about 0.48 ns later than the launching ones, lost 0.75 ns of data delay and
raced, so chains 1 and 3 measured 1,289 and 1,286 flops. OpenSTA gives those
links +0.50 ns of hold slack with sign-off's derates. The script now fails when
a cell of the chain order is missing from the list, and the bad inputs include
such a list.
