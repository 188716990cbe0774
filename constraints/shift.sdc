# Cressida-RCE scan shift mode

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# core_clk, 100 MHz while shifting
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk, 100 MHz
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# The tester holds test mode and scan shift on while it shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# loads by edge
set_load 4 [get_ports {west_* core_clk core_rst_n}]
set_load 10 [get_ports {east_*}]
set_load 5 [get_ports {ring_* scan_* test_mode}]

# scan ports by chain, chain 63 for the ring_clk registers
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 63} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports {scan_in[63]}]
set ring_scan_out [get_ports {scan_out[63]}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk, west interface at 45 percent of the period
set west_inputs [get_ports -filter "direction == input" {west_*}]
set west_outputs [get_ports -filter "direction == output" {west_*}]
set_input_delay {*}$core_outside -max 4500 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 4500 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# core_clk, east interface at 45 percent of the period
set east_inputs [get_ports -filter "direction == input" {east_*}]
set east_outputs [get_ports -filter "direction == output" {east_*}]
set_input_delay {*}$core_outside -max 4500 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 4500 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# core_clk, scan chains and test controls at 45 percent of the period
set_input_delay {*}$core_outside -max 4500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$core_outside -max 4500 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]

# ring_clk, register ring at 45 percent of the period
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ring_clk, scan chain at 45 percent of the period
set_input_delay {*}$ring_outside -max 4500 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 4500 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# In test mode the reset pins bypass their synchronizers and the tester drives them with the clocks, so they are timed as inputs.
set_input_delay {*}$core_outside -max 4500 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# static input, bounded below
set_input_delay -clock ring_clk 0 [get_ports {ring_node_id[*]}]

# ring_node_id is static while the ring runs, so only its wires are bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {ring_node_id[*]}]
set_false_path -hold -from [get_ports {ring_node_id[*]}]

# Paths from core_clk registers to ring_clk end in two-flop synchronizers or carry data held stable by the handshake,
# so only their wires are bounded. The bound starts at the registers, since test mode also passes core_rst_n to the
# ring node's synchronizer of the core reset: that path keeps the pin's budget and is timed to the next ring_clk edge,
# because counted from the 4.5 ns input delay a 1 ns bound could never be met. Hold is cut on every crossing.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Paths from ring_clk to core_clk end in two-flop synchronizers or carry data held stable by the handshake, so only their wires are bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
