# CLOCKS
set clk_period 1111
set hclk_period 2500

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# MODE
# Functional mode holds scan shift off, so every clock gate and SRAM enable follows its logic.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes both resets through their synchronizers, never through the test bypass.
set_case_analysis 0 [get_ports test_mode]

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

# CLK: NORTH EDGE, MAC QUEUEING BLOCK
set north_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -max 400 $north_in
set_input_delay {*}$core -min 0 $north_in

set north_out [get_ports {desc_ready crd_valid crd_data[*]}]
set_output_delay {*}$core -max 450 $north_out
set_output_delay {*}$core -min 0 $north_out

# CLK: SOUTH EDGE, CODEWORD BUILDER
set_input_delay {*}$core -max 500 [get_ports seg_ready]
set_input_delay {*}$core -min 0 [get_ports seg_ready]

set south_out [get_ports {seg_valid seg_data[*]}]
set_output_delay {*}$core -max 500 $south_out
set_output_delay {*}$core -min 0 $south_out

# CLK: EAST EDGE, PHY FRAMER
set east_in [get_ports {cap_valid cap_data[*] ncp_ready}]
set_input_delay {*}$core -max 550 $east_in
set_input_delay {*}$core -min 0 $east_in

set east_out [get_ports {cap_ready ncp_valid ncp_data[*]}]
set_output_delay {*}$core -max 600 $east_out
set_output_delay {*}$core -min 0 $east_out

# CLK: TEST PINS
set test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max [expr {0.3 * $clk_period}] $test_in
set_input_delay {*}$core -min 0 $test_in

set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max [expr {0.3 * $clk_period}] $test_out
set_output_delay {*}$core -min 0 $test_out

# HCLK: WEST EDGE, AHB-LITE
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1100 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in

set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric -max 1100 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# HCLK: TEST PINS
# Chain 7 holds the hclk registers.
set_input_delay {*}$fabric -max [expr {0.3 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max [expr {0.3 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# RESETS
# The delays only anchor both resets to their clocks, since the bounds below replace every check that they would start.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 1100 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# rst_n is asynchronous. It reaches the clear pins of its synchronizer and, through their clear-to-output arc, the
# whole core reset tree: the synchronous reset of every clk flop and the reset gating of the core's ports. Bound all
# of it to one clk period instead of timing it against a clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# Assertion is asynchronous by design and the release is retimed by the synchronizer, whose own clocked paths keep
# their checks, so no hold check applies from rst_n, at the clear pins or along the reset tree.
set_false_path -hold -from [get_ports rst_n]
# hresetn is asynchronous and reaches the fabric reset tree the same way. It also forces hreadyout high through one
# gate, so the bound covers that pin-to-pin path too. Bound all of it to one hclk period.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $hclk_period
# The synchronizer retimes the release of hresetn, so no hold check applies from hresetn either. At hreadyout a hold
# miss could only show the fall one edge early, to masters that the same bus reset clears, and the rise changes
# nothing there, because the front end keeps hreadyout high through the first cycle after it.
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS BETWEEN CLK AND HCLK
# The AHB request crosses by a four-phase handshake through two-flop synchronizers, and its bundle is held while the request is up. One clk period lets the bundle settle before the synchronized request can sample it.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
# The response returns the same way, so the same bound holds towards hclk.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
# Hold between the unrelated clocks is covered by the handshake, since no bundle bit changes while the other side samples it.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The same holds for the response bundle towards hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
