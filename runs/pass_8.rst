Run pass-8: make signoff from a clean checkout, to the end
=========================================================

``make signoff`` at commit bb24b68 on a fresh clone with an empty build
folder, at 8 threads: synthesis to GDS in 1 h 42 min, the whole
``signoff run`` (``--record``) in 27 min, then the scan shift simulation and
the physical checks. It is the first pass in which every step ran to its end,
DRC included. Against pass-6 it adds the commits that pass-6's record named:

- delay cells on the fabric multiplexer's test input (2505332)
- the timing ECO on the routed database with extracted parasitics, as the fill
  step's hook (2505332 to 4118fe6, 2a7b846)
- the first tree buffer below each clock gate back beside the gate (c357324)
- sign-off's supply taps on the present die (b0af422)
- the kit's extra DRC rules left out (bb24b68): pass-6's DRC ran the main
  deck to its end, but the latch-up and maximal decks had not ended after
  2 h 20 min. A release leaves them out above 10,000 cells, and sign-off
  notes on every run that they were not run.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time
   * - clock tree
     - setup WNS +0.008 ns, hold -0.046 ns (placement parasitics), 1,577 hold
       buffers; SRAM leads 0.488 to 0.550 ns with 47 trim buffers; test
       clock gap 1.291 ns, 0.163 ns after two delay cells
     - 7 min
   * - global routing
     - 0 overflow; repair: 309 buffers in 261 nets, setup WNS +0.001 ns, hold
       +0.042 ns with 2 more hold buffers
     - 14 min
   * - detailed routing
     - 0 violations
     - 51 min
   * - ECO and fill
     - extracted (flow RCX, no OCV): setup -1.472 ns and hold -0.283 ns
       before; +0.033 and +0.050 after repair, before routing; -0.853 and
       -0.007 after routing 169 new or resized cells and 347 nets; 19 trim
       buffers removed and 7 added on the SRAM clock branch
     - 20 min
   * - final
     - GDS, 6_final.spef
     - 4 min

Layout after routing, and routing usage from the final report (no edge
overflows):

.. image:: pass_8_layout.png

.. image:: pass_8_congestion.png

Sign-off
--------

Worst slack in ns, extracted, with the modes' 5% OCV derates:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -0.528 (127 endpoints, -24.19 in all)
     - +1.579
     - +2.286
     - -0.021 (1 endpoint)
     - +0.031
     - +0.030
   * - shift
     - +2.824
     - +3.066
     - +3.211
     - -0.021 (1 endpoint)
     - +0.031
     - +0.029
   * - capture
     - +2.824
     - +3.066
     - +3.211
     - -0.021 (1 endpoint)
     - +0.031
     - +0.029
   * - mbist
     - -0.503 (63 endpoints, -9.719 in all)
     - +1.579
     - +2.286
     - -0.021 (1 endpoint)
     - +0.031
     - +0.030

