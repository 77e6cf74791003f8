source flow/load.tcl
source flow/report.tcl
read_db $build/base.odb
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# nothing of the level's own is placed, routed or extracted again
foreach scene {slow fast} {
    file copy -force $build/base_$scene.spef $build/final_$scene.spef
    read_spef -corner $scene $build/final_$scene.spef
}
stage_report final

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
