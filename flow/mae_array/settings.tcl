# FLOORPLAN
set core_utilization 0.52
set frozen_core_side 455.76
set repair_growth 1.15
set tap_share 0.003
set apb_strip_rows 40
set tile_channel 3.6
set ingress_column_width 14.0
set reorder_column_share 1.5

# MACRO AND BLOCK QUERIES
set tile_master mae_tile
set tile_pattern u_tile_*
set bank_master fakeram7_256x256
set bank_pattern g_bank*
set reorder_master fakeram7_64x256
set reorder_pattern u_reorder_buffer*

# POWER GRID
set bump_pitch 50.0
set bump_pad 16.0

# PLACEMENT
set place_density 0.60
set tap_halo 2.0
set pin_keepout 3.0
set bank_corner_reach 6.0

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# SYNTHESIS
# The banks and the APB slave keep their hierarchy, so that their cells can be held in their regions by name.
set synth_keep_modules {mae_bank mae_apb_slave}
# The reset flops of each tile and the first stages of the ports' reset gates are equal in function, and merged they drove
# all eight tiles from one flop and the parser's ready from the egress at the east edge.
set synth_keep_registers {mae_reset_ctrl mae_reset_sync}

# GLOBAL PLACEMENT
set bank_region_type EXCLUSIVE
set apb_region_type EXCLUSIVE
set apb_strip_clearance 4.0

# SCAN
# Chain 2t passes tile t's chains 0 and 1, chain 2t+1 its chains 2 and 3. The apb_clk flops form chain 16.
set scan_chain_count 17
set scan_block_chains 2
set scan_clock_chains {clk {0 15} apb_clk {16 16}}

# CLOCK TREE
# Clock wires take M6 and M7 only, and the tree stage estimates them on M6. On M4 to M7 with an M5 estimate,
# the global route put the taps 28 ps later than the tree stage on average, up to 85 ps at an SRAM in the
# crowded row, and the tile pins 43 ps later.
set clock_layer M6
set clock_min_layer M6
# The trunk to the tile pins has a repeater every 120 um at most, and one span across the SRAM row. Shorter
# spans were slower: at 50 um the buffers' own delay made the north row's pins 60 ps later. The repeaters are
# inverters, since the stages' own delay is most of the trunk's: four INVx13 loaded with 30 fF each take 106 ps
# at SS against 144 ps for four BUFx12f, and larger buffers were slower still on the trunk. The feeds stay
# buffers, with a small inverter in front where they leave an inverted trunk net.
set clock_trunk_spacing 120.0
set clock_trunk_buffer INVx13_ASAP7_75t_L
set clock_feed_buffer BUFx12f_ASAP7_75t_L
set clock_feed_inverter INVx4_ASAP7_75t_L
# Taps in a 6 by 6 grid of the core, cells of 76 um, each with a local tree of the tree builder's.
set clock_structure taps
set clock_tap_grid 6
# A cell's feed is first counted at 25 ps a buffer and 0.5 ps a um of wire, from a trunk buffer at most
# 150 um away, with 40 ps to spare for that estimate. Delay buffers beside the taps make up the rest.
set clock_feed_ps 25.0
set clock_feed_wire_ps 0.5
set clock_feed_margin 40.0
set clock_feed_distance 150.0
# Every tap is fed from one chain of delay buffers at the middle of the taps (clock_taps.tcl, register chain),
# so that spine paths share their clock up to the chain instead of the trunk's branch point.
set clock_register_chain 1

# GLOBAL ROUTE REPAIRS
# The tree stage leaves hold to the final route, which repairs it with the routed clock nets.
set groute_final_hold 1
