Rodna-DCD specification
=======================

Rodna-DCD reconstructs 1080i30 4:2:0 MPEG-2 pictures at half resolution in
each direction, so that the set-top decoder can show HD streams on its SD
outputs. It keeps the 4x4 low-frequency corner of every dequantized block,
forms each motion-compensated prediction directly as 4x4 DCT coefficients from
decimated reference samples, adds the residual and inverse-transforms 4x4. The
arithmetic is defined in the reconstruction chapter, and the ports, streams,
registers, TAP and BIST behaviour in the interface chapter.

The block is one flat level, ``rodna_dcd``, in IHP SG13G2 at 137 MHz, with 13
kit SRAMs and about 45,000 standard cells before placement. Figures in this chapter
that rest on unit estimates or on typical Liberty energies are estimates until
trial synthesis and the first placed run.

Clocks, resets and modes
------------------------

``clk_core`` and ``clk_fab`` each enter through a ``rodna_clock_mux``
(``sg13g2_mux2_2``), which selects ``test_clk`` while ``test_mode`` is high.
``test_mode`` comes from the TAP's CHAIN instruction through one buffer
instance, ``u_tap/u_test_mode_buf``, and every mode's constraints set case
analysis on its output pin. The BIST controller's active signal leaves through
``u_mbist/u_active_buf`` in the same way. The trees switch source without
glitch protection, which is why the test program resets both domains after
leaving CHAIN.

=========  ===========================  ==========================================
mode       clocks                       case analysis
=========  ===========================  ==========================================
func       ``clk_core``, ``clk_fab``,   ``test_mode`` 0, ``scan_en`` 0
           ``tck``
shift      ``test_clk``, ``tck``        ``test_mode`` 1, ``scan_en`` 1
capture    ``test_clk``, ``tck``        ``test_mode`` 1
mbist      ``clk_core``, ``clk_fab``,   ``test_mode`` 0, ``scan_en`` 0, BIST
           ``tck``                      active 1
=========  ===========================  ==========================================

In capture mode ``scan_en`` is left free, with an input delay of 0 to 40% of
the ``test_clk`` period. Its fall after the last shift edge is then timed for
setup, hold and clock gating at both corners.

Every mode is timed for setup and hold at the slow corner (1.08 V, 125 C) and
at the fast corner. Uncertainty is 3% of each period for setup and 50 ps for
hold, with 5% OCV derates. The kit has no common fast corner for both libraries, so the
fast corner pairs the standard cells' ``fast_1p32V_m40C`` with the SRAMs'
``fast_1p32V_m55C``.

Signals between the three functional clocks cross through ``rodna_sync`` (two
flops), or into ``tck`` through ``rodna_sync_clr`` (two flops that ``trst_n``
clears). Crossings are constrained with ``set_max_delay -ignore_clock_latency``
of one destination period and ``set_false_path -hold``. Clock groups are not
used, so that a path that misses its synchronizer still fails timing.

Control state has a synchronous active-low reset, and datapath registers have
none. ``rst_core_n`` passes through ``rodna_reset_sync`` (two ``clk_core``
stages). ``rst_fab_n`` is the AHB segment's HRESETn, which the system releases
in step with ``clk_fab``, and is used directly, so the slave takes a transfer in
the first cycle after release like the masters that share it. The pass-through
stages have no reset. What each reset does alone and together, and its minimum
length, is given in the interface chapter.

Configuration and status cross between ``rodna_ahb_regs`` and the core through
one handshake each way, and each side passes an in-reset flag to the other
through a synchronizer. A handshake returns to idle when either side is in
reset. The core holds a refresh-needed level from its reset until a complete
refresh has arrived, and while the fabric side sees the level it sends
``CONTROL`` and then ``BUFFER_BASE0`` to ``BUFFER_BASE3``, starting again from
``CONTROL`` after a reset of its own. A fabric reset alone sends nothing, so a
decoding core never receives reset values. The intake keeps ``ed_ready`` low
while the level is set and then discards beats until a picture header.

The TAP reads the BIST status over a four-phase handshake of its own. The TAP
raises a freeze request, ``rodna_mbist`` stops its copy of the status word and
acknowledges, and the TAP loads the whole word and drops the request. The
core's side has no reset, so a core reset changes only the word that the next
copy takes.

Units and data flow
-------------------

==========================  ==================================================  ========  =========
module                      job                                                 planned   measured
==========================  ==================================================  ========  =========
``rodna_intake``            takes beats, keeps each block's corner, writes      800       3,254
                            headers and vectors, holds picture headers
``rodna_coef_queue``        4 x 256x48, one corner row a macro                  600       907
``rodna_header_store``      1 x 256x32, header and vectors of a macroblock      300       163
``rodna_sequencer``         walks macroblocks, fetches up to 7 ahead, issues    1,500     1,510
                            block jobs
