Bellbird-DWC plan
=================

Bellbird-DWC is the depthwise convolution engine of the NPU, which places
sixteen copies in two columns of eight. Each copy is one flat ASAP7 macro
that closes at 1.0 GHz at SS (0.63 V, 100 C), with eight line-buffer SRAMs and
one kernel-store SRAM. The engine convolves one group of four channels over a
strip 64 columns wide, with a square kernel of odd size K from 7 to 31 for
each channel. Activations and weights are INT8, sums are 32 bits, and every
sum is requantized to INT8. You send a descriptor and the kernel words on the
kernel port and the frame's input rows on the activation port, and the output
rows leave on the result port. The Bellbird-DWC interface page specifies the
ports, formats, registers and resets, and this page does not repeat them.

The top parameter ``H`` is the number of adjacent output columns computed
side by side. The RTL accepts 1 to 3, and the block is built at ``H = 2``.
The first synthesis gave 53,146 cells at ``H = 1``, 72,446 at ``H = 2`` and
92,678 at ``H = 3`` (``runs/h_choice.rst``). ``H = 1`` misses both row goals
(see `Cycle budget`_), so 2 is the smallest usable value. With the shared
requantizer lane of release 1.1, synthesis gives 38,873 cells at ``H = 1``,
59,126 at ``H = 2`` and 85,429 at ``H = 3``, and the bench passes at all
three (``scripts/h_range.sh`` runs it at 1 and 3). Figures on this page are
for ``H = 2``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Job
   * - ``sequencer``
     - Steps passes, segments and sweep cycles, issues one read a cycle,
       schedules line-buffer and kernel-store writes around the reads, starts
       frames and holds the result credits
   * - ``linebuf``, eight ``linebuf_bank``
     - 32 rows of 64 columns, row r in bank r mod 8 at address
       64 x ((r div 8) mod 4) + column. Registers each bank's port beside it,
       captures the read words, and masks and rotates them into the segment
       register
   * - ``kernel_loader``
     - Checks descriptors and keeps one for each half, packs four beats into a
       256-bit word and requests its write
   * - ``kernel_store``
     - One 256 x 256 SRAM. Half 0 at words 0 to 127 and half 1 at 128 to 255,
       word (s, j) at 32s + j of its half. Port and capture registers beside
       the macro
   * - ``mac_array``, ``mac_channel``
     - Kernel distribution and lane delay registers, 8 x 4 x H multipliers of
       8 x 8 bits, one eight-input adder tree and one 32-bit accumulator per
       channel and lane
   * - ``requant``, L ``requant_lane``
     - H column slots, an operand register ahead of each lane, bias, scale,
       rounding, shift and saturation of L channel sums a cycle, and the beat
       assembler. L = ceil(4H / (H + 6)), one lane at ``H = 2``. Releases a
       descriptor half when its frame's last beat is in the result FIFO
   * - ``act_fifo``
     - Four activation beats ahead of the line buffer
   * - ``result_fifo``
     - 16 result beats that drive the result port
   * - ``reg_port``, ``reg_file``
     - Register crossing (``reg_clk`` side and ``clk`` side) and register map
   * - ``sync_2ff``, ``reset_sync``, ``clock_gate``
     - Wrappers for synchronizers, reset synchronizers and the ICG cell

The platform's behavioural SRAM models OR new data into the old word. Every
simulation therefore uses the project's own models of both SRAMs, in which a
write replaces the word and read data are unknown after a write or an idle
cycle.

Pipeline
--------

A pass computes output columns o to o+H-1 of output row i. For each segment
s = 0 to S-1, where S = ceil(K/8), it sweeps the input columns o-p to o+H-1+p
at sweep cycles t = 0 to K+H-2, one column a cycle (p = (K-1)/2). At
``H = 1`` the sweep has K+1 cycles. Each cycle reads all eight banks once,
which gives rows i-p+8s to i-p+8s+7 of one column, and reads the kernel store
while t < K. Lane h applies kernel column t-h to that input column, which
belongs to output column o+h.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Stage
     - Registers
     - Work
   * - issue
     - Operation register in ``sequencer``
     - Bank enables, write arbitration and stolen cycles are decided from it
       without a further register
   * - 0
     - Bank and kernel-store port registers beside the macros
     - SRAM read
   * - 1
     - Capture registers beside the macros
     - Bank words and kernel word held
   * - 2
     - Segment register, distribution register
     - Mask and rotation of the bank words, kernel word to the lanes
   * - 3
     - Partial products
     - 8 x 8 multiply by the low and the high weight nibble
   * - 4
     - Products
     - Partial products combined
   * - 5
     - Tree
     - Eight products added
   * - 6
     - Accumulators
     - 32-bit add, or load in the first active cycle of segment 0

Bank read data reach the accumulator through six registers in every lane at
any H, against the specification's bound of eight. The segment reaches every
lane in the same cycle. The kernel word is delayed per lane instead, lane h
taking it h registers behind the distribution register. These delay registers
advance only in cycles that carry a valid read. A stolen or idle cycle
therefore leaves the lanes aligned. The kernel path of lane 1 is one register
longer, which the bound does not count.

