Run place-1: first placement at 137 MHz
=======================================

The whole RTL (LANES 12, as of commit 8fb5c35) went through synthesis,
floorplan and placement with the flow of commit ffc4ff3. Timing is at the slow
corner (1.08 V, 125 C) with estimated placement parasitics, ideal clocks, scan
flops, clock gates, 5% OCV and the specification's uncertainty.

Synthesis gave 111,935 cells, of which 59,288 are mapper buffers that the flow
removes at the floorplan, leaving 52,634 cells with 9,602 flops. The plan had
assumed about 31,000 cells. Placement ended at 72,681 cells, including 11,073
tie cells (each flop without a reset holds its RESET_B with its own tie cell)
and 8,854 buffers. The core came out at 2534 x 1584 um, about 11% larger than
the plan's, at 55.8% placed utilization.

The worst path after detailed placement ran from the array's wave phase
counter through the schedule-table decode into the array's block state::

  u_pred_array.phase[0] -> u_pred_array.s_owner[0]   arrival 19.06 ns, slack -12.33 ns
  fanout buffers on the path: sg13g2_buf_1 chains, 0.5 to 1.1 ns slew each

Two causes are visible. The decode of the fixed schedule table is about 15
logic levels deep behind one counter with a fanout of several thousand pins,
and the resizer buffered it with chains of the smallest buffer. An extra
repair_timing pass (12 minutes) brought the run to -2.22 ns, with the
remaining misses in the lane accumulate select, the BIST collars' command
registers, the output writer's counters and the AHB read data output.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
   * - detailed placement
     - -12.33
     - -22,605
     - -0.48
   * - after repair_timing
     - -2.22
     - -829
     - +0.001

Hold is with ideal clocks and means little before the clock tree. Fixes that
followed: the array's schedule controls are registered one cycle ahead and
duplicated per lane group, the AHB read data is registered in the address
phase, the writer's counter decisions are registered, tie cells are shared and
the flow's buffering is fixed (see the next run).