``rodna_window_fetch``      clamped read requests for each direction's regions  1,000     2,103
``rodna_window_cache``      6 x 256x64, fill buffer, alignment, broadcast       2,500     2,820
``rodna_pred_array``,       ``LANES`` lanes, phase tables, transpose buffer,    21,000    28,759
``rodna_lane``              pass control
``rodna_output_writer``     rounding, clamping, 2 x 256x64 staging, writes      1,200     1,297
``rodna_ahb_regs``          registers, counters, crossing to the core           1,000     1,452
``rodna_passthru``          two ``clk_fab`` stages of 137 bits                  300       274
``rodna_tap``               TAP controller, 4-bit IR                            300       228
``rodna_mbist``,            March C- controller, one collar a macro             2,500     2,233
``rodna_bist_collar``
total                                                                           33,000    45,039
==========================  ==================================================  ========  =========

Planned counts are the plan's estimates at 12 lanes. Measured counts are
from the trial synthesis at 11 lanes (``scripts/unit_cells.tcl``: Yosys with
ABC on the slow corner's cells, before scan, buffering and repair, at commit
0e6b70c). The array is 37% over its estimate, mostly in the 11 lanes'
multipliers (about 1,200 cells a lane) and about 3,700 buffer flops, and the
intake holds the four picture contexts with their sampled buffer addresses.
The planned size of about 31,000 placed cells is corrected to the measured
one, with the function kept.

Kit cells named in RTL sit in wrappers: ``rodna_sram_256x64``,
``rodna_sram_256x48`` and ``rodna_sram_256x32`` (``A_DLY`` tied high, byte masks
tied to ones), ``rodna_clock_gate`` (``sg13g2_slgcp_1``, test enable on
``scan_en``), ``rodna_clock_mux``, ``rodna_sync``, ``rodna_sync_clr``,
``rodna_reset_sync`` and ``rodna_keep_buf``.

The intake writes each kept corner row into its own queue macro, so a block's
corner is one address, and writes the macroblock's header and vectors into a
header store slot. The sequencer reads committed macroblocks and has the window
fetch request each direction's luma and chroma regions. Once a macroblock's
slots are filled its block jobs go to the array, which runs the vertical pass
from the window, the horizontal pass from its transpose buffer with the residual
preloaded, and the two inverse-transform passes from register buffers. The
writer puts each macroblock's 12 words into staging and writes them in header
order.

==================  =========================  =====================================
store               macros                     capacity
==================  =========================  =====================================
coefficient queue   4 x 256x48                 256 blocks (42 six-block macroblocks)
header store        1 x 256x32                 32 macroblocks, 8-word slots
window cache        6 x 256x64                 16 slots of 16 words per bank
output staging      2 x 256x64                 512 words (42 macroblock outputs)
picture headers     registers                  4 pictures, 3 buffer addresses each
==================  =========================  =====================================

Throughput
~~~~~~~~~~

One prediction of one block is a vertical pass of 32 dot products of length 8
(256 multiply-accumulates) and a horizontal pass of 16 of length 8 (128). The
inverse transform is two passes of 16 dot products of length 4 (128). A
bidirectional macroblock therefore needs 6 x (2 x 384 + 128) = 5,376
multiply-accumulates.

The line rate allows 137 MHz / (120 x 68 macroblocks x 30 frames/s) = 559.6
cycles a macroblock, 560 in round figures. The target is at most 5,760 /
``LANES`` cycles per bidirectional macroblock, which asks for the lanes to be
busy 5,376 / 5,760 = 93.3% of the time. The target holds while the memory
controller returns the first word of each read at most 191 ``clk_core``
cycles after taking the request at 11 lanes (173, 139 and 124 at 12, 14 and 16
lanes), after power-up and after a core reset. In RTL simulation of commit
bb61312 from random flop and memory states and clock phases (``make
throughput``), a bidirectional macroblock takes 504 cycles at 11 lanes at
every latency tested up to 191; from 192 some pictures have one interval of
584 or 592 cycles, and from 197 every picture has one of 592.

=====  ==================  ============  ====================  ===============
lanes  vertical waves      lower bound   target (5,760/LANES)  margin to 559.6
=====  ==================  ============  ====================  ===============
11     288 cycles          488.7         523.6                 6.4%
12     288 cycles          448.0         480.0                 14.2%
13     288 cycles          413.5         443.1                 20.8%
14     288 cycles          384.0         411.4                 26.5%
16     192 cycles          336.0         360.0                 35.7%
=====  ==================  ============  ====================  ===============

