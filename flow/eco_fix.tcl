source flow/load.tcl
set base $env(BASE)
set patch $env(PATCH)
read_db $base/$env(BASE_NAME).odb
source $patch/eco/patch.tcl
set block [ord::get_db_block]

# nets whose pins change lose their wires and are routed again
set touched {}
foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists in the base"
    }
    odb::dbNet_create $block $name
    lappend touched $name
}

# spares: off their tie nets, onto the patch
foreach gate $patch_gates {
    lassign $gate name master pins
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco: spare $name is not a $master"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        $net setDoNotTouch 0
        lappend touched [$net getName]
        $iterm disconnect
    }
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "eco: net $net_name not found"
        }
        $net setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        lappend touched $net_name
    }
    $inst setDoNotTouch 1
}

# changed endpoints onto the patch outputs
foreach move $patch_moves {
    lassign $move name pin net_name
    set net [$block findNet $net_name]
    if {$name eq "port"} {
        error "eco: moving the output port $pin is not supported"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    lappend touched [$old getName] $net_name
    $iterm disconnect
    $iterm connect $net
}

set touched [lsort -unique $touched]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $patch_gates] spares wired, [llength $patch_moves] pins moved, [llength $touched] nets to route"

set list [open $patch/eco/touched.txt w]
puts $list [join $touched \n]
close $list
write_def $patch/eco/edited.def
