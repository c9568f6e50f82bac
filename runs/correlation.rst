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
