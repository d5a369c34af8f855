source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 10.000 [get_ports clk]
set_clock_uncertainty -setup 0.33 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.33 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# ideal until the tree is built, then propagated
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# scan_en is low in functional mode, so every scan flop loads D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode, so the core reset comes from its synchroniser
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_load 0.020 [all_outputs]

# symbol input
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4.4 [get_ports sym_*]
set_input_delay {*}$core -min 0.0 [get_ports sym_*]

# stream output and emergency flag
set_input_delay {*}$core -max 5.5 [get_ports tmcc_ready]
set_input_delay {*}$core -min 0.0 [get_ports tmcc_ready]
set_output_delay {*}$core -max 5.5 [get_ports {tmcc_valid tmcc_data* tmcc_last tmcc_error ews_flag}]
set_output_delay {*}$core -min 0.0 [get_ports {tmcc_valid tmcc_data* tmcc_last tmcc_error ews_flag}]

# ahb-lite slave, hresetn included
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# core reset
# rst_n is asynchronous and feeds only the reset synchroniser, which samples it on clk. one core
# cycle bounds its wire, so that the core reset still follows rst_n two cycles later.
set_max_delay 10.000 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# scan ports
# the chains are idle in functional mode, but their ports keep a budget on the chain's clock
# (the stream's 5.5 ns on clk, the ahb's 9 ns on hclk) so that no endpoint is left untimed
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 5.5 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 5.5 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max 9.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 9.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]

# crossings between clk and hclk
# every crossing is a two-flop synchroniser or a word held stable under a synchronised request,
# so its data must settle within one core cycle to be sampled whole on the other side.
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the same bound from the fabric side
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hresetn reaches the core side only at the two-flop synchroniser of the fabric reset, since the
# holding set that the core loads has no reset, and it is asynchronous to clk. Its budget above counts 9.0 ns from the fabric clock's arrival at the
# reference register (about 0.8 ns), so one core cycle would leave no time for its wire and the
# first stage's setup. Its own bound of 11.0 ns leaves them about 1.2 ns.
set_max_delay 11.000 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# hold is not timed across the two clocks because they are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# as above, fabric to core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
