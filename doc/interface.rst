Rodna-DCD interface
===================

This is what the block shows at its ports and registers. A testbench can be
written from it alone. The reconstruction arithmetic that decides the written
pixel values is given in the reconstruction chapter.

Ports
-----

Every input is driven by ``sg13g2_buf_4`` and every output carries 20 fF.
Budgets are shares of the period of the port's own clock (``test_clk`` in the
scan modes).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 137 MHz
   * - ``clk_fab``
     - in
     - 1
     -
     -
     - fabric clock, 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - none
     -
     - core reset, asynchronous, active low
   * - ``rst_fab_n``
     - in
     - 1
     - ``clk_fab``
     - 50%
     - fabric reset (the AHB segment's HRESETn), active low
   * - ``ed_valid``, ``ed_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - 40%
     - entropy decoder stream handshake
   * - ``ed_kind``
     - in
     - 2
     - ``clk_core``
     - 40%
     - beat kind
   * - ``ed_data``
     - in
     - 48
     - ``clk_core``
     - 40%
     - beat payload
   * - ``ed_last``
     - in
     - 1
     - ``clk_core``
     - 40%
     - last beat of a coefficient block
   * - ``ahb_*``
     - in, out
     -
     - ``clk_fab``
     - 50%
     - AHB-Lite slave (``hsel``, ``haddr[11:0]``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready``, ``hreadyout``, ``hrdata``, ``hresp``)
   * - ``mr_req_valid``, ``mr_req_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - 50%
     - memory read request handshake
   * - ``mr_req_addr``
     - out
     - 29
     - ``clk_core``
     - 50%
     - first 64-bit word address (byte address bits 31 to 3)
   * - ``mr_req_len``
     - out
     - 4
     - ``clk_core``
     - 50%
     - number of words minus one
   * - ``mr_rsp_valid``, ``mr_rsp_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - 50%
     - read answer handshake
   * - ``mr_rsp_data``
     - in
     - 64
     - ``clk_core``
     - 50%
     - read answer word
   * - ``mw_valid``, ``mw_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - 50%
     - memory write handshake
   * - ``mw_addr``
     - out
     - 29
     - ``clk_core``
     - 50%
     - word address
   * - ``mw_data``, ``mw_strb``
     - out
     - 64, 8
     - ``clk_core``
     - 50%
     - write word and byte strobes (always all ones)
   * - ``de_in``, ``de_out``
     - in, out
     - 137, 137
     - ``clk_fab``
     - 45%
     - display engine read-return bus
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, out
     -
     - ``tck``
     - 40%
     - test access port
   * - ``test_clk``
     - in
     - 1
     -
     -
     - scan clock, 25 MHz
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - ``test_clk``
     - 40%
     - scan enable and the eight chains; ``scan_en`` must be low outside the
       scan modes, because it also drives the clock gates' test enable

Every handshake is valid/ready. A transfer takes place on a rising clock edge
where both are high. A sender that raises valid holds it and its payload until
the transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk_core``
     - 137 MHz (7.299 ns)
     - intake, queue, sequencer, window fetch and cache, array, writer,
       memory BIST, every SRAM
   * - ``clk_fab``
     - 100 MHz
     - AHB-Lite registers and the pass-through bus
   * - ``tck``
     - 20 MHz
     - TAP
   * - ``test_clk``
     - 25 MHz
     - both trees while the TAP holds CHAIN

The three functional clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - every control register of the core, the BIST status and the core's copy
       of the configuration
   * - ``rst_fab_n``
     - 8 ``clk_fab`` cycles
     - the AHB-Lite slave and its registers
   * - ``trst_n``
     - 2 ``tck`` cycles
     - the TAP controller and its instruction (BYPASS)

The core reset is synchronized by two ``clk_core`` stages and the lengths above
cover the synchronizers, the handshakes between domains and the in-reset flag
that each side sends the other. From the fourth ``clk_core`` edge after
``rst_core_n`` falls until the reset ends, ``ed_ready``, ``mr_req_valid``,
``mr_rsp_ready`` and ``mw_valid`` are low. Before that edge they can hold any
value. The memory controller ignores them because it shares the core reset,
and a beat that the entropy decoder sends in those cycles belongs to the
interrupted picture, which the intake discards after the reset in any case.
During a fabric
reset ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and the slave takes
its first transfer in the first cycle after ``rst_fab_n`` rises. The
pass-through stages have no reset.

A core reset alone. AHB transfers go on. Writes land in the fabric registers,
and reads of core status (``STATUS`` bits 2 and up, ``MB_COUNT``,
``ERROR_COUNT`` and ``BIST_STATUS``) return their reset values. When the core
leaves reset it raises a refresh-needed flag and keeps ``ed_ready`` low. The
fabric side sees the flag through a synchronizer and sends every configuration
register, ``CONTROL`` first and then ``BUFFER_BASE0`` to ``BUFFER_BASE3``. The
core clears the flag only when the last of them has arrived. If the fabric is
reset during the refresh, it starts again from ``CONTROL`` after its reset,
since the flag is still set. After the refresh the intake accepts beats and
discards every beat until the next picture header, so a stream that resumes in
the middle of a block, a macroblock or a picture is not misread.

A fabric reset alone. The fabric registers return to their reset values and
nothing is sent to the core, which keeps decoding with the configuration it
holds. A later write updates the core's copy as usual.

Both resets. They may be released in either order. The refresh starts once
both are released.

The memory controller's read and write channels belong to the core reset
domain. A read answer for a request made before a core reset never arrives
after it.

Entropy decoder stream
----------------------

Each beat carries a kind and 48 bits of payload.

.. list-table::
   :header-rows: 1

   * - ``ed_kind``
     - beat
   * - 0
     - coefficient beat
   * - 1
     - macroblock header
   * - 2
     - motion vector
   * - 3
     - picture header

A picture is a picture header followed by its macroblocks. A macroblock is its
header, then its motion vectors, then its coded blocks in block order. Reserved
bits are sent as zero and ignored.

Picture header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 1:0
     - ``structure``
     - 1 top field, 2 bottom field, 3 frame
   * - 3:2
     - ``coding_type``
     - 1 I, 2 P, 3 B
   * - 4
     - ``second_field``
     - 1 for the second field picture of a frame
   * - 6:5
     - ``dest_buffer``
     - frame buffer written
   * - 8:7
     - ``forward_buffer``
     - forward reference frame buffer
   * - 10:9
     - ``backward_buffer``
     - backward reference frame buffer
   * - 17:11
     - ``mb_width``
     - macroblocks per row, 2 to 120
   * - 24:18
     - ``mb_height``
     - macroblock rows of the frame, 1 to 68 (even for field pictures)

A ``mb_width`` of 121 to 127 and a ``mb_height`` of 69 to 127 are taken and
decoded by the same rules.

The header samples ``BUFFER_BASE`` of the three named buffers. These addresses
travel with the picture's macroblocks through fetch, array and writer, so a
later write to a ``BUFFER_BASE`` register never changes a picture already
received. A picture ends with its last-column, last-row macroblock or at the
next picture header, whichever comes first, and leaves the block when the last
macroblock taken for it has been written. At most four pictures are in the
block at once. Once a fourth picture header has been taken, ``ed_ready`` stays
low for every beat until the oldest picture's last macroblock has been
written. Software may write ``BUFFER_BASEn`` once ``STATUS`` shows buffer n
idle, or before the header of the first picture that names it.

Macroblock header
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 6:0
     - ``mb_x``
     - macroblock column
   * - 13:7
     - ``mb_y``
     - macroblock row, counted in the picture (field rows for a field picture)
   * - 14
     - ``intra``
     - intra macroblock
   * - 15
     - ``forward``
     - forward prediction
   * - 16
     - ``backward``
     - backward prediction
   * - 18:17
     - ``motion_type``
     - frame picture: 1 field, 2 frame, 3 dual prime; field picture: 1 field,
       2 16x8, 3 dual prime
   * - 19
     - ``dct_type``
     - 1 for field-organized luma blocks in a frame picture
   * - 25:20
     - ``coded_block_pattern``
     - bit 20 + n is set when block n follows

Blocks 0 to 3 are the luma blocks in raster order, block 4 is Cb and block 5 is
Cr. An intra macroblock carries no vectors and all six blocks, whatever its
pattern, and ignores its direction bits and ``motion_type``. A non-intra
macroblock of a P picture with neither direction set, whatever its
``motion_type``, is predicted from the forward reference with a zero vector, by
frame prediction in a frame picture and by field prediction from the field of
its own parity in a field picture, and carries no vectors.

.. list-table:: Vectors carried by a non-intra macroblock, for each direction set
   :header-rows: 1

   * - picture
     - field
     - frame or 16x8
     - dual prime
   * - frame
     - 2 (top field, bottom field)
     - 1
     - 4 (top same parity, bottom same parity, top opposite, bottom opposite)
   * - field
     - 1
     - 2 (upper half, lower half)
     - 2 (same parity, opposite parity)

Forward vectors come first, each direction's in the order of the table. Dual
prime is valid only for a forward-only macroblock in a P picture.

Motion vector
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - ``horizontal``
     - signed, in half samples of the full-resolution picture
   * - 25:13
     - ``vertical``
     - signed, in half samples of the prediction's own lines (frame lines for
       frame prediction, field lines otherwise)
   * - 26
     - ``field_select``
     - reference field, 0 top and 1 bottom (ignored for frame prediction)