Worst setup path (func, slow corner): a register drives 279 fF, and a chain
of single-strength placement buffers carries the load round the macros to an
SRAM data pin::

                    0.0398    0.0024    3.6959 ^ u_window_cache.head[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     2  279.0851    1.7595    1.4751    5.1710 ^ u_window_cache.head[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    6.4255    0.2757    0.5998    5.7709 v _162646_/Y (sg13g2_nand2_1)
     5  220.4357    1.1383    0.9713    6.7422 v place29616/X (sg13g2_buf_1)
     ...
     2  113.0380    1.4383    1.2161   10.0361 ^ _163984_/Y (sg13g2_nor2b_1)
     1   21.4756    0.4678    0.6475   10.6836 v _164270_/Y (sg13g2_o21ai_1)
     4  166.4165    0.2347    0.4267   11.1103 v place27339/X (sg13g2_buf_4)
                    0.3357    0.0515   11.1618 v wc_y1_b.u_macro/A_DIN[4] (RM_IHPSG13_1P_256x64_c2_bm_bist)

Worst hold path (every mode, slow corner): -0.021 ns from
``wc_y1_b_collar.bist_addr[6]`` to ``wc_y1_b.u_macro/A_BIST_ADDR[6]``.
Worst setup path in mbist: -0.503 ns from ``u_window_cache.half_delay[1]``
to ``u_pred_array.broadcast[33]``.

Checks (report of the run, ``signoff`` 1.6d):

- passed (21): lock, size, design, structure, bench, equiv, crossings,
  placement, coverage, gatesim, parasitics, power, macros, mutants, corners,
  rtl, routing, exceptions, constrained, sdc, lvs (12 of 12 items)
- open, with a pending row: slack (66 of 72 items), clocks (34 of 38: clock
  slew 385.77 ps against 150 at the typical corner on 146 of 10,371 pins,
  worst ``wc_y1_f_collar.read_data[20]``), electrical (0 of 37: slew over
  the limit on 166 pins at the slow corner, worst ``_150288_/A`` 4.665 ns
  against 2.507; capacitance on 72, worst ``fanout36985/X`` 466 fF against
  300; fanout 16 on two tree drivers; two scan inputs, ``scan_in[0]`` and
  ``scan_in[4]``, reach logic with no buffer), drc (353 markers, below)
- failed: grid (4 supply pins of the two test-clock delay cells on no net),
  antenna (``net31964`` on Metal3 at ``_205464_/B``, ratio 243.4 against
  200), goals and record (only because their pending rows from pass-6 had
  nothing left to cover; the record wrote 16 figures to ``runs/signoff.csv``)
- error: ir (the current of the two delay cells cannot be counted, since
  their supply pins are on no net), so this run has no IR-drop figure
- not run: the kit's extra DRC rules (left out by configuration) and its
  density rules (``decks.density`` is not set; the layout has no metal fill)

DRC, 353 markers in two rules:

- ``NW.b1`` (1.8 um of p-well between n-wells of different nets), 321
  markers: 318 along the top edges of ``wc_c_b`` and ``cq_3`` at y = 1060,
  2 above ``cq_2`` and 1 above ``hv``. Sign-off keeps the SRAM's edge well
  as a shape of its own, and the flipped row that starts 2.18 um above the
  edge brings the cells' n-well, which reaches 0.39 um below the row, to
  1.79 um of it.
- ``topmetal2_pin_Offgrid``, 32 markers on the twelve TopMetal2 supply pins,
  which ``taps.tcl`` placed at fractions of the die width, off the 5 nm
  drawing grid.

LVS: pass, 12 of 12 items, with the kit's SRAMs as black boxes.

Own checks on pass-8's ``6_final`` with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.tcl`` (``make scan-shift``)
     - pass: chains of 1,290 (seven) and 1,283 flops, 0.54% apart, one lockup
       latch, 0 bit errors over every chain
   * - ``hold_area.tcl``
     - pass: 2,127 hold buffers, 34,733 um2, 2.54% of 1,367,951 um2
   * - ``floorplan_figures.tcl``
     - pass: core 2,572.32 x 1,606.50 um, 1.601:1, utilization 59.2%
   * - ``ir_bist.tcl``
     - pass: worst 1.825% on VDD (group 1) against 2%
   * - ``clock_tree.tcl``
     - fail: two drivers with 16 sinks; 10 of 26 SRAM clock pins outside
       0.45 to 0.6 ns (the west column's ``A_BIST_CLK`` pins 0.270 to
       0.299 ns, ``hv`` 0.357 and 0.405 ns); core tree 3.025 to 4.156 ns at
       the slow corner (spread 1.131 ns), fabric tree 1.880 to 2.255 ns

Failure classes
---------------

1. Unbuffered high loads (setup and electrical): 127 setup endpoints at the
   slow corner in func and 63 in mbist, 166 slew and 72 capacitance pins.
   Loads routed round the macros, driven by registers and single-strength
   buffers; the ECO's one round reached +0.033 ns before its own routing
   and -0.853 ns after. ``_150286_`` (``o21ai_1``) drives ``_150288_`` across
   two macros, from one channel to the next, and repair cannot buffer that
   net (RSZ-0075).
2. Clock buffers at the macro columns' edge (clock slew, spread): the tree
   builder's obstruction awareness put the buffers of trees in the channels
   at the column's edge, up to 700 um from their sinks; 156 clock nets have
   sinks on two sides of a macro. Commit 481ad67 builds the tree without it.
3. Two tree drivers with 16 sinks, where an H-tree level was left
   unbuffered (fanout, ``clock_tree.tcl``). Commit 481ad67 splits them.
4. Kept cells without supplies (grid, ir): ``global_connect`` skips cells
   marked dont_touch. Commits f0ab52e and 67f9649.
5. One antenna net after the ECO's single repair. Commit f0ab52e repairs
   until none is left.
6. DRC: ``NW.b1`` and the off-grid supply pins. Commit 38eb978 cuts rows
   within 2.4 um above and below the macros and puts the pins on a 10 nm
   grid.
7. SRAM clock leads: the west column's ``A_BIST_CLK`` gates stay 0.15 to
   0.18 ns short with no trim buffer left to remove; 10 of 26 pins miss.
8. Hold: one SRAM BIST address pin, -0.021 ns at the slow corner.
