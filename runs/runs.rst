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

WNS and TNS are setup at the slow corner (1.08 V, 125 C) on ``clk_core``,
hold is the worst at the fast corner, all with ideal clocks and placement
parasitics. Records: ``place_1.rst``, ``place_2.rst``.
