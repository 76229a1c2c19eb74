Release 1.2
===========

Release 1.2 keeps the RTL of release 1.1 and closes four hand-off items:
the bench's run list, the hold left for a flat timing of the NPU, the
port drivers at their pins and the stuck-at coverage of the scan design.
The release commit is 0f0562b, and run 12 is its build. Run 12 was first
built in a working build folder: its database up to detailed routing from
the flow of commit c88d7a8, and its final stage, with the hold ECO, from
that of 76a043e. ``signoff run signoff/bellbird_dwc.toml --record`` on it
gave SIGNOFF PASS, and its views and ``runs/signoff.csv`` are committed. A
fresh clone of 0f0562b with an empty build folder rebuilt it with ``make
signoff`` on eight threads, to the same netlist and DEF, and ``signoff run
signoff/bellbird_dwc.toml --release`` on that build passed with the lock
compared (Release run, below).

Bench run list
--------------

The long case with random stream duties at seeds 4 and 8, which catch
mutant 10 (design review T6), moved from the extra bench into the bench's
run list in ``design.json``. The 14 runs take 7.5 s of simulation
together, within the 40 s budget, and the ``lock`` row left the open-item
list. Sign-off's ``mutants`` check, run alone on the new list, read:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 99 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Bar
     - Release 1.1
     - 14 runs
     - Release 1.2, 12 runs
   * - All modules, 30 mutants (85%)
     - 93.3% (28)
     - 96.7% (29)
     - 93.3% (28)
   * - Control logic, 20 mutants (70%)
     - 90.0% (18)
     - 90.0% (18)
     - 90.0% (18)

CI's function run then failed, because sign-off's design check allows the
bench's run list at most 12 runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/runs: 14 runs (at most 12)

The list went back to its 12 runs, and the two runs stay in the extra
bench, where they catch mutant 10. At a release only the run list counts,
so the bars of release 1.2 are those of release 1.1, 93.3% of 30 and 90.0%
of 20 (run 12's sign-off run), and the open-item list keeps the ``lock``
row. Survivors 8, 10, 94 and 102 remain.

Where the hold margin went
--------------------------

The flow repairs hold with a 10 ps margin at global route, yet sign-off
read 2.36 ps at FF on run 11. Each stage was timed again on run 11's
databases at FF in ``func``, in a session that loads one corner, the mode
file and the clock gate views that sign-off reads, except where the table
says otherwise.

.. list-table:: Worst hold slack of run 11 at FF
   :header-rows: 1

   * - Stage and session
     - Hold
     - Step
   * - Global route, the flow's session (SS and FF loaded, flow constraints
       with ``scan_en`` and ``test_mode`` free), stored global routes
     - 9.35 ps
     -
   * - Global route, one corner, mode file, stored global routes
     - 6.81 ps
     - -2.5 ps, the session
   * - Extracted routing before the clock ECO
     - -0.83 ps
     - -7.6 ps, estimates against extraction
   * - Extracted routing with the clock ECO's 438 swaps (sign-off: 2.4 ps)
     - 2.36 ps
     - +3.2 ps, the swaps
   * - The same, without the 5% derates
     - 10.03 ps
     - the derates cost 7.7 ps
   * - The same, with the flow constraints
     - 0.47 ps
     -
   * - The same, with the platform's clock gate views
     - 2.36 ps
     -

Most of the loss lies between the global-route estimate and the extracted
routing, on paths with no logic, such as scan hops and the MAC array's
low product bits, where a few femtofarads of wire decide. The clock ECO's
two-corner session read hold at least 1.6 ps better than sign-off did, and
so cannot be trusted with the last picoseconds. The fix is a hold ECO on
the extracted routing after the clock ECO (Clock tree, in the plan): one
session at SS lists the nets within 60 ps of setup, and one at FF buffers
the rest to 9 ps with the swaps applied, then routes the new cells
incrementally with the swaps taken back, and the final report applies them
again. On run 11 the ECO's session read 2.36 ps before, as sign-off did.

On run 12 the clock ECO swapped 350 buffers and read 0.4 ps of hold at
FF in its two-corner session, while the hold ECO's session read -2.74 ps
on the same database. The setup guard at SS listed 428 endpoints within
60 ps and kept 1,275 nets free, and the ECO inserted 181 buffers for
9.02 ps in its session. Its router rerouted 1,135 nets and stopped once on
a D pin without an access point (design review U4). Sign-off then read:

.. list-table:: Hold slack by mode and corner, sign-off
   :header-rows: 1

   * - Mode and corner
     - Release 1.1 (run 11)
     - Release 1.2 (run 12)
   * - ``func`` and ``shift``, FF
     - +2.4 ps
     - +6.8 ps
   * - ``func`` and ``shift``, TT
     -
     - +10.1 ps
   * - ``func`` and ``shift``, SS
     - +11.6 ps
     - +14.8 ps
   * - Setup, ``func``, SS
     - +4.3 ps
     - +6.0 ps

.. list-table:: Hold buffers by class (``make hold-classes``)
   :header-rows: 1

   * - Class
     - Run 11
     - Run 12 before the hold ECO
     - Run 12
   * - Scan hop
     - 273
     - 304
     - 347
   * - Scan in and out
     - 3
     - 3
     - 3
   * - SRAM pin
     - 39
     - 38
     - 38
   * - Logic in ``u_mac_array``
     - 271
     - 338
     - 362
   * - Logic in ``u_act_fifo``
     - 67
     - 119
     - 151
   * - Logic in ``u_kernel_store``
     - 10
     - 11
     - 74
   * - Logic in ``u_linebuf``
     - 80
     - 101
     - 106
   * - Logic in ``u_requant``
     - 49
     - 91
     - 92
   * - Logic elsewhere
     - 163
     - 71
     - 84
   * - Total
     - 955
     - 1,076
     - 1,257

Insertion delay was 320.9 ps at SS, 255.8 ps at TT and 224.5 ps at FF, and
skew 70.1 ps, 62.9 ps and 66.3 ps (``make check-clock-WC``, ``-TC``,
``-BC``; run 11: 321.6, 257.2, 226.2 ps and 69.7, 64.7, 67.8 ps). The SLVT
share stayed at 1.5%. Run 12 has 60,265 standard cells against run 11's
60,002.

The hold ECO router's markers
-----------------------------

The hold ECO's router ended its 64 passes with 566 of its own markers,
the count it had reached by its fifth pass; the first detailed route of
run 12 had ended with none. Sign-off's ``routing``, ``drc`` and ``lvs``
checks passed on the result. ``make report-drc-markers`` classes the
markers against the database that the ECO wrote, with the routed database
before the ECO as reference (excerpt, run 12):

.. code-block:: text

   429 markers name a clock net under a non-default rule
   137 markers name none

   Metal spacing markers on a clock net under a non-default rule, by the
   marker's thinner side (database units, 1000 a micron):
   layer   default     rule  class                                           count
   M1           18       36  at least the default spacing, under the rule's    109
   M1           18       36  under the default spacing                          20
   M2           18       36  at least the default spacing, under the rule's    271
   M2           18       36  under the default spacing                           2
   M3           18       36  at least the default spacing, under the rule's      6
   M3           18       36  under the default spacing                           1
   M4           24       48  at least the default spacing, under the rule's      2
   M4           24       48  under the default spacing                           1
   M5           24       48  at least the default spacing, under the rule's      3

   Signal and clock nets named by a Metal Spacing marker, by what of the
   net touches the marker's box:
   database   reference   count
   wire       wire          240
   pin        wire          119
   pin        pin            71
   clear      wire           45
   clear      clear          23
   wire       clear           7
   wire       pin             2

Most markers name a clock net that the clock tree's non-default rule
gives double spacing, at a gap that meets the kit's spacing and not the
rule's. For 164 net names, a wire of the net lay in the marker's box before
the ECO and none lies there in the written database: those markers name
wire that the layout no longer holds. Why the router keeps them was not
found (design review, U8). The report is not a sign-off step.

The MAC channel hold buffers
----------------------------

Run 11's 271 hold buffers in the MAC array's logic class were traced by
the worst hold path through each, at FF on the extracted routing:

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Buffers
     - Capture leaf after launch leaf, mean
   * - ``partial_low``
     - ``product``
     - 178
     - 6.4 ps
   * - ``partial_high``
     - ``product``
     - 32
     - 11.1 ps
   * - ``tree``
     - ``acc``
     - 23
     - 12.7 ps

Each product register's low four bits copy the partial product register's
low bits (``product <= sign-extended partial_low + (partial_high << 4)``),
and the next bits and the accumulator's low bits pass one gate, so these
paths have no logic to lengthen. Against the 8 ps hold uncertainty and the
5% derates each needs about one buffer, and a capture leaf that arrives
6 to 13 ps after its launch leaf adds to it. The cause lies in the RTL's
pipeline, and no flow change removes it. Taking the low bits into the
adder tree one stage later would remove the copies, which is an RTL change
that this release does not make.

