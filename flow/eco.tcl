source flow/load.tcl
source flow/report.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
set_dont_use {*DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# Only the ends that fail after routing are repaired, and only the nets that change are routed again. Setup counts
# as failing under the level's setup margin, which at the top covers what flat timing reads worse than the
# partition's views, and a second round follows where the new wires took back what the first gained.
set rounds 0
for {set round 0} {$round < 2} {incr round} {
    set failing 0
    foreach scene {slow fast} {
        foreach side {max min} {
            set least [expr {$side eq "max" ? $setup_margin * 1e-12 : 0}]
            if {[sta::worst_slack_scene [sta::find_scene $scene] $side] < $least} {
                incr failing
            }
        }
    }
    if {!$failing} break
    puts "eco: round [expr {$round + 1}], $failing corner checks fail"
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -few_cells
    repair_timing -hold -hold_margin 0 -hold_missed_only
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
    extract_parasitics -for_timing
    incr rounds
}
puts "eco: $rounds rounds of repair, $failing corner checks failed before the last"
global_connect
stage_report eco

# without a round the routing stage's markers stand, and the final stage reads them from here
if {!$rounds} {
    file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
}
layout_checks eco $build/reports/eco_drc.rpt

write_db $build/eco.odb
write_def $build/eco.def
