set level $env(LEVEL)
set platform $env(PLATFORM_DIR)
source flow/settings/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $srams {
    read_lef $platform/lef/$macro.lef
}
foreach block $blocks {
    read_lef build/$block/$block.lef
}
read_def build/$level/final.def

# spares highlighted over the cells, without wires or fill
set found [select -type Inst -name spare_* -highlight 0]
if {!$found} {
    error "spare picture: no spare cells in build/$level/final.def"
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
set hidden {}
foreach group {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell}} {
    lappend hidden -display_option [list $group false]
}
save_image -area $area -resolution 0.25 {*}$hidden runs/$level.spares.png
puts "spare picture: $found spares in runs/$level.spares.png"
exit