Port drivers
------------

Global placement draws each port buffer to its loads. On run 11 that put
``krn_valid``'s input buffer 126.4 um and ``krn_ready``'s output buffer
125.3 um from their pins, beside the kernel loader, and 78 ports had their
first or last cell more than 10 um from the pin, ``reg_clk``'s tree root
among them at 20.9 um. Repair judged ``krn_ready`` against the kit's
320 ps with 10% in hand and left it at 291.9 ps. Each port buffer now
moves beside its pin after global placement, its pin-side wire is held
from further cells, each clock's nearest first buffer moves beside its
port once the tree is built, and the flow holds the outputs to 80 ps. On
run 12 every port buffer stood within 2.8 um of its pin at global route.

.. list-table:: Output transitions at 10 fF and port cell distances
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - ``krn_ready``, SS / TT / FF
     - 291.9 / 245.5 / 223.8 ps, 125.3 um
     - 68.5 / 45.3 / 33.2 ps, 2.5 um
   * - Worst output at SS
     - 291.9 ps (``krn_ready``)
     - 69.3 ps (``scan_out[6]``)
   * - Farthest port cell
     - 126.4 um (``krn_valid``)
     - 2.8 um
   * - Ports beyond 10 um
     - 78
     - 0
   * - Largest input load
     - 22.5 fF (``krn_data[1]``)
     - 11.57 fF (``clk``)

``krn_valid``'s input load fell from its 126 um wire to 0.73 fF. ``clk``
also feeds the root of the gated branches at the middle of the die, about
74 um from the pin, which sets its 11.57 fF. The port report's failing case
moves ``krn_ready``'s buffer 60 um and fails at 62.5 um.

Power
-----

``make power-groups`` splits sign-off's power table at TT with the
workload's activity, and its total equals sign-off's. For release 1.0, a
clone of 0fc8634 finished its routing again in this work, on a build folder
whose flow had stopped in detailed routing when the machine ran out of
memory; ``signoff run --only power`` on it read 79.32 mW, against the
79.29 mW that run 8's sign-off record holds, with the same 79,560 standard
cells. Its routing is therefore not byte for byte run 8's, and the
release 1.0 column is that rebuild's.

.. list-table:: Power by group at TT, workload, in mW (estimates)
   :header-rows: 1

   * - Group
     - Release 1.0 (run 8 rebuilt)
     - Release 1.1 (run 11)
     - Release 1.2 (run 12)
   * - Clock network
     - 11.73
     - 12.35
     - 11.91
   * - Registers
     - 9.45
     - 9.69
     - 9.68
   * - Combinational
     - 10.64
     - 10.48
     - 10.65
   * - SRAMs, with the specification's 22.0 mW
     - 47.50
     - 47.49
     - 47.49
   * - Total
     - 79.32
     - 80.01
     - 79.74
   * - Leakage
     - 1.33
     - 1.28
     - 1.28

The rise of 0.69 mW from 1.0 to 1.1 lies in the clock network (+0.62 mW)
and the registers (+0.24 mW), while the combinational logic draws 0.16 mW
less. Release 1.1's 7,220 registers, 1,037 fewer than release 1.0's, draw
0.24 mW more, 0.18 mW of it in switching of their outputs; that part was
not traced further. Release 1.1 meets the
80 ps skew with one BUFx12f ahead of each of the 133 early ``clk`` leaves,
which draw 0.92 mW, and its insertion delay is 22 to 28 ps longer than
release 1.0's. Fewer cells saved almost nothing: leakage is about 2 nW a
cell at TT, so 19,558 cells are worth 0.04 mW, which is what leakage fell
by, and the one shared requantizer lane does the same sums that four
mostly idle lanes did. Release 1.2's clock network draws 0.44 mW less than
release 1.1's, with 350 swaps to slower buffers in place of 438.

Static drop
-----------

The three drop figures rest on different assumptions:

.. list-table:: Static drop of run 11 and what each figure assumes (estimates)
   :header-rows: 1

   * - Item
     - Flow's final report
     - Sign-off's IR check
     - ``make grid-drop-routed``
   * - Drop, VDD / VSS
     - 2.62% / 2.85%
     - 0.48% / 0.48%
     - 0.74% / 0.71%
   * - Corner and supply
     - SS, 0.63 V
     - TT, 0.70 V
     - SS, 0.63 V
   * - Activity
     - Vectorless: 0.1 transitions a clock period and duty 0.5 at every
       input, carried through the logic, and no activity on the SRAM read
       data
     - The workload's, per pin
     - The workload's, per pin, from sign-off's activity file
   * - Power in all
     - 147 mW
     - 80.0 mW
     - 75.8 mW (cells 28.3 mW)
   * - SRAM power
     - Liberty alone (25.4 mW)
     - Liberty plus the specification's 10 mW and 8 x 1.5 mW (47.5 mW)
     - Liberty plus the specification's figures (47.5 mW)
   * - Where current enters
     - The 17 M9 strap pins of each net
     - The same 17 M9 straps, as one source pin a net
     - The 17 M9 strap pins of each net

The flow's figure is high because its vectorless activity puts 118 mW in
the standard cells at SS, against 28.3 mW from the workload. With the
specification's SRAM figures added to that vectorless case, the drop
stays at 2.48% on VDD and 2.62% on VSS, because the worst node lies in
the MAC array, away from the SRAMs. The specification's case at SS, with
the workload's activity and the specification's SRAM power, leaves the
grid well within 3%: 0.74% on VDD and 0.73% on VSS on the rebuild of
release 1.0, 0.74% on VDD and 0.71% on VSS on run 11, and
0.74% on VDD and 0.71% on VSS on run 12 (``make grid-drop-routed``). The
chip grid's own drop to the block's pins adds to these figures.

Stuck-at coverage
-----------------

``make atpg`` runs the project's ATPG on the final netlist: a 64-pattern
three-valued fault simulator in C++, random patterns with fault dropping,
then SAT on each remaining fault's cone (python-sat), with the SRAMs as
black boxes and one capture pulse of ``clk`` or ``reg_clk`` a pattern
(the interface's section Scan). On run 12 it took 194 s:

.. code-block:: text

   faults uncollapsed 425874
   faults collapsed 273409
   DT   detected by the patterns                         213576     357277
   DI   detected by implication (chain test)              52738      56650
   UU   untestable: unused                                 1022       2044
   TI   untestable: tied                                    445        509
   BL   untestable: blocked                                  18        126
   RE   untestable: redundant (SAT unsatisfiable)          1606       2356
   AU   ATPG untestable                                    4004       6912
   ND   not detected                                          0          0
   AB   aborted                                               0          0
   fault coverage collapsed 97.40%
   test coverage collapsed 98.52%
   patterns 1743

Test coverage clears the usual 98% for a full-scan block by 0.52 points.
The ATPG-untestable faults lie behind the register port's synchronizers
(1,611, almost all in ``u_reg_file``), behind the SRAMs' read data (1,032
and 526) and in front of their pins (812, mostly in the kernel loader and
the line buffer). The tied faults are the reset nets, which a pattern holds
inactive because the reset synchronizers have no test-mode bypass (design
review U6 and U7). The redundant faults, 1,256 of them in the MAC array,
were each shown by an unsatisfiable SAT instance. A gate-level simulation
shifted 16 patterns through every chain at the 100 MHz shift period and
matched every unloaded bit, a stuck-at fault forced at a site that the
ATPG marks detected made it fail, and so did a flipped expected bit and a
reversed chain. Transition-delay faults were not targeted.

Release run
-----------

``make signoff`` ran in a fresh clone of 0f0562b with an empty build
folder, on eight threads, from 02:27 to 05:19: 134 minutes to the GDS and
38 minutes of sign-off steps. Global routing ended at 13 minutes, detailed
routing took 47 minutes at a peak of 22.1 GB, the clock ECO made the same
350 swaps as in the working folder, and the hold ECO took 65 minutes at a
peak of 23.5 GB, one restart after DRT-1231 included. It inserted the same
181 buffers, and its router kept the same 566 markers. The rebuilt
``6_final.v`` and ``6_final.def`` are byte for byte those of run 12, and
the ATPG's patterns and coverage report differ only in the paths that they
name and the run time (183.6 s). The pattern check took 1,593 s, beside a
detailed route of another build. The summary::

    signoff: verdict SIGNOFF PASS bellbird_dwc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    signoff: 0 of 37 steps failed