The entropy decoder sends reconstructed vectors, dual-prime vectors included.

Coefficient beats
~~~~~~~~~~~~~~~~~

A coded block is 16 beats of four dequantized 12-bit coefficients in two's
complement. Beat k carries row k/2, columns 4(k mod 2) to 4(k mod 2) + 3, with
column 4(k mod 2) + n in bits 12n + 11 to 12n. ``ed_last`` is high on beat 15.
The block keeps beats 0, 2, 4 and 6, which hold its 4x4 low-frequency corner.

Malformed streams
~~~~~~~~~~~~~~~~~

Each case below adds one to ``ERROR_COUNT``.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - picture header with a reserved ``structure`` or ``coding_type``, a
       ``mb_width`` under 2, a ``mb_height`` of 0, or an odd ``mb_height`` in a
       field picture
     - the header is rejected and every beat is discarded until a valid picture
       header. The discarded beats add nothing more
   * - macroblock header or vector before the first valid picture header
     - discarded
   * - a macroblock outside the picture, a non-intra macroblock in an I
       picture, backward prediction in a P picture, neither direction in a B
       picture, dual prime with a direction set, other than forward-only in a
       P picture, or ``motion_type`` 0 with a direction set
     - the macroblock is discarded with its vectors and blocks
   * - a beat of a kind that is not expected next
     - the beat is discarded
   * - a macroblock header, vector or coefficient beat after the macroblock in
       the last column of the last row
     - the beat is discarded, since the picture ends with that macroblock
   * - ``ed_last`` before beat 15
     - the block ends there and its missing corner rows are zero
   * - no ``ed_last`` on beat 15
     - the block ends at beat 15 all the same
   * - a header arrives while vectors or blocks are still expected
     - the open macroblock is completed with zero for each missing vector and
       zero residual for each missing block, then the header is taken. A block
       cut short keeps the corner rows it received, and its missing rows are
       zero

