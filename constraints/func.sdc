# clocks
# the speed grade sets the main clock period in ps, and every bound derived from it follows
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram macros have a typical view only and take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# clk: request port
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 380 [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -max 380 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# clk: write-back port
set_input_delay {*}$outside -max 430 [get_ports {wb_valid wb_reg* wb_data* wb_scale*}]
set_input_delay {*}$outside -min 0 [get_ports {wb_valid wb_reg* wb_data* wb_scale*}]
set_output_delay {*}$outside -max 430 [get_ports wb_ready]
set_output_delay {*}$outside -min 0 [get_ports wb_ready]

# clk: operand feed
set_input_delay {*}$outside -max 475 [get_ports feed_ready]
set_input_delay {*}$outside -min 0 [get_ports feed_ready]
set_output_delay {*}$outside -max 475 [get_ports {feed_valid feed_data*}]
set_output_delay {*}$outside -min 0 [get_ports {feed_valid feed_data*}]

# clk: scan pins
# while scan_en is low, scan_in reaches only unselected SI pins and scan_out carries no data, so these
# budgets only keep the chain ends constrained. They take 40% of the clk period, 380 ps at 0.952 ns.
# Release 2.0 of the grade was built with the same 380 ps, and release 2.1 takes 333 ps in the copy
# that eco/eco_1200.mk writes
set_input_delay {*}$outside -max 380 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 380 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# hclk: AHB slave and its reset
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 800 [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 800 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# clk and hclk are asynchronous and every path between them ends on a synchronizer's first
# stage or a held-data register, so each is bounded by one clk period with its hold cut
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn enters the clk domain only at the first stage of its synchronizer. Its 800 ps
# input budget leaves too little of one clk period for the wire to that flop, so this
# single bit is bounded by two clk periods from the hclk edge instead
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# rst_n is asynchronous and reaches only the first stage of its synchronizer, so it is
# bounded like a crossing rather than timed against clk
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
