Bellbird-DWC interface
======================

Bellbird-DWC computes a depthwise convolution of one group of four channels
over a strip 64 columns wide. You send it a kernel group (a descriptor and the
kernel words) on the kernel port and the input rows of the frame on the
activation port, and it returns the output rows on the result port. Each
channel has its own square kernel of odd size K, from 7 to 31. Activations,
weights and results are signed 8-bit integers. The register port gives
control, status, error flags and counters, and never carries data.

This page gives everything that can be seen at the ports and registers. The
build parameter ``H`` (the number of output columns computed side by side) is
read from the ``ID`` register. The delivered block has ``H = 2`` unless the
plan states otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``
   * - ``act_valid``, ``act_ready``
     - in, out
     - 1, 1
     - Activation stream handshake (``clk``)
   * - ``act_data``
     - in
     - 32
     - One column of four channels, channel c in bits 8c+7:8c
   * - ``krn_valid``, ``krn_ready``
     - in, out
     - 1, 1
     - Kernel stream handshake (``clk``)
   * - ``krn_data``
     - in
     - 64
     - Descriptor and kernel beats
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - Result stream handshake (``clk``)
   * - ``res_data``
     - out
     - 32
     - One output column of four channels, channel c in bits 8c+7:8c
   * - ``reg_clk``
     - in
     - 1
     - Register clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, asynchronous to ``reg_clk``
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - Request and write enable (``reg_clk``)
   * - ``reg_addr``
     - in
     - 6
     - Register word address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge, high for one ``reg_clk`` cycle
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; hold at 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - Test mode; hold at 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chain inputs and outputs; ``scan_out`` has no meaning in
       functional operation

Stream protocol
---------------

The activation, kernel and result ports use valid/ready. A beat is
transferred on a rising edge of ``clk`` at which ``valid`` and ``ready`` are
both high. The sender must not wait for ``ready`` before raising ``valid``,
and must hold ``valid`` and the data unchanged until the transfer. The
receiver may raise and lower ``ready`` at any time. Gaps of any length are
allowed on every stream.

Frames and groups
-----------------

A group is one descriptor, its kernel words and its frame. The frame is N
input rows of 64 columns. The output has the size of the input: N rows of 64
columns, computed with zero padding of p = (K-1)/2 rows and columns on all
four sides. Output element (i, x) of channel c is

.. math::

   acc_c(i, x) = \sum_{u=0}^{K-1} \sum_{v=0}^{K-1}
                 w_c(u, v) \cdot a_c(i - p + u, x - p + v)

where u is the kernel row, v the kernel column, and an activation outside
rows 0 to N-1 or columns 0 to 63 counts as 0. The accumulator is 32 bits and
cannot overflow for legal K.

Groups are processed in the order in which their descriptors arrive. Input
rows are assigned to the frames of the legal groups in that order: the first
N\ :sub:`0` rows to the first frame, the next N\ :sub:`1` rows to the second,
and so on. Input rows of the next frame may be sent before its descriptor.
The engine takes 32 rows and four beats before any descriptor, and then
holds ``act_ready`` low.
Results leave in the same order, frame by frame.

Activation stream
~~~~~~~~~~~~~~~~~

Each beat carries one column of one input row for the four channels of the
group. Rows are sent in order, and within a row the columns are sent in order
0 to 63. There is no row or frame marker: the engine counts beats.
``act_ready`` is low only while the four-beat input FIFO is full or the core
is in reset.

Kernel stream
~~~~~~~~~~~~~

A group on the kernel port is five descriptor beats followed by S x K kernel
words, where S = ceil(K/8). Each kernel word is four beats.

.. list-table:: Descriptor beat 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``K``
     - Kernel size; legal values are the odd numbers 7 to 31
   * - 15:8
     - reserved
     - Ignored
   * - 31:16
     - ``N``
     - Frame height in rows; legal values are 1 to 65,535
   * - 63:32
     - reserved
     - Ignored

