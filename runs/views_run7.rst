Timing views of run 7
=====================

``make handoff`` wrote the hand-off views of routed run 7, and
``make check-liberty-WC``, ``check-liberty-TC``, ``check-liberty-BC`` and
``check-liberty-bad`` compared the Liberty models with the block's own timing
(exit criterion 3, second half). The build folder was the working one of
run 7.

OpenSTA's model alone
---------------------

The first views came from ORFS's ``generate_abstract``, which reads the
block's final SDC with its driving cell on every input. The model then
counted the clock port's driving cell into every arc. At SS the clock tree
arc read 293.5 ps, against 261.8 ps from an SDC with the clocks alone, and
``act_valid``'s hold arc read 132.1 ps against 105.2 ps. The views are now
written by ``flow/write_views.tcl`` from ``constraints/bellbird_dwc.views.sdc``,
which has the clocks alone.

A first check of that model at SS matched every setup, hold and clock tree
arc to 0.00 ps, and failed on every output::

    FAIL clock_to_output_max WC: 1176 figures, worst difference 88.49 ps at output scan_out[14] rise clk max load 92.16000, limit 5 ps
    FAIL clock_to_output_min WC: 1176 figures, worst difference 385.90 ps at output res_data[22] fall clk min load 11.52000, limit 5 ps

``write_timing_model`` gives each output only its latest arrival, also for
hold, and ``res_data`` arrives 300 to 385 ps earlier on its shortest path
than on its longest at SS. It also puts the output wire's capacitance on the
pin (22.9 fF on ``scan_out[14]``), which your load then adds to. So
``flow/liberty_views.py`` writes each output's arcs again from the block's
own timing at every load of the table: the latest arrivals and slews into
``bellbird_dwc_C.lib`` and the earliest into ``bellbird_dwc_C_min.lib``, with
a pin capacitance of zero.

Two more findings shaped the tables.

- With OpenSTA, a load set on an output after the parasitics were read left
  that net's slew at the old load, or dropped its wire. ``scan_out[14]``
  read 208.1 ps at 1.44 to 11.52 fF and the wireless 98.8 ps at 23.04 fF.
  Both the view writer and the check therefore set the load first and read
  the parasitics again at each load.
- Every output is driven by a ``BUFx2``, whose tables end at 92.16 fF in
  total. At that load ``reg_rdata[4]`` left the buffer's table and its slew
  bent, and the check missed by 5.9 ps between 69.12 and 92.16 fF. The
  tables now end at 69.12 fF, which each output pin carries as its
  ``max_capacitance``. The largest own wire, 22.9 fF on ``scan_out[14]``,
  leaves room for that.

Check
-----

The check times the routed block and then each model inside a wrapper with
the block's ports, under the same clocks, a zero input delay on every data
input and a zero output delay on every output. It compares setup and hold
slack from every input, clock-to-output slack and slew at every output for
a rising and a falling edge, at every load of the table and midway between
each two, and the clock tree arcs against the register and SRAM clock pins.
Every figure agreed within the specification's 5 ps at each corner::

    PASS arcs_matched WC: 9384 block figures, 0 without a counterpart
    PASS setup WC: 322 figures, worst difference 0.00 ps at input act_data[30] fall clk max, limit 5 ps
    PASS hold WC: 322 figures, worst difference 0.00 ps at input scan_en rise reg_clk min, limit 5 ps
    PASS clock_to_output_max WC: 2184 figures, worst difference 2.07 ps at output res_data[18] fall clk max load 57.60000, limit 5 ps
    PASS clock_to_output_min WC: 2184 figures, worst difference 2.08 ps at output res_data[18] fall clk min load 57.60000, limit 5 ps
    PASS output_slew_max WC: 2184 figures, worst difference 3.94 ps at slew res_data[13] rise - max load 57.60000, limit 5 ps
    PASS output_slew_min WC: 2184 figures, worst difference 3.94 ps at slew res_data[13] rise - min load 57.60000, limit 5 ps
    PASS clock_tree WC: 4 figures, worst difference 0.00 ps at tree clk max, limit 5 ps
    check_liberty: PASS

At TT the worst differences were 2.13 ps on clock-to-output and 3.54 ps on
slew, and at FF 2.07 ps and 3.60 ps. The largest differences lie midway
between two loads, where the model interpolates. With one setup arc of the
SS model moved by 8 ps, the check failed as it must::

    liberty_bad: line 134, setup arc of act_valid moved from -5.45824 to 2.54176 ps
    FAIL setup WC: 322 figures, worst difference 8.00 ps at input act_valid rise clk max, limit 5 ps
    check_liberty: FAIL, 1 items

What the check does not cover
-----------------------------

The models take the ports with sharp edges. Their setup and hold arcs are
single values, so the block's own timing at a real input slew differs from
them, and the check compares at sharp edges only. In one probe at SS, not a
project check, a slew of 20 ps at every input and clock pin moved the
block's setup slack from an input by at most 3.1 ps (``act_data[23]``) and
its hold slack by at most 3.4 ps (``scan_in[1]``). Loads above 69.12 fF are
outside the tables. Paths through the SRAMs rest on their typical-only views.

Output slews
------------

The SS model's tables show one output over the kit's 320 ps limit at the
specification's port load of 10 fF. Interpolated between 5.76 and
11.52 fF, ``scan_out[14]`` reaches 363.6 ps rising and 332.2 ps falling,
and the next is ``scan_out[13]`` at 273.7 ps. ``scan_out[14]`` has 22.9 fF
of its own wire from the chain's end buffer to the pin.

Clock tree at TT
----------------

``make check-clock-TC`` ran on the same database::

    PASS insertion_delay TC: 233.2 ps at u_linebuf/address_q[0][1]$_DFF_P_/CLK, limit 350 ps
    PASS skew TC: 64.5 ps, earliest 168.6 ps at u_linebuf/segment[85]$_SDFF_PN0_/CLK, limit 80 ps
