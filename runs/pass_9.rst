Run pass-9: trial of the tree and ECO fixes, to routing
=====================================================

A trial, not a sign-off run: ``make signoff`` on a fresh clone of commit
3ad08b8 at 6 threads, beside pass-8's sign-off. Its placement is pass-8's
(same synthesis and floorplan). Against pass-8 it has:

- the tree built without the tree builder's obstruction awareness, and the
  16-sink drivers split (481ad67)
- the ECO's first round in a session of its own after detailed routing, and
  the second as the fill step's hook (3ad08b8)
- before the ECO ran, the clone was brought to commit f0ab52e (supplies for
  kept cells, antenna repair until none is left), which changes only
  ``flow/eco.tcl`` among the flow's inputs

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time
   * - clock tree
     - setup WNS +0.019 ns, hold +0.017 ns (placement parasitics), 1,101 hold
       buffers (pass-8: 1,577); two drivers over 8 sinks split behind four
       buffers; SRAM leads 0.519 to 0.555 ns with 24 trim buffers (pass-8:
       47); test clock gap 0.793 ns, 0.225 ns after one delay cell
     - 7 min
   * - global routing
     - 0 overflow; setup WNS -0.192 ns at ``u_pred_array.broadcast[36]``;
       hold repair stopped at -0.398 ns (``u_window_cache.head[10]``, scan
       input) in the flow's two-corner session
     - 12 min
   * - detailed routing
     - 0 violations
     - 50 min
   * - ECO, first round
     - extracted (flow RCX, no OCV): setup -2.283 ns and hold -0.159 ns
       before; -1.758 and +0.050 after repair, which could not buffer five
       nets (RSZ-0075); -1.733 and +0.040 after routing 192 cells and 408 nets
     - 22 min
   * - ECO, second round
     - stopped: ``check_placement`` found four overlaps after legalizing
     -

The worst path before the ECO is ``u_window_cache.half_delay[1]`` to
``u_pred_array.broadcast[36]``: an ``o21ai_1`` and a ``nand3_1`` drive 234
and 208 fF of routed wire at 3.46 and 3.18 ns of slew, and the capture clock
arrives 0.85 ns before the launch clock. The overlaps came from the first
round, which left every cell locked (``isFixed`` is true of a locked cell),
so the second round's resized cells could not move.

Second round again
------------------

With commits 360b1f3 (a strong buffer beside each weak driver of a failing
path, then repair again) and 2d4087b (locked cells freed by list), the fill
step alone was run again on the first round's database, outside ``make``:

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS
     - setup TNS
     - hold WNS
   * - before
     - -1.733
     - -5.948
     - +0.040
   * - after repair and three sets of four isolated drivers, before routing
     - -1.396
     - -1.902
     - +0.050
   * - after routing 33 new or resized cells and 64 nets
     - -0.057
     - -0.084
     - +0.050

Those are the flow's figures, without sign-off's 5% OCV. Sign-off was not run
on pass-9. A first ORFS call for this rerun, made outside the stage stamps,
began to rebuild pass-9's floorplan and placement from the new floorplan
scripts and was stopped; only the routed databases above are used from that
build folder. Pass-10 carries every one of these fixes
together with the DRC fixes.