.. list-table:: Descriptor beats 1 to 4 (beat 1 + c is channel c)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``bias``
     - Signed 32-bit bias
   * - 47:32
     - ``scale``
     - Signed 16-bit scale
   * - 52:48
     - ``shift``
     - Right shift, 0 to 31
   * - 63:53
     - reserved
     - Ignored

Kernel words follow in the order s = 0 to S-1, and within each segment s the
kernel columns j = 0 to K-1. Word (s, j) holds kernel rows 8s to 8s+7 of
kernel column j for the four channels. Kernel row 8s+r of channel c is in
bits 32r+8c+7:32r+8c of the 256-bit word, and beat b of the word carries bits
64b+63:64b. Rows 8s+r beyond K-1 in the last segment are ignored. A channel
whose own kernel is smaller than K is sent zero-padded and centred.

Illegal descriptors
~~~~~~~~~~~~~~~~~~~

A descriptor is illegal when K is even, below 7 or above 31, or when N is 0.
The engine consumes its five beats, sets ``ERROR.BAD_K`` or ``ERROR.BAD_N``
(both when both are wrong), increments ``BAD_DESC``, and discards the group.
No kernel words may follow an illegal descriptor: the next beat is taken as
the first beat of a new descriptor. No input rows belong to a discarded group.
``ERROR`` and ``BAD_DESC`` change once its fifth beat is taken.

Result stream
~~~~~~~~~~~~~

Each result beat is one output column of one output row for the four
channels. Rows leave in order 0 to N-1, and within a row the columns leave
in order 0 to 63.

Requantization
--------------

Each channel's 32-bit sum is requantized with the group's bias, scale and
shift:

.. math::

   y = \mathrm{sat_8}\left( \left( (acc + bias) \cdot scale + r \right)
       \gg shift \right), \qquad
   r = \begin{cases} 2^{shift-1} & shift > 0 \\ 0 & shift = 0 \end{cases}

The sum acc + bias is formed at 33 bits and the product at 49 bits, so
nothing wraps. The shift is arithmetic (it rounds toward minus infinity, and
with r it rounds half up). sat\ :sub:`8` clamps to -128 to 127. The scale is
signed, so a negative scale inverts the sign of the result.

Throughput
----------

Each output row is computed in ceil(64/H) passes of S x (K+H-1) cycles
(K+1 at H = 1). At H = 2 this is 256 cycles for K = 7 and 4,096 for K = 31.
The engine adds at most 128 cycles to a row to write input rows ahead of the
rows it computes, and one cycle at the start of each frame. With the input
always valid and the output always ready, an output row therefore takes at
most 385 cycles at K = 7 and 4,225 at K = 31. Row cycles are counted at the
result port, from the last beat of one output row to the last beat of the
next, the first row of a frame included.

An output row starts once the input rows it needs (rows up to i+p, or to N-1
near the end of the frame) are stored. The line buffer holds 32 rows, so the
engine stores input rows ahead of the current output row as far as its
current K allows (up to row max(0, i-p)+31 of the frame). While neither
kernel half is free, ``krn_ready`` is low, also for an illegal descriptor.
Feed each port without waiting for another: a sender that waits on one port
before it serves another can stall the engine. When a frame follows a frame
of smaller K, its first output row can stall until rows 0 to p of its frame
are stored.
In the sustained workload (frames of at least 16 rows, input always valid)
the rows written ahead during the frames at K = 7 cover the rows that a
following frame at K = 31 needs, and its first row has no stall. A frame
whose group is not completely loaded when the previous frame's last pass has
been issued waits for the last kernel word. With the output ready, a row's
last result leaves at most the row figure above plus 64 cycles after the
later of the last input beat that it needs and the previous row's last
result.

