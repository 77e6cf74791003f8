# The partition's final layout with the cells that the patch stage added highlighted, over the cells alone
set level shp_pipe
set platform $env(PLATFORM_DIR)
source flow/settings/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $srams {
    read_lef $platform/lef/$macro.lef
}
read_def build/$level/final.def

set stream [open build/$level/patch/eco/new_cells.txt]
set names [split [string trim [read $stream]] \n]
close $stream
set found 0
foreach name $names {
    incr found [select -type Inst -name $name -highlight 0]
}
if {$found != [llength $names] || !$found} {
    error "patch picture: $found of [llength $names] new cells found in build/$level/final.def"
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
set hidden {}
foreach group {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell}} {
    lappend hidden -display_option [list $group false]
}
save_image -area $area -resolution 0.25 {*}$hidden runs/$level.patch.png
puts "patch picture: $found new cells in runs/$level.patch.png"
exit
