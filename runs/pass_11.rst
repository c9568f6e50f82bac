Run pass-11: closure of setup, slew and the clock trees
=======================================================

Pass-10 missed setup by 0.773 ns at the slow corner, and the flow's own ECO
believed -0.212 ns. The cause of that gap was the flow's capacitance: sign-off
scales the extraction by 1.12 at the slow corner, the flow did not
(``correlation.rst``). With nominal parasitics every repair, from placement to
the ECO, aimed at a design 12% lighter than the one sign-off times, and the
weak single-strength gates on long nets (``o21ai_1`` driving 245 fF of routed
wire at 3.6 ns on pass-10's worst path) passed repair with room to spare.

Changes against pass-10
-----------------------

- ``flow/rc.tcl``: the estimates take sign-off's corner scaling (1.12 and
  0.88) and the technology LEF's 20 ohm cuts in place of the platform's 2 ohm
  (4b4cfbc). The ECO scales its extraction the same way.
- Repair to 20% inside the slew and capacitance limits, and no wire longer
  than 600 um unbuffered, at placement and at global routing
  (``flow/repair_design.tcl``). Nets into dont_touch cells and the
  pass-through bus are held out of it (30413c2, f86858d, b026b88).
- The core tree with a buffer every 200 um down its trunks in place of 100,
  and a buffer at the centre of any registers more than 100 um from a trunk
  buffer (the pass-through stages' 344 ps of clock slew).
- A buffer on each scan input, placed at its port, as the chains are stitched.
- ECO: weak gates whose extracted slew exceeds 1.5 ns get a strong buffer
  before repair; the SRAM clock leads are raised side by side until the latest
  pin is inside the window and the others delayed alone, so that an
  ``A_BIST_CLK`` pin with no trim of its own can still rise.
- RTL: the output writer drops its staged macroblocks when BIST starts
  (d63e01b, design fault D1 of the test plan).

Trials at global routing
------------------------

Trial 11a (the flow as it stands) and trial 11b (routability-driven
placement) ran side by side at six threads toward global routing.

- 11a on 4b4cfbc stopped in placement: buffering ``test_mode`` for its length
  reached the dont_touch clock multiplexers (RSZ-3006). 30413c2 holds such
  nets.
- 11b on 4b4cfbc ended global routing's 30 rounds with 3,257 edges of
  overflow and 7.76 m of wire (pass-10: none, 7.35 m). The overflow lay over
  the macros beside the west and east bus channels (2,917 edges over macros,
  122 elsewhere). The new longest wire had buffered the pass-through bus,
  which crosses each strip in its channel by design: 160 repeaters stood in
  the west channel, where pass-10 had none.
- 11a on 30413c2 and 11b on f86858d, which held only the bus nets joining a
  port buffer to a stage, were stopped in the overflow rounds. At round 20
  both still overflowed at the channels and the ``de_in`` and ``de_out`` pins
  (11a: 638 edges over macros and 436 elsewhere; 11b: 1,236 and 424). The
  repeaters sat on the port nets and behind the placement's own buffers, which
  that hold missed; b026b88 holds the bus from its ports through every buffer
  to the stages.

Away from the channels the two placements overflowed alike, so routability-
driven placement bought nothing that the trials could show, and the full run
keeps it off as pass-10 did.

First full run
--------------

``make signoff`` on a clone of b026b88 at eight threads, with the RTL fix of
d63e01b. Placement ended at +0.036 ns of setup slack with placement
parasitics at max RC, and the tree at -0.079 ns (one endpoint) after its
repair. The core tree's insertion delay fell from 2.010 to 2.410 ns (pass-10,
placement parasitics, slow corner) to 1.477 to 2.021 ns, but its spread rose
from 0.400 to 0.544 ns; 247 groups of registers got a buffer of their own
beside a trunk buffer.

Global routing ended its 30 rounds with 914 edges of overflow and 7.76 m of
wire (pass-10: 0 after 14 rounds, 7.35 m), so the run was stopped. The
overflow of round 20 lay at the west strip's channel mouth beside the ``wc_y1``
pair (58 edges over macros, 195 elsewhere), where the cells were no more
numerous than in pass-10 (178 against 175 in a 105 x 143 um box), so the extra
wire passed through. The half-perimeter of the nets at the tree was only 1%
above pass-10's, and 75 of the 600 um limit's repeaters still stood in the
west bus channel on nets that cross it (the collars' BIST addresses among
them). The longest wire is now the resizer's own 1,400 um, and global routing
gets 50 rounds.

A third trial, 11b on b026b88 at four threads, was stopped at round 20: its
overflow fell as the full run's did (1,544 report lines at round 15 against
1,484), so routability-driven placement stays off.

Second full run
---------------

``make signoff`` on a clone of 0bc7064 at eight threads; ``flow/eco.tcl`` was
brought to 90b6925 before routing, so that the ECO's repair_design holds the
nets into dont_touch cells as placement does. The longest-wire repair found
14 long wires at placement in place of 1,347, and global routing ended clean
after 13 rounds with 7.34 m of wire, as pass-10's did. Setup was -0.009 ns
after the tree (placement parasitics at max RC) and -1.419 ns at the first
global route with max RC, which the stage's repair brought to -0.136 ns on
7 endpoints (lane products), where pass-10's nominal figures read 0.000.

