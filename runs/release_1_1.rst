Release 1.1
===========

Release 1.1 shares one requantizer lane among the column slots, stitches
the scan chains by clock leaf once the tree is built, checks the kernel
write data's hold against the edge before the write, derives the outline
again from the smaller netlist, and balances the clock leaves on the routed
wires by threshold voltage swaps. Nothing changes in what the block
computes or shows at its ports. The reason for the RTL change is the cell
report of run 8, in which the requantizer's four lanes held 20,552 of the
79,560 routed cells and ran at a quarter of their rate at H = 2.

The release commit is 61c70e0, and run 11 is its build. A fresh clone of
that commit with an empty build folder rebuilt it with ``make signoff`` on
eight threads, and ``signoff run signoff/bellbird_dwc.toml --release`` on
that build passed with the lock compared (Release run, below).

Runs
----

Run 9 is the first full build of the 1.1 RTL, with the chains stitched by
leaf and the write data multicycle. Its sign-off run failed three checks.
``rebuilt`` and ``record`` compared it with release 1.0's views and
figures, as expected. ``electrical`` failed on 26 scan enable pins of the
requantizer's slot flip-flops at SS, 330 ps against the kit's 320 ps. The
own clock check failed skew at SS (101.3 ps) and TT (85.4 ps) against
80 ps (design review T7 and T8).

Run 10 keeps 10% of slew in hand in the tree and global route repair,
delays the 133 clk leaves that arrive more than 30 ps before the median
register, and hangs each SRAM clock buffer two levels above its nearest
leaf. Its figures follow.

Run 10 routed 60,002 standard cells (requantizer 6,736, MAC array 38,471)
with 955 hold buffers. Its insertion delay was 321.6 ps at SS, 257.2 ps
at TT and 226.2 ps at FF, and the skew 97.3 ps, 84.3 ps and 79.4 ps, so
delaying the early leaves took only 4 ps off run 9 at SS: the earliest
registers became the MAC array's kernel delay registers (224.3 ps at SS),
which the placement estimates had not ranked among the early ones. The
own report's worst setup path at SS had +9.8 ps. ``krn_ready``'s output
transition was 291.9 ps at SS, within the kit's 320 ps, because its
output buffer stood about 125 um from the pin. The build folder was lost
with its machine before the sign-off record was complete.

Run 11 keeps run 10's flow up to the routed database and adds the clock
skew ECO in the final stage (``flow/clock_eco.tcl``; Clock tree, in the
plan). Its routed database was built in a working folder from commit
889f8c4, whose flow up to routing equals the release commit's, and its
final stage, views and sign-off record from the flow of 84f9f55. The ECO swapped 438
clock buffers to a slower threshold voltage: the first rounds moved the
earliest leaves until every sink arrived within 70 ps, and the mending
passes then slowed 14 launching or capturing leaves and took 14 swaps one
step back for setup and hold within the margins. The mean clock arrival
moved 12.9 ps later at SS. The own clock check then read a skew of 69.7 ps
at SS, 64.7 ps at TT and 67.8 ps at FF, with the insertion delay unchanged
at 321.6, 257.2 and 226.2 ps, and 877 SLVT cells (1.5%) in place of
1,157. ``signoff run --record`` on it gave SIGNOFF PASS, 29 checks
passed, and its views and ``runs/signoff.csv`` are committed with the
release.

Two earlier passes of the ECO on the same routing failed sign-off and were
mended in the stage. The first extracted parasitics in the final report's
session, which dropped the router's patch wires from the final database
(design review T9). The second left setup at SS 1.1 ps short on
``krn_valid`` into the kernel loader, whose budget counts from the mean
arrival that the swaps had moved, and hold at FF 0.13 ps short on a scan
hop into the kernel delay registers, which the stage's two-corner session
had read 1.6 ps or more better.

1.0 against 1.1
---------------

Release 1.0 is run 8 and release 1.1 run 11. Synthesized cells by unit
come from each release's synthesis report (``synth_stat.txt``), summed
over each unit's submodules; release 1.0's were synthesized again at
0fc8634 for this table. Routed cells by unit come from ``make
report-cells``, which run 8's record did not keep, so release 1.0's
routed figures are its totals alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 8)
     - Release 1.1 (run 11)
   * - Synthesized cells, MAC array
     - 40,013
     - 39,589
   * - Synthesized cells, requantizer
     - 20,490
     - 6,949
   * - Synthesized cells, line buffer
     - 3,446
     - 3,446
   * - Synthesized cells, kernel loader
     - 2,725
     - 2,718
   * - Synthesized cells, sequencer
     - 2,491
     - 2,491
   * - Synthesized cells, result FIFO / register file / kernel store / activation FIFO / register port / resets / top
     - 1,347 / 1,226 / 556 / 402 / 359 / 24 / 19
     - 1,347 / 1,226 / 556 / 402 / 359 / 24 / 19
   * - Synthesized cells, total
     - 73,098
     - 59,126
   * - Routed standard cells, total
     - 79,560
     - 60,002
   * - Routed cells: MAC array / requantizer / line buffer / kernel loader / sequencer
     - not kept / 20,552 / not kept / not kept / not kept
     - 38,471 / 6,736 / 3,189 / 2,634 / 2,292
   * - Routed cells: top / clock tree / result FIFO / register file / kernel store / activation FIFO / register port / resets
     - not kept
     - 1,525 / 1,368 / 1,338 / 1,129 / 565 / 417 / 311 / 27
   * - Hold buffers: scan hop / scan in / SRAM pin / logic / total
     - 3,809 / 11 / 780 / 1,401 / 6,001
     - 273 / 3 / 39 / 640 / 955
   * - Die
     - 195.050 x 150.685 um, 29,391 um2
     - 183.196 x 141.558 um, 25,933 um2
   * - Utilization after repair
     - 57.1%
     - 56.0%
   * - Power at TT, workload (estimate)
     - 79.3 mW
     - 80.0 mW (clock 12.3 mW, SRAMs 47.5 mW)
   * - Leakage at TT (estimate)
     - 1.32 mW
     - 1.28 mW
   * - Worst setup path at SS
     - +9.1 ps, into the kernel loader's ``shift1[12]`` (Worst paths of run 8)
     - +4.3 ps, ``krn_valid`` to ``u_kernel_loader/scale1[11]``
   * - Worst hold path at FF
     - +2.6 ps, ``scan_in[0]``'s buffer to its first flip-flop
     - +2.4 ps, ``lanes[0].channels[1]`` ``partial_low[3][1]`` to ``lanes[1].channels[0]`` ``product[6][2]`` in the MAC array
   * - Insertion delay of ``clk``, SS / TT / FF
     - 294.0 / 233.5 / 204.3 ps
     - 321.6 / 257.2 / 226.2 ps
   * - Skew of ``clk``, SS / TT / FF
     - 74.1 / 64.8 / 61.4 ps
     - 69.7 / 64.7 / 67.8 ps

