Design review
=============

The plan was reviewed twice before design work, by reviewers who were given
only the requirements and the plan. Each row is a case that failed in the plan
as it stood, with the fix that the specification now carries and the run that
covers it. Bench runs are named by their ``test`` argument and flow runs by
their stage. A run that does not exist yet is marked pending.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With the row pass first, a lane takes one sample a cycle from the
       broadcast row, so a bidirectional macroblock needs at least 448 cycles
       and 469 at 12 lanes. The targets at 13, 14 and 16 lanes are out of reach.
     - serious
     - Vertical pass first from the window, lane (u, c) takes sample c of each
       row, buffer-fed passes fill the lanes left in a wave.
     - ``test=workload``, schedule model (``model/rodna_schedule.tcl``) at 11,
       12 and 16 lanes
   * - O2
     - A field-DCT luma block holds one field, so writing its corner as four
       consecutive rows scrambles the macroblock. A bidirectional
       field-predicted macroblock needs four vectors and 16-row regions.
     - serious
     - Frame and field-organized blocks with one vector per direction by a
       stated rule, dual prime as two averaged predictions, five header words,
       16-row luma slots.
     - ``test=mixed``, ``test=fields``
   * - O3
     - At odd macroblock columns a chroma region row spans two words of the
       one chroma bank, so its samples reach the lanes a cycle late.
     - serious
     - The fill rearranges each chroma region row into one word per component.
     - ``test=workload``, ``test=mixed``
   * - O4
     - Fill writes collide with array reads on the single-port banks, and the
       read answer stream has no way to wait.
     - serious
     - Fill buffer per bank group, reads first, ``mr_rsp_ready`` low while the
       buffer is full.
     - ``test=stalls`` on the RTL, and on the synthesized and final netlists
       (sign-off ``gatesim``)
   * - O5
     - The bottom row's regions run 4 rows below the plane and the last column
       reads a word past the row.
     - minor
     - The window fetch clamps the region and repeats edge samples.
     - ``test=mixed`` (vectors beyond every edge)
   * - L1
     - After a core reset alone, answers to reads made before it fill later
       slots with stale words.
     - serious
     - The memory controller's channels are in the core reset domain, and
       ``mr_rsp_ready`` is low during a core reset.
     - ``test=reset_core``
   * - L2
     - BIST_START can arrive in a cycle next to a window read or fill write,
       which breaks the SRAM's rule of no access beside an ``A_BIST_EN``
       change.
     - serious
     - BIST stops input and requests, waits for outstanding answers, and gives
       each macro an idle cycle before and after each change.
     - ``test=bist`` (TAP-started, with a faulty macro model in its second
       session) on the RTL, and on the synthesized and final netlists
       (sign-off ``gatesim``)
   * - L3
     - A reset synchronizer held the AHB slave in reset two cycles after a
       master on the same reset could write, so those writes were lost with an
       OKAY response.
     - serious
     - ``rst_fab_n`` is HRESETn, released in step with ``clk_fab``, shared with
       the masters and used directly.
     - ``test=ahb``, ``test=reset_fab``
   * - L4
     - A core reset alone, as after every BIST run, returns the core's
       configuration to reset values while AHB still reads the programmed ones.
     - serious
     - The fabric sends every configuration register after a core reset, and
       ``ed_ready`` stays low until it is done.
     - ``test=reset_core``, ``test=bist``
   * - L5
     - A fabric reset cleared the pass-through stages, so the display engine
       received zeros at its fixed latency.
     - serious
     - The pass-through stages have no reset.
     - ``test=passthru``, ``test=reset_fab``
   * - B1
     - BIST on all 13 macros at once draws about 90 mW from the macros, two to
       four times decode, on a grid checked at 1.25 times decode.
     - serious
     - BIST runs in four groups, and the grid is also checked at BIST power.
     - ``ir_bist`` (``scripts/ir_bist.tcl``) on the final database
   * - B2
     - With SRAM clocks only 0.3 ns early, the 1,771 timed macro inputs need two
       delay cells each, 9.3% of cell area against a 10% limit.
     - serious
     - SRAM clocks 0.45 to 0.6 ns early, one delay cell a pin, two pattern nets
       per collar.
     - ``clock_tree`` (every SRAM clock pin's lead) and ``hold_area`` on the
       final database, sign-off ``slack`` at the fast corner
   * - B3
     - The unit estimates sum to 33,000 cells at 12 lanes before repair and
       clock cells, above the 31,000 placed.
     - minor
     - 11 or 12 lanes expected, trial synthesis decides, the planned size is
       corrected if 11 lanes is still above.
     - trial synthesis and ``flow:place`` (placed cell count)
   * - B4
     - The SRAMs' fast view (-55 C) and the standard cells' (-40 C) are not one
       corner.
     - minor
     - The fast hold corner is defined as that pair.
     - sign-off ``corners`` and ``slack`` at the fast corner (runs pass-6,
       pass-8 and pass-10)
   * - S1
     - A vector is applied literally to blocks of the other organization. A
       field vector of +16 on frame rows moves 8 frame lines instead of 16, and
       a one-line frame vector on field rows needs the opposite field.
     - serious
     - Conversion rules in the reconstruction chapter (Predictions), field to
       frame and frame to field.
     - ``test=mixed``, ``test=fields``, the model's full-resolution comparison
   * - S2
     - The second field of a P frame predicts its opposite-parity rows from the
       previous reference instead of the first field just written.
     - serious
     - Those forward predictions, dual prime included, read the destination
       buffer, and the fetch waits until the first field is written.
     - ``test=fields``
   * - S3
     - A fabric reset before or during the configuration refresh leaves
       ``ed_ready`` low for ever.
     - serious
     - A refresh-needed level in the core, cleared only by a complete refresh
       and answered by the fabric after its own reset too. A fabric reset alone
       sends nothing.
     - ``test=reset_all`` (fabric held past the core's release, and reset 2
       to 10 ``clk_fab`` cycles into the refresh), ``test=reset_fab`` (fabric
       alone in mid-picture)
   * - S4
     - ``scan_en`` was held by case analysis in every mode, so its change at the
       last shift edge was never timed.
     - serious
     - Capture mode leaves ``scan_en`` free with its input delay against
       ``test_clk``.
     - ``signoff --early`` in capture mode (constraints), sign-off ``slack``
       in capture mode (run pass-6: setup +2.810 ns at the slow corner; run
       pass-8: +2.824 ns; run pass-10: +2.830 ns)
   * - S5
     - New frame-buffer addresses written while earlier pictures are queued had
       no defined effect.
     - serious
     - The picture header names three of four buffers and samples their
       addresses, ``STATUS`` shows the buffers in use.
     - ``test=mixed`` (destination and reference bases rewritten while a
       picture is queued), ``test=ahb``
   * - S6
     - After a core reset alone the coefficient stream can resume in the middle
       of a block and be misread.
     - serious
     - The intake discards every beat until the next picture header.
     - ``test=reset_core``