A macroblock enters the pipeline when its last expected beat is taken, or when
the next header completes it.

Frame buffers
-------------

A frame buffer holds one decimated frame with both fields interleaved by row.
For ``mb_width`` W and ``mb_height`` H the luma plane has 8H rows of 8W samples
and the chroma plane 4H rows of 4W Cb and 4W Cr samples. With the buffer's
base word address B:

.. list-table::
   :header-rows: 1

   * - plane
     - word address of row y, word x
     - byte n of the word
   * - luma
     - B + y W + x
     - sample 8x + n
   * - chroma
     - B + (8H + y) W + x
     - Cb sample 4x + n for n under 4, Cr sample 4x + n - 4 otherwise

Field f (0 top, 1 bottom) is made of the frame rows 2k + f. A macroblock's
output is 8 luma words and 4 chroma words. The writer sends them in that order,
luma rows first, and sends the macroblocks in the order in which their headers
arrived. In a field picture row k of the macroblock goes to frame row
2(8 ``mb_y`` + k) + parity, and chroma row k to chroma row
2(4 ``mb_y`` + k) + parity.

Memory read channel
-------------------

The block asks for 1 to 16 consecutive words at a time. The memory controller
answers in request order, one word a beat, and may take any time. The block
holds ``mr_rsp_ready`` low while its fill buffer is full. Reads outside a
picture are not made: rows and columns beyond the picture are replaced by the
nearest edge sample.