Vertical work comes in waves of 8 cycles, one broadcast row a cycle, and lane
(u, c) takes sample c of each row. The 32 dot products of a block and direction
need ceil(32 / ``LANES``) waves, so a bidirectional macroblock holds the
broadcast row for 12 x 8 x ceil(32 / ``LANES``) cycles (second column). The
lanes that a wave leaves over take buffer-fed work, the horizontal and inverse
passes of earlier blocks, and consecutive blocks and directions follow each
other with no drain between macroblocks. The schedule model
(``model/rodna_schedule.tcl``) checks the schedule cycle by cycle at 11, 12 and
16 lanes.

``LANES`` in ``rodna_pkg`` is 11, the accepted value that comes nearest the
planned 31,000 placed cells: the trial synthesis gave about 45,000 cells
before placement at 11 lanes, and each lane adds about 1,200. Every value from
11 to 16 works, as the schedule model and the array's own tests show.

Lane timing
-----------

A reference sample reaches a lane operand four cycles after its address is
formed. Nothing else fits in the SRAM cycle, because the macro's clock-to-output
is 5.2 ns at the slow corner.

=====  =============================================  ==========================
cycle  work                                           register at its end
=====  =============================================  ==========================
1      array control forms the bank address           address register at the
                                                      macro
2      SRAM read                                      capture register beside
                                                      the macro's pins
3      selection of the block's 8 samples, route to   broadcast register
       the array
4      fan-out to every lane                          lane operand register
5      16-bit by 12-bit multiply                      product register
6      accumulate (one-cycle loop)                    28-bit accumulator
=====  =============================================  ==========================

The phase tables are constant logic generated from the same script as the
model's tables (``model/gen_tables.tcl``).

Window cache
------------

Each direction has three banks. Luma is interleaved by 64-bit word column over
Y0 (even words) and Y1 (odd words), so the 4-aligned 12-sample row segment that
a macroblock's two blocks of one row need is one read of each bank. The chroma
bank holds Cb and Cr. In memory each chroma word holds four Cb and four Cr
samples, so the fill sorts each region row of two words into one Cb word and one
Cr word, and a chroma row is one read.

A macroblock's luma region in one direction is at most 16 rows of two words
(two fields of 8 rows, or 12 frame rows), which is 16 words of each luma bank.
Its chroma region is 8 rows of a Cb and a Cr word, 16 words of the chroma bank.
A bank of 256 words therefore holds 16 slots. A bidirectional macroblock takes
one slot in each half, and dual prime puts its second prediction in the
backward half. A slot is freed only after the array's last read of it.

The cache reserves a slot before the fetch requests it, and because answers come
in request order the fill knows each word's slot and row from its count. Array
reads always win. A small fill buffer per bank group writes a word only in a
cycle that the array does not read that bank, and ``mr_rsp_ready`` is low while
it is full. At 12 lanes the array reads a half's luma banks in 96 of the 480
cycles and its chroma bank in 48, while the fill needs 32 and 16 writes. A
bidirectional macroblock reads at most 96 words, 20% of the read stream at 480
cycles.

Memory BIST
-----------

``rodna_mbist`` runs March C- (An Introduction to Mixed-Signal IC Test and
Measurement, chapter 16, section 16.4.2) with a solid and a checkerboard
background through the macros' BIST ports, one operation a cycle. The collar
beside each macro registers the command, drives the even bits of
``A_BIST_DIN`` from one pattern net and the odd bits from another, and compares
the registered read data. Its clock and the macro's ``A_BIST_CLK`` are gated
off outside the macro's group.

March C- makes 10 operations an address, so one background takes 2,560 cycles,
a group 5,120 and the four groups 20,480. The wait for outstanding read
answers, the idle cycles around each change of ``A_BIST_EN`` and the collar
pipeline add the rest of the run length given in the interface chapter.

Groups keep BIST power near that of decode. With the typical Liberty energies
(256x64: 49.6 pJ a read, 63.4 pJ a write) and equal numbers of reads and writes,
a macro draws 7.7 mW (256x64), 5.9 mW (256x48) or 4.1 mW (256x32) at 137 MHz.

=====  ================================  ========================
group  macros                            macro power (estimate)
=====  ================================  ========================
1      ``wc_y0_f``, ``wc_y1_f``,         23.2 mW
       ``wc_c_f``
2      ``wc_y0_b``, ``wc_y1_b``,         23.2 mW
       ``wc_c_b``
3      ``cq_0`` to ``cq_3``              23.6 mW
4      ``hv``, ``os_0``, ``os_1``        19.6 mW
=====  ================================  ========================

All 13 macros at once would draw 89.7 mW.

Floorplan
---------

The core is sized at 52% utilization of standard cells and macros, 1.6 times as
wide as it is tall, with the two 120 um corridors inside it. Macro sizes are
those of the kit LEFs. The table gives the plan's estimate. Synthesis sizes the
real core (2,574.72 x 1,610.28 um in run pass-4).

