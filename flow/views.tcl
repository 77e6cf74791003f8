source flow/load.tcl
read_db $build/final.odb
read_spef $build/final_slow.spef
set ::clock_tree_built 1

# the mode's own constraints, with the budgets resolved against this layout's clock arrival
source flow/sdc/$level.$env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $env(OUT)