AHB-Lite registers
------------------

Only word transfers are served. A byte or halfword transfer gets a two-cycle
ERROR response and changes nothing. Unmapped addresses read zero and ignore
writes, with an OKAY response. Reserved bits read as zero. Every transfer has
no wait state.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x52444344
     - constant
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``: the intake takes beats only while it is set
   * - 0x008
     - ``STATUS``
     - RO
     - 0x3 while the core is in reset
     - bit 0 ``core_reset``, bit 1 ``refresh``, bit 2 ``busy`` (macroblocks
       in the pipeline), bits 7 to 4 ``buffer_busy`` (a picture in the block
       names buffer n, whatever its coding type)
   * - 0x00C
     - ``BIST_STATUS``
     - RO
     - 0
     - bits 15 to 0 as the BIST_STATUS data register
   * - 0x010
     - ``MB_COUNT``
     - RO
     - 0
     - macroblocks written since the core reset, wrapping. It holds from the
       moment BIST stops the core until the next core reset
   * - 0x014
     - ``ERROR_COUNT``
     - RO
     - 0
     - stream errors since the core reset, bits 15 to 0, saturating
   * - 0x020 + 4n
     - ``BUFFER_BASEn``
     - RW
     - 0
     - bits 31 to 3: word address of frame buffer n (n from 0 to 3)

A write reaches the core at most 12 ``clk_fab`` cycles plus 4 ``clk_core``
cycles after its data phase. Core status reaches the registers in the same
time. Writes reach the core in the order they were made.

Measured from the beat taken at the port, a stream error and a finished
macroblock reach the registers in the times below. A macroblock completed by a
header is committed only after each missing block has been filled with zero,
and the beats behind the header wait meanwhile, so an error counted for the
header or for a beat behind it takes as long.

.. list-table::
   :header-rows: 1

   * - beat at the port
     - register
     - at most
   * - a beat counted as a stream error
     - ``ERROR_COUNT``
     - 12 ``clk_fab`` + 5 ``clk_core`` cycles
   * - the last beat of a macroblock
     - ``STATUS`` ``busy``
     - 12 ``clk_fab`` + 8 ``clk_core`` cycles
   * - a header that completes a macroblock with m blocks missing, or a beat
       behind it
     - ``STATUS`` ``busy``, ``ERROR_COUNT``
     - 12 ``clk_fab`` + (7 + 2m) ``clk_core`` cycles (19 for six)

After a fabric reset, with the core out of reset, a read whose address phase
ends at the first or second ``clk_fab`` edge after ``rst_fab_n`` rises returns
``core_reset`` set, and the other core status reads zero through the third
edge. From the fourth edge the core status shows the values that the core held
when the fabric reset began, from the eighth edge it may show later ones, and
from the ninth edge it follows the core as above.

Test access port
----------------

The TAP follows IEEE 1149.1 (An Introduction to Mixed-Signal IC Test and
Measurement, chapter 16, section 16.3.2). TDO changes on the falling edge of
``tck`` and is low outside the Shift states. Every register shifts least
significant bit first. ``trst_n`` resets the controller asynchronously, and
``tms`` must be high while ``trst_n`` rises, so that the controller stays in
Test-Logic-Reset whatever the release does to its flops.

