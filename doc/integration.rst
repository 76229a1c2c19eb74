Bellbird-DWC integration notes
==============================

Bellbird-DWC is delivered as one flat ASAP7 macro, and the NPU places sixteen
copies in two columns of eight. Each copy takes its activations from the
feature buffer on the west edge and hands its results to the pointwise array
on the east edge, on the same tracks. The Bellbird-DWC interface page
specifies the ports and their behaviour. This page says what you receive and
how to place, clock, reset, power and test the copies.

``make handoff``, which ``make signoff`` runs, writes every view of the
routed block into ``build/flow/handoff``. The block is signed off only when
``make signoff`` passes from a fresh clone, and the README says whether it has.
The figures on this page come from release 1.0, run 8, and the README names
the commit and the fresh clone that rebuilt each release. The last section
says what changes with release 1.1, run 11.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - ``bellbird_dwc.gds``
     - Full layout, M1 to M9
   * - ``bellbird_dwc.lef``
     - Abstract with the signal pins, the M9 supply pins, and obstructions
       with the keep-out cut out of M1 to M4
   * - ``bellbird_dwc_WC.lib``, ``_TC.lib``, ``_BC.lib``
     - Timing model at SS, TT and FF with the latest clock-to-output
       arrivals. Read it for setup, or with ``read_liberty -max``
   * - ``bellbird_dwc_WC_min.lib``, ``_TC_min.lib``, ``_BC_min.lib``
     - The same model with the earliest clock-to-output arrivals. Read it
       with ``read_liberty -min`` for hold
   * - ``bellbird_dwc.v``
     - Final Verilog netlist with the scan chains stitched
   * - ``bellbird_dwc.spef``
     - Parasitics of the final layout
   * - ``bellbird_dwc.func.sdc``, ``bellbird_dwc.shift.sdc``
     - The block's constraints of modes ``func`` and ``shift``, written out
       with each port budget set against a register clock pin
   * - ``bellbird_dwc.scan_chains.txt``
     - Each scan chain's flip-flops in shift order, one line each with its
       chain number

Timing models
-------------

Each model is written from the block's own timing at its corner, in a session
that loads that corner alone. Its setup and hold arcs and its clock tree arcs
come from OpenSTA's ``write_timing_model``. That command gives each output
only the latest clock-to-output arrival, also for hold, so each output's arcs
are written again from the block's timing at every load of the table, with
the latest arrivals in the first file and the earliest in the ``_min`` file.
Those tables include the block's own wire to the pin, so an output pin's
capacitance is zero and your load at the pin indexes the table. The tables
end at 69.12 fF, which each output pin carries as its ``max_capacitance``,
since the output buffers' own tables end at 92.16 fF and a quarter of that is
left for the block's own wire to the pin. A check
compares every arc of each model with the block's own timing at its corner,
at each load of the table and midway between each two, and passes within
5 ps, as the specification's exit criterion 3 asks.

The models take the ports with sharp edges, and carry no OCV derate and no
clock uncertainty, so apply your own. They hold for output loads from 0 to
69.12 fF and for sharp input edges. The setup and hold arcs
are single values, which do not follow the slew at an input pin. At SS, a
slew of 20 ps at every pin moved the block's own setup and hold slack by at
most 3.4 ps. The clock
tree arcs give the latest and earliest arrival of the rising edge at the
block's registers and SRAMs. Paths through the SRAMs rest on their
typical-only views, so the arcs that cross an SRAM are estimates.

Port transitions and loads
--------------------------

The block drives every output through a ``BUFx2_ASAP7_75t_L`` beside its
pin, and each SDC holds every output to 320 ps, the kit's limit for the
input that receives it. With the specification's 10 fF at each output, the
worst output transition of run 8 was 77.1 ps at SS, 51.5 ps at TT and
38.0 ps at FF (``make report-ports-WC``, ``-TC``, ``-BC``), and
sign-off's electrical check passed it in both modes at every corner. At a
larger load, read the transition from the model's tables. The largest input
load was 22.9 fF, at ``krn_data[9]``, the pin's own wire and buffer included. The block's
budgets assume that a ``BUFx4_ASAP7_75t_R`` drives each input, as the
specification states.

