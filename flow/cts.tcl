source flow/load.tcl
source flow/report.tcl
read_db $build/placed.odb
read_sdc flow/sdc/$level.sdc
source $platform/setRC.tcl

# The platform prices clock wires at 51 ohm/um, and the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
set_dont_use {*DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers, so their
# clock pins are taken off now and hung on the register tree once it stands.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $srams} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_clocks [list $term [$term getNet]]
            $term disconnect
        }
    }
}

# block clock pins off the tree
# The tree builder balances a block by its Liberty's clock tree delay, which left the pipes' registers 60 to 90 ps
# after this level's. Each block gets a trunk of its own from the port instead, and this level's registers are
# then delayed to the blocks' own latency.
set block_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        set term [$inst findITerm core_clk]
        lappend block_clocks $term
        $term disconnect
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# SRAMs on the register tree
# Each SRAM clock pin gets a buffer of its own, fed from the net that feeds the nearest leaf buffer, so that it
# sits at the depth of the registers around it. Only a leaf whose buffers lead back to the core_clk port without
# a clock gate will do: a gated or a ring_clk branch would clock the SRAM wrongly.
proc free_core_branch {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getName] eq "core_clk"} {
                return 1
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {[string match SDF* [[[$term getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver ne "" && $registers && [string match BUF* [[$driver getMaster] getName]]
        && [free_core_branch [[$driver findITerm A] getNet]]} {
        lappend leaves [list {*}[$driver getLocation] [[$driver findITerm A] getNet]]
    }
}
set index 0
foreach entry $sram_clocks {
    lassign $entry term old_net
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best Inf
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set feed $net
        }
    }
    $term connect $feed
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin -buffer_name sram_clock_buffer_$index \
        -net_name sram_clock_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
}
if {[llength $sram_clocks] && ![llength $leaves]} {
    error "cts: no ungated core_clk leaf buffer to hang the SRAM clock pins on"
}
puts "cts: [llength $sram_clocks] SRAM clock pins hung on the register tree, from [llength $leaves] ungated leaves"

# trunks to the blocks, each of as many buffers as the longest needs
proc mean_late_arrival {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

if {[llength $block_clocks]} {
    # one root buffer at the port, since the port's driver sees all that hangs on its net
    set port [$block findBTerm core_clk]
    lassign [centre [$port getBBox]] root_x root_y
    set root_location [list [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]]
    set register_loads [lmap term [[$port getNet] getITerms] { get_pins [[$term getInst] getName]/[[$term getMTerm] getName] }]
    set root [insert_buffer -buffer_cell $clock_root_buffer -load_pins $register_loads -buffer_name clock_root \
        -net_name clock_root -location $root_location]
    set root_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]

    set longest 0
    foreach term $block_clocks {
        lassign [centre [$term getBBox]] x y
        set longest [expr {max($longest, abs($x - $root_x) + abs($y - $root_y))}]
    }
    set stages [expr {max(1, int(ceil($longest / $dbu / $clock_trunk_span)))}]
    set trunk_heads {}
    foreach term $block_clocks {
        set name [[$term getInst] getName]
        lassign [centre [$term getBBox]] x y
        $term connect $root_net
        set load [get_pins $name/core_clk]
        for {set stage $stages} {$stage >= 1} {incr stage -1} {
            set share [expr {($stage - 0.5) / $stages}]
            set location [list [expr {($root_x + $share * ($x - $root_x)) / $dbu}] [expr {($root_y + $share * ($y - $root_y)) / $dbu}]]
            set buffer [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $load -buffer_name ${name}_clock_trunk \
                -net_name ${name}_clock_trunk -location $location]
            set load [get_pins [get_full_name $buffer]/A]
        }
        dict set trunk_heads $name $load
    }
    set block_pins [lmap term $block_clocks { get_pins [[$term getInst] getName]/core_clk }]
    set level_pins [concat [lmap pin [all_registers -clock core_clk -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        expr {[[$inst getMaster] getName] in $blocks ? [continue] : $pin}
    }] [lmap entry $sram_clocks { get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName] }]]

    # the blocks' own latency, as their views give it without a driver
    set block_latency 0
    foreach name $blocks {
        set record [dict create {*}[read [open build/$name/${name}_clock.txt]]]
        set block_latency [expr {max($block_latency, [dict get $record core_clk_latency_mean_ps])}]
    }

    # Delay buffers even out the trunks first. Then the side that is early, this level's registers or the blocks'
    # registers behind the trunks, is delayed until one more buffer would overshoot by more than it gains.
    set step $clock_delay_step
    set side ""
    set delays 0
    for {set round 0} {$round < 60} {incr round} {
        estimate_parasitics -placement
        set arrivals [lmap pin $block_pins { get_property $pin arrival_max_rise }]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set level_mean [mean_late_arrival $level_pins]
        set target [expr {[mean_late_arrival $block_pins] + $block_latency}]
        if {[info exists gap]} {
            set step [expr {max($step, abs(abs($level_mean - $target) - $gap))}]
        }
        set gap [expr {abs($level_mean - $target)}]
        set early_pins {}
        foreach pin $block_pins arrival $arrivals {
            if {$arrival < $latest - $step / 2} {
                lappend early_pins $pin
            }
        }
        if {[llength $early_pins]} {
            set heads [lmap pin $early_pins { get_full_name [get_cells -of_objects $pin] }]
            unset gap
        } elseif {$gap <= $step / 2} {
            break
        } elseif {$side eq "" || $side eq [expr {$level_mean < $target ? "level" : "blocks"}]} {
            set side [expr {$level_mean < $target ? "level" : "blocks"}]
            set heads [expr {$side eq "level" ? "level" : [dict keys $trunk_heads]}]
        } else {
            break
        }
        foreach name $heads {
            set loads [expr {$name eq "level" ? $register_loads : [dict get $trunk_heads $name]}]
            set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -buffer_name ${name}_clock_delay \
                -net_name ${name}_clock_delay -location $root_location]
            set head [get_pins [get_full_name $buffer]/A]
            if {$name eq "level"} {
                set register_loads $head
                incr delays
            } else {
                dict set trunk_heads $name $head
            }
        }
    }
    puts "cts: trunks of $stages buffers, blocks at [lmap a $arrivals { format %.1f $a }] ps, their registers $block_latency ps later"
    puts "cts: $delays delay buffers put this level's registers at [format %.1f $level_mean] ps, against [format %.1f $target] ps"
}

# port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Clock buffers draw the most current of any cell, and the tree packs them beside the SRAMs' clock pins. So other
# cells keep a few sites off them, which spreads that current over more of the rails.
set clock_cells [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match clkbuf_* [$inst getName]] || [string match sram_clock_buffer_* [$inst getName]] ? $inst : [continue]}
}]
set_placement_padding -instances $clock_cells -left $clock_buffer_padding -right $clock_buffer_padding
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report cts

write_db $build/cts.odb
write_def $build/cts.def