=========================  ==========================================
item                       size
=========================  ==========================================
256x64 macro               784.48 x 118.78 um, 93,181 um2 (8 used)
256x48 macro               596.48 x 118.78 um, 70,850 um2 (4 used)
256x32 macro               416.64 x 118.78 um, 49,488 um2 (1 used)
macros                     1,078,332 um2
standard cells (estimate)  620,000 um2
core at 52%                3.266 mm2
core at 1.6:1              2,286 x 1,429 um
=========================  ==========================================

The kit macros have every signal pin on one long edge (Metal2) and block
Metal1 to Metal4, so no signal crosses a macro north to south. Macros therefore
stand in facing pairs, the lower one mirrored (MX), with both pin edges on a
shared channel of at least 90 um that opens toward the centre. On the 3.78 um
row grid the upper macro stands 211.68 um above the lower one, so a pair is
332.64 um tall. The forward and the backward bank of a window component take
the same write data, so each such pair shares one channel and its 64 write data
nets stay in it. The read address, which the forward banks share and the
backward banks share, is the lighter bus that joins channels. With the forward
banks paired instead, the write data crossed the middle pair and global routing
overflowed over the macros (runs pass-1 to pass-3, fixed in pass-4). Each strip
stands 120 um inside the core's edge. The corridor between, kept free of cells,
carries the routes that join pins in different channels and opens each
channel's outer end. Pairs stand back to back, and narrower macros are aligned
to the strip's inner edge so that every channel mouth faces the array at the
same distance.

=======  ========  =====================================  ===================
strip    width     from the south (y in um)               top
=======  ========  =====================================  ===================
west     784.48    ``wc_y0_f``/``wc_y0_b`` 0,             1,044.88
                   ``wc_y1_f``/``wc_y1_b`` 332.64,
                   bus channel 663.10,
                   ``wc_c_f``/``wc_c_b`` 714.42
east     784.48    ``os_0``/``os_1`` 0,                   1,165.84
                   ``cq_0``/``cq_1`` 332.64,
                   bus channel 663.10,
                   ``cq_2``/``cq_3`` 714.42,
                   ``hv`` 1,047.06
=======  ========  =====================================  ===================

``hv`` is mirrored so that its pins face the north band, where the intake
writes it. The centre between the strips is 765.76 um wide in run pass-4,
725.76 um inside the 20 um halos that macros keep toward it. Channel mouths get soft
placement blockages so that global routing does not overflow there.

The channel width comes from what sits in it and from the signals that leave
it. For one 256x64 macro the cells are
the read capture register (64 ``sg13g2_sdfrbpq_1``, 4,064 um2), the write data,
address and enable registers (75 flops, 4,763 um2), the collar (about 2,100
um2), one hold delay cell per timed input (at most 2,466 um2) and input drivers
(about 650 um2). That is about 14,100 um2 a macro and 28,300 um2 a pair, 40% of
a 90 x 784.48 um channel (estimate). A pair sends about 280 signals through the
mouth. A 70 um channel gave them about 220 horizontal tracks after the
global-route reductions and overflowed (run pass-1), so the channel is 90 um
and Metal5 over the macros is left mostly free for them.

The centre holds the broadcast register and the lane array against the west
channel mouths, then the transpose buffer, inverse-transform control and output
writer toward the east strip. The intake, sequencer, AHB registers, TAP and
BIST controller take the north band, the window fetch and ``mr`` pins the south
west, and the output stream and ``mw`` pins the south east. The entropy decoder,
AHB-Lite, test, clock and reset pins are on the north edge (166 pins), and the
memory streams on the south edge (204 pins).

The pass-through bus crosses both strips in the 50 um bus channels, which carry
no cells other than the bus's own repeaters. ``de_in`` pins are on the west edge
and ``de_out`` pins on the east edge, at the channel's height, on Metal3 and
Metal5, a pair of bits on every second track (0.84 um). At the 0.42 um pitch of
both layers a channel has 119 tracks on each, and the 137 bits use 58% of the
238. With a pair on every track the pins' own gcells overflowed (run pass-4). Stage 1 sits at the west strip's inner edge
and stage 2 at the east strip's, so each pin-to-stage path crosses 784 um with
55% of the 10 ns period, and the stage-to-stage path crosses the centre with a
whole period.

Power grid
----------

Metal1 carries the follow-pin rails. Metal5 straps 2 um wide at a 40 um pitch
run over every macro, crossing its Metal4 ``VDD``, ``VDDARRAY`` and ``VSS``
pins. The wide pitch leaves most of Metal5 over a macro to the signals that
leave its channel (an 8 um pitch left none, and global routing of pass-1
overflowed there). TopMetal1
vertical and TopMetal2 horizontal straps cover the whole block. ``VDDARRAY``
joins ``VDD``. Each rail is fed only at six TopMetal2 taps, three on the north
edge and three on the south, at 434.09, 1,302.00 and 2,169.91 um from the
die's west edge (the pin table of the integration chapter). No signal uses
TopMetal1 or TopMetal2.