Placement
---------

The outline is 195.050 um wide and 150.685 um tall (29,391 um2), fixed at
RTL freeze from placement run 6. The views are drawn for R0, with the
activation and kernel pins on the west edge, the result pins on the east edge
and the keep-out in the northeast corner. A mirrored copy moves the pins and the keep-out with it,
so your tracks and the sensor must follow.

The result pins follow the activation pins one for one, so a bus track that
ends at an activation pin on the west edge continues from the matching result
pin on the east edge.

Place the sixteen copies in two columns of eight, all in the same
orientation, with the feature buffer west of the columns and the pointwise
array east of them. Each copy's activation and result pins then sit at the
same heights, and the bus tracks of a copy run straight from the feature
buffer through the copy to the pointwise array. Copies in one column abut
north to south, except that the north edge carries the clock, reset,
register and scan pins, so leave a routing channel above each copy for
those nets and for the clock tap.

.. list-table::
   :header-rows: 1

   * - West pin
     - East pin at the same height and layer
   * - ``act_valid`` (in)
     - ``res_valid`` (out)
   * - ``act_ready`` (out)
     - ``res_ready`` (in)
   * - ``act_data[n]`` (in)
     - ``res_data[n]`` (out), n = 0 to 31

The kernel pins are also on the west edge, below the kernel store. The
register port, the clocks, the resets and the scan pins are on the north
edge. The south edge has no pins.

The block routes its signals on M2 to M7, and its grid covers M1 to M9 over
the whole outline, so no layer is left for NPU signals across it.

Clocks
------

