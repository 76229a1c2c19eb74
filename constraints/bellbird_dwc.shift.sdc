# Bellbird-DWC scan shift mode

set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Hold scan on through the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# port budgets against the mean register clock arrival, half the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# streams
set_input_delay {*}$core -max 5000 [get_ports {act_valid act_data[*] krn_valid krn_data[*] res_ready}]
set_input_delay {*}$core -min 0 [get_ports {act_valid act_data[*] krn_valid krn_data[*] res_ready}]
set_output_delay {*}$core -max 5000 [get_ports {act_ready krn_ready res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {act_ready krn_ready res_valid res_data[*]}]

# register port
set_input_delay {*}$register -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# test
# Scan chain 15 belongs to the reg_clk domain, chains 0 to 14 to clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 5000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[15]}]

# kernel write data
# test_mode holds the kernel store's enable low, so the macro neither reads
# nor writes in shift and its write data need no hold (the write data hold
# proof, shift task).
set_false_path -hold -to [get_pins u_kernel_store/u_ram/wd_in*]

# clock domain crossing
# No chain changes clock, so only the register port's functional crossing
# remains. Bound it to one core period and drop hold, for the same reason as
# in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound and reason in the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
set_input_delay {*}$core -max 5000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
# Each reset pin is asynchronous and enters only two-flop synchronizers.
# Bound it to one core period from the port, input budget included, so
# that a reset takes effect on the second or third edge as the interface
# states. Drop hold, which the synchronizer makes meaningless.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
