Bellbird-DWC design review
==========================

The first plan of the engine was reviewed against the requirements alone, by
working concrete cases through its budgets, clocks, resets and hazards
(findings R1 to R11). Cases S1 to S3 were found later by reading the
revised plan in the same way. Every fix below is in the plan. The fixes to the logic are
in the RTL, while those to the grid and the LEF belong to the layout flow.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. The first row of every frame missed both row bounds
     - K = 7, H = 2, groups back to back. The next frame's rows 0 to p were
       written only after the last pass, so its first row took 512 cycles
       against 420 (5,120 against 4,400 at K = 31), and the row figures
       skipped that row.
     - Serious
     - Row numbers run on across frames, and the next frame's rows are
       written during the current frame. The row figures include frame
       changes between groups of the same K.
     - ``test=workload``
   * - R2. A descriptor was freed while its last pass was still being
       requantized
     - K = 7, H = 2, a third group waiting with ``krn_valid`` high. The loader
       rewrote the freed descriptor about four cycles after the last pass
       issued, and columns 62 and 63 of row N-1 took the new bias, scale and
       shift.
     - Serious
     - Each result carries its group's half, and a half is released only
       when the frame's last result leaves the requantizer.
     - ``test=groups``
   * - R3. Accumulators summed stale kernel words
     - K = 7, H = 2, pass o = 2 after pass o = 0. In cycle 0 lane 0 added
       x(column 4) x w(column 6). At K of 9 and more the first cycle of every
       later segment added another such term.
     - Serious
     - A valid flag and per-lane first flags travel with each read. A lane
       adds only in its K active cycles and loads in its first active cycle
       of segment 0.
     - ``test=workload``, ``test=random``
   * - R4. Bank read to accumulator was 6 + (H-1) cycles in the lagging lane
     - Lane 0 used a bank word 7 cycles after its read at H = 2 and 8 at
       H = 3, and 9 with the two repeater stages kept in reserve, against a
       bound of 8.
     - Serious
     - The segment reaches every lane in the same cycle, and the kernel word
       is delayed per lane instead. Every lane is at 6 cycles at any H.
     - ``make check-depth`` (six registers in every lane) and its failing
       case ``make check-depth-bad``
   * - R5. The ports accepted transfers for up to three cycles after a reset
       pin fell
     - ``rst_n`` falls 0.3 ns after an edge. Through a plain synchronizer
       ``act_ready`` stayed high for three more edges, and three beats were
       accepted and lost. ``reg_ack`` could pulse for a read that the core
       never ran.
     - Serious
     - The first fix asserted the reset asynchronously and forced the
       handshake outputs low at once. S1 showed that this cuts outputs into
       running neighbours within a cycle, so assertion is now synchronized.
       The ready and valid outputs fall from the edge at which the
       synchronized reset rises, beats taken before it are discarded with
       the core's state, and the interface states both. ``reg_ack`` is the
       acknowledge register gated with the port's synchronized reset
       (``acknowledge & ~rst``).
     - ``test=reset``, ``test=regs``, four-state reset simulation
   * - R6. Registers behind a closed clock gate never saw their synchronous
       reset
     - The result FIFO holds three results with ``res_ready`` low when
       ``rst_n`` is asserted. Its gate stays closed, the count keeps 3, and
       after reset ``res_valid`` rises with a result of the abandoned frame.
       A full input FIFO keeps stale beats the same way.
     - Serious
     - The domain's reset is ORed into every clock gate enable.
     - ``test=reset``, four-state reset simulation
   * - R7. A frame shorter than p+1 rows waited for rows of the next frame
     - N = 1 at K = 31. The start rule waited for rows 0 to 15, and the
       sequencer either deadlocked or took the next frame's first 15 rows.
     - Serious
     - An output row starts once rows up to min(i+p, N-1) are stored. N = 0
       is an illegal descriptor.
     - ``test=short``
   * - R8. At H = 1 the kernel store had no write slot during compute
     - Every cycle of a K-cycle sweep read the kernel store, so the next group
       could load only after the frame ended.
     - Minor
     - A sweep is never shorter than K+1 cycles. H = 1 also misses both row
       goals (512 and 8,192 cycles a row), so it is not planned.
     - ``test=workload``, if H = 1 is built
   * - R9. The platform's SRAM models OR new data into the old word
     - Bank slots are rewritten every 32 rows and kernel halves every second
       group, so every simulation read merged words.
     - Minor
     - The project keeps its own models of both SRAMs, in which a write
       replaces the word, and names them in the sign-off configuration so that
       every simulation uses them.
     - Every bench run
   * - R10. The locked cell ceiling allows three times the estimate
     - 100,000 cells with the check's factor of 1.5 passes 150,000 logic
       cells, which would not fit the planned outline.
     - Raised as serious
     - No change. The ceiling is twice the estimate because synthesis
       settings alone move the count by half. H was chosen at the first
       synthesis, and the outline at 54% utilization joined the limits at
       RTL freeze as a goal on die area of at most 29,392 um2.
     - First synthesis (72,446 cells at H = 2), floorplan check (54.01% on
       placement run 6)
   * - R11. The IR check counts the SRAMs' own Liberty power on top of the
       locked figures
     - Each SRAM view gives 1.345 pJ on each clock edge, about 2.7 mW at
       1 GHz, and the check adds the locked 10 mW and 1.5 mW to it. The SRAMs
       then draw about 47 mW against the 22 mW that the grid was sized for.
     - Serious
     - The grid and the via stacks over the macros are sized for the total
       that the check counts. The locked figures stay as given.
     - ``make grid-drop`` on placed run 6 (2.02% and 2.13%), and the
       sign-off ``ir`` check on routed run 8 (0.52% and 0.66% at TT)
   * - S1. Asynchronous reset assertion cut handshake outputs within a cycle
     - ``rst_n`` falls in mid-cycle while ``act_valid`` and ``act_ready`` are
       high. ``act_ready`` falls at once, inside the feature buffer's setup
       window, so the buffer can count a transfer that the engine never took
       or go metastable. ``res_valid`` into the pointwise array does the same.
     - Serious
     - Every reset is synchronized for assertion as well as release, with no
       asynchronous clear anywhere. Every output changes only after an edge
       of its own clock, and every flip-flop can be a scan flop.
     - ``test=reset``, four-state reset simulation
   * - S2. The first K = 31 row after K = 7 frames missed its bound and was
       left out of the goal
     - K = 7 frames followed by K = 31 at H = 2. Only rows 0 to 3 of the new
       frame were written during the last K = 7 rows, the other twelve rows
       (768 beats) followed, and the first row took about 4,864 cycles
       against 4,400. That row was printed apart from the goal figure.
     - Serious
     - Rows are written ahead within the 32-row window, with up to 128
       stolen cycles a row. The first K = 31 row took 4,225 cycles in
       ``test=workload`` and counts in ``bench_row_cycles_k31``.
     - ``test=workload``
   * - S3. Nothing kept the thermal sensor's corner open in the delivered LEF
     - The layout keeps the 10 x 10 um corner empty, but an abstract with
       M1 to M4 obstructions over the whole outline blocks the sensor that
       the NPU places there.
     - Serious
     - The delivered LEF cuts its M1 to M4 obstructions and any overlap shape
       out of the corner, and a check of the delivered LEF places a
       10 x 10 um dummy sensor there.
     - The abstract: ``make lef-keepout`` on the cut abstract, and its bad
       case ``tests/cases/lef_keepout_bad.lef``. The layout: the keep-out
       items of ``make check-routed`` on the final database, and their bad
       case ``make check-routed-keepout-bad``

