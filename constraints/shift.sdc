# CLOCKS
# The tester drives both clocks at 100 MHz, still unrelated to each other.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM view is typical only, so it carries twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# TEST CONTROLS
# Scan test bypasses the reset synchronizers, so the reset pins act directly. scan_en stays
# free, which times shift and capture together.
set_case_analysis 1 [get_ports test_mode]

# PORT LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# CORE_CLK PORTS
set core_inputs [get_ports {hdr_valid hdr_data[*] pt_valid pt_data[*] pt_lane_valid[*] pt_lane_last[*] srv_ready core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {hdr_ready pt_ready srv_valid srv_data[*] srv_header srv_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CFG_CLK PORTS
set cfg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] cfg_rst_n scan_in[7]}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# SCAN ENABLE
# scan_en reaches the flops of both domains, so it is timed against each clock.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$cfg -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg -min 0 -add_delay [get_ports scan_en]
# Each domain's registers and clock gates hold scan_en against their own clock only. The clocks
# are unrelated in test, so an arrival counted from one clock's edge gives no hold relation to
# the other clock's edges. Setup keeps both bounds.
set_false_path -hold -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
# As above, for the cfg_clk registers.
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]

# CROSSINGS
# The clocks stay asynchronous in test. Capture across them is bounded as in functional mode,
# one core_clk period through a synchronizer or a held bus. The bounds name registers, not
# clocks, so that scan_en, timed against both clocks, is not held to one core_clk period.
set core_registers [all_registers -clock core_clk]
set cfg_registers [all_registers -clock cfg_clk]
set_max_delay 1111 -ignore_clock_latency -from $core_registers -to $cfg_registers
# As above, from the register side into the core.
set_max_delay 1111 -ignore_clock_latency -from $cfg_registers -to $core_registers
# Unrelated edges give no hold relation, and the handshake keeps the data stable.
set_false_path -hold -from $core_registers -to $cfg_registers
# As above, in the other direction.
set_false_path -hold -from $cfg_registers -to $core_registers
