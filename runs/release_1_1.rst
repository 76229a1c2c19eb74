Release 1.1
===========

Release 1.1 shares one requantizer lane among the column slots, stitches
the scan chains by clock leaf once the tree is built, checks the kernel
write data's hold against the edge before the write, and derives the
outline again from the smaller netlist. Nothing changes in what the block
computes or shows at its ports. The reason for the RTL change is the cell
report of run 8, in which the requantizer's four lanes held 20,552 of the
79,560 routed cells and ran at a quarter of their rate at H = 2.

Release 1.1 is not released yet. Run 10 is its candidate, built in a
working folder, and its views and sign-off figures are committed. The
release still needs one ``make signoff`` from a fresh clone of the release
commit with an empty build folder, then ``signoff run
signoff/bellbird_dwc.toml --release`` on that build with the lock
compared.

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

Hold buffers by class
---------------------

``flow/hold_classes.tcl`` counts every hold buffer of the routed database
by what it drives: a scan input fed from a flip-flop's output (scan hop),
a scan input fed from a port (scan in), a scan output buffer, an SRAM pin,
or other logic, by the unit of its first load.

Run 10 had 955 hold buffers: 273 on scan hops, 3 on scan inputs, 39 on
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
