# Port budgets and crossings

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tap_outside [at_mean_arrival tck]

# West input stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 3.4 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# East result stream
set results [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 3.0 $results
set_output_delay {*}$outside -min 0.0 $results

# Test access port
set_input_delay {*}$tap_outside -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 20.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_outside -min 0.0 [get_ports {tdo tdo_en}]

# Scan chains
# Scan ports get half the clk period: 20 ns of the 40 ns shift clock, and 3.759 ns in the
# other modes, where the last flop of each chain still drives its scan_out.
set scan_budget [expr {$clk_period / 2.0}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous resets
# The input delays only mark the ports as driven from outside; the bounds below govern.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$tap_outside 0.0 [get_ports trst_n]
# rst_n is asserted asynchronously and released through synchronizers in clk and tck, so it is bounded to one
# clk period.
set_max_delay 7.518 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, because its release is synchronized again.
set_false_path -hold -from [get_ports rst_n]
# trst_n is released through a tck synchronizer, so it is bounded by the TAP input budget.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports trst_n]
# trst_n has no hold relation to tck, because its release is synchronized again.
set_false_path -hold -from [get_ports trst_n]

# TAP to clk crossings
# The BIST request enters clk through a two-flop synchronizer, and the fault injection select is
# held stable across the handshake; both are bounded to one clk period so that none takes an extra cycle.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# tck and clk are asynchronous, so these crossings have no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# clk to TAP crossings
# The acknowledge and done bits are synchronized into tck, and the status words are held stable
# while the acknowledge is high and read as qualified data; all are bounded to one clk period.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# tck and clk are asynchronous, so these crossings have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