A hedge at five threads with a placement density of 0.50 in place of 0.55
reached global routing at the same time and was stopped: placement ended at
-1.411 ns, the tree at -1.106 ns, and the first route at 8.73 m of wire.

ECO rounds
----------

The first round found -0.638 ns of setup slack (TNS -4.11 ns) and -0.293 ns
of hold on the routed database, extracted at max RC, where pass-10's first
round had read -0.805 ns with nominal RC. It isolated 153 weak drivers whose
extracted slew exceeded 1.5 ns, and repair reached -0.255 ns on one endpoint
(a lane's ``product[12]``). Its three further sets of isolation on the paths
still failing then took that same path to -0.535 ns, because the drivers they
chose there drive short nets, so the sets are gone from the ECO (31db4da,
in place before the second round). After routing 310 cells and 673 nets the
round ended at -0.606 ns (TNS -3.27 ns) and +0.037 ns of hold. The second
round isolated 14 more drivers and repaired to +0.025 ns before its routing.

The SRAM clock leads did not close. The core tree's registers now arrive about
0.5 ns earlier than pass-10's (mean 1.70 against 2.19 ns after the tree,
placement parasitics), while the SRAM branch (root buffer, a repeater every
400 um, a buffer per strip and per macro) is as slow as before. After the tree
only 28 trim buffers were needed for a lead of 0.481 to 0.543 ns, and the
extraction then took 0.2 to 0.35 ns off every lead, as on pass-10. The first
round removed 24 trims, the strip chains and the ``A_CLK`` pins' own, which
raised ``A_CLK`` to 0.50 to 0.61 ns; no trim stood in front of any
``A_BIST_CLK`` clock gate, so those pins stayed at 0.30 to 0.41 ns (flow
extraction, slow corner), and the second round had nothing left to remove.
The cause is the branch, not the trimming: it needs a faster trunk (stronger
repeaters further apart) so that its untrimmed lead exceeds the window by the
extraction's 0.35 ns, which leaves trims in front of every pin for the ECO.

Sign-off of pass-11
-------------------

The flow ended at 06:08 after 1 h 45 min. The ``make signoff`` steps after it
did not run sign-off: a stopped process of the first full run had left files
in ``build/signoff/rodna_dcd``, and ``signoff run`` refuses such a folder. The
folder was emptied and ``signoff run signoff/rodna_dcd.toml --record --out
build/signoff/rodna_dcd`` run by hand on the same build (18 min), then
``make phys-checks``. Verdict: SIGNOFF FAIL, with slack and electrical open on
their pending rows and clocks failing only because its pending row had
nothing left under it.

.. list-table:: Worst slack in ns, sign-off's extraction with 5% OCV
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -0.166 (2 endpoints, -0.238 in all)
     - +1.818
     - +2.427
     - +0.094
     - +0.075
     - +0.050
   * - shift and capture
     - +2.749
     - +3.040
     - +3.202
     - +0.094
     - +0.064
     - +0.035
   * - mbist
     - +0.093
     - +1.818
     - +2.427
     - +0.094
     - +0.075
     - +0.050

The two misses end on ``os_0`` and ``os_1`` ``A_MEN`` from
``u_pred_array.s_written[0]``. ``clock_share`` gives 0.730 ns of each path to
the clock, nearly all of it the SRAM clock lead that the design takes on
purpose. The flow's own timing after its second ECO round read -0.166 ns and
-0.238 ns too, and ``correlate`` found the 100 worst endpoints equal to 1 ps.

Clock slew passes (138 ps worst against 150), capacitance passes, and every
port that switches has a buffer. Slew misses its limit on five SRAM data pins
at the slow corner (``wc_y1_b`` and ``wc_y1_f`` ``A_DIN[29]`` 0.661 ns against
0.595 ns). DRC (main deck) 0 markers, LVS 12 of 12, IR drop 1.174%, hold
buffers 2.12% of cell area (1,782 cells), BIST power drop 1.408%.

The core tree's registers span 2.453 to 3.483 ns at the slow corner with
sign-off's extraction (mean 2.680 ns, spread 1.030 ns), against 2.904 to 3.647
ns on pass-10: insertion fell by about 0.5 ns, but the spread grew. The SRAM
``A_BIST_CLK`` leads stay at 0.304 to 0.435 ns on 11 of 13 macros.

Pass-12: the third ECO round
----------------------------

Pass-11's build, brought to adfe970, which adds a third ECO round on the
routed and filled database (``flow/eco_final_round.tcl``), then ``make
signoff`` on it. The round started from -0.166 ns (TNS -0.238 ns), repaired to
+0.036 ns before routing, changed 5 cells and 11 nets, and read +0.032 ns after
routing. Sign-off agreed:

.. list-table:: Worst slack in ns, sign-off's extraction with 5% OCV
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.032
     - +1.821
     - +2.427
     - +0.094
     - +0.075
     - +0.050
   * - shift and capture
     - +2.749
     - +3.040
     - +3.202
     - +0.094
     - +0.064
     - +0.035
   * - mbist
     - +0.093
     - +1.821
     - +2.427
     - +0.094
     - +0.075
     - +0.050

Its verdict read SIGNOFF FAIL only because ``signoff/pending`` still held the
rows for slack and clocks, under which nothing failed, and electrical stayed
open on the same five SRAM data pins. DRC 0 markers, LVS 12 of 12.

Pass-13: stronger drivers of the macro inputs, SIGNOFF PASS
-----------------------------------------------------------

Pass-12's five slew misses sat on SRAM data pins of the ``wc_y1`` pair
(``A_DIN[29]`` at 0.661 ns against 0.595 ns, behind an ``sg13g2_buf_4``
250 um south of the channel) and of ``cq_3`` (behind ``o21ai_1`` gates).
repair_design had passed them, so 86de422 adds a step to the ECO: every driver
of a macro input whose slew exceeds 0.55 ns at the slow corner is sized up if
it is a buffer, or gets an ``sg13g2_buf_8`` beside it if it is a gate. Run on
pass-12's routed database as a fourth round (the round script started from
pass-12's ``5_route.odb``, and the final stage's steps were run directly, since
make's dates on the copied build would have restarted synthesis), it made 19
drivers stronger, and the flow read +0.032 ns of setup and +0.050 ns of hold
after routing.

``signoff run --only parasitics,electrical`` first showed every electrical
item passing. The electrical row then left ``signoff/pending``, and the whole
``signoff run signoff/rodna_dcd.toml --record`` (25 min) printed::

  PASS  electrical   37 of 37 items passed, 583 s
  PASS  slack        72 of 72 items passed, 589 s
  PASS  clocks       38 of 38 items passed, 942 s
  PASS  lvs          12 of 12 items passed, 1393 s
  PASS  drc          3 of 3 items passed, 1492 s
  SIGNOFF PASS rodna_dcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst slack in ns on pass-13, sign-off's extraction with 5% OCV
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.032
     - +1.821
     - +2.427
     - +0.109
     - +0.086
     - +0.050
   * - shift and capture
     - +2.749
     - +3.040
     - +3.202
     - +0.109
     - +0.064
     - +0.035
   * - mbist
     - +0.093
     - +1.821
     - +2.427
     - +0.109
     - +0.086
     - +0.050

Shift hold across the lockup latch at the fast corner: +0.418 ns into the
latch from the last core flop of chain 7 (pass-11's sign-off tables), and the
latch's output to the first fabric flop is a half-cycle path.

.. list-table:: Before and after, by failure class
   :header-rows: 1

   * - class
     - pass-10
     - pass-11
     - pass-13
   * - setup, slow corner
     - -0.773 ns, 85 endpoints
     - -0.166 ns, 2 endpoints
     - +0.032 ns
   * - flow against sign-off, worst endpoint
     - -0.212 against -0.773 ns
     - -0.166 against -0.166 ns
     - +0.032 against +0.032 ns
   * - slew and capacitance misses
     - 133 and 73 pins, 7 SRAM pins at typical
     - 5 SRAM data pins at slow
     - none
   * - clock slew, typical
     - 344 ps on 6 pins
     - 138 ps
     - 138 ps
   * - scan inputs without a port buffer
     - 4
     - 0
     - 0
   * - SRAM ``A_BIST_CLK`` leads outside 0.45 to 0.6 ns
     - 6 (0.381 to 0.446 ns)
     - 11 (0.304 to 0.435 ns)
     - 13 (11 ``A_BIST_CLK`` at 0.304 to 0.412 ns, two ``A_CLK`` at 0.615
       and 0.620 ns)
   * - hold, worst
     - +0.043 ns
     - +0.035 ns
     - +0.035 ns
   * - hold buffers
     - 2.27%
     - 2.12%
     - 2.12% (pass-12)

The SRAM clock leads have had three attempts, each recorded: pass-10's per-pin
trims in the ECO, pass-11's side raise to the latest pin, and pass-12's and
pass-13's further rounds, which found no trim left in front of the gates. The
fast-corner scan shift simulation fails on chains 1 and 3 of pass-12 and
pass-13, as the test plan records. The kit's extra DRC rules were not run.

.. image:: pass_13_layout.png

.. image:: pass_11_congestion.png

After sign-off, on pass-13's database: ``make scan-shift``, ``tap-table``,
``final-bist`` and ``final-bist-fault`` pass (BIST status 0x8000 after 20,548
``clk_core`` cycles, 0xC400 with a faulty ``hv``); ``make scan-shift-fast``
fails on chains 1 and 3; ``make phys-checks`` passes hold-area, floorplan
figures, IR drop at BIST power, correlate and clock-share and fails
clock-tree; ``make handoff`` builds every view, and its load and netlist checks
pass, while ``handoff-agree`` fails on one slow-corner figure (``trst_n``
setup to ``tck``, 6.2 ps against 5 ps).