Release 1.1 change review
-------------------------

Release 1.1 shares one requantizer lane among the column slots and stitches
the scan chains by clock leaf. The plan's release 1.1 changes were reviewed
in the same way before the RTL changed, by working cases through the new
requantizer, the chain order and the outline (findings T1 to T3). Six
more faults came out of the build and its proofs (T4 to T9).

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1. The shared lane put two 8:1 selects in front of the 33-bit bias
       add
     - K = 7 or 31, H = 2, setup at SS. The lane takes channel c of slot s,
       so its sum and its bias each come through an 8:1 select in the add's
       cycle. Placement run 3 of release 1.0 failed by 86 ps with only a 2:1
       select there.
     - Serious
     - An operand register ahead of each lane holds the chosen sum with its
       bias, scale and shift, and the scale and shift travel down the lane
       as values. The lane has six stages, and a beat reaches the FIFO at
       most 4H / L = 8 cycles later than in release 1.0.
     - Placed setup at SS (run 9, the lane's worst path +10.8 ps with ideal
       clocks), routed setup at SS (Release 1.1 record)
   * - T2. Chains ordered from late to early leaves start on the latest
       leaf
     - Run 8's worst hold, +2.6 ps at FF, is ``scan_in[0]`` to its chain
       head, timed from the mean arrival. Sorted by falling arrival, a chain
       over the line banks starts about 23 ps after the mean, about -20 ps
       before repair.
     - Minor
     - Each chain starts on the second latest leaf at or before the mean
       and ends on the latest, with one wrap from the earliest leaf to the
       latest. The stitching stage stops on a chain that starts or ends
       after the mean.
     - The stitching stage's order check on run 9 (heads and tails 0.1 to
       14.7 ps before the mean at FF) and its bad order, hold at FF in both
       modes (Release 1.1 record)
   * - T3. The chains cannot keep 544 and 545 flip-flops
     - Three lanes of about 363 flip-flops and the 212-bit select register
       go, and about 130 bits of slot and tags come, so about 1,100 scan
       flip-flops fewer.
     - Minor
     - The 15 ``clk`` chains stay balanced within one flip-flop at their
       new length, 475 or 476 on run 9, and the order check fails on an
       imbalance.
     - The scan shift simulation through every chain on the final netlist
       (Release 1.1 record)
   * - T4. A chain that ends after the mean leaves the ``scan_out`` window
     - The first order wrapped once and ended on the earliest leaf after the
       mean. On the 1.1 netlist the first region had no leaf between the
       mean and 30.4 ps after it, so ``scan_out[0]`` came from a register
       30.4 ps after the mean at FF, against the clocks check's 30 ps.
     - Serious
     - The chain now ends on the latest leaf at or before the mean, and
       starts on the second latest. The columns lean until each holds two
       such leaves.
     - The order check (fails on a tail after the mean)
   * - T5. The slot queue's coding stopped sign-off's mutant analysis
     - The first 1.1 RTL kept the slots in an array written on a gated
       clock each. Yosys read it as a memory with two write clocks, which
       sign-off's prover cannot model, so three survivors that only change
       a RAM's idle pins or invert an address bit at every access were no
       longer set aside. The bar fell to 83% of 30.
     - Serious
     - The slots and the fill-order queue are vectors of registers.
     - Sign-off's ``mutants`` check (28 of 30, 18 of 20)
   * - T6. Mutant 10 escapes the locked bench
     - Stolen cycles hold back lane 1's last read of a pass, so slot 1
       fills in the cycle that slot 0 drains. With the queue's write index
       for slot 0 stuck, slot 0 issues twice and 14 of 2,752 results of the
       long case at 50% input duty are wrong. No run of the locked bench
       steals cycles there.
     - Serious
     - The design is right, and the RTL's slot assertion fires on the
       mutant. An extra bench runs the locked bench on the long case with
       random stream duties (seeds 4 and 8) and catches the mutant. At a
       release only the locked bench counts, so the mutant stays a listed
       survivor until the bench's run list is renewed.
     - Sign-off's ``mutants`` check with the extra bench,
       ``scripts/prove_mutants.sh`` (witness of the changed results)
   * - T7. The 1.1 tree missed the skew target at SS and TT
     - Routed run 9 at SS. The result FIFO's gated entries, the line
       buffer's capture leaves and the MAC's channel 2 sums of lane 1
       arrived at 235 to 246 ps, and the line banks' clocks and the
       register tree's last leaves at 310 to 327 ps. Skew was 101.3 ps at
       SS and 85.4 ps at TT against 80 ps.
     - Serious
     - After the tree is built, each clk leaf more than 30 ps before the
       median register on placement estimates gets one buffer between its
       driver and its loads, and each SRAM clock buffer hangs from the net
       two levels above its nearest leaf. That took 4 ps off at SS on run
       10 (97.3 ps), since the estimates ranked the leaves differently from
       the routing. The final stage then slows the early leaves on the
       routed parasitics by threshold voltage swaps of their drivers
       (``flow/clock_eco.tcl``).
     - ``make check-clock-WC``, ``-TC``, ``-BC`` on run 11 (Release 1.1
       record)
   * - T8. Scan enable slew broke the kit's limit after routing
     - Routed run 9 at SS. 26 scan enable pins of the requantizer's slot
       flip-flops saw 330 ps against 320 ps, which repair had met on global
       route estimates.
     - Serious
     - Repair in the tree and global route stages keeps 10% of slew in
       hand.
     - Sign-off's ``electrical`` check on run 10
   * - T9. The clock ECO's extraction stripped the router's patch wires
     - Run 11's first final database. The ECO extracted parasitics in the
       final report's session before the database was written, and
       extraction drops the patch wires from the database it runs on.
       Sign-off's ``routing`` check then read 15,526 M2 minimum-area
       markers, and ``drc`` and ``lvs`` found nine wires of the database
       missing from the GDS.
     - Serious
     - The ECO runs in a session of its own and writes its swaps as a
       script, which the final report's session checks and applies before
       it writes the final database.
     - Sign-off's ``routing``, ``drc`` and ``lvs`` checks on run 11

