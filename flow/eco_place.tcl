source flow/load.tcl
source flow/report.tcl
set patch $env(PATCH)
read_db $env(BASE)/$env(BASE_NAME).odb
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
set_dont_use {*DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

source $patch/eco/patch.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set row_base [expr {[$row_box yMin] % $row_height}]

# start cells and nets
set start_insts {}
set start_names [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend start_insts $inst
        dict set start_names [$inst getName] 1
    }
}
set start_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend start_nets $net
    }
}
puts "eco: [llength $start_insts] start cells, [llength $start_nets] start nets"

# Start cells stay FIRM (DEF's FIXED) from here to the database's writing, since repair legalizes the cells it
# inserts and, with the start cells only dont_touch, shifted 418 of them by a site (run 48).
set start_status {}
foreach inst $start_insts {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED LOCKED}} {
        $inst setPlacementStatus FIRM
        lappend start_status [list $inst $status]
    }
}

# Fill is taken out in a window round each new cell, so that the legaliser finds room close by, and put back
# after it wherever no new cell came to stand.
proc open_fill {insts reach_x reach_rows} {
    global block fill_taken dbu row_height row_base
    set fill_rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            dict lappend fill_rows [lindex [$inst getLocation] 1] $inst
        }
    }
    set opened 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x_low [expr {[$box xMin] - round($reach_x * $dbu)}]
        set x_high [expr {[$box xMax] + round($reach_x * $dbu)}]
        for {set row -$reach_rows} {$row <= $reach_rows} {incr row} {
            set y [expr {([$box yMin] - $row_base) / $row_height * $row_height + $row_base + $row * $row_height}]
            if {![dict exists $fill_rows $y]} {
                continue
            }
            set kept {}
            foreach fill [dict get $fill_rows $y] {
                set fill_box [$fill getBBox]
                if {[$fill_box xMax] <= $x_low || [$fill_box xMin] >= $x_high} {
                    lappend kept $fill
                    continue
                }
                dict set fill_taken [$fill getName] [list [[$fill getMaster] getName] {*}[$fill getLocation] \
                    [$fill getOrient] [$fill getPlacementStatus]]
                odb::dbInst_destroy $fill
                incr opened
            }
            dict set fill_rows $y $kept
        }
    }
    return $opened
}

proc new_insts {} {
    global block start_names
    set found {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_names [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            lappend found $inst
        }
    }
    return $found
}

# taken fill comes back where it overlaps no new cell
proc restore_fill {} {
    global block fill_taken
    set boxes [dict create]
    foreach inst [new_insts] {
        set box [$inst getBBox]
        dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set db [ord::get_db]
    set restored 0
    set lost {}
    dict for {name entry} $fill_taken {
        lassign $entry master x y orient status
        set master [$db findMaster $master]
        set x_high [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $boxes $y]} {
            foreach span [dict get $boxes $y] {
                if {[lindex $span 0] < $x_high && $x < [lindex $span 1]} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            lappend lost $name
            continue
        }
        set fill [odb::dbInst_create $block $master $name]
        $fill setOrient $orient
        $fill setLocation $x $y
        $fill setPlacementStatus $status
        incr restored
    }
    set fill_taken [dict create]
    return [list $restored $lost]
}

# start cells and fill are fixed while the new cells are legalised, start cells dont_touch while they are repaired
proc legalize {} {
    global block start_names
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_names [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status in {PLACED LOCKED}} {
            # FIRM is the database's name for DEF's FIXED
            $inst setPlacementStatus FIRM
            lappend held [list $inst $status]
        }
    }
    detailed_placement
    foreach entry $held {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

# Start cells keep their masters and places while the patch is repaired. Start nets keep their loads, except the
# nets that a new cell reads: repair may buffer those, so that the patch's loads do not slow a weak base driver.
proc hold_start {on} {
    global start_insts start_nets held_touch
    if {$on} {
        set held_touch {}
        set tapped [dict create]
        foreach inst [new_insts] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isInputSignal]} {
                    dict set tapped [$net getName] 1
                }
            }
        }
        set held_nets {}
        foreach net $start_nets {
            if {![dict exists $tapped [$net getName]]} {
                lappend held_nets $net
            }
        }
        foreach object [concat $start_insts $held_nets] {
            if {![$object isDoNotTouch]} {
                $object setDoNotTouch 1
                lappend held_touch $object
            }
        }
    } else {
        foreach object $held_touch {
            $object setDoNotTouch 0
        }
    }
}

proc failing_checks {} {
    global setup_margin
    set failing 0
    foreach scene {slow fast} {
        foreach side {max min} {
            set least [expr {$side eq "max" ? $setup_margin * 1e-12 : 0}]
            if {[sta::worst_slack_scene [sta::find_scene $scene] $side] < $least} {
                incr failing
            }
        }
    }
    return $failing
}

# Every net on a new cell is routed again, the base nets that it taps too; the router keeps all other wires.
proc route_touched {touched report} {
    global block
    foreach inst [new_insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
    }
    set touched [lsort -unique $touched]
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength [new_insts]] new cells, [llength $touched] nets to route"
    global_route -end_incremental
    # a further call goes on from the wires of the last, where that one stopped with violations left
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $report -verbose 1
        if {[file size $report] == 0} {
            break
        }
        puts "eco: detailed route call $call left violations"
    }
    if {[file size $report] > 0} {
        error "eco: the router left violations, see $report"
    }
    return $touched
}

