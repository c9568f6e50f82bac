Run place-2: timing-driven placement with repair, 11 lanes
==========================================================

RTL of commit 7c0fd87 (LANES 11, array controls registered a cycle ahead,
registered AHB read data, one reset register per unit) with the flow of commit
eb56b68, from a clean build with ``make place``. Timing is at the slow corner
with estimated placement parasitics and ideal clocks; hold is at the fast
corner.

The first placement (place-1) had left the wide fanout trees as chains of
``sg13g2_buf_1`` with 1 ns slews. Those trees meet the library's fanout,
capacitance and slew limits, which is all that ``repair_design`` fixes, and
the flow ran no timing repair before the clock tree. Global placement is now
timing-driven (the chains are stitched in the hook after it), and placement
ends with ``repair_design``, a setup pass, removal of the ``rebuffer`` chains
that the first pass strings on side paths, a second setup pass and a hold pass.
Flops without a reset share tie cells, at most 8 pins each. On place-1's RTL
these flow changes alone took WNS from -12.33 ns to -0.26 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1 (after repair)
     - place-2
   * - placed cells
     - 73,430
     - 68,089
   * - tie cells
     - 11,073
     - 2,068
   * - buffers (hold cells)
     - 8,854
     - 9,945 (385)
   * - standard-cell area
     - 1.162 mm2
     - 1.178 mm2
   * - die
     - 2565 x 1614 um
     - 2604 x 1637 um
   * - utilization
     - 55.8%
     - 54.6%
   * - WNS / TNS, ``clk_core``
     - -2.22 / -829 ns
     - -0.088 / -0.240 ns
   * - WNS, ``clk_fab``
     - -0.19 ns
     - +0.009 ns
   * - worst hold (fast corner, ideal clocks)
     - +0.001 ns
     - +0.048 ns
   * - synthesis to placement
     - 6.4 min + 12 min repair
     - 10.4 min on 8 threads

The worst paths are all in the lanes' multiply stage, 37 to 46 cells deep
including the Booth partial products and the 28-bit sum::

   slack depth  start                                              end
  -0.088 37(2)  u_pred_array.g_lane[5].u_lane.two[0]$_DFF_P_/Q     u_pred_array.g_lane[5].u_lane.product[25]$_DFF_P_/D
  -0.082 40(1)  u_pred_array.g_lane[5].u_lane.two[0]$_DFF_P_/Q     u_pred_array.g_lane[5].u_lane.product[27]$_DFF_P_/D
  -0.004 45(6)  u_pred_array.g_lane[8].u_lane.one[0]$_DFF_P_/Q     u_pred_array.g_lane[8].u_lane.product[24]$_DFF_P_/D
   0.009 18(7)  ahb_hsel                                           u_ahb_regs.hrdata[8]$_SDFF_PN0_/D

The 88 ps miss is 1.2% of the period, within the 5% (-0.37 ns) aimed at for
the trial placement. The layout picture (``place_2.png``) shows the macros in
facing pairs along the west and east edges with ``hv`` at the top of the east
strip, the bus channels level with ``de_in`` and ``de_out``, cells in the
centre and the north band, and an empty area in the south middle above the
memory pins. The channel mouths carry 7 to 16% cells under their soft
blockages.

Not checked in this run: routing and congestion (no global route yet), clock
trees (hold and port timing with ideal clocks), and the tie sharing by
sign-off's structure and electrical checks, which an early run does not make.
``scripts/check_floorplan.tcl`` passed and ``signoff run --early`` gave
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.
