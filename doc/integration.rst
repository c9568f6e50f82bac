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

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters through
     - drives
   * - ``clk_core``
     - 7.299 ns (137 MHz)
     - ``u_core_clock_mux``, which passes ``test_clk`` instead under CHAIN
     - the core tree, with every core register, the BIST collars and the
       clock pins of the 13 macros
   * - ``clk_fab``
     - 10.0 ns (100 MHz)
     - ``u_fab_clock_mux``, which passes ``test_clk`` instead under CHAIN
     - the fabric tree, with the AHB-Lite slave and both pass-through stages
   * - ``tck``
     - 50 ns (20 MHz)
     - its own tree, which is never switched
     - the TAP
   * - ``test_clk``
     - 40 ns (25 MHz)
     - both clock multiplexers
     - both trees under CHAIN

The chip must hold ``test_clk`` low outside the scan modes, and ``clk_core``
and ``clk_fab`` low while it shifts and captures, as the mode constraints
assume. Timing allows a setup uncertainty of 3% of each period and 50 ps for
hold, which must cover the jitter of the chip's clock sources.

Resets
------

``rst_core_n`` may be asserted and released at any time, asynchronously to
every clock. ``rst_fab_n`` must be the AHB segment's HRESETn, shared with the
masters on that segment and released in step with ``clk_fab``. The block uses
it without a synchronizer, so a master may start a transfer in the first cycle
after release. ``trst_n`` resets the TAP and must be asserted at power-up. The
chip's reset controller must not shorten any reset below the length in the
table.

.. list-table::
   :header-rows: 1

   * - reset
     - taken
     - minimum length
   * - ``rst_core_n``
     - asynchronously, through two ``clk_core`` stages (directly under CHAIN)
     - 16 ``clk_core`` cycles
   * - ``rst_fab_n``
     - directly, released in step with ``clk_fab``
     - 8 ``clk_fab`` cycles
   * - ``trst_n``
     - asynchronously by the TAP controller, with ``tms`` high while it rises
     - 2 ``tck`` cycles

Under CHAIN the core reset bypasses its synchronizer, so that the tester
controls it directly. The tester holds ``rst_core_n`` and ``rst_fab_n`` high
while it shifts and captures.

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

Each interface may use its share of the clock period outside the block. An
input is timed as arriving up to its budget after the clock edge, and an output
as needing its budget outside the block before the next edge. Both are counted
from the mean latency of the block's own tree at its registers. The minimum
delay on both sides is zero, so an input must hold its value until the clock
edge reaches the block's registers.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget in and out
   * - entropy decoder
     - ``ed_valid``, ``ed_kind``, ``ed_data``, ``ed_last``, ``ed_ready``
     - ``clk_core``
     - 40% (2.920 ns)
   * - memory read
     - ``mr_req_*``, ``mr_rsp_*``
     - ``clk_core``
     - 50% (3.650 ns)
   * - memory write
     - ``mw_*``
     - ``clk_core``
     - 50% (3.650 ns)
   * - AHB-Lite
     - ``ahb_*``, ``rst_fab_n``
     - ``clk_fab``
     - 50% (5.0 ns)
   * - display pass-through
     - ``de_in``, ``de_out``
     - ``clk_fab``
     - 45% (4.5 ns)
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 40% (20 ns)
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``test_clk`` in the scan modes, ``clk_core`` otherwise
     - 40% (16 ns, or 2.920 ns on ``clk_core``)
   * - core reset
     - ``rst_core_n``
     - none
     - at most one ``clk_core`` period (7.299 ns) to the synchronizer's first
       stage
   * - TAP reset
     - ``trst_n``
     - none
     - at most one ``tck`` period (50 ns)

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

Every supply pin is 10 um wide and 4 um high. The table gives their centres on
the 2,603.04 x 1,636.74 um die of run pass-10, with the origin at the south
west corner. ``VDD`` lies outside ``VSS`` on both edges.

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - x (um)
     - y (um)
   * - ``VDD``
     - south
     - 433.93, 1,301.52, 2,169.11
     - 5.12
   * - ``VSS``
     - south
     - 433.93, 1,301.52, 2,169.11
     - 11.12
   * - ``VSS``
     - north
     - 433.93, 1,301.52, 2,169.11
     - 1,625.62
   * - ``VDD``
     - north
     - 433.93, 1,301.52, 2,169.11
     - 1,631.62

Test program data
-----------------

The test program takes two files from the final database, the chain order and
the TAP instruction table. ``make scan-shift`` writes the chain order to
``build/scan/chain_order.txt`` once the scan shift simulation has passed on
the same database, and fails when a chain length in the file differs from the
length that the simulation measures by shifting a single one through the
chain. ``make tap-table`` writes ``build/testprog/tap_table.txt`` from the
tables of the interface chapter after checking them against the RTL.

Chain order
~~~~~~~~~~~

Lines that begin with ``#`` are comments. A header line for each chain comes
first, with its ports, its number of flops and the positions of its lockup
latches (``-`` for none, commas between several):

