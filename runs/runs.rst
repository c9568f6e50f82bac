Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - cell area (mm2)
   * - place-1
     - ffc4ff3
     - detailed placement
     - -12.33
     - -22,605
     - -0.48
     - not routed
     - not run
     - 72,681
     - 1.162
   * - place-1, repaired
     - ffc4ff3
     - placement, extra repair_timing
     - -2.22
     - -829
     - +0.001
     - not routed
     - not run
     - 73,430
     - 1.16
   * - place-2
     - eb56b68
     - placement with repair
     - -0.088
     - -0.240
     - +0.048
     - not routed
     - not run
     - 68,089
     - 1.178

   * - pass-1
     - 0990c5b
     - global routing, stopped (no convergence)
     - -0.036 (after the tree)
     - -0.082
     - +0.032
     - about 11,000 edges
     - not run
     - not measured
     - not measured
   * - pass-2
     - dfcb51f
     - global routing, stopped (no convergence)
     - -0.004 (after the tree)
     - -0.004
     - +0.019
     - 9,703 edges
     - not run
     - 72,300
     - 1.329
   * - pass-3
     - 4229e05
     - global routing with repair, unfinished
     - +0.006 (after the tree)
     - 0
     - -0.040
     - 2,856 edges
     - not run
     - 73,080
     - 1.344
   * - pass-4
     - e6f6158
     - GDS, whole sign-off run (DRC unfinished)
     - -7.382 (extracted, sign-off)
     - -653.6 (sign-off)
     - -1.168 (slow), -0.449 (fast)
     - 0
     - 0 (router); deck unfinished
     - 78,209
     - 1.367
   * - pass-5
     - dc7c1e5
     - GDS; only rtl and equiv run (pass)
     - not run
     - not run
     - not run
     - 0
     - 0 (router)
     - not measured
     - not measured

   * - pass-6
     - cd04e4c
     - GDS, ``make signoff`` end to end (DRC deck unfinished)
     - -1.669 (extracted, sign-off)
     - -109.2 (sign-off)
     - -0.746 (slow), -0.242 (fast)
     - 0
     - 0 (router); deck unfinished
     - 78,376
     - 1.372
   * - pass-7
     - 2107626, ECO ahead of the fill (4118fe6)
     - GDS with the ECO; sign-off slack, clocks and electrical only
     - -1.386 (extracted, sign-off)
     - -19.33 (sign-off)
     - -0.021 (slow), +0.027 (fast)
     - 0
     - 0 (router)
     - 78,483
     - 1.373
   * - pass-8
     - bb24b68
     - GDS, ``make signoff`` end to end, DRC included
     - -0.528 (extracted, sign-off)
     - -24.19 (sign-off)
     - -0.021 (slow), +0.029 (fast)
     - 0
     - 353 (deck: ``NW.b1`` 321, ``topmetal2_pin_Offgrid`` 32); 0 (router)
     - 78,235
     - 1.368
   * - pass-9
     - 3ad08b8, ECO from f0ab52e, second round again with 2d4087b
     - routing with both ECO rounds (trial; no sign-off)
     - -0.057 (flow extraction, no OCV)
     - -0.084
     - +0.050 (flow)
     - 0
     - not run
     - not measured
     - not measured
   * - pass-10
     - 38eb978, brought to 2d4087b before the ECO
     - GDS, ``make signoff`` end to end
     - -0.773 (extracted, sign-off)
     - -20.11 (sign-off)
     - +0.124 (slow), +0.045 (fast)
     - 0
     - 0 (deck and router)
     - 77,782
     - 1.359
   * - pass-11
     - 0bc7064, ECO from 90b6925 and 31db4da
     - GDS, ``make signoff`` (sign-off run by hand on the same build)
     - -0.166 (extracted, sign-off)
     - -0.238 (sign-off)
     - +0.094 (slow), +0.035 (fast)
     - 0
     - 0 (deck and router)
     - 78,899
     - 1.370
   * - pass-12
     - pass-11's build with adfe970 (third ECO round)
     - GDS, ``make signoff``
     - +0.032 (extracted, sign-off)
     - 0
     - +0.094 (slow), +0.035 (fast)
     - 0
     - 0 (deck and router)
     - 78,899
     - 1.370
   * - pass-13
     - pass-12's database with 86de422 (stronger drivers of macro inputs)
     - GDS, ``signoff run`` (SIGNOFF PASS)
     - +0.032 (extracted, sign-off)
     - 0
     - +0.109 (slow), +0.035 (fast)
     - 0
     - 0 (deck and router)
     - 78,918
     - 1.370
   * - pass-14
     - 1ee3b50, clean checkout
     - GDS, ``make signoff`` (SIGNOFF FAIL: clocks)
     - +0.011 (extracted, sign-off)
     - 0
     - +0.036 (worst over the corners)
     - 0
     - 0 (deck and router)
     - 78,931
     - 1.370
   * - pass-15
     - 8a95548, clean checkout
     - GDS, ``make signoff`` (SIGNOFF FAIL: routing, lvs, parasitics, clocks)
     - +0.033 (extracted, sign-off)
     - 0
     - +0.052 (worst over the corners)
     - 0
     - 0 (deck and router); one unrouted net
     - 79,042
     - 1.373
   * - pass-16
     - bf7bd81, clean checkout (first release candidate)
     - GDS, ``make signoff`` and ``--release`` (SIGNOFF FAIL: electrical)
     - +0.095 (extracted, sign-off)
     - 0
     - +0.050 (worst over the corners)
     - 0
     - 0 (deck and router)
     - 79,079
     - 1.374
   * - pass-16e
     - pass-16's build with f19bf35 (``make eco-extra``)
     - GDS, ``signoff run`` (SIGNOFF PASS)
     - +0.095 (extracted, sign-off)
     - 0
     - +0.050 (worst over the corners)
     - 0
     - 0 (deck and router)
     - 79,085
     - 1.374
   * - pass-17
     - 652bdaa, clean checkout (release 1.0)
     - GDS, ``make signoff`` and ``--release`` (SIGNOFF PASS)
     - +0.086 (extracted, sign-off)
     - 0
     - +0.050 (worst over the corners)
     - 0
     - 0 (deck and router)
     - 79,100
     - 1.374
   * - pass-18
     - 3f445e7, clean checkout
     - GDS, ``make signoff`` (SIGNOFF FAIL: one macro output at 66.41 fF)
     - +0.112 (extracted, sign-off)
     - 0
     - +0.036 (fast, ``scan_in[5]``)
     - 0
     - 0 (deck and router)
     - 80,258
     - 1.331
   * - pass-19
     - 2dac17d (not on the main line), clean checkout
     - GDS, sign-off's slack check (-0.155 ns on lane 4); the run was stopped
       in sign-off
     - -0.155 (extracted, sign-off)
     - -0.259
     - +0.050 (fast)
     - 0
     - not judged
     - not read
     - not read
   * - pass-20
     - eaaa5f6, clean checkout (release 1.1)
     - GDS, ``make signoff`` (SIGNOFF PASS)
     - +0.107 (extracted, sign-off)
     - 0
     - +0.036 (fast, ``scan_in[5]``)
     - 0
     - 0 (deck and router)
     - 80,260
     - 1.332
   * - ECO trials A and B
     - 2259f07's ECO on pass-20's database
     - one ECO round each, routed
     - +0.107 (extracted, flow)
     - 0
     - +0.051 (fast)
     - 0
     - not judged
     - not read
     - not read
   * - pass-21
     - 2259f07, clean checkout (release 1.1)
     - GDS, ``make signoff`` (SIGNOFF PASS)
     - +0.111 (extracted, sign-off)
     - 0
     - +0.051 (fast)
     - 0
     - 0 (deck and router)
     - 80,252
     - 1.331
   * - trial t22
     - f42e48b's tree stage on pass-21's placement
     - global routing
     - -0.009 (tree stage, flow)
     - -0.009
     - +0.050 (fast)
     - 0
     - not routed
     - not read
     - not read
   * - pass-22
     - f42e48b, clean checkout
     - GDS, ``make signoff`` (SIGNOFF FAIL, one setup endpoint)
     - -0.041 (extracted, sign-off)
     - -0.041
     - +0.050 (fast)
     - 0
     - 0 (deck and router)
     - 80,224
     - 1.330
   * - pass-23
     - 808b171's clone with c67af11's ECO (no pin swaps)
     - third ECO round; the fourth stopped (``RSZ-0074``), no GDS
     - +0.018 (extracted, flow)
     - 0
     - +0.050 (fast)
     - 0
     - not judged
     - not read
     - not read
   * - trial t24e
     - acc6188's ECO, one round on pass-22's database
     - ECO round, routed (no GDS)
     - +0.103 (extracted, flow)
     - 0
     - +0.050 (fast)
     - 0
     - not judged
     - not read
     - not read
   * - pass-24
     - 6be4fa6, clean checkout
     - GDS, ``make signoff`` (SIGNOFF FAIL: parasitics, electrical)
     - +0.259 (extracted, sign-off)
     - 0
     - +0.050 (fast)
     - 0
     - 0 (deck and router)
     - 80,139
     - 1.330
   * - pass-24e
     - f97210e's ECO, two rounds on pass-24's database
     - GDS, sign-off
     - +0.259 (extracted, sign-off)
     - 0
     - +0.050 (fast)
     - 0
     - 0 (deck and router)
     - not read
     - not read
   * - pass-25
     - 6be4fa6 with a tree-stage trim rule (not on main)
     - stopped in detailed routing
     - not read
     - not read
     - not read
     - 0
     - not judged
     - not read
     - not read
   * - pass-26
     - f97210e, clean checkout
     - ECO closed in two rounds; stopped in the final stage, before sign-off
     - +0.254 (extracted, flow)
     - 0
     - +0.050 (fast)
     - 0
     - not judged
     - not read
     - not read
   * - pass-27, first start
     - 676d6e2, clean checkout
     - stopped in detailed routing (the TAP handshake's trst_n fault found)
     - not read
     - not read
     - not read
     - 0
     - not judged
     - not read
     - not read
   * - pass-27 (release 1.2)
     - 60944b5, clean checkout; sign-off at df49484, release run at 81353bc
     - sign-off, SIGNOFF PASS (29 checks; 30 under ``--release``)
     - +0.200 (sign-off)
     - 0
     - +0.109 (slow), +0.050 (fast)
     - 0
     - 0 (main deck)
     - 79,773
     - 1.324
   * - pass-28
     - 13b04cd, clean checkout; sign-off at ce9564e
     - sign-off, FAIL on electrical (one pin at 328.5 fF against 300 fF, capture mode); ended by the out-of-memory killer before drc, lvs and ir reported
     - +0.240 (sign-off)
     - 0
     - +0.081 (slow), +0.052 (fast)
     - 0
     - not reported
     - not read
     - not read
   * - pass-29 (release 1.3)
     - 628ce9f with pass-28's build folder (stages to the fourth ECO round kept by their stamps); release run at 6f6f129
     - sign-off, SIGNOFF PASS (29 checks)
     - +0.240 (sign-off)
     - 0
     - +0.081 (slow), +0.052 (fast)
     - 0
     - 0 (main deck)
     - 79,306
     - 1.324

WNS and TNS are setup at the slow corner (1.08 V, 125 C) on ``clk_core``,
hold is the worst at the fast corner, all with ideal clocks and placement
parasitics; from pass-1 on they are the flow's figures after the clock tree,
with built trees; where a row says sign-off, they are sign-off's extracted
figures with 5% OCV and hold is given at the slow and fast corners. Records: ``place_1.rst``, ``place_2.rst``, ``pass_1.rst``,
``pass_2.rst``, ``pass_3.rst``, ``pass_4.rst``, ``pass_6.rst`` (pass-7 is
recorded there too), ``pass_8.rst``, ``pass_9.rst``, ``pass_10.rst``,
``pass_11.rst`` (pass-12 and pass-13 are recorded there too), ``pass_14.rst``
(pass-15 too), ``pass_16.rst`` (pass-16e too), ``pass_17.rst``, ``pass_18_trials.rst``
(the clock-tree trials of release 1.1), ``pass_18.rst``, ``pass_19.rst``,
``pass_20.rst``, ``pass_21.rst`` (the ECO trials too), ``pass_22.rst`` (trial
t22 and pass-23 too), ``pass_24.rst`` (trials t24 and t24e, pass-24e, pass-25
and pass-26 too), ``pass_27.rst``, ``pass_28.rst`` (pass-29 too) and ``correlation.rst``.