The static drop limit is 2% per rail at 1.25 times the power of sustained
bidirectional decode. Drop is linear in current, so at the workload's own
power, which sign-off analyses, the drop must stay within 2% / 1.25 = 1.6%
(19.2 mV of the typical 1.20 V). BIST power has no activity uncertainty to
cover, so the project's IR run at BIST power holds it to the 2% itself.

Clock trees
-----------

Each tree is built below its clock multiplexer with at most 8 sinks a driver,
the kit's fanout limit. The fabric tree reaches the AHB registers in the north
band and the two pass-through stages. Clock gates sit on the lane array, the
transpose buffer, the BIST logic and the macros' BIST clocks. Each collar has
two gates with one enable, one for its registers and one for the macro's
``A_BIST_CLK``, so that the macro's BIST clock can lead the registers that
drive its BIST inputs.

Skew and insertion. At the slow corner, with the extracted layout and the
derates off, every register's clock arrival lies within 5% of its clock's
period of every other register's on the same tree, registers behind clock
gates and the rest alike: 0.365 ns on the core tree (7.299 ns) and 0.50 ns on
the fabric tree (10 ns). No register of the core tree is clocked later than
3.407 ns, release 1.0's latest. No useful skew is used: no group of registers
is aimed early or late. The test clock drives both trees in the scan modes;
delay cells ahead of the fabric multiplexer's test input keep the two trees'
mean arrivals within 0.3 ns of each other there. The project's clock-tree
check (``scripts/clock_tree.tcl``) measures all of these.

The macro stacks shape the trees. The SRAMs stand in two stacks, west and
east, macros of up to 785 um by 119 um with rows of cells in the gaps between
them. No routing layer crosses a macro upright: its obstructions cover Metal1
to Metal4, and TopMetal1 carries no signal. A clock wire from one gap to
another therefore runs round the stack's end. On release 1.0 the tree
builder's H-tree joined buffers in different gaps of the west stack with
segments of about 240 um, which global routing took round the stack at 0.27
to 0.36 ns each where placement had estimated 0.02 ns; that was the late tail
of the core tree after routing (registers at 2.4 to 3.4 ns at sign-off, where
the tree stage had them within 0.44 ns). So, before the tree is built:

- every sink of a tree's multiplexer output that lies in a gap moves to a
  net of its own for that gap, driven by an ``sg13g2_buf_16``
  at the stack's inner edge (the side that faces the die's centre) in the
  gap; the tree builder then builds each gap's tree along its gap and reaches
  the gap's buffer from outside the stack;
- an ``sg13g2_buf_16`` beside each clock port drives the run to the
  multiplexers, and each multiplexer stands at the middle of its sinks' spread,
  where the tree builder puts the root of its tree (release 1.0's core
  multiplexer stood beside the ports and drove 1,116 um to the root);
- the tree builder's dummy loads are off. Its latency balance stays: it
  builds the clock gates' and gaps' branches as a tree of their own,
  shallower than the registers' tree, and puts chains of up to twelve
  ``sg13g2_buf_16`` delay buffers ahead of them, timed without the subtrees
  below the gates. Without it every sink hangs at the same depth, and the
  registers below gates and gap buffers came out up to 1.9 ns after the rest.

After the tree, registers more than 100 um from a trunk buffer get a buffer
of their own at their centre (at most eight registers spanning at most 60 um;
pass-15's one group of five over 240 um gave 207 ps of clock slew at the
typical corner), and drivers over eight sinks are split. Then
``flow/clock_balance.tcl``, in a session of its own that times the trees as
the clock-tree check does (slow corner, functional mode, placement
parasitics, derates off):

- gives every driver that clocks registers alone the smallest of
  ``sg13g2_buf_4``, ``_8`` and ``_16`` whose output slew stays within 0.15 ns
  (about 90 ps at the typical corner, against the 150 ps limit); the tree
  builder gives every leaf an ``sg13g2_buf_16``, 16 fF of input that its
  driver switches every cycle;
- takes out the tree builder's delay buffers where every register below
  one lies later than the tree's 80th percentile, a buffer for each 0.1 ns of
  the excess, in up to four rounds with the tree timed again;
- delays each subtree at its input until its latest register meets the tree's
  latest, from the root down, so that one delay serves every register below
  it. A delay is a chain of ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``
  and ``sg13g2_buf_2`` cells that always ends in an ``sg13g2_buf_2``, so that
  the pin it drives sees a sharp edge; delay cells that drove an
  ``sg13g2_buf_16`` input directly made that stage up to 0.2 ns slower than
  their own delay. A chain never exceeds what the subtree needs, so that the
  three rounds, each with the cells' delays measured again in place, close in
  from below.

