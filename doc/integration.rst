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

The block waits for its own writes before it reads a picture that it has just
written, so a read request taken after a word has been taken on ``mw`` must
return that word's data wherever the addresses meet. To hold the throughput
target, the controller must return the first word of a read at most 191
``clk_core`` cycles after taking the request (the specification's
throughput section).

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
the 2,604.00 x 1,636.74 um die of run pass-29, with the origin at the south
west corner. ``VDD`` lies outside ``VSS`` on both edges.

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - x (um)
     - y (um)
   * - ``VDD``
     - south
     - 434.09, 1,302.00, 2,169.91
     - 5.12
   * - ``VSS``
     - south
     - 434.09, 1,302.00, 2,169.91
     - 11.12
   * - ``VSS``
     - north
     - 434.09, 1,302.00, 2,169.91
     - 1,625.62
   * - ``VDD``
     - north
     - 434.09, 1,302.00, 2,169.91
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

Open items at release 1.3
-------------------------

Release 1.3 is commit 6f6f129. Its run, pass-29, is ``make signoff`` at
628ce9f, which printed SIGNOFF PASS, and again under ``--release``. The
hand-off views come from pass-29's database, built within that ``make
signoff``, where all their checks pass. Release 1.3 has the same function
and ports as release 1.2 (81353bc); its TAP's status synchronizer sits
behind a wrapper, and its layout is new. Earlier releases (1.1 at 2259f07,
1.0 at 652bdaa) stay buildable, but their TAP can capture a BIST_STATUS word
that mixes bits from before and after a change of the status, which release
1.2 mends; a test program written for them reads releases 1.2 and 1.3 the
same way. The items below are open; the chip must allow for them until a
later run clears them.

.. list-table::
   :header-rows: 1

   * - item
     - state
     - meaning for the chip
   * - physical checks
     - the kit's extra DRC rules have no verdict on pass-29's database (not run: they take about three hours here); release 1.1's database passed them (3 of 3). The main deck has 0 markers. Density rules not run (no metal fill yet)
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
       the func constraints without the input ports' driving cells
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

Timing model and hand-off checks
--------------------------------

``make handoff`` writes the hand-off views into ``build/handoff/`` from the
flow's final database (``6_final.odb``, ``6_final.gds``), or from another
results folder with ``make handoff FINAL=/path/to/results``, and then checks
each view on a fresh read. Nothing in ``build/handoff/`` is committed.

.. list-table::
   :header-rows: 1

   * - file
     - made by
   * - ``rodna_dcd.gds``
     - the flow's ``6_final.gds``, copied
   * - ``rodna_dcd.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: the outline, the 644
       signal pins, ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) with
       their six TopMetal2 pins each, and an obstruction over the whole block
       on every layer from Metal1 to TopMetal2. The supply pins lie under the
       TopMetal2 obstruction; the chip's grid connects to them as pins.
   * - ``rodna_dcd.v``
     - ``write_verilog`` without the cells of a physical class (fill, decap,
       tap, end cap and the 5,089 antenna diodes) and without supplies
   * - ``rodna_dcd.phys.v``
     - ``write_verilog -include_pwr_gnd`` with every cell of the layout
   * - ``spef/rodna_dcd.<corner>.spef``
     - one OpenRCX extraction as sign-off makes it (the kit's
       ``IHP_rcx_patterns.rules``, process corner 0, cut resistances of 22
       ohms for Cont, 20 for Via1 to Via4, 4 for TopVia1 and 2.2 for TopVia2
       set first), written with ``*C_UNIT 1.12 PF`` for
       ``slow_1p08V_125C`` and ``*C_UNIT 0.88 PF`` for ``fast_1p32V_m40C``.
       On pass-10 both files are sign-off's, byte for byte, but for the date.
   * - ``sdc/rodna_dcd.<mode>.sdc``
     - for func, shift, capture and mbist: the mode's committed SDC read as
       sign-off reads it (its ``[[mode]]`` files from the project's root, the
       mode's variables and sign-off's ``SIGNOFF_MODE``, ``SIGNOFF_CORNER``
       and ``SIGNOFF_ROLE``, the last two those of the slow corner, the built
       tree, a clock latency on a pin left out), clocks propagated, written by
       ``write_sdc``. Units are ns, pF and
       kohm. Both corners are loaded with their SPEF, so each port budget
       refers to the register nearest the mean clock arrival at both corners;
       sign-off, one corner at a time, may pick another register of the same
       tree. Apart from that register and its capacitance unit (fF) sign-off's
       ``effective.sdc`` of pass-10 is the same, line for line, in every mode
       and at both corners.
   * - ``lib/rodna_dcd_func_<corner>.lib``
     - the timing model (below), read with ``read_liberty -max``
   * - ``lib/rodna_dcd_func_<corner>.early.lib``
     - its early companion, read with ``read_liberty -min``

