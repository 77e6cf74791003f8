source flow/load.tcl
read_db $build/floorplan.odb
read_sdc flow/sdc/$level.sdc
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
set_dont_use {*DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed

source flow/spares.tcl
source flow/scan_stitch.tcl
buffer_ports
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# placed timing, ideal clocks
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format end > $reports/placed_setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/placed_hold_ends.rpt
report_checks -path_delay min -group_path_count 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area > $reports/placed_area.rpt

set figures [open $build/placed_figures.txt w]
puts $figures "setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $figures "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $figures "hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts $figures "cells $cells"
puts $figures "slvt_cells $slvt"
puts $figures "slvt_share [format %.3f [expr {double($slvt) / $cells}]]"
close $figures

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
