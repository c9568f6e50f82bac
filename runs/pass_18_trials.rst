Release 1.1 trials: where the core tree's late tail came from, and the tree that replaced it
===========================================================================================

These trials decided the clock trees of release 1.1. Trials t0 to t16
started from one placement, release 1.0's ``3_place.odb`` rebuilt from
91230f0 (run pass-17r below); t17 started from pass-18's ``3_place.odb``,
which is the same placement (synthesis to global placement gave the same
databases, byte for byte). Each ran the tree step alone at four
threads (the tree builder, ``flow/post_cts.tcl`` up to its timing repair,
``TREE_STAGE_ONLY=1``), and was read with ``scripts/clock_arrivals.tcl``:
slow corner, functional mode, derates off, first with placement parasitics
and then after a global route of the tree stage's database with the flow's
layers, adjustments and per-corner wire parasitics (``PARASITICS=global_route``).
Figures are register clock arrivals of the core tree in ns, min to max
(spread); p5 to p95 where the tail matters.

Pass-17r: release 1.0 rebuilt
-----------------------------

``make final`` of a clean checkout of 91230f0 at eight threads on this
machine. Its logs match pass-17's figures wherever pass-17's record gives them:
the ECO's first round made 326 new or resized cells and routed 799 nets
again, and left setup at -0.479 ns and hold at -0.054 ns, as on pass-17.

====================================  ===========================  ===========
stage (parasitics)                    core registers               spread
====================================  ===========================  ===========
tree stage (placement)                2.569 to 3.009               0.441
tree stage, global route              2.539 to 4.188               1.649
routed, before the ECO (extracted)    2.408 to 3.415               1.006
pass-17 at sign-off (extracted)       2.406 to 3.407               1.001
====================================  ===========================  ===========

The tail is made by the tree's routing, not by the registers' own buffers
after the tree nor by the ECO: the routed database read with its extraction
before the first ECO round already spans 2.408 to 3.415 ns, as sign-off does
after all four rounds. The late registers lie in the gaps of the west macro
stack (``u_window_cache.captured[*]``, ``head[*]``, the collars), and on each
of their paths the H-tree segments that join two gaps (186 to 259 um apart,
0.01 to 0.03 ns each with placement parasitics) took 0.07 to 0.17 ns each once
routed, and 0.27 to 0.36 ns at global routing: no layer crosses a macro
upright, so each such wire goes round the stack's end. At the tree stage the
ungated registers were within 0.36 ns and the gated ones within 0.44 ns.

Trials
------

==========  ==========================================================  ============================  ============================
trial       change (each on the one before unless said)                 placement                     global route
==========  ==========================================================  ============================  ============================
t0          release 1.0's tree step, no repair                          2.512 to 2.953 (0.441)
t5          a repeater every 200 um on every clock load over 250 um     2.490 to 3.427 (0.938)
            from its driver
t4          t5, leaf drivers down to ``sg13g2_buf_4``, delay cells      max 3.43, 3.91, 4.16, 4.44
            to the current latest, three rounds                         after each round; 4,345 cells
t7          no repeaters; each gap's sinks of each multiplexer output   2.807 to 3.320 (0.513)        2.770 to 3.438 (0.669),
            behind a buffer at the stack's inner edge                                                 ungated 0.363
t10         t7, a buffer at each clock port, the SRAM branch round      balanced 3.216 to 3.393       3.583 to 4.092 (0.509),
            the stacks, delay chains ending in ``sg13g2_buf_2`` up to                                 p5 to p95 3.613 to 3.771
            a fixed target
t15         t10, each clock gate's sinks split by gap too, each         before 3.175 to 3.913,
            multiplexer at its sinks' middle, ``sg13g2_buf_4`` leaves   balanced 3.779 to 3.970
t12         t15 without the tree builder's latency balance              before 2.222 to 4.168,
            (``-no_insertion_delay``)                                   balanced 4.050 to 4.236
t14         t15, late subtrees moved one level up the tree              latest 3.913, 4.291, 4.209,
                                                                        4.358 after each round
t16         t10, multiplexers at their sinks' middle, ``sg13g2_buf_4``  before 2.409 to 3.159,        3.065 to 3.665 (0.600),
            leaves, gates not split by gap (pass-18's tree)             balanced 3.044 to 3.211       p5 to p95 3.129 to 3.296,
                                                                        (0.167)                       ungated 0.273
t17         t16, each clock gate whose registers lie in more than one   before 2.592 to 3.315,        3.150 to 3.413 (0.263),
            gap (or in a gap and outside) copied for each further       balanced 3.080 to 3.267       p5 to p95 3.221 to 3.352,
            group (pass-19's tree)                                      (0.187)                       ungated 0.247, gated 0.230
==========  ==========================================================  ============================  ============================

What each showed:

- Repeaters on long clock wires (t5) add a stage each and made the tree
  later at placement (latest 3.427 ns) without touching the cause, which is
  the wire's path round a macro, not its length.
- Delay cells driving an ``sg13g2_buf_16`` input directly, aimed at a target
  that moved with each round (t4), overshot: each round's latest was later
  than the last, and the cells' delays were 25% over their first estimate.
  A chain that ends in an ``sg13g2_buf_2``, a fixed target (the latest register
  before the first round) and chains that never exceed the need close in from
  below (t10, t16: three rounds, spread 0.73 to 0.17 ns).
- Gap buffers on the multiplexer outputs (t7) took the global route's tail
  from 4.19 to 3.44 ns: the tree builder builds each gap's tree along its gap.
- Splitting the clock gates' outputs by gap as well (t15) put those registers
  a gap buffer deeper, and the tree builder's latency balance answered with
  chains of up to twelve ``sg13g2_buf_16`` delay buffers ahead of the gates'
  tree: every register came out about 0.6 ns later. Without that balance
  (t12) every sink hangs at the same depth and the gated gap registers came
  out 1.9 ns after the rest; moving late subtrees up a level (t14) loaded the
  upper nets and made the latest later each round.
- pass-18's tree (t16) is balanced to 0.167 ns at placement and spans 0.600 ns
  at global routing, 0.17 ns between its 5th and 95th percentiles; its tail is
  the 194 registers below ``u_pred_array.u_residual_gate``, which lie in three
  gaps of the east stack, and whose gate's own tree joins those gaps across
  the macros. That is the one place where the tree still crosses a macro.
- Copying such gates (t17: ten copies, the residual gate's two far groups
  of 41 and 70 registers, three lane gates' groups of 5 to 16 registers in a
  gap, and five collar gates' groups of 3 to 13 registers outside their gap)
  keeps every gate's tree inside one gap or outside the stacks. At global
  routing the core tree spans 0.263 ns, the residual gate's far copy is at
  3.361 ns on average (3.336 to 3.377), and the latest register is a collar
  register (``os_1_collar``, 3.413 ns) whose path has no crossing; the tree
  takes 1,813 delay cells to balance (2,268 for t16). Every justified change
  went into pass-19 with it.
