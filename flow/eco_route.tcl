source flow/load.tcl
set patch $env(PATCH)
read_def $patch/eco/held.def

# Every other net is special here, so the router sees its wires as fixed shapes and leaves them alone.
set_routing_layers -signal $eco_layers
global_route -verbose
detailed_route -output_drc $patch/eco/route_drc.rpt -verbose 1
if {[file size $patch/eco/route_drc.rpt] > 0} {
    error "eco: the router left violations, see $patch/eco/route_drc.rpt"
}
write_def $patch/eco/routed.def