# A new cell on a path that misses setup moves between its neighbours on that path, close to a base driver, so
# that the path's own wires are shorter than the pull of all its nets made them.
proc straighten {} {
    global block dbu setup_margin
    set moved [dict create]
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
        -slack_max [expr {$setup_margin * 1e-12}]]
    foreach path $paths {
        set places {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set iterm [$block findITerm [get_full_name $pin]]
            if {$iterm eq "NULL"} {
                continue
            }
            set inst [$iterm getInst]
            if {![llength $places] || [lindex $places end 0] ne $inst} {
                lappend places [list $inst {*}[[$inst getBBox] xMin] [[$inst getBBox] yMin]]
            }
        }
        for {set index 1} {$index < [llength $places] - 1} {incr index} {
            set inst [lindex $places $index 0]
            if {![is_new $inst] || [dict exists $moved [$inst getName]]} {
                continue
            }
            lassign [lindex $places [expr {$index - 1}]] before x_before y_before
            lassign [lindex $places [expr {$index + 1}]] after x_after y_after
            # next to a base driver, whose size repair may not change
            set weight [expr {[is_new $before] ? 0.5 : 0.85}]
            set x [expr {round($weight * $x_before + (1 - $weight) * $x_after)}]
            set y [expr {round($weight * $y_before + (1 - $weight) * $y_after)}]
            lassign [$inst getLocation] x_now y_now
            if {abs($x - $x_now) + abs($y - $y_now) > $dbu} {
                $inst setLocation $x $y
                dict set moved [$inst getName] 1
            }
        }
    }
    return [dict size $moved]
}

proc is_new {inst} {
    global start_names
    return [expr {![dict exists $start_names [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"}]
}

proc repair {{late_paths 0}} {
    global setup_margin hold_margin fill_lost fill_reach_um fill_reach_rows
    hold_start 1
    # The patch is small, so its repair may spend area that a whole block's may not. Its gates come from the
    # unrepaired netlist of synthesis, where one drove 21 loads at 120 ps of slew (run 46): the fan-out limit makes
    # repair_design buffer such nets. Start nets are held, so the limit binds new nets only. A limit of 8 met
    # setup but put 81 buffers into the calendar's crowded corner, which did not route (run 47).
    set_opt_config -area_per_period 100 -effort high
    set_max_fanout 12 [current_design]
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    # after the setup repair, whose own cell moves would undo these
    if {$late_paths} {
        puts "eco: [straighten] new cells moved onto their late paths"
    }
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    hold_start 0
    puts "eco: [open_fill [new_insts] $fill_reach_um $fill_reach_rows] fill cells taken for repair"
    legalize
    lassign [restore_fill] restored lost
    lappend fill_lost {*}$lost
    puts "eco: $restored fill cells put back, [llength $lost] under new cells"
}

# Fill is opened this far round each new cell. The calendar's corner is 97% full with its fill, and a reach of
# 3 um and two rows left new cells up to 11 um from their wanted places and the patch 15 ps short (run 49).
set fill_reach_um 8.0
set fill_reach_rows 5
set fill_taken [dict create]
set fill_lost {}
set fill_masters [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

global_route -start_incremental

# new nets and cells at their wanted places
foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists in the base"
    }
    odb::dbNet_create $block $name
}
set touched $patch_nets
set db [ord::get_db]
foreach cell $patch_cells {
    lassign $cell name master x y pins
    if {[$block findInst $name] ne "NULL"} {
        error "eco: cell $name exists in the base"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "eco: net $net_name not found"
        }
        [$inst findITerm $pin] connect $net
        lappend touched $net_name
    }
}

# changed endpoints onto the patch outputs
foreach move $patch_moves {
    lassign $move name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    lappend touched [[$iterm getNet] getName] $net_name
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
}
global_connect
puts "eco: [open_fill [new_insts] $fill_reach_um $fill_reach_rows] fill cells taken round [llength $patch_cells] new cells"
legalize
repair
set touched [route_touched $touched $patch/eco/route_drc.rpt]
extract_parasitics -for_timing

# a second round where the new wires took back what the first gained
set rounds 1
while {$rounds < 3 && [set failing [failing_checks]]} {
    puts "eco: round [expr {$rounds + 1}], $failing corner checks fail"
    global_route -start_incremental
    repair 1
    set touched [route_touched $touched $patch/eco/route_drc.rpt]
    extract_parasitics -for_timing
    incr rounds
}
puts "eco: $rounds rounds of repair, [failing_checks] corner checks fail after the last"

# the fill that stays out is replaced by fill of new names in the gaps that are left
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement -verbose

set list [open $patch/eco/touched.txt w]
puts $list [join $touched \n]
close $list
set list [open $patch/eco/fill_removed.txt w]
puts $list [join [lsort -unique [lsearch -all -inline -not $fill_lost ECO_FILL_*]] \n]
close $list
set list [open $patch/eco/new_cells.txt w]
foreach inst [new_insts] {
    puts $list [$inst getName]
}
close $list
foreach entry $start_status {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
write_db $patch/eco/placed.odb
