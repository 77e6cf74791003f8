set top shp_top
set srams {fakeregfile_128x64}
set blocks {shp_pipe}

# floorplan
set aspect 3.0
set core_margin 1.08
# outline frozen at RTL freeze, as derived in the specification
set die_width 725.760
set die_height 241.920
set channel 2.16
set spine_height 12.96
set north_gap 3.24
set centre_utilization 0.63
set macro_halo 1.08
set macro_gap 14.0
set sram_gap 0.096
set tap_distance 25

# pins
set pin_layer M5
set side_pin_layer M4
set side_pin_pitch 0.144

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set strap_pitch 5.4
set mesh_pitch 6.0
set mesh_width 2.0

# placement
# The spares take about 1.5% of the cell area, much of it at the densest bins of the bank pipelines, so the target is
# raised from 0.60 by as much. At 0.60 the displaced logic spilled out of the centre column into the south strip,
# whose corner at pipe 2 is the block's tightest routing, and the router left shorts there.
set place_density 0.61
set place_seed 1
set clock_latency_estimate 0

# spare cells: a cluster on every tile of the grid that holds rows, and more over the busiest modules
set spare_pitch 27.0
set spare_extra 12
set spare_modules {{^u_buckets\.g_bank\\\[\d+\\\]\.u_pipe\.}}

# scan
set core_chains {0 1}
set ring_chains {2}
set scan_bin 5.4

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 32
set clock_max_skew 60
set clock_max_slew 50
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# sites kept free on each side of a clock buffer
set clock_buffer_padding 2
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_span 90
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 12

# repair after the tree
# The partition's Liberty reads setup into it about 15 ps better than flat timing does, so the top keeps 25 ps, and
# hold repair may not spend it.
set setup_margin 25
set hold_margin 10

# routing starts from global routes within this setup slack, in ps
# The worst paths at global route run between ports and partition pins, where the top has only its port buffers to
# work with, so the ECO stage after routing repairs what is left of them.
set route_least_slack -15
