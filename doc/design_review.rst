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
       the core's state, and the interface states both. ``reg_ack`` comes
       from a register whose reset takes priority.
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
     - ``make lef-keepout`` on the abstract of routed run 8 (the sensor
       fits), and its bad case ``tests/cases/lef_keepout_bad.lef``