::

    chain 7 scan_in[7] scan_out[7] length 1283 lockup 648

Then every element of the chains follows in shift order, one line an element,
from the one next to ``scan_in`` to the ``scan_out`` port. Its seven fields are
separated by spaces.

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - chain
     - 0 to 7
   * - position
     - number of elements before this one on the chain
   * - stage
     - shift clocks from ``scan_in`` to the element's output. A lockup latch
       has the stage of the flop before it, and a buffer, delay cell or
       inverter that of the element that drives it
   * - polarity
     - 1 where the element holds the inverse of the bit shifted in
   * - instance
     - instance name in the final netlist
   * - cell
     - ``sg13g2_sdfrbpq_1`` or ``_2`` for a flop, ``sg13g2_dllrq_1`` for a
       lockup latch, a buffer, delay cell or inverter on a scan connection, or
       ``port`` for ``scan_out``
   * - clock
     - ``core`` or ``fabric``, the tree of a flop or latch, and ``-`` for
       the other elements

On the final database of run pass-10 the chains hold 10,313 flops. Another 57
scan flops (the TAP and the synchronizers' first stages) are off the chains
with their scan inputs tied low.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latch
   * - 0 to 6
     - 1,290 each
     - none
   * - 7
     - 1,283
     - ``scan_lockup_7`` at position 648, after stage 646, from the core tree
       to the fabric tree

The chains shift on the rising edge of ``test_clk``. The scan shift simulation
drives ``scan_in`` and compares ``scan_out`` 30 ns after each rising edge,
while the lockup latch is open.

TAP instruction table
~~~~~~~~~~~~~~~~~~~~~

The text file holds the four tables of the interface chapter's TAP section and
the BIST run length, one line a row, with fields separated by spaces.

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - ``register``
     - name, length, captured value
   * - ``instruction``
     - name, IR code, data register
   * - ``bit``
     - BIST_STATUS bit, field, macro, BIST group (``-`` where there is none)
   * - ``bist_cycles``
     - run length in ``clk_core`` cycles
   * - ``step``
     - name, TCK count, then TMS, TDI and TDO in TCK order. A single bit holds
       for every TCK of the step, and an ``x`` in TDO is not compared

``make final-bist`` replays the steps of this file on the final netlist, so
the sequence that the test program uses is the one that has been simulated.

Not signed off
--------------

The block is not signed off. The misses below stand in the sign-off pending
list with the figures of run pass-10, and the chip must allow for them until a
later run clears them.

.. list-table::
   :header-rows: 1

   * - check
     - miss on pass-10
     - meaning for the chip
   * - setup at the slow corner
     - -0.773 ns on 85 endpoints in func (-20.11 ns in all) and on 61 in
       mbist, worst from ``u_window_cache.half_delay[1]`` to
       ``u_pred_array.broadcast[35]``
     - 137 MHz on ``clk_core`` is met at the typical (+1.566 ns) and fast
       (+2.262 ns) corners only
   * - clock slew
     - 344 ps against 150 ps at the typical corner on 6 of 10,371 clock pins
       (``u_passthru.data_out[12]``)
     - none at the ports, since hold and setup of those pass-through registers
       are met
   * - electrical
     - slew over the Liberty limit on 133 pins at the slow corner (worst
       3.855 ns against 2.507 ns) and on 7 SRAM data pins at the typical
       corner (0.509 ns against 0.476 ns), and capacitance over the limit on
       73 pins (439.8 fF against 300 fF)
     - none at the ports. Delays on those pins come from beyond the Liberty
       tables
   * - scan input buffers
     - ``scan_in[0]``, ``[4]``, ``[5]`` and ``[6]`` reach logic without a port
       buffer
     - the tester's driver sees the internal net and pins of those inputs
   * - SRAM clock leads
     - 6 of 26 ``A_BIST_CLK`` pins are reached 0.381 to 0.446 ns ahead of the
       registers, against 0.45 to 0.6 ns
     - none at the ports, since hold at those macros is met
   * - physical checks not run
     - the kit's extra DRC rules, and its density rules (no metal fill yet)
     - the chip's fill and density checks must cover the block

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
     - for each chain its ports, length and lockup latches, and every element
       in shift order, written by ``make scan-shift`` (see test program data)
   * - TAP instruction table
     - IR length and codes, register lengths, the BIST_STATUS bits and the
       BIST sequence of the interface chapter, written by ``make tap-table``
       (see test program data)

The test program uses these sequences:

1. Scan. Load CHAIN, hold ``scan_en`` high to shift at up to 25 MHz on
   ``test_clk``, lower it for capture, and after the last pattern load BYPASS
   and reset both domains.
2. BIST. With the core out of reset, load BIST_START and enter Run-Test/Idle.
   Then load BIST_STATUS and read it until ``done`` is set (the run length is
   given in the interface chapter), check ``fail`` and ``macro_fail``, and
   reset the core.
   The same status is readable over AHB-Lite at ``BIST_STATUS``.
