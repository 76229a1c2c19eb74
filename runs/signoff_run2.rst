Sign-off from a fresh clone
===========================

``make signoff`` ran twice in a fresh clone of the repository with an empty
build folder, on eight threads.

#. In a clone of commit 861f18c, one ``make signoff`` took 154 minutes. It
   rebuilt the design from the RTL to the GDS in 94 minutes, 62 of them in
   detailed routing at a peak of 26.4 GB, and then ran every sign-off step
   in 60 minutes. The sign-off command gave SIGNOFF PASS, and 0 of the 22
   steps failed.
#. An earlier clone of commit ac84b82 rebuilt the design in 95 minutes, 63
   of them in detailed routing at a peak of 26.8 GB. That commit's sign-off
   steps still wrote the views with the flow's own abstract step, so the
   run was stopped as those steps began. The clone then moved to commit
   2e15de1, which changes only the sign-off steps, the views and the
   documents. ``make signoff`` ran again, every stage stamp matched, so
   nothing was rebuilt, and every sign-off step ran in 56 minutes with the
   same outcome.

The lines below are from the second of these, and the first gave the same
verdict, figures and own-check lines.

Both rebuilt designs equal run 7. Their final netlists and DEFs are identical
to those of run 7's working build folder, their SPEFs differ only in the date
line, and the flow's metrics of detailed placement, global and detailed
routing and the final report are equal.

Sign-off command
----------------

``signoff run signoff/bellbird_dwc.toml`` passed every check in both modes
at every corner::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  slack        36 of 36 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 247 s
    PASS  lvs          7 of 7 items passed, 315 s
    PASS  gatesim      24 of 24 items passed, 532 s
    PASS  drc          3 of 3 items passed, 676 s
    PASS  ir           2 of 2 items passed, 724 s
    PASS  routing      5 of 5 items passed, 784 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bellbird_dwc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``rebuilt`` compared the six Liberty models and the LEF abstract in
``views/`` with those just built. ``record`` compared the run's main figures
with ``runs/signoff.csv`` from the first sign-off run. ``lock`` had nothing
to compare in the clone, which holds no locked limits of its own. In the
working checkout the same command's ``lock`` check passes. The mutant check
caught 93.3% of the mutants, with 95% in control, after the fifth group of
``test=groups``. The other figures equal those of the first sign-off run.

In the working checkout, whose build equals the clone's,
``signoff run signoff/bellbird_dwc.toml --release`` applied the release bars
and compared the locked limits too::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS bellbird_dwc: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks
----------

Every own step passed, and each check failed on its bad case::

    PASS insertion_delay WC: 293.5 ps at u_linebuf/address_q[0][1]$_DFF_P_/CLK, limit 350 ps
    PASS skew WC: 73.8 ps, earliest 219.7 ps at u_linebuf/segment[85]$_SDFF_PN0_/CLK, limit 80 ps
    PASS insertion_delay TC: 233.2 ps at u_linebuf/address_q[0][1]$_DFF_P_/CLK, limit 350 ps
    PASS skew TC: 64.5 ps, earliest 168.6 ps at u_linebuf/segment[85]$_SDFF_PN0_/CLK, limit 80 ps
    PASS insertion_delay BC: 204.0 ps at u_linebuf/address_q[0][1]$_DFF_P_/CLK, limit 350 ps
    PASS skew BC: 61.1 ps, earliest 142.9 ps at u_linebuf/segment[85]$_SDFF_PN0_/CLK, limit 80 ps
    PASS slvt_share: 2.0%, 1576 of 79489 standard cells, limit 32%
    NOTE utilization_with_macros: 57.12%, cells and macros over the core, as the floorplan counts it
    PASS result_tracks: 34 result pins for 34 activation pins, 0 off track
    check_liberty: PASS (SS, TT and FF; worst 3.94 ps on output slew at SS)
    reset_xcheck: no control output unknown; PASS
    reset_xcheck: no netlist handshake output unknown; PASS
    scan_shift: chain lengths 544 545 545 545 545 545 545 544 545 545 545 545 545 545 545 74
    scan_shift: 9465 bits checked on 16 chains; PASS
    check_lef_keepout: PASS, the sensor fits
    signoff: 0 of 22 steps failed

The Liberty check's figures at each corner equal those of the timing views
record (Timing views of run 7). ``make handoff`` wrote every view into
``build/flow/handoff``.
