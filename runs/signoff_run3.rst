Sign-off of run 8
=================

Run 8 rebuilds the block from the RTL with the scan buffers at the ports.
It was built once in the working build folder and once by ``make signoff``
in a fresh clone, on eight threads each.

What changed from run 7
-----------------------

* Each scan chain's two buffers sit just inside its ``scan_in`` and
  ``scan_out`` pins (``flow/scan_chains.tcl``). In run 7 the output buffer
  stood beside the chain's last flip-flop, so ``scan_out[14]`` drove
  22.9 fF of its own wire. Timing repair after global routing now buffers
  the long nets inside.
* Both mode SDCs hold every output to 320 ps, the kit's input transition
  limit, so that sign-off's electrical check judges the port transitions.
* The floorplan and placement stamps count the mode SDC, which the flow's
  SDC sources.
* The hand-off SDCs are read on the built tree, so that their port budgets
  name the reference register that sign-off uses. Run 7's hand-off SDCs had
  budgets from the ideal clock edge.
* The hand-off views are written into ``build/flow/views``. An abstract
  left in the results folder made KLayout's GDS merge stop on a duplicate
  macro in the working folder's first attempt at run 8.
* ``make signoff`` also reports the port transitions and input loads at
  each corner, the cell counts and hold buffers, and the worst ``func``
  paths (Worst paths of run 8).

The new limit, seen to fail
---------------------------

With the new SDCs, ``signoff run signoff/bellbird_dwc.toml --only
electrical`` on the database of run 7 failed on ``scan_out[14]``::

    FAIL  electrical   11 of 13 items passed, 146 s
            fail slew/func/SS: 1 pins over; worst scan_out[14] 0.3632 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst scan_out[14] 0.3632 ns (at most 0.32)

Run 8 in the working build folder
---------------------------------

The flow inputs were those of commit ab439e5, with the reports' scripts of
the commits after it. Global routing had no overflow on any layer, and
repair after it closed setup and hold within its 10 ps hold margin.
Detailed routing ended with 0 violations after seven iterations, in 64
minutes at a peak of 27.0 GB. The first attempt at the GDS merge stopped on
the stale abstract, and the rerun from the final stage passed.

``make signoff`` ran every step, and 28 of its 29 steps passed. The
sign-off command failed only ``rebuilt``, since ``views/`` still held run
7's models::

    FAIL  rebuilt      1 of 7 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 168 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL bellbird_dwc (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Commit 21ef071 then put this build's six Liberty models into ``views/``.
Its LEF abstract equals run 7's.

Fresh clone
-----------

``make signoff`` ran in a fresh clone of commit 21ef071 with an empty build
folder, on eight threads. It rebuilt the design from the RTL to the GDS in
108 minutes, 71 of them in detailed routing at a peak of 26.6 GB, with the
working folder's last sign-off steps and other runs beside it for part of
that time. The final netlist and DEF are identical to those of the working
folder's run 8, the SPEF differs only in its date line, and the synthesized
netlists differ only in the folder names they carry.

The sign-off command then failed ``rebuilt`` alone, on equal arcs written
in another order::

    FAIL  rebuilt      1 of 7 items passed, 1 s
            fail views/bellbird_dwc_WC.lib: 24 entries differ from build/flow/handoff/bellbird_dwc_WC.lib: bellbird_dwc/reg_rst_n/timing/related_pin (reg_clk against clk), ...
    SIGNOFF FAIL bellbird_dwc (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

OpenSTA writes the setup and hold groups of ``reg_rst_n`` and ``scan_en``,
which have arcs to both clocks, in an order that changed between the two
builds. The models held the same lines in another order. Commit 0fc8634
sorts each pin's timing groups by related pin and type, and the sorted
models of the two builds are identical. ``views/`` holds them. The run was
stopped there, and the clone moved to commit 0fc8634, which changes no flow
stage's input. ``make signoff`` ran again in the same clone, every stage
stamp matched, so nothing was rebuilt, and every sign-off step ran again.

The second ``make signoff`` took 73 minutes. The sign-off command passed
every check in both modes at every corner::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 176 s
    PASS  slack        36 of 36 items passed, 181 s
    PASS  mutants      2 of 2 items passed, 235 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  drc          3 of 3 items passed, 596 s
    PASS  ir           2 of 2 items passed, 645 s
    PASS  routing      5 of 5 items passed, 717 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bellbird_dwc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` had nothing to compare in the clone. Every own step passed, and
each own check failed on its bad case::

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

The sign-off figures of the clone's build equal those of the working
folder's, apart from the RTL simulation's run time.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Worst output transition at 10 fF, SS
     - 363.2 ps at ``scan_out[14]``
     - 77.1 ps at ``reg_rdata[2]``
   * - Worst output transition at 10 fF, TT / FF
     - 318.8 ps / 296.1 ps at ``scan_out[14]``
     - 51.5 ps / 38.0 ps
   * - Setup slack at SS, ``func``
     - +13.9 ps
     - +9.1 ps
   * - Hold slack at FF, ``func`` and ``shift``
     - +3.6 ps
     - +2.6 ps
   * - Insertion delay of ``clk``, SS / TT / FF
     - 293.5 / 233.2 / 204.0 ps
     - 294.0 / 233.5 / 204.3 ps
   * - Skew of ``clk``, SS / TT / FF
     - 73.8 / 64.5 / 61.1 ps
     - 74.1 / 64.8 / 61.4 ps
   * - Standard cells, routed
     - 79,489
     - 79,560
   * - Hold buffers
     - 5,936
     - 6,001
   * - Liberty arcs against the block, worst at SS / TT / FF
     - 3.94 / 3.54 / 3.60 ps
     - 3.91 / 3.54 / 3.60 ps
   * - Power at TT, workload (estimate)
     - 79.29 mW
     - 79.32 mW
   * - Static IR drop at TT, VDD / VSS (estimate)
     - 0.52% / 0.66%
     - 0.52% / 0.66%
   * - Wire length
     - 337,636 um
     - 337,637 um
   * - DRC and router violations
     - 0
     - 0

Run 7's port transitions come from the electrical check above, which
lists the worst at each corner, and its hold buffer count from the
corrected cell report run on the fresh clone of run 7. Run 7's worst setup
path ended at the ``res_data[22]`` port and its worst hold path started at
``krn_data[57]``. In run 8 the worst setup path starts at ``krn_valid``, and
the worst hold path is the new wire from the ``scan_in[0]`` buffer to its
first flip-flop (Worst paths of run 8).
