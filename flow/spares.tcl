set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# one cluster: what a metal-only fix needs, with AO22 and an inverter on its select as the 2:1 mux
set spare_kinds {
    tie TIELOx1 flop SDFHx1 mux AO22x1 xor XOR2x1 xnor XNOR2x1 aoi AOI21x1 oai OAI21x1 nand0 NAND2x1 nand1 NAND2x1
    nor0 NOR2x1 nor1 NOR2x1 buf0 BUFx2 buf1 BUFx2 inv0 INVx1 inv1 INVx1 inv2 INVx2
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares: [$inst getName] already carries the spare prefix"
    }
}

# keep-outs: placement blockages, macros with their halos, and fixed cells such as taps
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# rows from south to north, with their occupied stretches
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set taken {}
    foreach keepout $keepouts {
        lassign $keepout a0 b0 a1 b1
        if {$b0 < $y1 && $y0 < $b1 && $a0 < $x1 && $x0 < $a1} {
            lappend taken [list $a0 $a1]
        }
    }
    lappend rows [dict create x0 $x0 x1 $x1 y $y0 height [expr {$y1 - $y0}] yc [expr {($y0 + $y1) / 2.0}] \
        step [$row getSpacing] orient [$row getOrient] taken $taken]
}
if {![llength $rows]} {
    error "spares: the block has no rows"
}
set rows [lmap pair [lsort -real -index 0 [lmap row $rows { list [dict get $row yc] $row }]] { lindex $pair 1 }]
set row_centres [lmap row $rows { dict get $row yc }]

# the free stretches of a row, each [start end)
proc free_gaps {row} {
    set gaps {}
    set at [dict get $row x0]
    foreach span [lsort -integer -index 0 [dict get $row taken]] {
        lassign $span a0 a1
        if {$a0 > $at} {
            lappend gaps [list $at $a0]
        }
        set at [expr {max($at, $a1)}]
    }
    if {$at < [dict get $row x1]} {
        lappend gaps [list $at [dict get $row x1]]
    }
    return $gaps
}

# the legal site nearest a point for a cell of the given width, as {row x distance}, searching rows outward from
# the point's own
proc nearest_site {width x y} {
    global rows row_centres
    set best {}
    set best_distance Inf
    set low 0
    set high [llength $row_centres]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $row_centres $middle] < $y} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    set order {}
    set down [expr {$low - 1}]
    set up $low
    while {$down >= 0 || $up < [llength $rows]} {
        set dy_down [expr {$down >= 0 ? $y - [lindex $row_centres $down] : Inf}]
        set dy_up [expr {$up < [llength $rows] ? [lindex $row_centres $up] - $y : Inf}]
        if {$dy_down <= $dy_up} {
            set index $down
            set dy $dy_down
            incr down -1
        } else {
            set index $up
            set dy $dy_up
            incr up
        }
        if {$dy >= $best_distance} {
            break
        }
        set row [lindex $rows $index]
        set origin [dict get $row x0]
        set step [dict get $row step]
        foreach gap [free_gaps $row] {
            lassign $gap g0 g1
            set first [expr {$origin + int(ceil(($g0 - $origin) / double($step))) * $step}]
            set last [expr {$origin + int(floor(($g1 - $width - $origin) / double($step))) * $step}]
            if {$last < $first} {
                continue
            }
            set wanted [expr {$x - $width / 2.0}]
            set site [expr {$origin + int(round(($wanted - $origin) / double($step))) * $step}]
            set site [expr {min(max($site, $first), $last)}]
            set distance [expr {abs($site + $width / 2.0 - $x) + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $index $site $distance]
            }
        }
    }
    return $best
}