Release 1.2 hand-off review
---------------------------

Release 1.2 keeps the RTL of release 1.1. The routed block of run 11 was
read as an NPU integrator would read it, for the hold left over for flat
timing, the port drivers and the test coverage, and the bench's run list
was read against the surviving mutants (findings U1 to U8).

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - U1. Mutant 10 escapes the bench's run list
     - Finding T6. At a release only the bench's own runs count, and none
       of them steals cycles between the two lanes' last reads of a pass.
     - Serious
     - None yet. The long case with random stream duties at seeds 4 and 8
       joined the run list, and the 14 runs took 7.5 s of simulation
       together, within the 40 s budget, with the mutants check at 96.7%
       of 30. Sign-off's design check then failed, because it allows the
       list at most 12 runs. The list went back to its 12 runs, and the two
       runs stay in the extra bench. They can join the list only in place
       of two others, which the open-item list records under ``lock``.
     - Sign-off's ``mutants`` check with the extra bench, and ``design``
   * - U2. Port buffers stood up to 126 um from their pins
     - Run 11. Global placement draws each port buffer to its loads, so
       ``krn_valid``'s input buffer and ``krn_ready``'s output buffer stood
       126 um and 125 um inside the core beside the kernel loader, and
       ``krn_ready`` reached 291.9 ps at SS at 10 fF. Repair judged the
       output against the kit's 320 ps with 10% in hand and left the wire.
       78 ports had their first or last cell more than 10 um from the pin,
       among them ``reg_clk``'s tree root at 20.9 um.
     - Serious
     - Each port buffer moves beside its pin after global placement, and
       the wire between pin and buffer is held from further cells. The
       flow holds the outputs to 80 ps. Each clock's nearest first buffer
       moves beside its port once the tree is built.
     - ``make report-ports-WC``, ``-TC``, ``-BC``, which fail beyond
       10 um and, at SS, beyond 100 ps, and ``make report-ports-bad``
   * - U3. The flow's hold margin did not reach sign-off
     - Run 11 at FF. The flow repaired hold to 10 ps at global route, in a
       session with both corners and the flow constraints, which read
       9.35 ps on the stored global routes. A session that times as
       sign-off does read 6.81 ps on the same routes and -0.83 ps on the
       extracted routing before the clock ECO, whose swaps gave back
       3.2 ps, so sign-off read 2.36 ps. Without the 5% derates the same
       paths read 10.03 ps.
     - Serious
     - A hold ECO runs after the clock ECO, on the extracted routing, in
       one-corner sessions with the mode constraints and the clock gate
       views that sign-off reads. A setup guard at SS keeps its buffers
       off every net within 60 ps of setup, and the ECO buffers the rest
       to 9 ps at FF and routes the new cells incrementally.
     - Sign-off's ``slack`` check and the ``hold_slack_ns`` goal of 6 ps
   * - U4. The hold ECO's router stopped on pins of nets that it had
       kept
     - The first ECO on run 11's database stopped in its first pass with
       DRT-1231 on a result FIFO flip-flop's scan enable pin. The first ECO
       of run 12 stopped twice in its third pass, on the D pins of two MAC
       array flip-flops near new hold buffers, and routing the net of one
       pin again at each stop took three attempts.
     - Serious
     - The ECO also takes up the nets of every cell that abuts a new one
       before it routes, and at a stop it takes up the nets of every pin
       that the router names, up to six times. Run 12's final ECO stopped
       once, on one of the two pins, and routed on the second attempt.
     - The hold ECO's log on run 12
   * - U5. 233 hold buffers of the MAC array sit on register-to-register
       wires
     - Run 11 at FF. The low four bits of each product register copy the
       partial product register's low bits, and the next bits and the
       accumulator's low bits pass one gate. 178 buffers sit between
       ``partial_low`` and ``product``, 32 between ``partial_high`` and
       ``product`` and 23 between ``tree`` and ``acc``, where the
       capturing leaf arrives 6.4, 11.1 and 12.7 ps after the launching
       one on average.
     - Minor
     - None in this release. The paths have no logic to lengthen, so each
       needs about one buffer against the 8 ps hold uncertainty. Taking
       the low bits into the adder tree one stage later would remove the
       copy, but it changes the RTL.
     - ``make hold-classes`` (logic in ``u_mac_array``)
   * - U6. The reset synchronizers have no test-mode bypass
     - The stuck-at ATPG on run 12's netlist. The reset synchronizers are
       not on a chain, and nothing selects the reset pins in test mode, so a
       pattern can only hold both resets high through load and unload.
       445 faults on the reset nets are then tied and untestable.
     - Minor
     - None in this release, whose RTL is frozen. The interface's Scan
       section states that both resets are held at 1 in test mode. A
       bypass that selects the reset pin when ``test_mode`` is 1 would make
       the reset nets testable.
     - ``make atpg`` (class TI)
   * - U7. The SRAMs and the register port's synchronizers shadow logic from
       test
     - The stuck-at ATPG on run 12's netlist, with the SRAMs as black
       boxes. 4,004 faults are ATPG untestable: the logic behind the SRAMs'
       read data and the register port's synchronized toggles is driven by
       values that no pattern controls, and the logic in front of the SRAMs'
       pins is observed nowhere. Test coverage is 98.52% of the collapsed faults, against the usual
       98% for a full-scan block.
     - Minor
     - None in this release. Observation flip-flops or a test-mode bypass
       from each SRAM's write data to its read-data registers, and scan on
       the synchronizers' second stage, would lift the coverage.
     - ``make atpg`` (class AU, by cause and unit)
   * - U8. The hold ECO's router keeps its own faults beside gated clock
       nets
     - Run 12. After 64 passes the ECO's router still counted 638 faults
       with the clock ECO's swaps applied and 566 with them taken back,
       almost all M1 and M2 spacing between the nets of clock gates and
       their first buffers and the rails.
     - Minor
     - The swaps are taken back for routing. Sign-off's ``routing``,
       ``drc`` and ``lvs`` checks pass on the result, so the faults are
       the router's own rules. ``make report-drc-markers`` classes them
       on run 12: 429 of the 566 name a clock net under the clock tree's
       non-default rule, and for 391 of the 415 spacing markers among
       them the thinner side of the marker lies between the kit's
       spacing (18 nm on M1 to M3) and the rule's double spacing. Of the
       spacing markers' signal and clock nets, 164 had a wire in the
       marker's box before the ECO and have none there in the database
       that the ECO wrote. Why the router keeps these markers was not
       found.
     - Sign-off's ``routing``, ``drc`` and ``lvs`` checks on run 12;
       ``make report-drc-markers``, whose failing case is a report with
       an unread marker
