Run pass-2: wider channels, global routing still over the macros
================================================================

RTL of commit fd42a18 (BIST fail bits qualified by done in the TAP) with the
flow of commit dfcb51f, built in
``build/pass2``. The run was stopped in global routing after 15 rounds.

.. list-table::
   :header-rows: 1

   * - figure
     - pass-1
     - pass-2
   * - placement setup WNS, ideal clocks
     - +0.045 ns
     - +0.024 ns
   * - after the tree: setup WNS, hold (flow)
     - -0.036 ns, +0.032 ns
     - -0.004 ns, +0.019 ns
   * - hold cells (share of cell area)
     - 1,517 (1.0% added)
     - 1,528 (1.88%, ``hold_area.tcl``)
   * - SRAM clock leads, ``clock_tree.tcl``
     - 0.501 to 0.835 ns, 2 of 26 outside
     - 0.479 to 0.541 ns, all inside
   * - clock drivers over 8 sinks
     - none
     - 2 (16 sinks, gated array clocks)
   * - overflowing gcell edges after 15 rounds
     - about 11,000
     - 9,703 (9,130 over macros)

The wider channels and the lighter Metal5 grid took the horizontal overflow
from about 2,700 edges to 1,045, but the vertical overflow over the macros
stayed. The nets that cross the macros join pins in different channels: the
window banks' write data goes to the forward and the backward bank of each
component (``A_DIN`` of ``wc_y0_f`` at y = 134 um and of ``wc_y0_b`` at
y = 848 um, at the same x), and the read address and BIST nets fan out to all
three channels. Their only legal route ran round the strip's inner end, up to
1,250 um longer, so the router crossed the macros instead.

.. image:: pass_2_congestion.png

Change for pass-3: each strip stands 120 um inside the core's edge, with a
routing corridor, kept free of cells, between it and the edge.