The four tables of this section are the TAP instruction table of the test
program. ``make tap-table`` checks their codes, lengths and bit order against
the RTL and writes them, with the run length given under memory BIST, to
``build/testprog/tap_table.txt``.

.. list-table:: TAP registers
   :header-rows: 1

   * - register
     - length
     - captures
   * - instruction
     - 4
     - ``0001``
   * - bypass
     - 1
     - ``0``
   * - BIST_STATUS
     - 16
     - ``{done, fail, running, macro_fail[12:0]}``

.. list-table:: TAP instructions
   :header-rows: 1

   * - IR
     - instruction
     - data register
     - effect
   * - ``1111``
     - BYPASS
     - bypass
     - reset instruction, and every unlisted code
   * - ``0010``
     - CHAIN
     - bypass
     - test mode: ``test_clk`` drives both trees and the chains run between
       ``scan_in`` and ``scan_out``
   * - ``0100``
     - BIST_START
     - bypass
     - each entry to Run-Test/Idle starts memory BIST, unless it is running.
       An entry after a run has ended starts a new run, whose status replaces
       the last
   * - ``0101``
     - BIST_STATUS
     - BIST_STATUS
     - reads the BIST status

.. list-table:: BIST_STATUS bits
   :header-rows: 1

   * - bit
     - field
     - macro
     - BIST group
   * - 15
     - ``done``
     -
     -
   * - 14
     - ``fail``
     -
     -
   * - 13
     - ``running``
     -
     -
   * - 12
     - ``macro_fail[12]``
     - ``os_1``
     - 4
   * - 11
     - ``macro_fail[11]``
     - ``os_0``
     - 4
   * - 10
     - ``macro_fail[10]``
     - ``hv``
     - 4
   * - 9
     - ``macro_fail[9]``
     - ``cq_3``
     - 3
   * - 8
     - ``macro_fail[8]``
     - ``cq_2``
     - 3
   * - 7
     - ``macro_fail[7]``
     - ``cq_1``
     - 3
   * - 6
     - ``macro_fail[6]``
     - ``cq_0``
     - 3
   * - 5
     - ``macro_fail[5]``
     - ``wc_c_b``
     - 2
   * - 4
     - ``macro_fail[4]``
     - ``wc_y1_b``
     - 2
   * - 3
     - ``macro_fail[3]``
     - ``wc_y0_b``
     - 2
   * - 2
     - ``macro_fail[2]``
     - ``wc_c_f``
     - 1
   * - 1
     - ``macro_fail[1]``
     - ``wc_y1_f``
     - 1
   * - 0
     - ``macro_fail[0]``
     - ``wc_y0_f``
     - 1

A ``macro_fail`` bit is set when its macro has failed, and ``fail`` is their
OR. ``running`` is high while a run is in progress and ``done`` rises when it
ends. The TAP takes the status word from the core whole, as a copy that the
core stops on the TAP's request and that the TAP loads once the core has
acknowledged the stop, over synchronizers both ways. Every captured word is
therefore a word that the core held in one cycle: at the end of a run either
the running word or the finished one, and after a core reset either the word
held before it or zero. A captured word is at most 14 ``tck`` cycles old. In
the TAP ``fail`` and ``macro_fail`` read as zero until ``done`` is set. AHB-Lite reads the same 16 bits in ``BIST_STATUS``,
where a run's fail bits can show before ``done``.

The test program runs BIST with the steps below, from any TAP state and with
the core out of reset. Bits are listed in TCK order. TMS and TDI are applied
before the rising edge, and TDO is compared at that edge (``x`` is not
compared). A single bit holds for every TCK of its step. The read step shows
the word of a run in which every macro passes. The wait assumes ``clk_core`` at
137 MHz and ``tck`` at 20 MHz, and covers the run length given under memory
BIST with 6.6% to spare.