No lock lay beside the clone during ``make signoff``, so its sign-off run
compared none. ``signoff run signoff/bellbird_dwc.toml --release`` then ran
in the clone, on that build, with the lock beside it::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 80 s
    PASS  slack        36 of 36 items passed, 141 s
    PASS  mutants      2 of 2 items passed, 597 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_row_cycles_k7=384 bench_row_cycles_k31=4225 bench_row_cycles_k31_first=4225 bench_cycles=1.4165e+05 synth_cells=59117 die_area_um2=25933 core_area_um2=25218 cell_area_um2=8436.9 wire_length_um=2.9154e+05 power_mw=79.736 period_ns=1 setup_slack_ns=0.006027 hold_slack_ns=0.006817 timed_endpoints=30363 exceptions=18 excepted_endpoints=1444 max_delays_ns=11 multicycles=1
    SIGNOFF PASS bellbird_dwc: 30 passed; not applicable: frozen, antenna, levels, faults

The other 24 checks passed too; the excerpt keeps those that compare the
build with the committed views, the lock and the record, and the bench,
timing and mutant checks. The mutant bars read 93.3% of 30 and 90.0% of
20, with survivors 8, 10, 94 and 102. ``antenna`` is not applicable
because the kit has no antenna rules.

The keep-out on the routed database
-----------------------------------

Until commit 4737b43 only the floorplan check looked into the thermal
sensor's 10 x 10 um corner, on the placed database. The clock tree, both
ECOs, routing and fill were not checked there, and the LEF step reads the
abstract after its cut, so it could not fail on routed metal. Commit
4737b43 adds the keep-out items to the routed check. The build folder of
run 12 did not survive a change of machine, so ``make signoff`` rebuilt
run 12 in the working checkout at 4737b43, with an empty build folder, on
eight threads, from 14:11 to 16:49 on 27 December: 130 minutes to the GDS
and 28 of steps. The commits since 0f0562b change no input of a flow stage.
The clock ECO made the same 350 swaps, and the hold ECO inserted the same
181 buffers after one restart on DRT-1231. The rebuilt Liberty models and
the cut LEF abstract are byte for byte the views committed from run 12, so
this rebuild is run 12. Its hashes, for later rebuilds::

    sha256 6_final.def  0eb3e8e4fc2bbf889e1c7a927b177851abc99e781559a08dd6b5f0dbe53864e8
    sha256 6_final.v    d2ab752f327700453eec6a2cb8967474af8eddbca6a35d6ad2b263e3fbb0b865
    sha256 6_final.gds  1a74f748a410ef425100f3d1f598396d15323727a5a90b4d1080246f3cda1302

The routed check on ``6_final.odb``::

    NOTE keepout_square: 0.000 0.000 183.196 141.558 die, keep-out 173.196 131.558 183.196 141.558 um
    PASS keepout_rows: 0 rows inside
    PASS keepout_blockage: a hard placement blockage covers it
    PASS keepout_instances: 0 instances inside
    PASS keepout_shapes: 0 supply, 0 signal and clock, 0 pin shapes on M1 to M4 inside
    PASS keepout_obstructions: routing obstructions cover it on M1 M2 M3 M4, missing on {}
    check_routed: PASS

The same items passed on ``6_1_fill.odb``, the routed database before the
two ECOs, and ``make check-routed-keepout-bad`` failed as it must on a copy
with a buffer, an M3 wire, an M3-M4 via and an M4 patch in the corner. A
probe read the corner of ``6_final.gds`` with KLayout, every cell
flattened: it holds shapes on M5 to M9 and V5 to V8 (the supply straps),
the die area (235/0) and the placement blockage, which the GDS merge
writes on a layer of its own (31/0), and no shape on M1 to M4 or V0 to V4.
The probe is not a project check and is not committed.

The corner was empty, so the layout was not changed and no ECO was
needed. ``make signoff`` ended with SIGNOFF PASS, 30 checks passed with
the lock beside the checkout, and 0 of its 38 steps failed, the new
failing case among them::

    signoff: verdict SIGNOFF PASS bellbird_dwc: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 0 of 38 steps failed

Its figures equal the release run's: setup +6.0 ps at SS, hold +6.8 ps,
79.74 mW, 384 and 4,225 row cycles, stuck-at test coverage 98.52%, and a
static drop at SS of 0.74% on VDD and 0.71% on VSS.

What was not run
----------------

* A flat timing of the NPU with sixteen copies.
* Transition-delay faults, and a gate-level simulation of more than 16 of
  the 1,743 patterns.
* The cause of the hold ECO router's 566 faults, of which 429 name a clock
  net under the clock tree's non-default rule (design review, U8).
