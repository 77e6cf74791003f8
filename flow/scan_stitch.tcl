set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a net, through clock gates, buffers and inverters
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc output_net {block inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $term connect $net
    }
    return $net
}

# position in a list of flops of the one nearest a port
proc nearest_flop {port flops avoid_synchronizers} {
    set box [$port getBBox]
    set nearest 0
    set best Inf
    foreach inst $flops position [lsearch -all $flops *] {
        if {$avoid_synchronizers && [string match *meta_q* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance < $best} {
            set best $distance
            set nearest $position
        }
    }
    return $nearest
}

# scan flops by domain, in serpentine order over bins of rows
set flops [dict create core_clk {} ring_clk {}]
set port_of_net [dict create]
# Spare flops stay off the chains, with their scan pins tied like the rest of their inputs.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $port_of_net $clock_net]} {
        dict set port_of_net $clock_net [clock_port $clock_net]
    }
    set port [dict get $port_of_net $clock_net]
    if {![dict exists $flops $port]} {
        error "scan: [$inst getName] is clocked from '$port', not from a clock port"
    }
    lassign [$inst getLocation] x y
    set bin [expr {int($y / ($scan_bin * $dbu))}]
    set along [expr {$bin % 2 ? -$x : $x}]
    dict lappend flops $port [list $bin $along $inst]
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set record [open $build/scan_chains.txt w]
foreach {port chains} [list core_clk $core_chains ring_clk $ring_chains] {
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $flops $port]]] { lindex $entry 2 }]
    set total [llength $ordered]
    set count [llength $chains]
    foreach chain $chains part [lsearch -all $chains *] {
        set members [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

        # The chain ends at the flop nearest its output port, so that its functional launch meets the port
        # budget, and never on the first stage of a synchronizer, whose output may be metastable. It starts at
        # the flop nearest its input port.
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        set last [nearest_flop $output $members 1]
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
        set first [nearest_flop $input [lrange $members 0 end-1] 0]
        set members [concat [list [lindex $members $first]] [lreplace $members $first $first]]

        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $input connect $net
        }
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [output_net $block $inst]
        }

        # the chain's output port gets its own buffer, and the constant that drove it goes
        set old [$output getNet]
        $output disconnect
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        $output connect $out_net
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set readers [lmap term [$old getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
            if {![llength $readers]} {
                foreach term [$old getITerms] {
                    set driver [$term getInst]
                    $term disconnect
                    if {[string match TIE* [[$driver getMaster] getName]]} {
                        odb::dbInst_destroy $driver
                    }
                }
                odb::dbNet_destroy $old
            }
        }
        puts $record "$chain $port [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    }
}
close $record
