Run pass-19: clock gates copied per gap, and a setup margin in the ECO
======================================================================

Pass-19 is ``make signoff`` from a fresh clone of 2dac17d (branch of
3f445e7, not on the main line) at eight threads, started at 13:17 beside
pass-18. It adds two changes to pass-18's flow:

- each clock gate whose registers lie in more than one gap of a macro stack,
  or in a gap and outside, gets a copy for each further group of its
  registers (trial t17 of ``runs/pass_18_trials.rst``: ten copies; the core
  tree at global routing 3.150 to 3.413 ns, 0.263 ns, against 0.600 ns
  without them);
- the ECO repairs setup to a 0.08 ns margin, and its third and fourth rounds
  skip only with setup of at least 0.075 ns and hold at the 0.05 ns margin.

The tree stage gave what the trial had (registers 3.080 to 3.267 ns after
the balance, 1,813 delay cells; SRAM leads 0.493 to 0.565 ns), and global
routing's repair needed 56 hold buffers where pass-18's needed 203. Its
timing did not close: setup stayed negative through all four ECO rounds.

=========================  ==========  ==========  ==========  ==========
ECO round                  1           2           3           4
=========================  ==========  ==========  ==========  ==========
setup WNS before (ns)      -1.744      -0.246      -0.158      -0.197
hold WNS before (ns)       -0.090      -0.116      +0.050      +0.050
new or resized cells       342         46          5           1
nets routed again          815         109         26          18
setup WNS after (ns)       -0.246      -0.158      -0.197      -0.155
=========================  ==========  ==========  ==========  ==========

The failing paths are lane 4's multiplier, from ``u_lane.one[*]`` and
``two[*]`` to ``product[23]`` and ``product[24]`` (pass-18: +0.141 to +0.190
ns on the same endpoints). Lane 4's gate had a copy for its 14 registers in
gap 3 of the west stack, among them ``product[23]``. In sign-off's worst path
(slow corner, derates on) ``two[0]``, under the original gate, is clocked at
3.376 ns, and ``product[23]``, through the gap's buffer, three of the tree
builder's delay buffers and the copy, at 2.928 ns: the capture clock comes
0.45 ns before the launch clock, and the path misses by 0.155 ns.
Without derates (``scripts/clock_arrivals.tcl`` on sign-off's extraction)
the two clocks are 0.132 ns apart (3.253 and 3.121 ns), an ordinary skew for
this tree. The loss is the derate:
the copy's branch leaves the original gate's at ``clkbuf_2_1_0_core_clk``,
1.4 ns down the tree, and the 5% late derate on the launch path and the 5%
early derate on the capture path add 0.316 ns to the 0.132 ns of skew, of
which the reconvergence credit gives back only the shared part's 0.137 ns.
Under one
gate the two registers share their path down to the gate's own tree, as on
pass-18. ``repair_timing`` could not make the difference up in the data path
(RSZ-0075 on the product cone's drivers).

So a gate copy is safe only where its registers share no tight path with
the gate's other registers, which the copy step does not know.

The trees themselves met their target here. On the final database with
sign-off's slow extraction and derates off, the core tree's registers lie at
2.999 to 3.298 ns (0.298 ns, within the 0.365 ns target, and its latest
before release 1.0's 3.407 ns), the ungated ones within 0.235 ns and the gated
ones within 0.298 ns. Copies that keep each tight path's registers under one
gate are the next attempt at the core tree's skew. Pass-20 keeps
pass-18's tree and takes the ECO's setup margin from this run.

Sign-off ran to its slack check, which failed on the two lane-4 endpoints
(-0.155 ns, 0.259 ns in all, in func and mbist at the slow corner); every other
group that had reported passed, electrical included (37 of 37), and hold was at
least +0.050 ns at the fast corner. The run was then stopped by the machine's
memory limit while five runs shared it: the kernel ended sign-off's own process,
so it wrote no report; the project's steps that followed were then stopped.