Kernels and descriptors are double-buffered in two halves. After ``rst_n``
the first legal group loads into half 0, and the halves alternate from then
on; an illegal descriptor takes no half. The next group loads while the
current frame computes, and its kernel words are written in kernel store
cycles that the computation does not use (at least H-1 in each K+H-1 cycles).
A group's half of the kernel store and its descriptor are released when the
frame's last result has left the requantizer, which needs the result port to
be drained.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Line-buffer bank
     - Computation read and input row write
     - The read goes first. The write waits, except that the engine may hold
       a read back for up to 128 cycles a row to write rows ahead.
   * - Kernel store
     - Computation read and kernel word write
     - The read goes first; the write waits for a free cycle.
   * - Descriptor and kernel half
     - Loader write and computation
     - The loader writes only a released half. A half is computed only once
       it is completely loaded.
   * - Counter register
     - Hardware increment and ``CTRL.CLEAR``
     - The counter reads 0 afterwards; the increment is lost.
   * - ``ERROR`` flag
     - Hardware set and a write of 1 to clear
     - The flag stays set.
   * - ``CTRL.HOLD``
     - Write while a pass is issued
     - The pass completes; no further pass starts while ``HOLD`` is 1.

Register port
-------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds all four unchanged until ``reg_ack`` is high. The
access completes on the rising edge of ``reg_clk`` at which ``reg_req`` and
``reg_ack`` are both high. ``reg_ack`` is high for exactly one cycle, with
``reg_rdata`` holding the read data (0 for a write). ``reg_rdata`` keeps that
value until the next acknowledge. From the fall of ``reg_rst_n`` until the
port is in reset, ``reg_rdata`` may change without an acknowledge. It is 0
from the next edge until the first acknowledge. A new request may be
presented in the cycle after ``reg_ack``, so back-to-back accesses keep
``reg_req`` high and change the address. The request and the acknowledge
each cross between the clocks through a two-stage synchronizer. With ``clk``
at 1.0 GHz, an access completes on the fifth rising edge of ``reg_clk`` after
``reg_req`` rises.

The register file runs on ``clk``, so ``clk`` must run for an access to
complete. Reads have no side effects. Addresses not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0xBD0C0000 + 256 x H
   * - 0x01
     - ``CTRL``
     - RW
     - Bit 0 ``HOLD``: no new pass starts while set (reset 0). Bit 1
       ``CLEAR``: writing 1 clears the four counters; reads 0.
   * - 0x02
     - ``STATUS``
     - RO
     - Bits 0 and 1: bit h is set while half h holds a group whose kernel
       words are all stored and which has not yet been released. Bit 2: a
       frame has started (its group is loaded and the previous frame's last
       pass has been issued) and its last pass has not been issued; the bit
       stays set while the frame waits for input or ``HOLD``. Bit 3: input
       FIFO empty. Bit 4: result FIFO empty. Bit 5: the loader has taken the
       first beat of a descriptor, legal or not, and not yet its fifth beat
       (illegal) or the write of its last kernel word.
   * - 0x03
     - ``ERROR``
     - RW1C
     - Bit 0 ``BAD_K``, bit 1 ``BAD_N``. Sticky; write 1 to clear.
   * - 0x04
     - ``FRAMES``
     - RO
     - Frames whose last result has left the requantizer
   * - 0x05
     - ``RESULTS``
     - RO
     - Result beats transferred on the result port
   * - 0x06
     - ``GROUPS``
     - RO
     - Legal groups whose kernel words are all stored
   * - 0x07
     - ``BAD_DESC``
     - RO
     - Illegal descriptors discarded
   * - 0x08
     - ``GROUP``
     - RO
     - K (bits 7:0) and N (bits 31:16) of the group being computed, or of
       the last one computed
   * - 0x09
     - ``SCRATCH``
     - RW
     - 32 bits, no function (reset 0)

Bits not listed read 0 and ignore writes. The four counters are 32 bits
wide and wrap.

Resets
------