The figures that include the SRAMs rest on their typical-only views and
are estimates.

Release run
-----------

``make signoff`` ran in a fresh clone of 61c70e0 with an empty build
folder, on eight threads, from 15:57 to 17:18: 68 minutes to the GDS, 44
of them in detailed routing at a peak of 22 GB, and 13 minutes of sign-off
steps. The clock ECO made the same 438 swaps as in the working folder.
Its summary::

    SIGNOFF PASS bellbird_dwc: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: verdict SIGNOFF PASS bellbird_dwc: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 0 of 29 steps failed

``signoff run signoff/bellbird_dwc.toml --release`` then ran in the clone,
on that build, with the lock beside it::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  slack        36 of 36 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 398 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_row_cycles_k7=384 bench_row_cycles_k31=4225 bench_row_cycles_k31_first=4225 bench_cycles=1.4165e+05 synth_cells=59117 die_area_um2=25933 core_area_um2=25218 cell_area_um2=8418 wire_length_um=2.9234e+05 power_mw=80.01 period_ns=1 setup_slack_ns=0.004319 hold_slack_ns=0.00236 timed_endpoints=30363 exceptions=18 excepted_endpoints=1444 max_delays_ns=11 multicycles=1
    SIGNOFF PASS bellbird_dwc: 30 passed; not applicable: frozen, antenna, levels, faults

The other 24 checks passed too; the excerpt keeps those that compare the
build with the committed views, the lock and the record, and the bench,
timing and mutant checks. ``antenna`` is not applicable because the kit
has no antenna rules.

Hold buffers by class
---------------------

``flow/hold_classes.tcl`` counts every hold buffer of the routed database
by what it drives: a scan input fed from a flip-flop's output (scan hop),
a scan input fed from a port (scan in), a scan output buffer, an SRAM pin,
or other logic, by the unit of its first load.

Run 10 had 955 hold buffers, and run 11, whose ECO adds no cell, the
same: 273 on scan hops, 3 on scan inputs, 39 on
SRAM pins and 640 on other logic (MAC array 271, top 134, line buffer 80,
activation FIFO 67, requantizer 49). Run 8 had 3,809 on scan hops, 11 on
scan inputs, 780 on SRAM pins and 1,401 on other logic, 868 of them in the
kernel loader.

The kernel loader's 868 hold buffers of run 8 were traced to their ends.
864 of them, with 757 more named in the kernel store and at the top, sat
on the 256 paths from the loader's word register to the kernel store's
write data. The SRAM asks for 50 ps of hold, the word register's four
clock gates arrived 20 to 50 ps before the SRAM's clock at FF, and the two
clock paths share only the port, so 1,621 buffers went there. The word
register never loads on an edge at which the kernel store writes, since
``krn_ready`` stays low from the grant until the write is done, and the
func SDC now checks those paths' hold against the edge before. The
exception and its shift twin are proved with ABC's pdr
(``scripts/prove_exceptions.sh``, with a failing case for each).

Row cycles
----------

The bench gives the same row figures on both releases: 384 cycles at
K = 7 against 420, and 4,225 at K = 31 against 4,400, first row after
K = 7 included. A beat reaches the FIFO four to seven cycles later than in
release 1.0, which the credits taken at issue hide behind the next pass.

Widths
------

Synthesis of the 1.1 RTL gives 38,873 cells at H = 1, 59,126 at H = 2 and
85,429 at H = 3. ``scripts/h_range.sh`` runs the bench at H = 1 and 3
(``test=short``, ``test=groups``, ``test=workload`` and ``test=random``
with seed 1), and every run passes. A lane that repeats its neighbour's
channel fails it at H = 3.

Mutants
-------

The 1.1 RTL moves the mutant draw. The locked bench catches 28 of 30 drawn
mutants and 18 of 20 in control logic. Survivors 8 and 94 are release
1.0's 8 and 93 and keep their proofs. Survivor 102 holds ``valid_result``
high in reset. A proof shows that it changes no port but ``res_data``
while ``res_valid`` is low, and a simulation witness shows that it does
change ``res_data`` then, after two short resets. Survivor 10 is a real
escape of the locked bench (design review T6): an extra bench run of the
locked bench on the long case with random stream duties catches it, and
at a release only the locked bench counts.