Placement parasitics read the long nets of the gated subtrees that cross the
east stack short: on pass-20, ``u_residual_gate``'s nets between the stack's
gaps routed 0.06 to 0.17 ns slower a stage than the tree stage had estimated,
and its registers ended the core tree's latest (3.271 ns, a tree 0.393 ns
wide). So the timing ECO, in each of its first three rounds, reads the core
tree again with the round's extraction (``scripts/clock_arrivals.tcl``, timed
as the clock-tree check times it) and aims at a tree no wider than 0.335 ns
(the 0.365 ns limit less 30 ps for the routing of what it changes). A delay
cell of the tree stage's chains ahead of a small subtree whose latest
register lies beyond that is taken out, provided its registers, less the
cell's measured delay, stay 10 ps above the tree's earliest and its driver
keeps at most eight loads; the smallest subtrees go first. Where taking the
whole cell out would make its subtree start too early, a buffer is made
faster instead, each larger size timed in place at the subtree's latest and
earliest registers.

SRAM clock pins. Every SRAM clock pin (``A_CLK`` and ``A_BIST_CLK``) is
reached 0.45 to 0.6 ns ahead of the core registers' mean arrival at the slow
corner. The read gains that much, and the macro inputs need far less hold
repair. Macro input setup is negative in the kit's Liberty (about -0.9 ns on
``A_DIN``), so the input paths can spare it. The tree builder never sees the
SRAM clock pins. After the tree they hang on a branch of their own from the
core clock multiplexer, drawn round the stacks: a root buffer, a trunk with an
``sg13g2_buf_16`` every 200 um (as the core tree's trunks have them, so that
routing changes the branch's stages as it changes the registers') to the
stack's inner edge, two side buffers there (one for the ``A_CLK`` pins, one
for the collars' macro clock gates, whose ``A_BIST_CLK`` output comes a gate
later), and from each side buffer, up and down the inner edge, one buffer of
its kind in each gap that holds macro pins, which drives the gap's pins along
the gap. Wires over 250 um get repeaters, along an L from driver to load
that turns on the side clear of the macros. No wire of the branch crosses a
macro: release 1.0's strip buffers stood at the middle of each stack and drove
every pin of the stack across the macros, and routing took 0.2 to 0.4 ns off
the leads that the tree stage had set; release 1.1's first runs (pass-18 to
pass-21) still ran the east side's wire down the inner edge of the ``cq``
stack and across ``os_1``, which reaches 188 um further in, and routing took
0.11 to 0.19 ns off the ``os`` leads. The aim is 0.525 ns ahead of the core registers' mean, the
window's middle, on the routed layout. The branch's buffers and its runs
along a stack stand 30 um from the macros (20 um beyond the gaps' inner
edge): on pass-22 the runs beside a macro's edge (the west side's at
x = 929 um, 9 um from the stack, and the east side's run to the ``os`` gap,
6 um from ``os_1``) routed 0.06 and 0.075 ns slower, relative to the
registers, than the tree stage had estimated, where the branch's other
stages lost 0.02 to 0.03 ns. The tree stage aims each kind of pin higher by
what routing took off that kind on pass-22, from the tree stage's placement
parasitics to sign-off's extraction, as a mean over its 13 pins: ``A_CLK``
0.033 ns (the pins lost 0.005 to 0.050 ns), ``A_BIST_CLK`` 0.045 ns (0.008
to 0.140 ns, 0.069 on average, and 0.049 without the edge runs' excess; the
collar's ``sg13g2_slgcp_1`` drives its routed output 0.03 to 0.045 ns slower
on every pin). ``flow/clock_balance.tcl`` then delays each pin to its
tree-stage aim, 0.558 or 0.570 ns ahead of the core registers' mean, as the
clock-tree check measures it on the legalized database, and ``sg13g2_buf_2``
trims bring any lead more than 0.04 ns over that aim down to at most 0.03 ns
under it; no step of the tree stage raises a lead. The timing ECO measures
the leads again with the extracted layout against 0.525 ns and, for a pin
whose lead lies outside 0.46 to 0.59 ns, moves the cell
that drives that pin alone one place along ``sg13g2_dlygate4sd3_1``,
``_sd2_1``, ``_sd1_1``, ``sg13g2_buf_1``, ``_2``, ``_4``, ``_8``, ``_16``;
where no cell drives the pin alone, or its cell is at the end of that
ladder, the nearest cell above it on the ladder that feeds SRAM clock pins
alone takes the step, once each pin below that cell is on the same side of
the aim with room for the step (at most 0.54 ns for a raise, at least
0.51 ns for a fall) and none of them has stepped in that round. It adds no
delay cell.

The figures below are the kit's Liberty values at the smallest slew and load,
which is the short side for hold. The clock-path OCV term assumes about 1 ns of
tree that launch and capture do not share (estimate).

