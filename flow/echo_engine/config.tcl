# Echo engine top-level flow settings

# Design
set top echo_engine
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
set partitions {echo_channel}
set flow_sdc constraints/echo_engine/flow.sdc

# Synthesis
set synth_blackboxes {echo_channel}
set synth_keep_cells {sg13g2_slgcp_1 RM_IHPSG13_* echo_channel}
# Keep every register apart, so that the netlist pairs with the RTL register by register,
# and each partition keeps its own copy of a broadcast
set synth_keep_registers {*}
set synth_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set clock_period_ps 7272
# The area script maps for delay, and gives faster logic here than the speed script
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver sg13g2_buf_4
set abc_load 6.0

# Floorplan
# The outline follows the row of partitions, so utilization is a result here, not a target
set core_utilization 0.52
set utilization_window {0.50 0.62}
set utilization_ceiling 0.70
set core_margin {7.68 7.56}
set die_aspect 2.0
set partition_gap 20.16
set partition_south_gap 18.9
# Macro rules: instance or master, core edge, side and orientation (R0 faces the pins south).
# The two buffers stand side by side with their pins toward the logic, since stacked the
# lower one had about 120 of the framer's nets crossing it, which detailed routing did
# not clear.
set macro_rules {
  *u_record_buffer* north centre_west R0
  *u_window_buffer* north centre_east R0
}
# Room between the two buffers for the clock, command and echo pins
set macro_centre_gap 240.0
set macro_stack_gap 120.0
set halo_pin_side 20.0
set halo_other_sides 5.0
# Pin rules: port pattern, edge and part of its free stretches (any, low, high or centre), in the
# order that the edge takes them; low is the west or south end
set pin_rules {
  clk north centre
  rst_n north low
  cmd_* north centre
  echo_* north centre
  scan_* west any
  test_* west any
  bist_* west any
}
# Ports placed right under the partition pins that they feed
set aligned_pins {adc_*}
set pin_pitch_tracks 2
# Longest stretch of edge for each pin of a group, in um
set pin_spread 2.0
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set layer_adjustment 0.3

# Power
set grid_pin_layer TopMetal2
set rail_width 0.44
# Layer, width, pitch and offset of each strap set over the cells
set core_straps {
  TopMetal1 2.2 75.6 13.6
  TopMetal2 2.2 75.6 13.6
}
set core_connects {
  Metal1 TopMetal1
  TopMetal1 TopMetal2
}
set sram_strap_width 2.2
set sram_strap_pitch 20.0
set sram_strap_offset 5.0
set sram_strap_upper TopMetal1

# Placement
set place_density 0.55
# Boundary logic of each partition, kept north of that partition's pins
set boundary_groups {
  u_boundary0.* u_channel0
  u_boundary1.* u_channel1
  u_boundary2.* u_channel2
  u_boundary3.* u_channel3
}
set boundary_margin 40.0
set boundary_depth 120.0
# Tied pins for each shared tie cell, and the span of a group in um
set tie_share_fanout 8
set tie_share_distance 80.0
# SRAM output pins whose register is placed right at the pin
set pin_registers {*DOUT*}
set scan_ports {24 25 26 27}
set scan_max_length 1000
# End no chain on the reset synchronizer's first stage, and let it feed only the second
set scan_no_end {u_reset_sync.stage1_q*}
set scan_follow {u_reset_sync.stage1_q* u_reset_sync.stage2_q*}
set cell_padding 1
# Spare clusters: the cells of one (tie cells aside), the areas that a grid of clusters
# covers (core, or x1 y1 x2 y2 in um) at a pitch in um, further centres, and a row of
# clusters just north of each boundary strip, spaced along it. The grid covers the
# band where the units sit, from the strips' north edge to the core's, and the
# centre at 330 1480 the reset and test logic by the west pins.
set spare_cells {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_buf_4}
set spare_regions {{1000.0 1176.0 3000.0 2075.0}}
set spare_pitch 180.0
set spare_points {{330.0 1480.0}}
set spare_strip_pitch 140.0
set spare_strip_offset 6.0
set spare_reach 150.0
# Antenna diode, and the farthest that it may sit from the pin that it guards, in um
set antenna_diode sg13g2_antennanp
set antenna_diode_reach 25.0
# Free sites kept beside each cell that a partition output drives, for its diode
set partition_load_padding 3
set port_buffer sg13g2_buf_2
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_16 sg13g2_inv_16}
set setup_margin 0.0
set max_utilization 60
set repair_tns_percent 100

# Clock
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_8}
# Leaves of at most eight sinks, for the kit's fanout limit
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 200
set clock_options {}
set clock_setup_margin 0.2
set clock_hold_margin 0.1
set hold_buffer_percent 20
# Clock pin of each partition, and the delay of one tree buffer for balancing it
set clock_pin clk
set clock_balance_step 0.1
# Late derate of the constraints, which the partition's view leaves out of its tree latency
set clock_view_derate 1.05
# Spread of register clock arrivals that the balancing leaves, in ns
set clock_balance_spread 0.3

# Routing
# Less room on the lower layers, which the router's pin access crowds
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# Slew and capacitance margin, in percent, for repairs on routed wires
set route_design_margin 40
set route_setup_margin 0.05
set route_hold_margin 0.1
# Shortest chain of single-fanout rebuffers that the routing stage takes out again
set route_rebuffer_chain 4
set antenna_iterations 5
set antenna_margin 10
# The kit's limit on a gate's cumulative metal ratio without a diode (Ant.b)
set antenna_limit 200
set eco_setup_margin 0.02
set eco_hold_margin 0.08
# Delay cell for hold misses that repair leaves, and the setup slack it needs
set eco_hold_cell sg13g2_dlygate4sd1_1
set eco_hold_cell_room 0.5
# Smaller hold cell, and the setup slack it needs, where the delay cell has no room
set eco_hold_buffer sg13g2_buf_1
set eco_hold_buffer_room 0.2

# ECO
# Drive of the buffers that the ECO's slew repair adds
set eco_buffer sg13g2_buf_4
# Hold margin on the wires extracted after the ECO, the delay cell for it, the setup
# room it needs, and the passes of insertion and routing that the mend may take
# Setup slack under which the mend shrinks the delay cells on a path
set mend_setup_margin 0.0
set mend_hold_margin 0.08
set mend_hold_cell sg13g2_dlygate4sd1_1
set mend_hold_cell_room 0.5
set mend_hold_buffer sg13g2_buf_1
set mend_hold_buffer_room 0.2
set mend_hold_passes 3
# Route the SRAM pins' nets again in the ECO, since the top's window buffer lost a pin's access point without it
set eco_reroute_macro_pins 1

# Extraction
# Capacitance scale of each corner on the rules' nominal values, as sign-off reads them
set rc_scale {slow 1.12 fast 0.88}

# Upsize
# Setup slack under which the upsize stage strengthens the cells of a path, the
# strongest drive it gives, and its passes
set upsize_margin 0.1
set upsize_strongest 8
set upsize_passes 3

# Spares
# Farthest clock driver of a spare flop, and the most pins that a leaf net may reach
# after one is added
set spare_clock_reach 1000
set spare_clock_fanout 8

# Final
# The stage that the final database starts from
set final_from spare_clocks
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Report
set image_width 1200

# Views
set views_sdc constraints/echo_engine/func.sdc
set reserved_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
