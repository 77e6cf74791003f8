source flow/load.tcl
source flow/report.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill every gap in the rows, so that every n-well reaches a tap
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

# ASAP7 has one set of extraction rules, so both corners read the same parasitics, each by its own name.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
foreach scene {slow fast} {
    write_spef $build/final_$scene.spef
    read_spef -corner $scene $build/final_$scene.spef
}
stage_report final

# fill adds no wire, so the router's markers are those of the eco stage's last pass
layout_checks final $build/reports/eco_drc.rpt

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
