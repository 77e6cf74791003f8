if {![info exists mode]} { set mode flow }

# core clock
set core_period [expr {$mode eq "scan_shift" ? 10000.0 : 833.0}]
set core_half [expr {0.5 * $core_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ring clock
set ring_period 10000.0
set ring_half [expr {0.5 * $ring_period}]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get twice the derate of the cells.
set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ring node crossings
# The request and acknowledge levels pass two-flop synchronizers, and address, data and read data are held
# steady while they are high, so these paths need only arrive within one core cycle.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold is meaningless between asynchronous clocks, the bound above stays
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge and the held read data cross back the same way.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold is meaningless between asynchronous clocks, the bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# modes
if {$mode in {func mbist}} {
    # functional capture: scan shift off and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # functional capture: the clock gates are not forced open
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "scan_shift"} {
    # shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # shift: the clock gates are held open
    set_case_analysis 1 [get_ports test_mode]
}

# The pipes drive bits 127:101 of every release low, and their timing views carry no arc for a constant.
set constant_bits {}
for {set bit 101} {$bit < 128} {incr bit} {
    lappend constant_bits "u_pipe*/rel_data\[$bit\]"
}
set_case_analysis 0 [get_pins $constant_bits]

if {$mode eq "flow"} {
    # The layout flow leaves scan_en and test_mode free, so that shift paths get hold repair. Both are static
    # except in scan shift, which the sign-off modes time at 10 ns, so the flow does not time their setup.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# drivers and loads
if {![info exists no_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
if {$mode ne "scan_shift"} {
    set_load 5 [get_ports {desc_p*_ready}]
}

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set ring_ref [at_mean_arrival ring_clk]

# descriptors from encapsulation on the north edge, at half the period in scan shift
set desc_budget [expr {$mode eq "scan_shift" ? $core_half : 330}]
set desc_in [get_ports {desc_p*_valid desc_p*_data[*]}]
set_input_delay {*}$core_ref -max $desc_budget $desc_in
set_input_delay {*}$core_ref -min 0 $desc_in
set_output_delay {*}$core_ref -max $desc_budget [get_ports {desc_p*_ready}]
set_output_delay {*}$core_ref -min 0 [get_ports {desc_p*_ready}]

# releases to egress across the south channel, at half the period in scan shift
set rel_budget [expr {$mode eq "scan_shift" ? $core_half : 375}]
set rel_out [get_ports {rel_p*_valid rel_p*_data[*]}]
set_output_delay {*}$core_ref -max $rel_budget $rel_out
set_output_delay {*}$core_ref -min 0 $rel_out
set_input_delay {*}$core_ref -max $rel_budget [get_ports {rel_p*_ready}]
set_input_delay {*}$core_ref -min 0 [get_ports {rel_p*_ready}]

# ring on the west edge
set_input_delay {*}$ring_ref -max 5000 [get_ports {ring_in_*}]
set_input_delay {*}$ring_ref -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_ref -max 5000 [get_ports {ring_out_*}]
set_output_delay {*}$ring_ref -min 0 [get_ports {ring_out_*}]

# resets, each into its own two-flop synchronizer
set_input_delay {*}$core_ref -max $core_half [get_ports core_rst_n]
set_input_delay {*}$core_ref -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_ref -max $ring_half [get_ports ring_rst_n]
set_input_delay {*}$ring_ref -min 0 [get_ports ring_rst_n]

# test controls
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core_ref -max $core_half $test_in
set_input_delay {*}$core_ref -min 0 $test_in

# scan chains: 0, 1 and each pipe's 0 to 2 on core_clk, 2 and each pipe's 3 on ring_clk
set core_scan {0 1}
set ring_scan {2}
foreach pipe {0 1 2 3} {
    foreach chain {0 1 2} { lappend core_scan [expr {3 + 4 * $pipe + $chain}] }
    lappend ring_scan [expr {6 + 4 * $pipe}]
}
set core_scan_in [get_ports [lmap chain $core_scan { string cat "scan_in\[" $chain "\]" }]]
set core_scan_out [get_ports [lmap chain $core_scan { string cat "scan_out\[" $chain "\]" }]]
set ring_scan_in [get_ports [lmap chain $ring_scan { string cat "scan_in\[" $chain "\]" }]]
set ring_scan_out [get_ports [lmap chain $ring_scan { string cat "scan_out\[" $chain "\]" }]]
set_input_delay {*}$core_ref -max $core_half $core_scan_in
set_input_delay {*}$core_ref -min 0 $core_scan_in
set_output_delay {*}$core_ref -max $core_half $core_scan_out
set_output_delay {*}$core_ref -min 0 $core_scan_out
set_input_delay {*}$ring_ref -max $ring_half $ring_scan_in
set_input_delay {*}$ring_ref -min 0 $ring_scan_in
set_output_delay {*}$ring_ref -max $ring_half $ring_scan_out
set_output_delay {*}$ring_ref -min 0 $ring_scan_out

# shift paths outside shift mode
if {$mode ne "scan_shift"} {
    # The pipes' chains pass from the west edge to the far pipes unregistered. They switch only in scan shift,
    # at 10 ns, so outside that mode they get the shift period of twelve core cycles. The pass-through check
    # shows on the final top, in func and mbist, that every endpoint behind these pins is a scan pin held by
    # scan enable.
    set pass_through [get_pins {u_pipe*/scan_in[*] u_pipe*/scan_out[*]}]
    set_multicycle_path 12 -setup -through $pass_through
    # hold stays at the launching edge for the twelve-cycle setup above
    set_multicycle_path 11 -hold -through $pass_through
}
