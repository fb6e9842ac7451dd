# Salmonberry-RXE functional mode

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 1176 [get_ports clk]

# Register-port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan shift is off in functional operation, so scan_en holds the scan flops and clock gates in their functional state.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional operation, so the reset synchronizers drive the resets rather than the pins.
set_case_analysis 0 [get_ports test_mode]

# Loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
# The SRAM macros have only a typical view, so their own delays get a 10% derate.
set_timing_derate -early -cell_delay 0.90 $sram_cells
# The SRAM macros have only a typical view, so their own delays get a 10% derate.
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Link side, west edge
set link_ports [get_ports {st_* rq_* gt_* sn_* sr_*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 530 [get_ports -filter "direction == input" $link_ports]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" $link_ports]
set_output_delay {*}$outside -max 470 [get_ports -filter "direction == output" $link_ports]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" $link_ports]

# Device-cache side, east edge
set cache_ports [get_ports {wb_* oq_* oa_*}]
set_input_delay {*}$outside -max 410 [get_ports -filter "direction == input" $cache_ports]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" $cache_ports]
set_output_delay {*}$outside -max 410 [get_ports -filter "direction == output" $cache_ports]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" $cache_ports]

# Scan ports of the clk chains
set_input_delay {*}$outside -max 588 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 588 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Register port, south edge
set register_ports [get_ports rg_*]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 5000 [get_ports -filter "direction == input" $register_ports]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" $register_ports]
set_output_delay {*}$outside -max 5000 [get_ports -filter "direction == output" $register_ports]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" $register_ports]

# Scan ports of the reg_clk chain
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# Resets
# The reset pins take a zero input delay only so that OpenSTA starts their paths; the bounds below replace the
# clock relation.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# rst_n is asynchronous at the pin and only enters its two-flop synchronizer, so its wire is bounded to one clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk at its synchronizer.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous at the pin and only enters its two-flop synchronizer, so its wire is bounded to one clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n has no hold relation to reg_clk at its synchronizer.
set_false_path -hold -from [get_ports reg_rst_n]

# Register-port crossing
# Request and acknowledge cross as levels through two-flop synchronizers and the held address, data and read data are
# qualified by them, so each path between the clocks is bounded to one clk period instead of a clock relation.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so the crossing from reg_clk to clk has no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Request and acknowledge cross as levels through two-flop synchronizers and the held address, data and read data are
# qualified by them, so each path between the clocks is bounded to one clk period instead of a clock relation.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so the crossing from clk to reg_clk has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
