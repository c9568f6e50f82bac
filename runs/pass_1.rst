Run pass-1: first pass through the clock tree to global routing
================================================================

RTL of commit 0990c5b (carry-save lane multiply, a clock gate of its own for
each macro's BIST clock) with the flow of commit 7d73b9f, built from synthesis
in ``build/pass1`` with ``make final``. The run stopped in global routing,
which did not converge, so pass-1 has no routed database, GDS or sign-off
run.

Placement
---------

The carry-save tree removed the lane multiply paths from the placement
report. Placement ended without hold repair, which waits for the tree.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ideal clocks)
     - place-2
     - pass-1 placement
   * - setup WNS
     - -0.088 ns
     - +0.045 ns
   * - setup TNS
     - -0.240 ns
     - 0
   * - worst endpoint
     - lane ``product`` registers
     - none failing

Clock tree
----------

The SRAM clock pins were taken off the tree and hung on an early branch from
the core clock multiplexer (root buffer, repeaters every 400 um, a buffer per
strip and per macro), trimmed with 83 buffers. After the tree the SDC was read
again and timing repaired at both corners: setup WNS -0.036 ns (TNS -0.082 ns,
worst ``u_ahb_regs.snap_mb_count``), hold +0.032 ns, 1,517 hold cells (+1.0%
area). ``scripts/clock_tree.tcl`` on ``4_cts.odb`` (slow corner, functional
mode, placement parasitics)::

    core tree: 9743 registers, 26 SRAM clock pins, 1 lockup latches, 0 other sinks
      3311 buffers and inverters, 111 clock gates, at most 8 sinks a driver
      insertion delay min 1.987 mean 2.185 max 2.399 ns, skew 0.412 ns
    fabric tree: 641 registers ... insertion delay min 1.238 mean 1.353 max 1.356 ns, skew 0.118 ns
    FAIL cq_3 A_BIST_CLK lead 0.835 ns, outside 0.45 to 0.6 ns
    FAIL hv A_BIST_CLK lead 0.741 ns, outside 0.45 to 0.6 ns
    SRAM clock lead at slow: min 0.501 max 0.835 ns

The flow had measured every lead at 0.48 to 0.55 ns. Its session holds both
corners and the flow constraints, in which the select of each clock
multiplexer is free, and there the clock arrivals differ from a one-corner
session in functional mode by up to 1.1 ns at the registers and 0.3 ns between
pins. The trim is now measured by the clock-tree check itself, in a session
of its own.

Global routing
--------------

Global routing ran its 30 extra rounds and a second series without reaching
zero overflow, and was stopped. The report after 25 rounds lists 13,203 gcell
edges over capacity: 12,084 over the macros, where no track exists (Metal1 to
Metal4 are blocked by the macros, Metal5 by the macro grid's straps at an
8 um pitch), and 1,119 in the channels near their mouths.

.. image:: pass_1_congestion.png

The nets over the macros are mostly buffer nets of the window cache's address
and data trees (249 nets), the window cache's own nets (115), the read
address (``cache_rd_addr``) and BIST broadcast nets, and 24 clock nets. A
70 um channel carries every signal of its two macros to the mouth, about 280
nets, on roughly 220 horizontal tracks after the layer adjustments, and the
router spilled the rest over the macros.

Changes for pass-2 (commit 615589e): channels of 90 um, the macro
grid's Metal5 straps at a 40 um pitch so that most of Metal5 over each macro
carries signals, Metal3's global-route reduction from 0.5 to 0.35, and the
lead trim measured as the check measures it.

The picture was drawn by ``scripts/congestion_picture.tcl`` from the report
after 25 rounds and ``4_cts.odb`` and converted to PNG with ImageMagick; red
bins hold an edge over a macro, orange bins only edges elsewhere.

Not checked
-----------

No detailed routing, GDS, sign-off run, scan shift or IR run on pass-1.