A valid flag and, for each lane, an active, a first and a last flag travel
with every read. A lane adds only in its active cycles (t = h to K-1+h) and
loads instead of adding in its first active cycle of segment 0. Rows outside
the frame, rows beyond kernel row K-1 and columns outside 0 to 63 are masked
to zero after the read, and no bank is enabled for a padding column. The
cycle after lane h's last update, its four sums move into column slot h of
the requantizer, with the pass's descriptor half and, for the frame's last
column, a last flag. The lanes finish one cycle apart, in column order.

The requantizer has L = ceil(4H / (H + 6)) lanes, one at ``H = 2`` and two
at ``H = 3``. A pass of at least H + 6 cycles delivers 4H channel sums, so
L lanes that each take one channel a cycle keep up. A queue keeps the full
slots in the order they were filled. Each cycle the lanes take the next L
channels of the oldest slot into their operand registers, with that
channel's bias, scale and shift from the descriptor half that the slot
names. A slot is free again once its fourth channel has entered an operand
register. The slot and descriptor selects end in the operand register, so
that the 33-bit bias add starts from registers (placement run 3 of release
1.0 failed by 86 ps at SS with a select in the add's cycle). Each lane then
works in five stages:

#. bias added at 33 bits,
#. the sum multiplied by each 4-bit nibble of the scale, each product a sum
   of shifted copies,
#. nibble products added in pairs,
#. pairs combined with the rounding term,
#. arithmetic shift and saturation to INT8.

The scale and shift travel down the lane as values, with the channel number,
the half and the last flag. The beat assembler holds a column's first
results and writes the 32-bit beat into the 16-entry result FIFO, in channel
order, in the cycle that its last channel leaves the lane. Beats leave in
column order. A slot that is still full when its lane's next sums arrive
would lose a column. The RTL asserts against it, and a bench run with slots
that are never freed fails on that assertion.

Each beat carries a flag that names its group's descriptor half, so the next
frame starts with no drain. A half and its kernel words are released when
the frame's last beat is written into the result FIFO. The sequencer starts
a pass only when it holds a result credit for each of its outputs. There are
16 credits, one for each FIFO entry, and a credit returns when a beat leaves
the result port. Credits are taken at issue, so the FIFO cannot overflow
whatever the requantizer's latency. Nothing behind the issue stage has to
stall.

Sharing the single-port SRAMs
-----------------------------

Line buffer
~~~~~~~~~~~

Rows are numbered on across frames, so row r of the next frame is stored as
row N+r. A row w may be written once the row that held its slot is no longer
needed, which is the case while w < low + 32. Here low is the frame's base
row plus max(0, i-p) for the output row i being issued, and it moves to the
next frame's base once the last read of the frame has issued. The head beat of
the input FIFO is written in a cycle in which its bank is not read. During
output row i the bank of row i+p+1 is free in every cycle, because that row
falls in the last segment where its slot is masked.

To write further ahead, the sequencer may hold a read back for one cycle (a
stolen cycle) when the head beat's row lies beyond row i+p+1. It steals at
most 128 cycles in an output row. An output row starts when rows up to
min(i+p, N-1) are stored, so a frame shorter than p+1 rows never waits for
rows of the next frame.

At K = 7 the window reaches row i+28, and the sequencer steals cycles until
it is full. Each stolen cycle writes one beat, so 128 of them write two rows
while one row is consumed. Rows take 384 cycles while the buffer fills ahead
and 256 once it is full. At K = 31 the window ends at row i+16 once i >= p,
and that row is written in free cycles, so no cycle is stolen and rows take
4,096 cycles. In the first p rows of a frame the window is anchored at the
frame's base, and rows beyond i+16 may still be written in stolen cycles.

The sequencer takes the next frame's half one cycle after the last read of
the old frame, so the first row of every frame is one cycle longer.

Kernel store
~~~~~~~~~~~~

The kernel store is read at t = 0 to K-1 of every sweep. The other H-1
cycles of the sweep (the one extra cycle at ``H = 1``) and every cycle without
a read are write slots. The loader packs four beats into a word register of
four clock-gated quarters and holds it, with ``krn_ready`` low, until the
write has been done.

At K = 7 this gives 32 write slots a row (one in each 8-cycle pass), and 128
at K = 31. A group has at most S x K = 124 words, so a K = 31 group loads
within four rows at K = 7. A frame whose group is not loaded when the
previous frame's last pass issues waits for its last word.

Cycle budget
~~~~~~~~~~~~

A row of 64 outputs takes 32 passes of S x (K+1) cycles at ``H = 2``.

.. list-table::
   :header-rows: 1

   * - K
     - S
     - Cycles a pass
     - Computing cycles a row
     - Stolen cycles, at most
     - Frame start
     - Longest row
     - Bound
     - Room
   * - 7
     - 1
     - 8
     - 256
     - 128
     - 1
     - 385
     - 420
     - 35
   * - 31
     - 4
     - 128
     - 4,096
     - 128
     - 1
     - 4,225
     - 4,400
     - 175

The longest row adds the stolen cycles and the frame start to the computing
cycles, and the room is what remains below the bound. The first row after a
change of K is the hardest case.
In the workload (two frames of 16 rows at K = 7, then two at K = 31) the rows
written ahead during the K = 7 frames include the 16 rows that the first
K = 31 row needs, so that row does not wait for input. It took 4,225 cycles
in run ``test=workload``, which is 4,096 computing cycles, 128 stolen cycles
and the frame start. Without the write-ahead, the last twelve of those rows
would be written after the K = 7 frame ends, and the row would take about
4,864 cycles.

The shared lane drains both slots of a pass in 4H / L = 8 cycles at
``H = 2``. At K = 7 a pass is eight cycles, so the lane is busy in every
cycle of a row. Slot 0 is refilled eight cycles after it was last filled
and must be drained by then, and slot 1 one cycle later. Slot 0 is free
four cycles after its sums arrive and slot 1 eight cycles after, so both
meet their refill with the lane always busy. Stolen cycles and frame starts
only delay the next pass. At K = 31 the lane is busy in 8 of 128 cycles.
A beat now reaches the FIFO four cycles later than in release 1.0 for the
first column of a pass and seven cycles later for the second, within
4H / L = 8 cycles. The row figures of the
bench did not change (384 cycles at K = 7 and 4,225 at K = 31, in both
releases), because credits are counted at issue and the latency is hidden
behind the next pass.

At ``H = 3`` a row is 22 passes of S x (K+2) cycles (198 at K = 7 and 2,904
at K = 31), and the last pass keeps one of its three outputs. At ``H = 1`` a
row takes 512 cycles at K = 7 and 8,192 at K = 31, over both bounds.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
     - Flip-flops at ``H = 2``
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
     - 7,348
   * - ``reg_clk``
     - 4.0 ns
     - 10 ns
     - 120 ps
     - 8 ps
     - 78

The flip-flop counts are from the RTL as Yosys elaborates it (``proc`` and
``flatten``, before optimization). The synthesized netlist of placement run 6,
which the RTL freeze keeps, holds 8,247 scan flip-flops and 10 synchronizer
flip-flops.
Setup and hold are timed at SS (0.63 V, 100 C) and hold also at FF, with 5%
OCV derates early and late on cells and nets. The SRAM views are typical only,
so the SRAM cells get 10% derates, and every path through an SRAM is an
estimate.

Port budgets count from the mean clock arrival at the block's registers.
Every input is driven by ``BUFx4_ASAP7_75t_R``, and every output drives
10 fF. Minimum delays are 0. In mode ``shift`` every port has 5 ns each way.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``act_valid``, ``act_data``, ``res_ready``
     - ``clk``
     - 500 ps
     -
   * - ``krn_valid``, ``krn_data``
     - ``clk``
     - 550 ps
     -
   * - ``act_ready``, ``krn_ready``, ``res_valid``, ``res_data``
     - ``clk``
     -
     - 400 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 1.8 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 1.8 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 500 ps
     - 400 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 500 ps
     - 400 ps

The register port is the only crossing. A request toggle goes from
``reg_clk`` to ``clk`` and an acknowledge toggle comes back, each through
``sync_2ff``. Address, write enable and write data sit in ``reg_clk`` holding
registers, and read data in a ``clk`` holding register, and all of them stay
stable while a toggle travels. The constraints bound every path between the
clocks to one core period so that a held word settles before its toggle can
be seen. ``hold_we`` and ``hold_addr`` reset to 0, so a stray access after
``reg_rst_n`` is a read. ``reg_ack`` is the acknowledge register gated with
the port's synchronized reset (``acknowledge & ~rst``), so the reset masks it
from the edge at which the port enters reset.

One exception lies inside ``clk``. The kernel loader's word register never
loads on an edge at which the kernel store writes, because ``krn_ready``
stays low from the write's grant until the write is done. The functional
constraints therefore check the hold of the 256 write data paths against
the edge before the write, and the shift constraints drop their hold, since
``test_mode`` holds the kernel store's enable low. Both are proved with
ABC's pdr on the loader and the store with free grants
(``scripts/prove_exceptions.sh``), and each proof fails on its bad case.
Without them, repair put 1,621 hold buffers on those paths in run 8. A core
reset during a write may store a mixed word, in the half that the reset
drops.

Resets
~~~~~~

Each reset pin enters a two-flop ``reset_sync`` (built on ``sync_2ff``) that
synchronizes assertion as well as release. There is no asynchronous clear
anywhere, so every flip-flop outside the synchronizers can be a scan flop,
and every output changes only after an edge of its own clock. Control
registers reset synchronously. Datapath registers have no reset and are
qualified by valid flags. The domain's reset is ORed into every clock gate
enable, so no register behind a closed gate misses its reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 52 18

   * - Reset
     - Synchronized into
     - Clears
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - Sequencer, both FIFOs, line-buffer row count, loader and both kernel
       halves, pipeline and requantizer flags, registers. Holds
       ``act_ready``, ``krn_ready`` and ``res_valid`` low
     - 4 ``clk`` cycles
   * - ``reg_rst_n``
     - ``reg_clk`` and ``clk``
     - The register port on ``reg_clk``. On ``clk`` only the request
       synchronizer and the acknowledge toggle
     - 4 ``reg_clk`` cycles

The core reset forces the three stream handshake outputs low from the
synchronized reset, which is a flip-flop output. It therefore acts from the
second or third ``clk`` edge after ``rst_n`` falls, and beats taken before
that are discarded with the rest of the core's state. The core reset leaves
the register handshake alone. An access that ``rst_n`` interrupts waits and is
performed once after the reset ends. Both clocks must run during
either reset.

Clock gates
~~~~~~~~~~~

Every gate is an ``ICGx1_ASAP7_75t_L`` behind ``clock_gate``, with its test
enable on ``scan_en``. At ``H = 2`` there are 68 gates (placement run 6).

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated registers
     - Gates
   * - ``linebuf``
     - Capture, segment
     - 2
   * - ``kernel_store``
     - Capture
     - 1
   * - ``mac_array``
     - Distribution and lane delay, and in each of the eight channels its
       partial products, products, tree and accumulators
     - 2 + 32
   * - ``requant``
     - Each column slot, the operand registers, the five lane stages and the
       beat assembler
     - H + 7
   * - ``kernel_loader``
     - Word quarters
     - 4
   * - ``act_fifo``, ``result_fifo``
     - One for each entry
     - 4 + 16

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``reg_clk``
   * - ``func``
     - 0
     - 0
     - 1.0 ns
     - 4.0 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

``test_mode`` holds the SRAM enables low. Full scan uses 16 chains, chains 0
to 14 on ``clk`` and chain 15 on ``reg_clk``, so no chain changes clock. The
synchronizer flip-flops (six on ``clk`` and four on ``reg_clk``) stay out of
the chains, so no chain ends on a first stage. An odb script swaps in the
scan flops (``SDFHx1_ASAP7_75t_L``) after the floorplan. The chains are
stitched once the clock tree is built, ahead of timing repair, with a
buffer just inside each scan pin. The ``clk`` flip-flops are split into 15
regions of equal count, columns that lean until every region holds a leaf
that arrives at or before the mean (along x + 0.5y on placed run 8). Inside
a region the flip-flops go leaf by leaf, a leaf being the buffer or clock
gate that drives them, from late leaves to early ones, so that a hop
between leaves lands on an earlier leaf and needs no hold buffer. A chain
starts on the latest leaf at or before the mean arrival, because the
``scan_in`` budget counts from the mean, and wraps once from its earliest
leaf to its latest, so that it ends just after the mean. Arrivals are
taken at FF, the corner where hold binds. The stitching stage stops on a
chain that starts after the mean, has a second hop from an early leaf to a
later one, or differs from another ``clk`` chain by more than one
flip-flop. In release 1.0 the chains were stitched by location after
placement, and repair put 3,781 hold buffers on the scan hops of run 8,
whose clock arrivals at FF spread over 56 ps. Each ``clk`` chain held 544
or 545 flip-flops and the ``reg_clk`` chain 74.
The scan ports stand in the RTL with ``scan_out`` tied low until the chains
are stitched, so that RTL, LEF and Liberty agree.

Floorplan
---------

.. code-block:: text

                          north: register port, clk, resets, scan
          +-----------------+---------------+--------------------+-----------+
          | kernel store    | kernel loader | sequencer,         | keep-out  |
          | 33.25 x 84, MY  |               | reg_file, reg_port | 10 x 10   |
          | pins face east  +---------------+--------------------+-----------+
          |                 | MAC array: distribution, lane delay,           |
          |                 | multipliers, adder trees, accumulators         |
          |                 |                                    requantizer |
          +-----------------+ capture, mask and rotation registers           |
      act | input FIFO,     +---+---+ +---+---+ +---+---+ +---+---+   result |  res
      --> | loader front    |B0 |B1 | |B2 |B3 | |B4 |B5 | |B6 |B7 |   FIFO   |  -->
      krn |                 |   |   | |   |   | |   |   | |   |   |          |
          +-----------------+---+---+-+---+---+-+---+---+-+---+---+----------+
                     south: line banks 8.36 x 42 in back-to-back pairs

* The kernel store sits in the northwest corner, flush with the north and
  west edges and mirrored (MY) so that its pins face east. Its read-data pins
  occupy the lower 37 um of that edge, and the MAC array stands right at them.
  Its clock pin is at the top of the same edge, near the north edge.
* The eight banks stand along the south edge in back-to-back pairs, flush with
  that edge, with a pin channel on each side of a pair. Their port and capture
  registers sit in the channels, and the rotation registers lie between the
  banks and the MAC array.
* Macros are flush with a core edge or at least 14 um from it, so that no
  short row loses its taps.
* The activation and kernel pins are on the west edge below the kernel store.
  The result pins are on the east edge at the heights and on the layer of
  their activation counterparts (``res_data[n]`` beside ``act_data[n]``,
  ``res_valid`` beside ``act_valid``, ``res_ready`` beside ``act_ready``),
  and the result FIFO sits in the southeast corner.
* The register port, clocks, resets and scan pins are on the north edge, with
  ``clk`` near the middle.
* The northeast corner is a 10 x 10 um keep-out for the thermal sensor. It
  has no rows, cells, taps or fill, and no wire on M1 to M4, followpin rails
  included. Supply straps on M5 and above may cross it. The floorplan cuts
  the rows short of it and puts a hard placement blockage and M1 to M4
  routing obstructions over it.
* Signals route on M2 to M7. M8 and M9 carry only power, and the block's
  supply pins are its M9 straps. The grid covers M1 to M9 over the whole core.

The floorplan check holds the placed database to this keep-out, and the
routed check the final one, with every kind of instance and every M1 to M4
shape of wires, vias, patches, pins and rails. On run 12 both passed, the
routed check after the clock and hold ECOs and the fill.

The LEF abstract keeps the keep-out usable. Its M1 to M4 obstructions, and
any overlap shape, are cut out of the 10 x 10 um corner. The LEF check then
places a 10 x 10 um dummy sensor in the cut abstract and fails on its bad
abstract. It reads the cut copy alone, so it shows what the NPU sees, not
what the layout holds.

Sizes and margins
-----------------

The first plan sized the outline from an estimate of 50,000 cells at
0.10 um2 each, which gave 160 um by 123 um. The block is built at ``H = 2``
(Choice of H from the first synthesis), and the measured count below
replaces that estimate. Release 1.1 shares one requantizer lane among the
column slots, and its outline is derived again from its own synthesized
count with the same scripts. The run table in ``runs/`` gives each run's
cell count and timing.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Release 1.0
     - Release 1.1
   * - Synthesized cells at ``H = 2``
     - Yosys, before scan flops are swapped in
     - 73,098
     - 59,126
   * - Standard cells at floorplan
     - scan flops swapped in, about 0.136 um2 each
     - 9,869 um2
     - 8,026 um2
   * - Macros
     - eight line banks of 8.36 um x 42 um and the kernel store of
       33.25 um x 84 um
     - 5,602 um2
     - 5,602 um2
   * - Core at 54% utilization
     - (cells + macros) / 0.54, as the flow rounds it to rows and sites
     - 28,644 um2
     - 25,218 um2
   * - Core, width x height at aspect 1.3
     - height sqrt(core / 1.3), width 1.3 times that
     - 192.888 um x 148.500 um
     - 181.008 um x 139.320 um
   * - Die, inside a 1.08 um margin
     -
     - 195.050 um x 150.685 um, 29,391 um2
     - 183.196 um x 141.558 um, 25,933 um2
   * - Macros in the core
     - 5,602 / core
     - 20%
     - 22%
   * - Keep-out
     - 10 um x 10 um
     - 0.35% of the core
     - 0.40% of the core

The flow gives the aspect as height over width (0.77). In release 1.1 the
kernel store takes 84 um of the 139.3 um core height, which leaves 55.3 um
below it for the west pins and the input logic, against 64.5 um in release
1.0. The eight banks stand in four pairs on the south edge, with pin
channels between the pairs, and the easternmost bank keeps 16.3 um to the
east edge. The macro and pin scripts find every object by query, so they
placed the 1.1 floorplan unchanged, and the floorplan check passes on it
(placement of release 1.1 in the run table).

Where the cells go
~~~~~~~~~~~~~~~~~~

The routed design of run 8, release 1.0, held 79,560 standard cells,
without taps, fill and decaps (``make report-cells``), against the estimate
of 50,000. Two parts accounted for most of the excess, and release 1.1
removes both.

* The requantizer held 20,552 cells, nearly all of them in its four lanes,
  which ran at a quarter of their rate at ``H = 2``. Release 1.1 shares one
  lane among the column slots, and the requantizer of run 10 holds 6,736
  cells.
* Timing repair added 6,001 hold buffers. 3,809 of them lay on scan hops,
  between one flip-flop's output and the next flip-flop's scan input,
  because the chains were stitched by location across clock leaves whose
  arrivals at FF spread over 56 ps. 1,621 more lay on the 256 paths from
  the kernel loader's word register to the kernel store's write data, where
  the SRAM asks for 50 ps of hold and the word's clock gates arrive 20 to
  50 ps before the SRAM's clock at FF. The chains are now stitched by clock
  leaf, and the write data's hold is checked against the edge before the
  write, which the RTL guarantees (Clocks, above). Run 10 has 955 hold buffers,
  273 of them on scan hops and 39 at SRAM pins.

Run 10, and run 11 with the same cells, holds 60,002 standard cells: 38,471
in the MAC array, 6,736 in the requantizer, 3,189 in the line buffer, 2,634
in the kernel loader, 2,292 in the sequencer, 1,368 in the clock tree and
the rest in the FIFOs, the register file and the top. The MAC array's 64
multipliers of 8 x 8 bits and their adder trees now hold most of the excess
over the estimate.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from the netlist of placement run 6. Its 73,098
synthesized cells, with scan flops swapped in, took the core to the figures
below at 54% starting utilization. The outline is part of the sign-off goals
from here on (``die_area_um2``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die, width x height
     - 195.050 um x 150.685 um
   * - Die area
     - 29,391 um2
   * - Core, inside a 1.08 um margin
     - 192.888 um x 148.500 um, 28,644 um2
   * - Width over height
     - 1.294
   * - Utilization at floorplan
     - 54.01%

A later change to the RTL needs a reason from a report, a review finding or
a failing test, and the run record that follows it names that reason.

Release 1.1 freezes the RTL again with the shared requantizer lane, whose
reason is the cell report of run 8 (Where the cells go). Its 59,126
synthesized cells gave a die of 183.196 um x 141.558 um (25,933 um2) at the
same 54% and aspect, with 54.04% utilization at floorplan. The sign-off
configuration holds that area as a second ``die_area_um2`` goal, beside the
specification's goal for release 1.0.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Usable length
     - Tracks
     - Tracks a pin
   * - West
     - activation, kernel
     - 100
     - 53.2 um below the kernel store in release 1.1, of which the pins
       take 47.5 um at a pitch of ten tracks
     - 1,108 (M4, 48 nm)
     - 11.1
   * - East
     - result
     - 34
     - the 34 activation heights
     - the west edge's tracks
     -
   * - North
     - register port, clocks, resets, scan
     - 111
     - 116.7 um from the kernel store to the keep-out in release 1.0, and
       104.8 um in release 1.1, whose die is 11.9 um narrower. The pins
       take 80.8 um
     - 2,184 (M5, 48 nm) in release 1.1
     - 19.7
   * - South
     - none
     - 0
     -
     -
     -

No edge is short of tracks. The north pins stay clear of the kernel store,
where the grid's straps come down to its M4 rails, and of the keep-out. The
east edge must be free at the activation heights, which is why the easternmost
bank keeps its clearance (16.3 um in release 1.1) and the result FIFO fills
the corner.

Every port has one buffer beside its pin, and the kernel pins lie far from
the kernel loader that they serve. Global placement draws a port buffer to
its loads, which on run 11 put ``krn_valid``'s and ``krn_ready``'s buffers
about 125 um inside the core and left ``krn_ready`` at 291.9 ps at SS at
10 fF. The flow therefore moves each port buffer beside its pin once
global placement is done (``flow/global_place_post.tcl``) and keeps the
wire between them free of further cells (``flow/detail_place_post.tcl``),
so that repair buffers the long wire on the inner side, where the block's
own buffer drives it. Once the tree is built, each clock's nearest first
buffer moves beside its port. The flow holds the outputs to 80 ps, well
inside the kit's 320 ps, and the port report fails where a port's cell
stands more than 10 um from its pin or, at SS, where an output exceeds
100 ps at 10 fF.

Power and IR drop
~~~~~~~~~~~~~~~~~

The IR check runs at the typical corner (0.70 V), so the specification's 3%
is 21 mV on each rail, measured from the block's M9 pins. The check adds the
specification's macro figures to the SRAMs' own Liberty power. All SRAM
figures come from typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Source
     - Each
     - Count
     - Total
   * - SRAM clock pin (Liberty, 1.345 pJ on each edge at 1 GHz)
     - 2.69 mW
     - 9
     - 24.2 mW
   * - SRAM leakage (Liberty)
     - 0.13 mW
     - 9
     - 1.2 mW
   * - Kernel store, the specification's figure
     - 10 mW
     - 1
     - 10 mW
   * - Line bank, the specification's figure
     - 1.5 mW
     - 8
     - 12 mW
   * - All SRAMs
     -
     -
     - 47.4 mW

At 0.70 V the SRAMs draw about 68 mA, of which 18 mA enters the kernel store
and 6.2 mA each bank. This current is concentrated in the west and south, so
the straps and via stacks over the macros are sized for it down to the
macros' M4 rails. On run 8 the sign-off power check gave 79.3 mW at TT with
the workload's activity, of which 47.5 mW is in the SRAMs and 11.7 mW in the
clock. The grid run on placed run 6 read a drop of 2.02% on VDD and 2.13% on
VSS, and the sign-off IR check on routed run 8 read 0.52% and 0.66%. These
figures rest on typical-only SRAM views and are estimates.

Clock tree
~~~~~~~~~~

The specification's limits are an insertion delay of at most 350 ps and a
skew of at most 80 ps at every corner, so that sixteen copies balance from
one tap. The sinks are the ``clk`` flip-flops, most of them behind the 68
gates, and nine SRAM clock pins of 25 fF each, which join the register tree.
The planning estimate below was made at the planned outline, with about
200 um from ``clk`` to the farthest sinks and 39 gates.

.. list-table::
   :header-rows: 1

   * - Stage (SS, LVT, from Liberty)
     - Input slew
     - Load
     - Delay
   * - ``BUFx12f_ASAP7_75t_L``
     - 20 to 40 ps
     - 23 to 46 fF
     - 30 to 44 ps
   * - ``BUFx4_ASAP7_75t_L``
     - 20 to 40 ps
     - 11.5 to 23 fF
     - 43 to 64 ps
   * - ``ICGx1_ASAP7_75t_L``, CLK to GCLK
     - 20 to 40 ps
     - 5.8 to 11.5 fF
     - 44 to 75 ps

In the plan, one gate on the MAC array's partial products fed about 1,600
flip-flops, so it needed about three buffer levels behind it. Each MAC channel
now has gates of its own, so the load behind each gate is far smaller. With
six ``BUFx12f`` stages and one gate on the longest path, the insertion delay
is 6 x (30 to 44) + (44 to 75) = 224 to 339 ps before wire delay, and the
gated branches have no room for another stage. The gate alone accounts for 44
to 75 ps, nearly all of the skew limit, so the tree must delay the ungated
sinks (SRAM pins and free-running registers) to match the gated ones rather
than leave them early. The registers on port paths must stay within the
command's port-skew window of the mean arrival.

The built tree uses SLVT ``BUFx16f`` and ``BUFx12f`` stages under a
``BUFx24`` root, and the tree builder delays the ungated registers to match
the gated branches. The SRAM clock pins are taken off the clock net before
the tree is built, because the builder would give them a separate tree, and
each is then driven by a buffer of its own beside the pin. On the routed
run 8, the insertion delay was 294.0 ps at SS and 204.3 ps at FF, and the
skew 74.1 ps and 61.4 ps. The SLVT share of the cells was 2.0%.

The tree of release 1.1 spreads wider. On run 9 the result FIFO's gated
entries, the line buffer's capture leaves and some MAC sum leaves arrived
at 235 to 246 ps at SS, and the line banks' clocks and the register tree's
last leaves at 310 to 327 ps, so skew was 101.3 ps at SS and 85.4 ps at
TT. Once the tree is built, the flow now delays each ``clk`` leaf that
arrives more than 30 ps before the median register, on placement
estimates, by one ``BUFx12f`` between its driver and its loads (133 leaves),
and hangs each SRAM clock buffer from the net two levels above its nearest
leaf. On run 10 the insertion delay is 321.6 ps at SS, 257.2 ps at TT and
226.2 ps at FF, and the skew 97.3 ps, 84.3 ps and 79.4 ps, which still
misses the 80 ps at SS and TT. The earliest registers are now the MAC
array's kernel delay registers, whose leaves the placement estimates did
not put among the early ones, and the latest the requantizer's stage tags.
The SLVT share is 2.2%.

The estimates before routing cannot rank the leaves well enough: on run
10 the kernel delay registers' leaves arrived 224.3 ps at SS after routing
and about 269 ps on placement estimates. The last step of the tree
therefore works on the routed wires. In the final stage, between the
fill and the final report, ``flow/clock_eco.tcl`` extracts the routed
parasitics in a session of its own and reads every ``clk`` sink's late
and early arrival at SS and FF, without the derates. It slows each leaf
with a sink whose early arrival lies more than 70 ps before the latest
late arrival, the measure of the own clock check, by swapping its
driver's threshold voltage from SLVT to LVT and then to RVT. A driver
above the leaves takes the swap once no leaf below it can, provided every
sink below it arrives at least 8 ps before the latest. The swap keeps the
cell's footprint and pins, so no wire changes. A swap that makes any sink
later than the latest one at SS or FF is taken back. The swaps then mend
the setup and hold misses they cause, with 2 ps of setup and 3 ps of
hold in hand for the gap between the stage's two-corner session and
sign-off's timing: a miss first slows the leaf on its other side, the
capturing leaf of a setup miss or the launching leaf of a hold miss, and
where that leaf cannot move it takes the lowest swap on its own side one
step back. The port budgets count from the register nearest the mean
clock arrival, which sign-off finds again after the swaps, so port paths
are judged with the mean's move added. The clock gates are
left alone, because ``ICGx1``'s RVT flavour is no slower than its LVT one
at SS. The stage writes its swaps as a script, which the final report's
session checks and applies before it writes the final database:
extraction drops the router's patch wires from the database it runs on.
At one BUFx16f leaf of run 10 the swap to LVT added 5.3 ps at SS and
2.0 ps at FF, and the swap on to RVT 8.7 ps and 3.7 ps. The 10 ps left
below the specification's 80 ps cover TT, which the stage does not
load, and a sink's early arrival lies 12 to 20 ps before its late one at
SS on this routing.

On run 11, which keeps run 10's routing, the stage swapped 438 buffers,
and the mean clock arrival moved 12.9 ps later at SS. The own clock check
read a skew of 69.7 ps at SS, 64.7 ps at TT and 67.8 ps at FF, with the
insertion delay unchanged (321.6 ps, 257.2 ps and 226.2 ps), and the SLVT
share fell to 1.5%. Sign-off's setup at SS kept 4.3 ps and its hold at FF
2.4 ps.

Hold is closed last, on the routed wires. The flow's repair at global
route keeps 10 ps of hold in hand, but on run 11 that margin did not reach
sign-off: the repair's session, with both corners and the flow
constraints, read 9.35 ps at FF on its own global routes, a session that
times as sign-off does read 6.81 ps on the same routes, and the extracted
routing before the clock ECO read -0.83 ps. After the clock ECO, the
final stage therefore runs a hold ECO in sessions that load one corner,
the mode constraints, the clock gate views as sign-off reads them, the
clock ECO's extracted routing and its swaps (``flow/hold_guard.tcl``,
``flow/hold_eco.tcl``). The first session, at SS, lists every net on a
path within 60 ps of setup, since a hold buffer costs up to about 25 ps
there and a path can take two. The second, at FF, keeps its buffers off
those nets, repairs hold to 9 ps, which leaves 3 ps over the 6 ps goal for
the new wires that the session sees without parasitics, legalizes the new
cells alone and routes their nets, and those of every cell that abuts a
new one, incrementally, with the clock ECO's swaps taken back so that the
router sees the masters it routed. The final report applies the swaps
again. A pin of a kept net that the router finds without an access point
(DRT-1231) has its net taken up and routed again. On run 12 the ECO
inserted 181 buffers, and sign-off read hold at +6.8 ps at FF, +10.1 ps at
TT and +14.8 ps at SS in both modes, with setup at SS at +6.0 ps. The 6 ps goal is the project's own, and not the
specification's: in a flat timing of the top, hold inside a block can read
4 to 6 ps worse than in the block alone.

The SRAM pins are 0.024 um squares on M4, which the detailed router reaches
only when they lie on M4 tracks. Each SRAM is therefore moved inward from
its core edge by less than one M4 pitch (0.048 um), so that its pin centres
fall on the tracks.

Verification plan
-----------------

The reference model (``model/bellbird_model.py``) computes the convolution,
the requantization, the beat packing and the row cycle bounds. Its self-test
compares the convolution with a direct loop and the requantization with edge
vectors worked by hand, and it must fail on the deliberately wrong set.
``model/gen_cases.py`` writes the bench cases into ``tests/cases/`` and, with
``--check``, shows that the committed files are current. The Bellbird-DWC
design review lists the faults found in the first plan and the run or check
that covers each.

Bench runs
~~~~~~~~~~

The self-checking testbench compares every result beat with the model's. The
random runs also put random gaps on the streams and drive ``res_ready`` at
random. The bench has twelve runs, under 40 seconds together, and a run is
named after its plusargs (``test=random,seed=2``, for example).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Case
     - Checks
   * - ``test=workload``
     - Two frames of 16 rows at K = 7, then two at K = 31, each group loading
       during the previous frame, input always valid and output always ready
     - Prints ``bench_row_cycles_k7`` and ``bench_row_cycles_k31``, which
       include the frame changes and the first row after the change of K,
       and that row on its own. Gives the activity for power
   * - ``test=groups``
     - Five K = 7 groups back to back, each with its own bias, scale and
       shift, with ``krn_valid`` always high. The fifth passes the input
       through a unit kernel at shifts 0 to 2, so that the low bits of the
       scale product reach the result
     - Every result of each frame's last row. A copy with one wrong result
       must fail
   * - ``test=random``, ``seed`` 1 to 5
     - Every odd K from 7 to 31, N from 1 to 6, padded kernels, extreme
       parameters, data in reserved fields and ignored kernel rows
     - Every result, and the largest legal sum
   * - ``test=short``
     - N = 1, 15 and 16 at K = 31, each followed by a K = 7 frame
     - Short frames start and end without rows of the next frame
   * - ``test=reset``, ``seed`` 1 to 3
     - Traffic, then a reset, then fresh groups
     - Each reset alone in mid-traffic and at every phase of a register
       transfer, both together from a random start, all at the minimum
       length, and an access in the first cycle after each reset
   * - ``test=regs``
     - Illegal descriptors, each followed by a legal group, and register
       accesses
     - Register map, error flags, counters, ``CTRL.CLEAR`` against an
       increment, ``CTRL.HOLD`` and the other outcomes where two requests
       meet on one resource

Mutants count from the first landing whose testbench passes, and coverage
from RTL freeze. Both run in CI and are measured by the ``signoff`` command
against its own bars.

Project scripts
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Check
     - What it shows
     - Runs on
   * - Floorplan check
     - Utilization, keep-out contents, pin sides, macro orientation and edge
       clearance, scan chains and their clocks, routing layers
     - Placed database, in CI
   * - Depth check
     - Registers from each bank's read data to every lane's accumulator (6,
       at most 8). Must fail once on a deepened copy
     - Synthesized netlist
   * - Scan shift simulation
     - A pattern shifted through every chain in mode ``shift``
     - Final netlist
   * - Four-state reset simulation
     - No control output is unknown after reset (Icarus)
     - RTL and final netlist
   * - Routed check
     - Every result pin on the track and layer of its activation counterpart,
       and the keep-out holds no row, no instance and no M1 to M4 shape. Must
       fail once on a copy with a moved pin, and once on a copy with a cell,
       a wire, a via and a patch in the keep-out
     - Final layout
   * - Liberty-arc check
     - Each model's setup, hold, clock-to-output, output slew and clock tree
       arcs within 5 ps of the block's own STA at that corner, at each load
       of the table and midway between each two. Must fail once on a model
       with one arc moved by 8 ps
     - Hand-off views
   * - Clock and VT report
     - Insertion delay, skew and SLVT share
     - Routed database
   * - LEF keep-out check
     - A 10 x 10 um dummy sensor placed in the corner of the delivered LEF
       meets no M1 to M4 obstruction or overlap shape. It reads the abstract
       after the cut, not the layout
     - Cut LEF abstract

On run 8 the sign-off command passed every check, including the bench on the
synthesized and final netlists, line and branch coverage of 100% and 99.4%,
and the mutant check. The workload run gave 384 cycles a row at K = 7 and
4,225 at K = 31. Every project script in the table passed on run 8 and
failed on its bad case. The README names the fresh-clone run that showed
this.

Sign-off plan
-------------

The design is judged by the installed ``signoff`` command. Its configuration,
``signoff/bellbird_dwc.toml``, includes the locked limits. A full run
(``signoff run signoff/bellbird_dwc.toml``) checks the testbench on RTL and
netlists, coverage and mutants, equivalence, the clock-domain crossings,
timing, the layout, the power grid and IR drop, and DRC and LVS.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Modes
     - ``func`` (the main mode) and ``shift``, each with its own constraints
   * - Corners
     - Setup and hold at SS, TT and FF. Power and IR drop at TT
   * - Goals
     - ``bench_row_cycles_k7`` at most 420 and ``bench_row_cycles_k31`` at
       most 4,400. Since RTL freeze, ``die_area_um2`` at most 29,392, the
       outline of placement run 6
   * - Size
     - A ceiling of 100,000 cells (the specification's), which the
       synthesized netlist may exceed by half
   * - Crossings
     - Both reset pins as resets, the two toggles as synchronizers, the
       holding registers as qualified by them
   * - Open items
     - Each miss stands in ``signoff/pending`` with its figure

CI runs ``signoff run --only lock,design,bench,coverage,mutants`` and the
flow through detailed placement. It runs the flow, floorplan and depth checks
with their bad cases, and ``signoff run --early`` on the placed database. It
also runs the four-state reset simulation on the RTL and the LEF keep-out
check, each with its bad case. ``make signoff`` rebuilds the block from a clean checkout
to GDS and runs the command and the project's scripts. The block is signed
off when one such run gives SIGNOFF PASS and the scripts pass.
