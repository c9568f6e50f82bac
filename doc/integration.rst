Integration
===========

Rodna-DCD is delivered as one hardened block. The chip connects its two video
streams to the entropy decoder and the memory controller, its AHB-Lite slave to
the register fabric, its pass-through bus between the memory system and the
display engine, and its test pins to the chip's TAP and scan controller. Ports,
budgets and reset behaviour are given in the interface chapter. This chapter
lists what the chip must provide for them to hold.

Clocks
------

``clk_core``, ``clk_fab`` and ``tck`` are asynchronous to each other, and the
block assumes no phase or frequency relation between them. ``clk_fab`` must be
the clock of the AHB segment and also the clock that launches ``de_in`` and
captures ``de_out`` in the display path, because the pass-through is timed only
against it and its latency is counted in ``clk_fab`` edges. ``test_clk`` drives
both trees while the TAP holds CHAIN and is otherwise unused. No port is on a
divided clock.

Resets
------

``rst_core_n`` may be asserted and released at any time, asynchronously to
every clock. ``rst_fab_n`` must be the AHB segment's HRESETn, shared with the
masters on that segment and released in step with ``clk_fab``. The block uses
it without a synchronizer, so a master may start a transfer in the first cycle
after release. ``trst_n`` resets the TAP and must be asserted at power-up. The
minimum length of each reset is given in the interface chapter, and the chip's
reset controller must not shorten it.

The memory controller's read and write channels to this block belong to the core
reset domain. While ``rst_core_n`` is low, the controller must drop every
outstanding request of this block, send no answer for it after the release, and
accept that a raised ``mw_valid`` is withdrawn. A read answer that arrives after
a core reset is taken as the answer to a new request and corrupts the window
cache.

.. list-table::
   :header-rows: 1

   * - event
     - resets required
   * - power-up
     - ``rst_core_n``, ``rst_fab_n`` and ``trst_n``, released in any order
   * - leaving the CHAIN instruction
     - ``rst_core_n`` and ``rst_fab_n``, because the trees switch source
       without glitch protection
   * - after a BIST run, before decoding resumes
     - ``rst_core_n``, after the BIST status has been read
   * - recovery of the video path alone
     - ``rst_core_n``. The configuration is restored from the fabric registers
       and the intake waits for the next picture header
   * - recovery of the register fabric alone
     - ``rst_fab_n``. The core keeps its own copy of the configuration, but
       software must write the registers again, or a later core reset restores
       the fabric's reset values

Ports
-----

Every input is timed as driven by ``sg13g2_buf_4`` and every output as loading
20 fF. A stronger driver or a lighter load is safe. A weaker driver, a heavier
load or a longer route than the interface budget allows needs the block's
timing model rerun with the chip's figures.

The entropy decoder, AHB-Lite, test, clock and reset pins are on the north edge,
and the memory streams on the south edge. ``de_in`` enters on the west edge and
``de_out`` leaves on the east edge at the same height, so the bus can run
straight through the block row.

``scan_en`` reaches the scan flops and the clock gates' test enable directly,
without ``test_mode`` in between. The chip must hold it low outside the scan
modes, or functional clock gating is overridden and the flops load their scan
inputs. ``tdo`` is low, not released, outside the Shift states. Where it is
shared with other TAPs the chip selects it with a multiplexer.

Power
-----

Each rail (``VDD`` and ``VSS``) is fed at six TopMetal2 pins, three on the north
edge and three on the south. The chip's grid must reach all twelve.
``VDDARRAY`` is joined to ``VDD`` inside the block and has no pin. The block's
static drop limit of 2% is counted from these pins inward, so the chip's drop up
to them adds to it and must be budgeted at chip level.

Hand-off views
--------------

Every view comes from the same routed database, and the timing views are
written in one session per corner, so that no view carries another corner's
figures.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed layout with the 13 kit SRAMs merged in
   * - LEF
     - outline, pins, the 12 supply pins and the routing obstructions from
       Metal1 to TopMetal2
   * - Liberty
     - timing model of the block at the slow and the fast corner, written from
       the func constraints without the clock ports' driving cell
   * - netlist
     - the final Verilog netlist, with scan chains, lockup latches, clock trees
       and hold buffers
   * - SPEF
     - extracted parasitics at the slow and the fast corner
   * - SDC
     - one file per mode (func, shift, capture, mbist), each with its clocks,
       case analysis, port budgets and crossing exceptions
   * - chain order
     - for each chain, ``scan_in[n]`` to ``scan_out[n]``, the flops and lockup
       latches in shift order with their clock domain, and the chain length.
       ``make scan-shift`` writes it from the final database
       (``scripts/chain_order.tcl``), one line an element: chain, position,
       shift stage (clocks from ``scan_in`` to its output), polarity, instance,
       cell and clock tree, with the lengths in the header
   * - TAP instruction table
     - IR length and codes, data register lengths and captured values as given
       in the interface chapter, and the test program's sequences below

The test program uses these sequences:

1. Scan. Load CHAIN, hold ``scan_en`` high to shift at up to 25 MHz on
   ``test_clk``, lower it for capture, and after the last pattern load BYPASS
   and reset both domains.
2. BIST. With the core out of reset, load BIST_START and enter Run-Test/Idle.
   Then load BIST_STATUS and read it until ``done`` is set (the run length is
   given in the interface chapter), check ``fail`` and ``macro_fail``, and
   reset the core.
   The same status is readable over AHB-Lite at ``BIST_STATUS``.