.. list-table:: TCK sequence for BIST
   :header-rows: 1

   * - step
     - TCK
     - TMS
     - TDI
     - TDO
     - state after the step
   * - reset
     - 6
     - ``111110``
     - ``0``
     - ``x``
     - Run-Test/Idle
   * - start
     - 10
     - ``1100000110``
     - ``0000001000``
     - ``xxxx1000xx``
     - Run-Test/Idle, with BIST started
   * - wait
     - 3,200
     - ``0``
     - ``0``
     - ``x``
     - Run-Test/Idle
   * - select
     - 10
     - ``1100000110``
     - ``0000101000``
     - ``xxxx1000xx``
     - Run-Test/Idle
   * - read
     - 21
     - ``100000000000000000110``
     - ``0``
     - ``xxx0000000000000001xx``
     - Run-Test/Idle

Entering or leaving CHAIN switches the clock trees without glitch protection,
so the test program resets both domains after leaving it.

Memory BIST
-----------

BIST tests the 13 macros through their BIST ports at ``clk_core`` speed with
March C- on a solid and a checkerboard background (chapter 16, section 16.4.2
of the same book), in four groups run one after another: the forward window
banks, the backward window banks, the coefficient queue, then the header store
and the staging banks.

When BIST starts the core lowers ``ed_ready``, issues no more read requests and
waits for every outstanding read answer. The start is registered on ``tck``
and synchronized into ``clk_core``. From the TCK edge that enters
Run-Test/Idle under BIST_START, the last beat is taken and the last read
request made at most 1 ``tck`` + 4 ``clk_core`` cycles later. The intake then
finishes the beats already in its input buffer, so the last macroblock enters
the pipeline within 1 ``tck`` + 7 ``clk_core`` cycles, or 2 ``clk_core``
cycles more for each missing block of a macroblock that a header completes.
Macroblocks already in the pipeline are still processed, and their output is
dropped. Each macro then has one idle cycle
before and after each change of its BIST enable. ``running`` rises after the
entry idle cycle and ``done`` after the exit idle cycle. The status holds until
the next core reset or the next run. A core reset is required before decoding
resumes, and the configuration refresh then restores the programmed registers.
From the start of a run until that core reset, ``STATUS`` bits ``busy`` and
``buffer_busy`` have no meaning. BIST_START must be entered only with the core
out of reset: an entry while the core is in reset or leaving it may or may not
start a run.

.. list-table:: BIST run length
   :header-rows: 1

   * - from
     - to
     - ``clk_core`` cycles
   * - the TCK edge that enters Run-Test/Idle under BIST_START
     - ``done`` read over AHB-Lite
     - 20,555

The start and ``done`` cross between asynchronous clocks, so the length
varies with their phases. With ``clk_core`` at 137 MHz, ``tck`` at 20 MHz and
``clk_fab`` at 100 MHz it was 20,544 to 20,552 cycles with a read in every
``clk_fab`` cycle and 20,546 to 20,555 with a read in every third, over 340
runs of the RTL at commit 676d6e2 in simulation with no read outstanding at
the start. The table gives the longest. Outstanding read answers add the time
the memory controller takes to return them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AHB write and a core update of the same status register
     - the core's value wins. Status registers are read-only
   * - AHB write of ``BUFFER_BASEn`` while a picture that names buffer n is in
       the block
     - the picture keeps the address sampled at its header
   * - BIST_START during decoding
     - decoding stops as described under memory BIST, and the pictures in the
       block are lost. A write already offered on ``mw`` stays offered until
       it is taken, and staged macroblocks not yet offered are dropped. The
       rest of a macroblock partly written is dropped too
   * - BIST_START while BIST runs
     - ignored
   * - four pictures in the block, a full coefficient queue (256 blocks) or a
       full header store (32 macroblocks)
     - ``ed_ready`` stays low until space is free
   * - fill writes and array reads of one window bank
     - the read wins, the write waits in the fill buffer, and
       ``mr_rsp_ready`` falls while the buffer is full
   * - a picture's window fetch and an earlier picture still writing one of
       its reference buffers (the destination buffer too, for the second field
       of a P frame)
     - the fetch waits until that picture's last macroblock is written
   * - a window cache slot and a new fetch
     - a slot is refilled only after the array's last read of it
   * - ``mw_ready`` low
     - the array and the staging banks stall once the staging space is full
