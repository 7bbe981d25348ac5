# clocks
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
set shift_period 5000

# the tester drives clk and hclk in phase at the shift rate and they are timed together
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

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

# clk: scan chains
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.4 * $shift_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.4 * $shift_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# clk: functional ports keep their func budgets to avoid unconstrained endpoints
set_input_delay {*}$outside -max 380 [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -max 380 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]
set_input_delay {*}$outside -max 430 [get_ports {wb_valid wb_reg* wb_data* wb_scale*}]
set_input_delay {*}$outside -min 0 [get_ports {wb_valid wb_reg* wb_data* wb_scale*}]
set_output_delay {*}$outside -max 430 [get_ports wb_ready]
set_output_delay {*}$outside -min 0 [get_ports wb_ready]
set_input_delay {*}$outside -max 475 [get_ports feed_ready]
set_input_delay {*}$outside -min 0 [get_ports feed_ready]
set_output_delay {*}$outside -max 475 [get_ports {feed_valid feed_data*}]
set_output_delay {*}$outside -min 0 [get_ports {feed_valid feed_data*}]

# hclk: AHB slave and its reset
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 800 [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 800 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# rst_n is asynchronous and reaches only the first stage of its synchronizer. it keeps
# the func bound because the path is the same in both modes
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