====================================  ============  ============
hold at a macro input                 slow          fast
====================================  ============  ============
``A_DIN`` hold requirement            1.05 ns       0.41 ns
hold uncertainty                      0.05 ns       0.05 ns
OCV on the unshared clock path        0.05 ns       0.03 ns
SRAM clock lead                       -0.45 ns      about -0.2 ns
data path needed                      0.70 ns       0.29 ns
``sg13g2_sdfrbpq_1`` clock to Q       0.27 ns       0.12 ns
one ``sg13g2_dlygate4sd3_1``          0.54 ns       0.24 ns
available, 5% early derate            0.77 ns       0.34 ns
====================================  ============  ============

On the read side the slow clock-to-output of at most 5.29 ns, derated by 5%,
leaves 7.299 - 0.219 - 5.55 = 1.53 ns for the route to the capture register and
its setup, and the lead raises that to 1.98 ns or more.

What the macros' timing needs. The 0.45 to 0.6 ns window is the tree's aim,
not a limit of the macros: the read side above keeps 1.53 ns without any lead,
and on the hold side a smaller lead asks for that much more data path at a
macro input. On a routed layout its own slacks bound each lead: lowering a
pin's lead by d takes d from its read paths' setup slack and from its inputs'
hold slack at the slow corner, and about 0.43 d from their hold slack at
the fast corner (the fast tree's mean insertion is 0.43 of the slow one's);
raising it by d takes d from its inputs' setup slack. On pass-20
(``scripts/sram_lead_needs.tcl`` on sign-off's tables, first order, the
derate on the changed clock path left out) the read paths keep at least
0.422 ns of setup slack, the macro inputs 0.135 ns of setup slack, and
0.062 ns (slow) and 0.054 ns (fast) of hold slack, so that layout's
timing holds with every lead between 0.348 and 0.452 ns at the slow
corner. The lower bound is ``wc_c_f``'s ``A_BIST_CLK`` (0.410 ns, with
0.062 ns of input hold slack at the slow corner) and the upper one ``os_0``'s
``A_CLK`` (0.317 ns, with 0.135 ns of setup slack on ``A_MEN``); every pin's
present lead lies within its own bounds, which is why sign-off passes with 14
pins outside the window. On pass-21 (release 1.1) the same reading gives
0.347 to 0.502 ns: ``wc_c_f``'s ``A_BIST_CLK`` (0.408 ns, 0.061 ns of input
hold slack) below, and ``os_0``'s ``A_CLK`` (0.324 ns, 0.178 ns of input setup
slack) above, with 15 pins outside the window and every lead within its own
bounds. The macros need no lead for their reads; the lead that they
need is the one their inputs' hold repair was made against, within those
bounds. The clock-tree check judges the 0.45 to 0.6 ns aim.

Hold buffers must stay under 10% of standard-cell area, 62,000 um2 of the
estimated 620,000. A macro has 2w + 23 timed inputs for a word of w bits
(``A_DIN``, ``A_BIST_DIN``, both addresses, both sets of enables and
``A_BIST_EN``), since the byte masks and ``A_DLY`` are tied. The 13 macros have
8 x 151 + 4 x 119 + 87 = 1,771. One ``sg13g2_dlygate4sd3_1`` (16.33 um2) a pin
is 28,920 um2, 4.7% of cell area, and leaves 33,000 um2 for register-to-register
and shift hold at the fast corner. The ``A_BIST_DIN`` pins hang on two pattern
nets a collar, so their delay can be shared and the figure is an upper bound.
Two cells a pin would take 57,840 um2 (9.3%).

The core tree has a buffer every 200 um down each H-tree trunk. With a buffer
every 100 um, pass-10's core tree took 20 ``sg13g2_buf_16`` stages (3.6 ns at
the slow corner), and the 5% clock derate on the stages that launch and
capture do not share cost about 0.2 ns of setup. A ``sg13g2_buf_16`` drives
200 um of clock wire (about 35 fF at max RC) well inside the 150 ps clock-slew
limit.

Timing closure
--------------

Sign-off extracts with OpenRCX and the kit's rules, then scales capacitance by
1.12 at the slow corner (max RC) and by 0.88 at the fast corner (min RC), and
every cut has the technology LEF's resistance (20 ohm for ``Via1`` to
``Via4``). The flow's estimates at placement, after the tree and at global
routing take the platform's per-micron resistance and capacitance with the
same corner scaling and the same cut resistances, and its ECO extracts and
scales as sign-off does. On pass-10's routed database the flow's timing with
that scaling equals sign-off's on the 100 worst setup endpoints (largest
difference 0.000 ns), while with nominal capacitance it read -0.212 ns where
sign-off reads -0.773 ns (``scripts/correlate.tcl``).

