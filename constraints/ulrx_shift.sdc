# Micrometer-ULRX scan shift mode

# Clocks
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name rx_clk -period 5000 [get_ports rx_clk]

set_clock_uncertainty -setup 21 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% each way, because their views are typical only.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
# Hold test_mode at 1, which opens every clock gate for the shift.
set_case_analysis 1 [get_ports test_mode]
# Hold scan enable at 1, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_scan_en]

# Drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Scan chain 0 on rx_clk
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 2000 [get_ports {test_scan_in[0]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {test_scan_in[0]}]
set_output_delay {*}$rx_outside -max 2000 [get_ports {test_scan_out[0]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {test_scan_out[0]}]

# Scan chains 1 to 31 and the memory test pins on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 32} {incr chain} {
    lappend core_scan_in [get_ports "test_scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "test_scan_out\[$chain\]"]
}
set core_test_inputs [concat $core_scan_in [get_ports test_bist_start]]
set core_test_outputs [concat $core_scan_out [get_ports {test_bist_done test_bist_fail test_bist_fail_id[*]}]]

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 2000 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 2000 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs

# Stream ports at the test pins' share of the shift period
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$rx_outside -max 2000 $ingress_inputs
set_input_delay {*}$rx_outside -min 0 $ingress_inputs
set_output_delay {*}$rx_outside -max 2000 [get_ports s_axis_tready]
set_output_delay {*}$rx_outside -min 0 [get_ports s_axis_tready]

set_input_delay {*}$core_outside -max 2000 [get_ports bin_ready]
set_input_delay {*}$core_outside -min 0 [get_ports bin_ready]
set egress_outputs [get_ports {bin_valid bin_data[*] bin_tag[*]}]
set_output_delay {*}$core_outside -max 2000 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# Resets
# The reset pins are asynchronous and reach only the first stage of a reset
# synchronizer in each domain, a plain flop outside the chains. Keep the
# functional bound of one core_clk period.
set reset_pins [get_ports {core_rst_n rx_rst_n}]
set_max_delay 709 -ignore_clock_latency -from $reset_pins
# Reset pins are asynchronous, so they have no hold relation to either clock.
set_false_path -hold -from $reset_pins

# Clock-domain crossings
# The synchronizers' first stages are plain flops outside the chains, so the
# functional crossings still reach them during shift, although the second
# stages take their scan inputs and nothing uses what the first stages catch.
# Keep the functional bound of one core_clk period and drop the hold check.
set rx_to_core_sync [get_cells {*u_write_pointer_sync.meta* *u_live_sync.meta*}]
set_max_delay 709 -ignore_clock_latency -to $rx_to_core_sync
# The read side samples these bits asynchronously, so hold is not checked.
set_false_path -hold -to $rx_to_core_sync

# The read pointer crosses back to rx_clk under the same bound.
set core_to_rx_sync [get_cells {*u_read_pointer_sync.meta*}]
set_max_delay 709 -ignore_clock_latency -to $core_to_rx_sync
# The write side samples the read pointer asynchronously, so hold is not checked.
set_false_path -hold -to $core_to_rx_sync

# FIFO words reach the read side's head register, a scan flop that takes its
# scan input here. Keep the functional bound of one core_clk period and drop
# the hold check.
set fifo_head [get_cells {*u_ingress_fifo.head_data*}]
set_max_delay 709 -ignore_clock_latency -from [get_clocks rx_clk] -to $fifo_head
# The word is stable while it is read, so hold is not checked.
set_false_path -hold -from [get_clocks rx_clk] -to $fifo_head
