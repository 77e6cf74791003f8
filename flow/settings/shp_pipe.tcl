set top shp_pipe
set srams {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set blocks {}

# floorplan
set aspect 1.5
set start_utilization 0.63
set core_margin 1.08
# outline frozen at RTL freeze, as derived in the specification
set die_width 148.608
set die_height 222.480
set macro_halo 1.0
set macro_gap 14.0
set tap_distance 25
set store_lift 16.2
set lane_sram_gap 0.096

# pins
set pin_layer M5
set desc_pin_pitch 0.432
set rel_pin_pitch 0.432
set spine_pin_pitch 0.288

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M7

# power grid
set strap_pitch 5.4
set lane_strap_pitch 2.7
set pin_strap_pitch 10.8
# supply pin shapes a strap, centred on the top's M8 pair grid, in um from the core's middle
set pin_segments 4
set pin_segment_step 6.0
set pin_segment_phases {VDD 0.0 VSS 3.0}

# placement
set place_density 0.72
set place_seed 1
set clock_latency_estimate 0

# spare cells: a cluster on every tile of the grid that holds rows, and more over the busiest modules
set spare_pitch 17.0
set spare_extra 16
set spare_modules {{^u_calendar\.} {^u_release\.}}

# scan
set core_chains {0 1 2}
set ring_chains {3}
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

# repair after the tree
set setup_margin 10
set hold_margin 10

# routing starts from global routes within this setup slack, in ps
set route_least_slack -10

# metal-only ECO: layers for the patch's wires
set eco_layers M2-M4
