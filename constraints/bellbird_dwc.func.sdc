# Bellbird-DWC functional mode

set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Hold scan off in functional operation. The flow's own constraints set
# scan_free and leave both inputs free, so that shift paths get repaired too.
if {![info exists scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hold each output to the kit's input transition limit, so that the cell
# that receives it in the NPU stays inside its tables at the port load.
set_max_transition 320 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# activation stream
set_input_delay {*}$core -max 500 [get_ports {act_valid act_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {act_valid act_data[*]}]
set_output_delay {*}$core -max 400 [get_ports act_ready]
set_output_delay {*}$core -min 0 [get_ports act_ready]

# kernel stream
set_input_delay {*}$core -max 550 [get_ports {krn_valid krn_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {krn_valid krn_data[*]}]
set_output_delay {*}$core -max 400 [get_ports krn_ready]
set_output_delay {*}$core -min 0 [get_ports krn_ready]

# result stream
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 400 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# register port
set_input_delay {*}$register -max 1800 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 1800 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# test
# Scan chain 15 belongs to the reg_clk domain, chains 0 to 14 to clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
# scan_en and test_mode change only around a shift, at 100 MHz. The flow
# times them with no outside delay, so that the scan enable tree is not
# built for the 500 ps budget of a functional input.
set test_delay [expr {[info exists scan_free] ? 0 : 500}]
set_input_delay {*}$core -max $test_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[15]}]

# kernel write data
# The loader's word register never loads on an edge at which the kernel
# store writes, since krn_ready is low from the grant until the write is
# done (the write data hold proof, scripts/prove_exceptions.sh). Check the
# word's hold against the edge before, so that repair does not buffer 256
# write data paths against the SRAM's 50 ps hold. A core reset during a
# write may store a mixed word, in the half that the reset drops.
set_multicycle_path -hold 1 -through [get_pins u_kernel_loader/quarters*data*/QN] -to [get_pins u_kernel_store/u_ram/wd_in*]

# clock domain crossing
# The register port hands address, write data and read data over in holding
# registers that stay stable while a toggle crosses through two synchronizer
# flops. Bound every crossing path to one core period, so that a held word
# settles before its toggle can be seen, and drop hold, which has no meaning
# between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound and reason for the read data and acknowledge toggle going back.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -max 500 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
# Each reset pin is asynchronous and enters only two-flop synchronizers.
# Bound it to one core period from the port, input budget included, so
# that a reset takes effect on the second or third edge as the interface
# states. Drop hold, which the synchronizer makes meaningless.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