``clk`` enters near the middle of the north edge. The specification's limits
on the block are an insertion delay of at most 350 ps and a skew of at most
80 ps at every corner, so that all sixteen copies balance from one tap. Each
Liberty model gives the block's insertion delay at its corner. Balance the
NPU's tree to the ``clk`` pins with that delay counted as part of each sink.
Run 8 measured these figures on the routed block, from the ``clk`` pin with
no source latency (``make check-clock-WC``, ``-TC``, ``-BC``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, latest register or SRAM
     - Skew
   * - SS
     - 294.0 ps
     - 74.1 ps
   * - TT
     - 233.5 ps
     - 64.8 ps
   * - FF
     - 204.3 ps
     - 61.4 ps

The sixteen copies are equal, so a tap that reaches every ``clk`` pin at the
same time leaves them balanced within the block's own skew.

``reg_clk`` runs at 250 MHz from the NPU control domain and is asynchronous
to ``clk``. Both clocks run at 100 MHz in scan shift.

The block was timed against these port budgets, counted from the mean clock
arrival at its registers. Your side of each path must fit in the rest of the
period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``act_valid``, ``act_data``, ``res_ready``
     - ``clk``
     - Arrive within 500 ps of the edge
   * - ``krn_valid``, ``krn_data``
     - ``clk``
     - Arrive within 550 ps of the edge
   * - ``act_ready``, ``krn_ready``, ``res_valid``, ``res_data``
     - ``clk``
     - 400 ps left to the next edge
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - Arrive within 1.8 ns of the edge
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 1.8 ns left to the next edge

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and may change at any time. Inside
the block each is synchronized for assertion as well as release, so every
output changes only after an edge of its own clock. Hold ``rst_n`` low for at
least 4 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles,
with both clocks running. Either reset can be asserted alone. The Bellbird-DWC
interface page, section Resets, states what each one clears and how a register
access that a reset interrupts ends.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. Connect the
NPU's grid to them over the whole outline. The specification's limit of 3%
static IR drop applies inside the block, from its M9 pins. The NPU's own drop
to those pins adds to it, so your grid must keep its share of the chip's
budget. On run 8 the sign-off power check gave 79.3 mW at TT with the
workload's activity, 47.5 mW of it in the SRAMs, and the block's own
static drop was 0.52% on VDD and 0.66% on VSS. These figures rest on
typical-only SRAM views and are estimates.

Thermal sensor keep-out
-----------------------

The NPU drops a thermal sensor into a 10 x 10 um square in the northeast
corner of every copy. The block keeps that square free of rows, cells, taps
and fill, and of every M1 to M4 wire, followpin rails included. Its supply
straps on M5 and above may cross it. The delivered LEF cuts its M1 to M4
obstructions, and any overlap shape, out of the square, so that you can place
the sensor and reach it on M1 to M4. A check places a 10 x 10 um dummy sensor
in the delivered LEF, and the sensor fits in the abstract of run 8.

Scan
----

The block has 16 chains, from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to
14 are on ``clk`` and chain 15 is on ``reg_clk``. In shift, hold ``scan_en``
and ``test_mode`` at 1 and run both clocks at 100 MHz. ``test_mode`` holds the
SRAM enables low, so scan does not test the SRAMs. In functional operation
hold both at 0. The synchronizer flip-flops are not on any chain.

In the final netlist of run 8, each ``clk`` chain holds 544 or 545
flip-flops and the ``reg_clk`` chain holds 74.
``bellbird_dwc.scan_chains.txt`` gives the order of each release. Each chain
has a buffer just inside its ``scan_in`` pin and another just inside its
``scan_out`` pin, so every scan port sees a short wire, and the models give
the ``scan_out`` transitions at your load.

What was not checked
--------------------

* The SRAM views are typical only. Every arc that crosses an SRAM, and the
  power and drop figures, are estimates with a 10% derate on the SRAMs.
* The setup and hold arcs of the models are single values at sharp edges,
  and the model check compares them at sharp edges only.
* The models were compared with the block's own timing, not with a flat
  timing of the NPU with sixteen copies. Hold inside the block closes at FF
  with 2.4 ps beyond the 8 ps hold uncertainty, and in-block hold can read
  a few picoseconds worse in a flat timing of the top than alone, from the
  top's clock slew at the ``clk`` pin and the parasitics across the edge.
  Time the block flat in the NPU once before tape-out.
* Scan was checked by shifting patterns through every chain of the final
  netlist. No fault coverage was measured, and scan does not test the SRAMs.
* ``scan_out`` is unknown after reset on chains that end on data flops that
  no reset clears. The interface gives ``scan_out`` no meaning outside scan.

Release 1.1
-----------

Release 1.1, run 11, keeps the ports, their order, layers and tracks, the
supply pins and the keep-out of release 1.0. What changes for you is
below. The figures are run 11's, and those that include the SRAMs are
estimates.

* The outline is 183.196 um wide and 141.558 um tall (25,933 um2). The west
  pins sit 2.0 um to 49.5 um from the south edge, below the kernel store,
  and the result pins stay on their activation pins' tracks.
* The insertion delay of ``clk`` is 321.6 ps at SS, 257.2 ps at TT and
  226.2 ps at FF, 20 to 28 ps more than release 1.0's, and the skew is
  69.7 ps, 64.7 ps and 67.8 ps. The timing models carry the new latency,
  so balance the top's tree to them, not to release 1.0's.
* Setup at SS closes with 4.3 ps to spare, on ``krn_valid`` into the kernel
  loader, and hold at FF with 2.4 ps, inside the MAC array.
* ``krn_ready`` reaches 291.9 ps of transition at SS at 10 fF (245.5 ps at
  TT), within the 320 ps limit but well above every other output. Its
  buffer was placed beside the kernel loader, about 125 um from the pin.
  The other outputs stay under 123 ps at SS.
* Each ``clk`` chain holds 475 or 476 flip-flops and the ``reg_clk`` chain
  74. The chains are stitched by clock leaf, so each chain runs through its
  region in arrival order rather than by position.
* The kernel store's write data carry a one-cycle hold multicycle in the
  block's functional constraints. The hand-off SDC keeps it, and it matters
  only for timing inside the block.
