Worst paths of run 8
====================

The ``func`` paths come from ``make report-paths-func-WC-setup`` and
``report-paths-func-BC-hold`` (``flow/report_paths.tcl``), which time the
routed database of run 8 with the mode's SDC, the extracted parasitics and
the corner's libraries, in a session of their own that reads the SDC on the
built tree, as sign-off does. Their worst slacks equal the sign-off
command's figures for the same mode and corner. The ``shift`` paths come
from the sign-off command's own report (``build/signoff/timing/shift/FF/hold.rpt``),
because a plain OpenSTA session passes no clock through the ICG cells while
``test_mode`` is 1 and leaves the gated registers untimed in ``shift``. The
excerpts are cut to the data path and the clock pins at each end. Times are
in ps in the project's reports and in ns in the sign-off command's.

Setup at SS, mode ``func``
--------------------------

The worst setup path, +9.1 ps, starts at the ``krn_valid`` port with the
specification's budget of 550 ps from the mean register clock arrival::

    Startpoint: krn_valid (input port clocked by clk)
    Endpoint: u_kernel_loader/shift1[12]$_DFFE_PP_
                    13.9    1.0  276.5 ^ u_act_fifo/entries[2].data[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          550.0  826.5 ^ input external delay
         1   15.6   72.7   43.8  870.3 ^ krn_valid (in)
         3    2.4   20.8   30.6  900.9 ^ input120/Y (BUFx2_ASAP7_75t_SL)
         3    2.2   31.5   16.8  917.6 v u_kernel_loader/_2882_/Y (NAND2x1_ASAP7_75t_L)
         3    4.6   48.4   54.2  971.9 v u_kernel_loader/_2883_/Y (OR4x1_ASAP7_75t_SL)
        58   57.8   55.6   44.4 1016.3 v u_kernel_loader/place5938/Y (BUFx10_ASAP7_75t_L)
         1    0.6   69.9  126.3 1142.5 ^ u_kernel_loader/_3242_/Y (NAND2x2_ASAP7_75t_SL)
         1    0.6   19.1   31.4 1173.9 ^ u_kernel_loader/_3243_/Y (OA21x2_ASAP7_75t_L)
                    19.1    0.0 1174.0 ^ u_kernel_loader/shift1[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                    15.6    0.8 1238.0 ^ u_kernel_loader/shift1[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1208.0   clock uncertainty
                          -25.0 1183.1   library setup time
                                   9.1   slack (MET)

The port's own wire, 15.6 fF, costs 44 ps, and the kernel loader's write
decode spends 126 ps at the ``NAND2x2`` behind ``place5938``, a
``BUFx10`` that drives 58 loads spread over the loader's descriptor
registers. The capturing register is clocked at 238.0 ps, 38 ps before the
register that the budget counts from. If more
margin were needed, the next step is to split that fanout into two or three
buffers placed near their groups of registers, which cuts the 126 ps wire
and slew delay, or to move the ``krn_valid`` pin closer to the loader. The
registers of the RTL are frozen, so registering ``krn_valid`` is left out.

Hold at FF, mode ``func``
-------------------------

The worst hold path, +2.6 ps, runs from the ``scan_in[0]`` port to the
first flip-flop of chain 0. The SI pin's hold check stands in ``func`` too,
and the specification's budget lets the port change at the mean clock
arrival::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_mac_array/lanes[0].channels[0].u_channel/partial_high[7][2]$_DFF_P_
                    11.7    1.6  156.1 ^ u_mac_array/lanes[0].channels[2].u_channel/partial_low[1][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            0.0  156.1 v input external delay
         1    0.6    6.5    0.5  156.6 v scan_in[0] (in)
         1   15.2   41.4   17.6  174.2 v scan_in_buffer_0/Y (BUFx2_ASAP7_75t_L)
                    72.5   19.2  193.4 v u_mac_array/lanes[0].channels[0].u_channel/partial_high[7][2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                    14.7    3.0  181.5 ^ u_mac_array/lanes[0].channels[0].u_channel/partial_high[7][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  189.5   clock uncertainty
                            1.4  190.9   library hold time
                                   2.6   slack (MET)

The capturing flip-flop sits behind a MAC channel's clock gate and is
clocked 25 ps after the register that the budget counts from, against a
data path of 37 ps, most of
it the 15.2 fF wire from the buffer at the pin to the flip-flop. The flow
repaired hold to its 10 ps margin on estimated wires, and the routed wire
took the rest. If more margin were needed, the next step is a hold buffer
on this one net by ECO on the routed database, or a hold margin above 10 ps
for the scan input nets in the flow.

Hold at FF, mode ``shift``
--------------------------

The worst hold path in ``shift`` is the same ``scan_in[0]`` path, with the
same +2.6 ps. The worst between two registers, +3.9 ps, is a scan hop from
a register behind the line buffer's shift gate to one behind its capture
gate::

    Startpoint: u_linebuf/segment[0]$_SDFF_PN0_
    Endpoint: u_linebuf/captured[38]$_DFF_P_
         1    2.6698    0.0169    0.0142    0.0864 ^ u_linebuf/u_shift_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
                        0.0148    0.0029    0.1478 ^ u_linebuf/segment[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
         2    7.9761    0.0474    0.0452    0.1931 v u_linebuf/segment[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
                        0.0474    0.0007    0.1937 v u_linebuf/captured[38]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
         1    2.9578    0.0184    0.0172    0.1180 ^ u_linebuf/u_capture_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
                        0.0175    0.0038    0.1881 ^ u_linebuf/captured[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1961   clock uncertainty
                                 -0.0112    0.1849   clock reconvergence pessimism
                                  0.0050    0.1899   library hold time
                                            0.0039   slack (MET)

The capturing register is clocked 40 ps after the launching one, and the
hop has no logic, so the flip-flop's own clock-to-output of 45 ps is all
that holds it. This is the scan-path hold that most of the design's hold
buffers serve (Sizes and margins, in the plan). If more margin were needed,
the next step is to order each chain by clock leaf once the tree is built,
so that a hop rarely crosses between gated branches.

Crossing between the register port and the core
------------------------------------------------

The crossings carry a maximum delay of one ``clk`` period without clock
latency and no hold check, as each mode's SDC sets them under its clock
domain crossing heading. The worst register-to-register crossing at SS runs from a holding
register of the register port into the scratch register of the register
file, +444.6 ps::

    Startpoint: u_reg_port/hold_addr[0]$_SDFFE_PP0P_
    Endpoint: u_reg_file/scratch[13]$_SDFFE_PP0P_
                    15.6    0.0    0.0 ^ u_reg_port/hold_addr[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.3   40.1   70.7   70.7 v u_reg_port/hold_addr[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        24   20.1  163.4   73.9  144.6 ^ u_reg_port/_348_/Y (INVx2_ASAP7_75t_R)
         9   11.8  135.3  103.8  248.4 v u_reg_file/_1240_/Y (INVx1_ASAP7_75t_L)
         2    1.1   27.5   70.1  318.6 v u_reg_file/_1242_/Y (OR5x1_ASAP7_75t_L)
         1    0.6   16.1   35.5  354.0 v u_reg_file/_1243_/Y (OR3x1_ASAP7_75t_L)
        64   58.1  119.0   60.5  414.5 v u_reg_file/place6000/Y (BUFx5_ASAP7_75t_L)
         1    0.6   43.6   82.6  497.1 ^ u_reg_file/_1301_/Y (NAND2x1_ASAP7_75t_L)
         1    0.6   20.2   34.2  531.3 ^ u_reg_file/_1303_/Y (OA211x2_ASAP7_75t_L)
                    20.2    0.0  531.3 ^ u_reg_file/scratch[13]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                         1000.0 1000.0   max_delay
                          -24.1  975.9   library setup time
                                 444.6   slack (MET)

The address decode limits it: an ``INVx2`` drives 24 loads with a 163 ps
slew, and a ``BUFx5`` drives 64. The bound has room to spare, so no step is
needed. If it were, upsizing those two drivers would come first. The worst
crossing the other way, from the register file's read data into
``u_reg_port/reg_rdata[10]``, has +802.3 ps.

The worst path from a port into the synchronizers, from ``rst_n`` into the
core reset's first stage, has +170.2 ps against its bound of 1,000 ps.
