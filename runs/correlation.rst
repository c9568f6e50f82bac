Flow and sign-off timing correlation
====================================

Pass-10's second ECO round ended at -0.212 ns of setup slack in the flow,
where sign-off found -0.773 ns on the same database. Sign-off extracts with
OpenRCX and the kit's rules and then scales capacitance by 1.12 at the slow
corner and by 0.88 at the fast corner. The flow's ECO extracted with the same
rules and read the nominal result at both corners, and its estimates before
routing took the platform's nominal figures and 2 ohm cuts. The whole gap is
that capacitance.

``scripts/correlate.tcl`` (``make correlate``, one of the physical checks) times a routed database as the flow's ECO now does
(both corners in one session, the flow's constraints, its own OpenRCX
extraction scaled per corner) and compares the 100 worst setup endpoints at
the slow corner with sign-off's slack on the same endpoints in ``func`` and
``mbist``. It passes when every one lies within 20 ps.

Pass-10's ``6_final.odb`` against its sign-off tables, from the project's
root::

  ODB=.../6_final.odb SIGNOFF=build/signoff/rodna_dcd \
    openroad -exit -no_init -no_splash scripts/correlate.tcl

With the corner scaling (the flow as it is now)::

  endpoint                                   flow      func     mbist difference
  u_pred_array.broadcast[35]$_DFF_P_/D     -0.773    -0.773    -0.773    -0.000
  wc_y1_f.u_macro/A_DIN[27]                -0.762    -0.762         -     0.000
  u_pred_array.broadcast[38]$_DFF_P_/D     -0.754    -0.754    -0.754    -0.000
  correlate: 100 worst endpoints at the slow corner, largest difference 0.000 ns, 0 over 0.020 ns, 0 not in sign-off's tables
  correlate: PASS

With nominal capacitance at the slow corner (``SCALE=1.0``, the ECO of
pass-10), the same check fails, and its worst endpoint is pass-10's flow
figure::

  wc_y1_f.u_macro/A_DIN[27]                -0.212    -0.762         -     0.550
  u_pred_array.broadcast[35]$_DFF_P_/D     -0.117    -0.773    -0.773     0.655
  correlate: 100 worst endpoints at the slow corner, largest difference 0.655 ns, 100 over 0.020 ns, 0 not in sign-off's tables
  correlate: FAIL

The check ran three times on pass-10: with its own extraction (PASS, largest
difference 0.000 ns), with sign-off's nominal extraction given as ``SPEF``
(PASS, 0.000 ns), and with that extraction at ``SCALE=1.0`` (FAIL, as above).
The flow's estimates now take the same scaling (``flow/rc.tcl``), so placement,
the tree and global routing repair against max RC at the slow corner and min
RC at the fast one.

Pass-15
-------

On pass-15's database (clean-checkout run of 8a95548) the check first failed
on 7 of its 100 endpoints, 1.4 to 1.6 ns below sign-off. Each one's flow path
comes from port ``rst_core_n`` through the reset's test bypass, which the
flow's constraints leave open (``test_mode`` is free in the flow) and sign-off's
func mode holds off by case analysis; the path is under ``set_max_delay
-ignore_clock_latency``, so it gains none of the capture clock's 1.5 ns of
insertion. Sign-off's worst path to each starts at
``u_core_reset_sync.stage2``. The check now compares the flow's path through
sign-off's startpoint wherever that is another path than the flow's worst
(commit 1d927db), and names both::

  u_output_writer.local_rst_n$_DFF_P_/D     0.316     1.873     1.873     0.000 (the flow's worst path comes from rst_core_n; its path through sign-off's startpoint u_core_reset_sync.stage2$_DFF_P_/Q: 1.873)
  u_ahb_regs.snap_mb_count[20]$_DFFE_PP_/D  0.571     2.021     2.021    -0.000 (the flow's worst path comes from rst_core_n; its path through sign-off's startpoint u_core_reset_sync.stage2$_DFF_P_/Q: 2.020)
  correlate: 100 worst endpoints at the slow corner, largest difference 0.002 ns, 0 over 0.020 ns, 0 not in sign-off's tables, 7 compared on sign-off's startpoint
  correlate: PASS

With ``SCALE=1.0`` on the same database the check still fails on every
endpoint::

  correlate: 100 worst endpoints at the slow corner, largest difference 0.438 ns, 100 over 0.020 ns, 0 not in sign-off's tables, 3 compared on sign-off's startpoint
  correlate: FAIL

Pass-17
-------

On pass-17's database (clean-checkout run of 652bdaa, release 1.0) the check
passes; the worst endpoints, flow against sign-off's func and mbist modes::

  endpoint                                                          flow      func     mbist difference
  u_pred_array.g_lane[4].u_lane.product[24]$_DFF_P_/D              0.086     0.086     0.086     0.000
  os_0.u_macro/A_ADDR[1]                                           0.166     0.166         -     0.000
  u_window_cache.head[14]$_DFF_P_/D                                0.199     0.199     0.199    -0.000
  u_ahb_regs.hrdata[4]$_SDFF_PN0_/D                                0.364     0.363     0.363     0.002
  correlate: 100 worst endpoints at the slow corner, largest difference 0.002 ns, 0 over 0.020 ns, 0 not in sign-off's tables, 5 compared on sign-off's startpoint
  correlate: PASS
