# CLOCKS
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# MODE
# Shift mode holds scan enable high, which also holds every SRAM enable low and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes both resets around their synchronizers, and the tester holds them steady through a shift.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only, so their delays take 10%.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set tester_delay [expr {0.3 * $shift_period}]

# CLK: CORE PORTS, CHAINS 0 TO 6 AND RESET
set core_in [get_ports {desc_valid desc_data[*] seg_ready cap_valid cap_data[*] ncp_ready
                        scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $tester_delay $core_in
set_input_delay {*}$core -min 0 $core_in

set core_out [get_ports {desc_ready crd_valid crd_data[*] seg_valid seg_data[*] cap_ready ncp_valid ncp_data[*]
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max $tester_delay $core_out
set_output_delay {*}$core -min 0 $core_out

# HCLK: AHB PORTS, CHAIN 7 AND RESET
set fabric_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[7]}]
set_input_delay {*}$fabric -max $tester_delay $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in

set fabric_out [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]
set_output_delay {*}$fabric -max $tester_delay $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# CROSSINGS BETWEEN CLK AND HCLK
# No chain crosses between the clocks, so the only paths between them are functional ones that shift never captures. The two tester clocks are not aligned, so bound these paths to one period instead of timing them.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $shift_period
# The same bound holds towards hclk.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $shift_period
# Hold between the unaligned tester clocks is not checked on these functional paths, because shift never captures them.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The same holds towards hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# RESETS IN SHIFT
# The tester holds both resets steady through a shift, and test_mode takes them around their synchronizers, so they
# are asynchronous to the shift clocks. Bound each to one shift period instead of timing it against a clock.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hresetn}] $shift_period
# In shift every scan flop takes its scan input, so a reset edge is never captured and no hold or removal check applies.
set_false_path -hold -from [get_ports {rst_n hresetn}]
