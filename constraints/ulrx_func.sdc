# Micrometer-ULRX functional mode

# Clocks
create_clock -name core_clk -period 709 [get_ports core_clk]
create_clock -name rx_clk -period 2034.5 [get_ports rx_clk]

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
# Hold test_mode at 0, as the interface requires in functional operation. The
# shift mode times it at 1.
set_case_analysis 0 [get_ports test_mode]
# Hold scan enable at 0, so that every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_scan_en]
# The scan inputs reach only the scan-in pins, which test_scan_en = 0
# deselects, so their value is free here. Hold them at 0 to keep these paths
# out of functional timing. The shift mode times them.
set_case_analysis 0 [get_ports {test_scan_in[*]}]

# Drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Ingress on rx_clk
set rx_outside [at_mean_arrival rx_clk]
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$rx_outside -max 920 $ingress_inputs
set_input_delay {*}$rx_outside -min 0 $ingress_inputs

# Take tready at the ingress budget, since the front end samples it on rx_clk
set_output_delay {*}$rx_outside -max 920 [get_ports s_axis_tready]
set_output_delay {*}$rx_outside -min 0 [get_ports s_axis_tready]

# Egress on core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 300 [get_ports bin_ready]
set_input_delay {*}$core_outside -min 0 [get_ports bin_ready]

set egress_outputs [get_ports {bin_valid bin_data[*] bin_tag[*]}]
set_output_delay {*}$core_outside -max 300 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# Resets
# The reset pins are asynchronous and enter reset synchronizers in both
# domains. Bound their routes to one core cycle, far inside the shortest reset
# of 32 rx_clk cycles.
set reset_pins [get_ports {core_rst_n rx_rst_n}]
set_max_delay 709 -ignore_clock_latency -from $reset_pins
# Reset pins are asynchronous, so they have no hold relation to either clock.
set_false_path -hold -from $reset_pins

# Memory test pins
# test_bist_start is asynchronous and passes through a two-flop synchronizer
# on core_clk. Bound its wire to one core cycle and drop the hold check.
set_max_delay 709 -ignore_clock_latency -from [get_ports test_bist_start]
# The start pin has no clock of its own, so no hold relation exists.
set_false_path -hold -from [get_ports test_bist_start]

# The result pins are registered levels that hold from the end of a memory
# test to the next start, and a tester reads them long after they settle.
# Bound them to one core cycle from their registers and drop the hold check.
set bist_results [get_ports {test_bist_done test_bist_fail test_bist_fail_id[*]}]
set_max_delay 709 -ignore_clock_latency -to $bist_results
# A static level read by a tester has no hold relation to core_clk.
set_false_path -hold -to $bist_results

# Scan outputs
# Each scan output carries the last flop of its chain, which keeps toggling
# with functional data, and nothing samples it outside scan shift. Bound it to
# one core cycle from its register. The shift mode times it.
set scan_outputs [get_ports {test_scan_out[*]}]
set_max_delay 709 -ignore_clock_latency -to $scan_outputs
# Nothing samples the scan outputs here, so hold is not checked.
set_false_path -hold -to $scan_outputs

# Clock-domain crossings
# Each Gray pointer and the write side's live flag enter a two-flop
# synchronizer. Bound every bit to one core_clk period, the shorter of the two
# periods, so that the synchronizer never catches bits of two pointer values
# that are more than one step apart.
set rx_to_core_sync [get_cells {*u_write_pointer_sync.meta* *u_live_sync.meta*}]
set_max_delay 709 -ignore_clock_latency -to $rx_to_core_sync
# The read side samples these bits asynchronously, so hold is not checked.
set_false_path -hold -to $rx_to_core_sync

# The read pointer crosses back to rx_clk under the same bound.
set core_to_rx_sync [get_cells {*u_read_pointer_sync.meta*}]
set_max_delay 709 -ignore_clock_latency -to $core_to_rx_sync
# The write side samples the read pointer asynchronously, so hold is not checked.
set_false_path -hold -to $core_to_rx_sync

# A FIFO word enters the head register on core_clk only after the write
# pointer that covers it has passed its two-flop synchronizer, at least two
# core cycles after the write. Bound the word to one core cycle and drop the
# hold check.
set fifo_head [get_cells {*u_ingress_fifo.head_data*}]
set_max_delay 709 -ignore_clock_latency -from [get_clocks rx_clk] -to $fifo_head
# The word is stable while it is read, so hold is not checked.
set_false_path -hold -from [get_clocks rx_clk] -to $fifo_head