The timing model
~~~~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` in an openroad
session of its own that loads one corner alone: the corner's libraries as
``flow/config.mk`` gives them (``sg13g2_stdcell_slow_1p08V_125C`` and the
SRAMs' ``*_slow_1p08V_125C``, or ``sg13g2_stdcell_fast_1p32V_m40C`` and the
SRAMs' ``*_fast_1p32V_m55C``), the final database, that corner's SPEF and the
mode's SDC without the input ports' driving cells
(``model/rodna_dcd.<mode>.model.sdc``), with propagated clocks and sign-off's
analysis settings. ``write_timing_model`` counts a driving cell into the arcs
of its port, a clock port's into every arc, where the chip's STA then adds
the chip's own driver into the pin's capacitance a second time, so the
model's inputs are ideal. No timing is updated ahead of the model: the timer would
keep each net's reduced load with the SDC's 20 fF port load in it, and the
model would add the load again.

For an input, the model's setup is the largest ``D - L + m`` and its hold the
largest ``L - D + m`` over the paths from the port to the registers of one
clock, with ``D`` the data's arrival at the register from the ideal port
(the chip's driver is the chip's STA's, into the pin's capacitance), ``L`` the clock's latency from its port and
``m`` the register's setup or hold time; for an output, the clock-to-output is
the arrival after the clock edge at the port's 20 fF. Clock uncertainty and the
port budgets are the chip's and are not in the model.

``write_timing_model`` leaves the SDC's ``set_timing_derate`` out of its own
search, whatever the derate (tried with global, library-cell and instance
derates of up to 1.5), so its model is nominal. ``scripts/handoff_patch.tcl``
carries the SDC's 5% derates into it from the block's own STA at the ports
(``scripts/handoff_ports.tcl``, the same session setup, measured with the
derates and again without them): each setup and hold table gains the worst
derated value less the worst value without derates, each clock-to-output table
the latest derated arrival less the latest arrival without derates, and the clock insertion delays are multiplied by the late (max) and
early (min) factors. A derate changes no slew, so the transition tables stay.
Without this, the slow model is up to 0.27 ns optimistic in setup, hold and
clock-to-output (``make handoff-bad``, below). The model holds the block's
derates, so the chip must not derate the instance's arcs again: an instance
derate of 1.0 on the block (``set_timing_derate -early -cell_delay 1.0`` and
``-late``, on the instance) keeps a global derate off them.

A Liberty arc has one clock-to-output. The model's is the latest; the
earliest is up to 0.51 ns (slow) and 0.21 ns (fast) earlier, on the
``mr_req_*`` outputs, and a chip's hold check on those outputs would pass with
that much too much room. The early companion holds the earliest clock-to-output
(its tables moved by the earliest derated arrival less the latest arrival
without derates) and is otherwise the same model, under a library name of its
own, so that a timer reads both: the model with ``-max`` and the companion
with ``-min``. The model also turns the supply pins, which
``write_timing_model`` lists as inputs, into ``pg_pin`` groups with a
``voltage_map``.

Models are written for func and mbist at both corners. On pass-10 the mbist
models are the func models but for their library name, so only func is
delivered; ``make handoff`` compares them again on each run (to 1 ps, in
``model/modes.txt``) and delivers mbist where its port timing differs. Shift
and capture get their SDC and no model.

Eighteen pins have no arc in func: ``scan_en`` and ``test_clk`` are held by
case analysis, ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[2:1]``
connect to nothing in the netlist, and ``mr_req_len[3:1]`` and ``mw_strb``
are driven by tie cells.

The checks
~~~~~~~~~~

``make handoff`` runs three checks after the views; each prints PASS or FAIL
as its last line, exits non-zero on FAIL, and fails on a missing file, a line
it can't read or an error. Each also runs alone on the views in
``build/handoff/`` (``make handoff-load``, ``handoff-agree``,
``handoff-netlist``); ``handoff-agree`` then needs the same ``FINAL`` as the
views, since it times the block's own database.

``handoff-load``
   For each delivered model and corner: reads the kit's technology and cell
   LEF, ``rodna_dcd.lef``, the corner's cell Liberty, the model (``-max``) and
   its companion (``-min``) in openroad, writes a top ``rodna_top`` with one
   ``rodna_dcd`` and a port for each signal pin, and links it. The abstract
   must be a BLOCK with an obstruction on every routing layer and six
   TopMetal2 pins on each of ``VDD`` (power) and ``VSS`` (ground) inside the
   outline; its signal pins, the model's pins and the ports of
   ``rodna_dcd.v`` must be the same 644 names with the same directions, and
   every pin of the instance must link to a port of the model. Each port's arcs
   go to ``check/arcs.<mode>.<corner>.txt``.

``handoff-agree``
   For each delivered model and corner: measures the block's port timing
   afresh (``handoff_ports.tcl`` on the final database with the hand-off SPEF
   and model SDC, its port budgets left out since each port is launched at its
   clock's edge, only that clock's registers capturing), then reads the model
   and its companion in the one-instance top with the block's clocks
   (propagated) and output loads, no derate and no driver, and measures it the
   same way. Every setup and hold, and every latest and earliest
   clock-to-output, must have its match on the other side and agree within

   * 5 ps for an input's setup and hold, and
   * 5 ps plus the port's load times the resistance of its net for an
     output's clock-to-output.

   The figure is derived as follows. For an input, the model's table gives
   the worst value without derates where the block's STA measured it, and the
   patch adds the worst derated value less that same figure, so the two agree
   up to the tables' linear interpolation between their slew points and their
   rounding to 0.01 ps. The patch used to add the derated worst path's own
   value without derates in place of the worst value without derates, which
   differs where derating reorders a port's paths. On pass-13 the hold
   figures agree to 0.0 ps with the worst values and to 1.3 ps without them.
   An input under a maximum delay that ignores clock latency (``trst_n``,
   50 ns to its TAP registers' recovery checks) is measured at every endpoint:
   its slack leaves the capture clock's latency out, so the endpoint with the
   worst slack need not have the largest ``D - L + m``. Measured at the
   worst-slack endpoint alone (``u_tap.state[5]``, 1.3557 ns without
   derates), the block's figure sat 5.0 ps under the model's 1.3607 ns, which
   is ``u_tap.state[4]``'s (4.7 to 6.2 ps over pass-13 to pass-17). For an
   output, ``write_timing_model`` builds the table from the port driver's
   delay into a lumped load, so it sees the chip's load at the driver, where
   the block's STA sees it behind the port net's resistance: the model reads
   early by up to that resistance times the load (the Elmore delay of the load
   through the net). The check takes the sum of the net's resistors from the
   SPEF, which is at least the resistance from the driver to the pin; on
   pass-10 the largest is 1,271 ohms on ``de_out[119]``, 25.4 ps at 20 fF.
   The 5 ps covers the interpolation and rounding on both kinds of figure.

   On pass-10 the largest differences are 2.5 ps (setup) and 1.7 ps (hold) at
   the slow corner and 1.1 ps and 2.7 ps at the fast corner, and -13.9 ps
   (slow) and -16.1 ps (fast) in clock-to-output, on ``de_out[119]``, where
   30.4 ps is allowed. No figure of either side lacks its match: 632 setup,
   628 hold and 614 clock-to-output figures a corner.

``handoff-netlist``
   The netlists are the ones that sign-off's lvs compared, and the GDS is the
   flow's. Sign-off's lvs compares the GDS with the connections of the
   database that its layout step exports from the same ``6_final.odb``
   (``layout/final.odb``), and writes that database's netlists beside it:
   ``layout/final.v`` (no supplies, no cell without a signal pin) and
   ``layout/final.pg.v`` (with supplies). ``rodna_dcd.v`` must be
   ``layout/final.v`` less its antenna diodes, and ``rodna_dcd.phys.v`` less
   its fill cells must be ``layout/final.pg.v``, statement for statement; every
   statement must be a module, port, wire, assign or an instance of a kit
   cell or macro. ``HANDOFF_SIGNOFF`` names sign-off's output
   (``build/signoff/rodna_dcd``). ``make handoff`` does not repeat lvs: on
   pass-10, ``rodna_dcd.v`` holds the 72,706 instances of the database that
   lvs matched to the GDS, and ``rodna_dcd.phys.v`` those and the 377,655
   fill cells.

``make handoff-bad``, after ``make handoff``, feeds each check broken views
in folders of their own under ``build/handoff-bad/`` and passes only if every
check fails on them: an abstract without its ``VDD`` pins, a model without the
``ed_valid`` pin, ``write_timing_model``'s own model without the derates (off
by up to 0.27 ns), the fast model under the slow model's name (off by up to
3.2 ns), a missing early companion, a netlist with one cell input moved to
another net, a netlist with a statement that is no port, wire or cell, and a
missing ``rodna_dcd.phys.v``.

The views and checks run as make jobs, three at a time, each openroad session
on one thread. On pass-10's database ``make handoff`` took 9 min 4 s (and
9 min 20 s in an earlier run): 5 min 27 s for the views, in which the SDC of
each mode takes about 2 min, since ``at_mean_arrival`` walks every register's
clock path at both corners, and the block's port timing 2.5 min a corner; and
3 min 36 s for the checks, most of it measuring the block's port timing again.
It runs after ``make signoff``'s other steps, whose ``layout/final.v`` the
netlist check needs.