Each reset is synchronized to its own clock by two flip-flops, for assertion
as well as release, so every output changes only after an edge of its own
clock. Both clocks must run during a reset. At power-up, ``reg_rst_n`` must
fall at least 4 ``clk`` cycles before ``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the core: input and result FIFOs, line-buffer row count,
       kernel loader, both kernel halves (marked empty), sequencer,
       pipeline, requantizer and the registers. The contents of the SRAMs
       are kept but never used again. The register port keeps running.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Clears the register port and the handshake state on the ``clk`` side
       of the crossing. The core, its registers and the streams keep
       running.

The first synchronizer flop samples ``rst_n`` on every rising edge of
``clk``, and the core enters reset on the next edge after the first one that
samples it low. From that edge until the core leaves reset, ``act_ready``,
``krn_ready`` and ``res_valid`` are low, so no transfer happens at any later
edge. A fall close to an edge may be sampled one edge late, so no transfer
happens from the fourth rising edge after the fall (from the third in a
simulation without delays). Beats transferred before that are discarded with
the rest of the core's state. The core leaves reset in the same way two or
three edges after ``rst_n`` rises, and it can accept beats on the next edge.

Likewise the register port enters reset two or three edges of ``reg_clk``
after ``reg_rst_n`` falls, keeps ``reg_ack`` low from that edge until it
leaves reset, and accepts a request from the edge after it leaves reset. No
access completes from the fourth rising edge after the fall (the third in a
simulation without delays).

A register access that a reset interrupts ends as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The access is performed exactly once and acknowledged. If it reaches
       the core while the core is in reset, it waits and is performed after
       the reset ends, and a read returns the value after reset. A write
       performed before the reset took effect is cleared by it.
   * - ``reg_rst_n`` alone
     - No acknowledge is given. A write may or may not have taken effect;
       the requester must repeat it after the reset. A read has no effect.
   * - Both
     - As for ``reg_rst_n``.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional operation. In test mode
the SRAM enables are held low. Scan shift uses both clocks at 100 MHz, with
16 chains (15 on ``clk`` and one on ``reg_clk``). Each release gives the
chain order in the file ``bellbird_dwc.scan_chains.txt`` among its views.

A stuck-at pattern is applied in four steps. The chains are loaded with
``scan_en`` at 1. With ``scan_en`` at 0, the tester forces every data input
and then measures every output. One rising edge of exactly one clock
(``clk`` or ``reg_clk``) captures, and the chains are then unloaded with
``scan_en`` at 1 while the next pattern loads. ``test_mode`` stays at 1
throughout, so the SRAMs are idle and their read data are unknown. The flops
of the other clock hold their loaded values and are not compared in that
pattern, so no crossing between the clocks is captured. ``rst_n`` and
``reg_rst_n`` must be held at 1 during every load and unload. The reset
synchronizers are not in the chains and take no bypass in test mode, so they
then hold their released value at capture. In the capture step both reset
pins are forced like the other inputs, and there they reach only the first
synchronizer stage, which no pattern observes.

``make atpg`` writes the patterns as ``patterns.txt`` in the build folder.
The file is plain text. Its ``inputs`` and ``outputs`` lines name the forced
inputs and the measured outputs in order, and each ``flop CHAIN NAME`` line
names one scan flop, chain by chain in shift order from ``scan_in``. Each
pattern then has these lines:

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - ``pattern N CLOCK``
     - Pattern number and the clock to pulse
   * - ``force BITS``
     - Value of each forced input
   * - ``load BITS``
     - Value at each flop's ``QN`` after the load, in the order of the
       ``flop`` lines
   * - ``expect BITS``
     - Expected value at each flop's ``QN`` after the capture edge, or ``X``
       where it is not compared
   * - ``measure BITS``
     - Expected value of each output before the capture edge, or ``X``

Every SDFH flop stores the inverse of its scan input, so the bit shifted in
for a flop, and the bit seen at ``scan_out``, alternate in polarity along the
chain.