Each port's budget refers to the register nearest its clock's mean arrival
(the ``-reference_pin`` of ``at_mean_arrival``), which sign-off chooses on the
routed database. The flow's stage constraints carry the register chosen at
the tree stage, so the timing ECO reads the project's constraints again in
each round, once its extraction is in; on pass-20's database the flow then
read ``scan_in[5]``'s hold at the fast corner at +0.0361 ns against sign-off's
+0.0357 ns, where with the tree stage's choice it read +0.072 ns. The flow
chooses with both corners loaded (the register nearest the mean at both),
sign-off with one, so the two may still name different registers.

Most pins carry the Liberty slew limit of 2.507 ns at the slow corner, the SRAM
inputs 0.595 ns, and the capacitance limit is 300 fF. Repair works to 20% inside
both, because routing lengthens the nets that pass round the macros beyond
their Steiner estimate (pass-10's worst nets ended at 3.6 ns and 440 fF after
routing). No wire runs longer than 1,400 um unbuffered, the length beyond
which the resizer finds that a repeater shortens the wire's delay (1,388 um
for its buffer). A limit of 600 um put about 1,500 repeaters into the layout,
many in the bus channels and at the channel mouths, and global routing of
pass-11's first full run ended 30 rounds with 914 edges of overflow there. A
wire at the limit carries about 270 fF at max RC (0.19 fF and 2.1 ohm per um
on Metal2 and Metal3), so it still needs a strong driver, which the slew and
capacitance repair choose. The kit has no
larger ``o21ai``, ``nand3`` or ``nand4`` than size 1 (about 15 ns/pF of output
slew at the slow corner), so only a buffer can shorten the load of such a gate.
The timing ECO gives such gates an ``sg13g2_buf_8`` beside them by their
extracted slew: every single- or double-strength driver over 1.5 ns before
repair, and after setup repair each one on a path still under 0.23 ns of
setup slack (the repair margin and 0.15 ns) whose slew exceeds 0.5 ns and
whose net spans more than 100 um. Pass-22 missed setup on lane 4's
``product[24]`` by 0.041 ns, with 0.86 ns of the path in its last gate, an
``sg13g2_xnor2_1`` driving 236 um to the register at 1.05 ns of slew, which
also took the register's setup time from 0.33 to 0.57 ns.

Each ECO round also reads its extraction for two things that sign-off
judges and the rounds' own checks missed on pass-24: a net whose extracted
resistor network does not join all of its pins is routed again, and each
standard-cell input on such a net that a tie cell drives takes a tie cell of
its own (pass-24's ``net2030``, whose ``RESET_B`` via stack the extraction
left on a node of its own, came back the same when only routed again); and
a macro output whose net carries 95% of the macros' 64 fF limit or more
gets a buffer at the pin (pass-24's ``cq_0`` ``A_DOUT[27]``, 64.99 fF at
sign-off).

Test
----

The design is full scan with ``sg13g2_sdfrbpq_1`` flops (An Introduction to
Mixed-Signal IC Test and Measurement, chapter 16, sections 16.3.1 and 16.3.3).
Eight chains are stitched by location after global placement, and their lengths
are within 1% of each other. A ``sg13g2_dllrq_1`` lockup latch sits wherever a
chain passes between the core and fabric trees. TAP flops and synchronizer
first stages stay off the chains, and no chain ends on a synchronizer's first
stage. Control state has synchronous resets, so the chains control it like any
other state (chapter 16, section 16.5.2).

Shift and capture run at 25 MHz on ``test_clk`` through both trees while the TAP
holds CHAIN (chapter 16, section 16.3.2). The chains run from ``scan_in`` to
``scan_out``, and the scan ports are tied in RTL until the flow stitches them.
The chain order and the TAP instruction table are hand-off views (see the
integration chapter).

Verification and sign-off
-------------------------

The specification and a bit-exact reference model (``model/``, in
SystemVerilog and Tcl) come before the RTL, and the model and the RTL take their
tables from one generated package.

The self-checking testbench (``tb/``) is written from the interface and
reconstruction chapters by someone other than the RTL's author. Its runs are
listed in the test plan chapter. The workload run prints
``FIGURE bidir_mb_cycles N``, the largest interval in core cycles between the
completions of consecutive bidirectional macroblocks over at least 24 after the
first 2, with inputs never stalled and writes never back-pressured, and
``FIGURE lanes N``. Its activity gives the power for the IR-drop analysis.

Sign-off is ``signoff run signoff/rodna_dcd.toml`` with the four modes above,
and its targets are the specification's limits in
``signoff/rodna_dcd.limits.toml``. The project's own scripts cover what the
command does not measure, and each miss stands in ``signoff/pending`` with its
figure until a full run passes.

RTL freeze
----------

The RTL is frozen at commit fd42a18. A later change to ``rtl/`` needs a reason
from a report or a failing test, stated in its commit. One change has been
made since: commit d63e01b makes the output writer drop its staged
macroblocks when BIST starts (design fault D1 of the test plan).
