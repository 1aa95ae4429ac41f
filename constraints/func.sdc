# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM view is typical only, so it carries twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# TEST CONTROLS
# test_mode only bypasses the reset synchronizers for scan test, and shift is off in functional
# operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# HEADER AND POINT PORTS
set hull_inputs [get_ports {hdr_valid hdr_data[*] pt_valid pt_data[*] pt_lane_valid[*] pt_lane_last[*]}]
set_input_delay {*}$core -max 555 $hull_inputs
set_input_delay {*}$core -min 0 $hull_inputs
set_output_delay {*}$core -max 555 [get_ports {hdr_ready pt_ready}]
set_output_delay {*}$core -min 0 [get_ports {hdr_ready pt_ready}]

# SURVIVOR PORT
set_input_delay {*}$core -max 445 [get_ports srv_ready]
set_input_delay {*}$core -min 0 [get_ports srv_ready]
set survivor_outputs [get_ports {srv_valid srv_data[*] srv_header srv_last}]
set_output_delay {*}$core -max 445 $survivor_outputs
set_output_delay {*}$core -min 0 $survivor_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg -max 2000 $register_inputs
set_input_delay {*}$cfg -min 0 $register_inputs
set_output_delay {*}$cfg -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# Chains 0 to 6 hold the core_clk flops and chain 7 the cfg_clk flops. The ports are idle in
# this mode and get half a period each way, so that no endpoint is left unconstrained.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 555 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 555 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$cfg -max 2500 [get_ports scan_in[7]]
set_input_delay {*}$cfg -min 0 [get_ports scan_in[7]]
set_output_delay {*}$cfg -max 2500 [get_ports scan_out[7]]
set_output_delay {*}$cfg -min 0 [get_ports scan_out[7]]

# RESETS
# The reset pins get a clock only so that their synchronizers count as constrained, and the
# bound below replaces the setup check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$cfg 0 [get_ports cfg_rst_n]
# Both reset pins are asynchronous and meet only the first stage of their own synchronizer,
# which must see them within one core_clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# An asynchronous pin has no edge to hold against.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CROSSINGS
# core_clk and cfg_clk are asynchronous. Every path between them ends in a synchronizer or on a
# bus held stable while its handshake crosses, and must settle within one core_clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# As above, from the register side into the core.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Unrelated edges give no hold relation, and the handshake keeps the data stable.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
