Release 1.0
===========

Release 1.0 is run 8 (Sign-off of run 8). Its flow stages' inputs are
those of commit 21ef071, from which a fresh clone rebuilt it. Commit
0fc8634 sorts the timing groups of the Liberty models, and ``make signoff``
ran all its steps again in the clone at that commit. The commits after it
change only documents and records, so every figure below holds for the
release commit. CI from a clean clone of 0fc8634 with an empty HOME passed
18 steps and failed none, in 20 minutes.

Fresh clone
-----------

A fresh clone of commit 21ef071 with an empty build folder rebuilt the
design with ``make signoff`` in 108 minutes, identical in netlist and DEF to
the working build of run 8. Its sign-off run failed ``rebuilt`` alone, on
timing groups written in another order (Sign-off of run 8). At commit
0fc8634, ``make signoff`` ran again in that clone in 73 minutes, rebuilt
nothing, and gave::

    SIGNOFF PASS bellbird_dwc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    signoff: 0 of 28 steps failed

Release run
-----------

In the working checkout, which holds the locked limits, with ``build/``
linked to the clone's build folder,
``signoff run signoff/bellbird_dwc.toml --release`` applied the release
bars and compared the locked limits. Every check passed, and the lines
below are a selection of its 30::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 184 s
    PASS  slack        36 of 36 items passed, 193 s
    PASS  lvs          7 of 7 items passed, 380 s
    PASS  clocks       16 of 16 items passed, 448 s
    PASS  drc          3 of 3 items passed, 696 s
    PASS  ir           2 of 2 items passed, 713 s
    PASS  routing      5 of 5 items passed, 777 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bellbird_dwc: 30 passed; not applicable: frozen, antenna, levels, faults

Before it, ``signoff run signoff/bellbird_dwc.toml --record`` on the same
build passed and wrote ``runs/signoff.csv``, with which the release run's
``record`` check compared. ``signoff/pending`` is empty.

Own steps
---------

Every own step passed in the clone at 0fc8634, each own check after
failing on its bad case::

    PASS insertion_delay WC: 294.0 ps at u_linebuf/address_q[0][1]$_DFF_P_/CLK, limit 350 ps
    PASS skew WC: 74.1 ps, earliest 219.8 ps at u_linebuf/segment[85]$_SDFF_PN0_/CLK, limit 80 ps
    PASS insertion_delay TC: 233.5 ps at u_linebuf/address_q[0][1]$_DFF_P_/CLK, limit 350 ps
    PASS skew TC: 64.8 ps, earliest 168.7 ps at u_linebuf/segment[85]$_SDFF_PN0_/CLK, limit 80 ps
    PASS insertion_delay BC: 204.3 ps at u_linebuf/address_q[0][1]$_DFF_P_/CLK, limit 350 ps
    PASS skew BC: 61.4 ps, earliest 142.9 ps at u_linebuf/segment[85]$_SDFF_PN0_/CLK, limit 80 ps
    PASS slvt_share: 2.0%, 1593 of 79560 standard cells, limit 32%
    PASS result_tracks: 34 result pins for 34 activation pins, 0 off track
    PASS output_slew_max WC: 2184 figures, worst difference 3.91 ps at slew res_data[22] rise - max load 57.60000, limit 5 ps
    PASS output_slew_max TC: 2184 figures, worst difference 3.54 ps at slew res_data[18] rise - max load 57.60000, limit 5 ps
    PASS output_slew_max BC: 2184 figures, worst difference 3.60 ps at slew res_data[18] rise - max load 57.60000, limit 5 ps
    reset_xcheck: no control output unknown; PASS
    reset_xcheck: no netlist handshake output unknown; PASS
    scan_shift: chain lengths 544 545 545 545 545 545 545 544 545 545 545 545 545 545 545 74
    scan_shift: 9465 bits checked on 16 chains; PASS
    check_lef_keepout: PASS, the sensor fits
    report_ports: worst output transition 77.1 ps at reg_rdata[2], corner WC
    report_ports: worst output transition 51.5 ps at reg_rdata[2], corner TC
    report_ports: worst output transition 38.0 ps at res_data[26], corner BC
    signoff: 0 of 28 steps failed

Targets against figures
-----------------------

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Release 1.0
   * - Row cycles at K = 7 and K = 31, H = 2
     - at most 420 and 4,400
     - 384 and 4,225
   * - Setup slack at SS, extracted, 5% OCV
     - 0 or more
     - +9.1 ps
   * - Hold slack at FF, extracted
     - 0 or more
     - +2.6 ps
   * - Insertion delay of ``clk``, SS / TT / FF
     - at most 350 ps
     - 294.0 / 233.5 / 204.3 ps
   * - Skew of ``clk``, SS / TT / FF
     - at most 80 ps
     - 74.1 / 64.8 / 61.4 ps
   * - SLVT share
     - at most 32%
     - 2.0%
   * - Output transition at 10 fF, SS / TT / FF
     - at most 320 ps (the kit's)
     - 77.1 / 51.5 / 38.0 ps
   * - Outline
     - at most 29,392 um2
     - 29,391 um2
   * - Starting utilization
     - 54%
     - 54.01%
   * - Cells
     - about 50,000, ceiling 100,000
     - 79,560 routed
   * - Bank read to accumulator
     - at most 8 cycles
     - 6
   * - Static IR drop at TT (estimate)
     - at most 3%
     - 0.52% VDD, 0.66% VSS
   * - Liberty arcs against the block, SS / TT / FF
     - within 5 ps
     - 3.91 / 3.54 / 3.60 ps
   * - Line and branch coverage
     - 90%
     - 100%, 99.4%
   * - Mutants caught, all and control
     - 85% and 70%
     - 93.3% and 95%
   * - DRC and routing
     - no marker beyond a stock block's
     - 0 violations

Skipped and estimated
---------------------

* ``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing to judge:
  the configuration freezes nothing, the kit has no antenna rules, no macro
  is a hardened block of the project's, and no fault is listed.
* Every figure that includes the SRAMs rests on their typical-only views
  and is an estimate, and the command derates them by 10%.
* ASAP7 has no LVS deck. The command traced the GDS's metal and vias to the
  cells' pins and extracted no device.
* The DRC deck ran on 64 of the die's 320 windows, and 72,031 markers lie in
  16 rules that stock blocks break too, which the command does not judge.
* The RTL-to-netlist check compared 137 of 25,464 points by 20,000 random
  cycles, not by proof, and compared with ``scan_en`` and ``test_mode`` at
  0 only.