# a cluster packed round a point, its inputs on a tie cell of its own and its outputs open
set record [open $build/spares.txt w]
set spare_count 0
set spare_area 0.0
proc place_cluster {cluster x y origin} {
    global rows block db dbu spare_kinds record spare_count spare_area
    set net [odb::dbNet_create $block spare_${cluster}_lo]
    set members {}
    foreach {kind cell} $spare_kinds {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        set width [$master getWidth]
        set found [nearest_site $width $x $y]
        if {![llength $found]} {
            error "spares: no free site for spare_${cluster}_$kind near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
        }
        lassign $found index site
        set row [lindex $rows $index]
        dict lappend row taken [list $site [expr {$site + $width}]]
        lset rows $index $row
        set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
        $inst setOrient [dict get $row orient]
        $inst setLocation $site [dict get $row y]
        $inst setPlacementStatus FIRM
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT" || [$term isOutputSignal] && $kind eq "tie"} {
                $term connect $net
            }
        }
        lappend members $inst
        incr spare_count [expr {$kind ne "tie"}]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        puts $record "$cluster $origin [$inst getName] [$master getName] $site [dict get $row y] [dict get $row orient]"
    }
    return $members
}

# a regular grid over the core, each tile with enough rows taking a cluster at the middle of its rows
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set tiles_x [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set tiles_y [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]
set cluster_area 0
foreach {kind cell} $spare_kinds {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    incr cluster_area [expr {[$master getWidth] * [$master getHeight]}]
}
set clusters {}
for {set i 0} {$i < $tiles_x} {incr i} {
    for {set j 0} {$j < $tiles_y} {incr j} {
        set tx0 [expr {[$core xMin] + $i * $pitch}]
        set ty0 [expr {[$core yMin] + $j * $pitch}]
        set tx1 [expr {$tx0 + $pitch}]
        set ty1 [expr {$ty0 + $pitch}]
        set area 0.0
        set length 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach row $rows {
            if {[dict get $row yc] < $ty0 || [dict get $row yc] >= $ty1} {
                continue
            }
            foreach gap [free_gaps $row] {
                lassign $gap g0 g1
                set a0 [expr {max($g0, $tx0)}]
                set a1 [expr {min($g1, $tx1)}]
                if {$a1 > $a0} {
                    set length [expr {$length + $a1 - $a0}]
                    set area [expr {$area + double($a1 - $a0) * [dict get $row height]}]
                    set sum_x [expr {$sum_x + ($a1 - $a0) * ($a0 + $a1) / 2.0}]
                    set sum_y [expr {$sum_y + ($a1 - $a0) * [dict get $row yc]}]
                }
            }
        }

        # a tile with less row than two clusters take is left to its neighbours
        if {$area < 2 * $cluster_area} {
            continue
        }
        lappend clusters [list [expr {$sum_x / $length}] [expr {$sum_y / $length}] grid]
    }
}

# extra clusters where the listed modules' registers, the cells that keep their names, crowd most
set counts [dict create]
set members_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set match 0
    foreach pattern $spare_modules {
        if {[regexp $pattern $name]} {
            set match 1
            break
        }
    }
    if {!$match} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict incr counts $key
    dict lappend members_of $key [list $x $y]
}
set dense [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 [expr {2 * $spare_extra - 1}]]
foreach {key count} $dense {
    set sum_x 0.0
    set sum_y 0.0
    foreach point [dict get $members_of $key] {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend clusters [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] dense]
}

set cluster 0
set spare_cells {}
set tie_nets {}
foreach entry $clusters {
    lassign $entry x y origin
    foreach inst [place_cluster $cluster $x $y $origin] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            lappend spare_cells [$inst getName]
        }
    }
    lappend tie_nets spare_${cluster}_lo
    incr cluster
}
close $record

# The tree builder stops at a dont_touch flop, so the spare flops stay free, and their tied clock keeps them off
# the tree.
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $tie_nets]
set grid [llength [lsearch -all -index 2 $clusters grid]]
puts "spares: $cluster clusters ($grid on the grid, [expr {$cluster - $grid}] in dense bins),\
    $spare_count cells and $cluster tie cells, [format %.1f $spare_area] um2"
