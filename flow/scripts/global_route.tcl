set stage groute
set input 7_cts.odb
set ::clock_tree_built 1
source flow/scripts/load.tcl
set_wire_rc -clock -layer $clock_layer

# LAYERS
# Clock nets take M4 and above, where the tracks are wider than on the lowest layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
# The lowest layers are derated most, which moves long wires up and leaves M2 and M3 to pin access.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach {layer adjustment} $route_adjustments {
  if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# GLOBAL ROUTE
# A level that asks for it (route_resistance_aware) lets the second full route put its most critical nets on
# the less resistive upper layers. The first route and the incremental ones stay plain: with every route so,
# the top's stage stopped in an incremental route of the final repair (GRT-0183, heap underflow in 3D maze
# routing; runs, Top register chain and layer assignment).
set route_flags {}
if {[info exists route_resistance_aware] && $route_resistance_aware} {
  lappend route_flags -resistance_aware
}
pin_access
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports_dir/groute_congestion.rpt \
  -allow_congestion -verbose

# HOLD ENDPOINTS
# Hold repair leaves a few endpoints under its margin (RSZ-0064): in the tile's second pass eight scan links
# between threads ended 4.3 ps short at sign-off. Each such endpoint with setup slack to spare gets a buffer
# of its own in front of the pin. The pins are read before any buffer goes in, since a timing query frees
# the path ends and an insertion changes the slacks.
proc hold_endpoint_pins {margin} {
  set ends {}
  foreach path_end [sta::find_timing_paths -path_delay min -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [$path_end pin]
  }
  set pins {}
  foreach pin $ends {
    if {[get_property $pin direction] eq "input" && [get_property $pin slack_max] >= 50} {
      lappend pins $pin
    }
  }
  return $pins
}

proc buffer_hold_pins {pins} {
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set index [llength [get_cells -quiet hold_end_*]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins $pin -location [list $x $y] \
      -buffer_name hold_end_$index -net_name hold_end_net_$index
  }
  puts "hold endpoints under margin with setup to spare: [llength $pins], buffered"
}

# TIMING REPAIR
# Electrical and timing repair with global-route parasitics, then a second full global route. The
# incremental route of the changed nets ran for over 10 minutes on the tile without ending, twice.
# Each repair named in the level's groute_repairs runs; hold repair with global-route parasitics re-routes
# every net it changes, and at the top it ran for over 50 minutes without finishing a first iteration.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -global_routing
if {"setup" in $groute_repairs} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {"hold" in $groute_repairs} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

  buffer_hold_pins [hold_endpoint_pins $hold_margin]
}

# CLOCK TAPS ON THE ROUTE
# The tree stage balances the taps on the placement estimate, which lays each clock wire on one layer along
# its Steiner tree. Routed, the feeds of the taps in the SRAM row came longer: one SRAM's clock came 73 ps later
# than on the estimate, and its address inputs missed hold by 62.5 ps at FF. A level that asks for it
# (groute_clock_taps) balances its taps again on the first route, with the target and tolerance of the tree
# stage, and routes each round's new delay buffers before the next measurement. After these incremental
# routes the repairs on the final route stopped on EST-0104 (inconsistent parasitics state), even with a
# full route in between, until a placement estimate was made first.
if {$groute_clock_taps} {
  source flow/scripts/clock_trunk.tcl
  source flow/scripts/clock_taps.tcl
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_tap_(sram|gate|free)_[0-9]+$} [$inst getName] -> kind]} {
      lappend taps [list [$inst getName] $kind {}]
    }
  }
  set block_pins {}
  foreach inst [flow_macro_instances] {
    if {[[$inst getMaster] getName] in $blocks} {
      lappend block_pins [$inst getName]/clk
    }
  }
  set block_insertion [expr {[llength $block_pins] ? [trunk_block_insertion [lindex $blocks 0]] : 0}]

  proc trunk_update {} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    global_route -start_incremental
  }
  # With a register chain a tap that stays late without delay buffers gets its feed from an earlier point of
  # the chain. On the route of 668a80a one tap came 46.5 ps late with none to take out.
  set feed_arguments {{} 0 0}
  if {[info exists clock_register_chain] && $clock_register_chain} {
    set ::clock_feed_points clk_trunk_register_*
    set taps [taps_read_feeds $taps]
    set feed_arguments [list $clock_feed_buffer $clock_trunk_spacing $clock_feed_margin]
  }
  global_route -start_incremental
  if {[llength $block_pins]} {
    trim_clock_trunk $block_pins
  }
  balance_clock_taps $taps $block_pins $block_insertion $clock_delay_buffer $clock_delay_ps $clock_tap_tolerance 8 \
    {*}$feed_arguments
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -placement
}

detailed_placement
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports_dir/groute_congestion_final.rpt \
  -allow_congestion -verbose {*}$route_flags

# REPAIR ON THE FINAL ROUTE
# The second full route undoes part of the first repair: at the top the repair's own estimate read -0.6 ps
# and the route after it -168.0 ps, and 126 pins were over the slew limit on its long lower-layer wires. A
# level that asks for it (groute_final_repair) repairs slew, capacitance, setup and hold once more on the
# final route, whose parasitics are read back from a SPEF of every net. Only the nets that the repairs change
# take the placement estimate, and they are routed in one incremental route at the end. Repaired on
# global-route parasitics directly, each change re-routes its nets at once: hold repair so ran for over 50
# minutes at the top without finishing its first iteration, and the stage with resistance-aware routes
# stopped in such a re-route. With only the clock nets routed, a hold repair read setup slack that the route
# did not have and put 77 ps of hold buffers on a spine path that then missed setup by 50.5 ps.
if {$groute_final_repair} {
  write_db $build_dir/8_groute_second.odb

  # An incremental route that cannot clear its overflow stops with GRT-0232 after writing the congestion
  # report, whose markers the stage then counts; the rounds after it are skipped. The router then accepts the
  # congested route, so that the stage's reports can read its parasitics before it stops.
  proc groute_end_incremental {report} {
    if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
      puts "incremental route left overflow ($message)"
      grt::set_allow_congestion 1
      return 0
    }
    return 1
  }

  set spef_stem $build_dir/groute_parasitics
  foreach old [glob -nocomplain ${spef_stem}*.spef] {
    file delete $old
  }
  estimate_parasitics -global_routing -spef_file $spef_stem.spef
  estimate_parasitics -placement
  foreach view_corner $corners {
    set spef [lindex [concat [glob -nocomplain ${spef_stem}_$view_corner.spef] [glob -nocomplain $spef_stem.spef]] 0]
    if {$spef eq ""} {
      error "no global-route SPEF for corner $view_corner"
    }
    if {[llength $corners] > 1} {
      read_spef -corner $view_corner $spef
    } else {
      read_spef $spef
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  report_worst_slack -max -digits 1
  if {$groute_final_hold} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
  # The cells that the repairs resize overlap their neighbours, so they are legalized before the route.
  # The incremental routes after the repairs run without -allow_congestion: only then does the router rip up
  # and route again the nets that cross an overflowing gcell, in up to 30 rounds, and it stops with GRT-0232
  # where overflow is left. With the flag every such route kept its overflow: the top's two full routes had
  # none, and the incremental routes after the final repair left 1 to 3 gcells, each over by one track (runs,
  # Top global route on the new reset gates). Should this route stop all the same (GRT-0183, or GRT-0232),
  # every net is routed again, plain.
  detailed_placement
  file delete $reports_dir/groute_congestion_final.rpt
  if {[catch {global_route -end_incremental -congestion_report_file $reports_dir/groute_congestion_final.rpt} message]} {
    puts "final incremental route failed ($message), routing every net again"
    file delete $reports_dir/groute_congestion_final.rpt
    global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports_dir/groute_congestion_final.rpt \
      -allow_congestion
  }

  # SETUP ROUNDS
  # The nets that the repair changed are routed only now, and their routes read worse than the placement
  # estimate that the repair saw: the top's route came to -36.8 ps where the repair had read +15.2 ps. Each
  # round repairs setup once more on the route itself, inside an incremental route that routes each net it
  # changes at once. Few nets change, so the route stays as read: one round took the top's route from
  # -36.8 to +15.0 ps with 39 resized cells and one buffer (runs, Top final repair).
  set setup_rounds [expr {[info exists groute_setup_rounds] ? $groute_setup_rounds : 0}]
  set route_clear 1
  for {set round 1} {$round <= $setup_rounds} {incr round} {
    estimate_parasitics -global_routing
    if {[sta::worst_slack_cmd max] >= 0} {
      break
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    detailed_placement
    file delete $reports_dir/groute_congestion_final.rpt
    if {![groute_end_incremental $reports_dir/groute_congestion_final.rpt]} {
      set route_clear 0
      break
    }
    puts "setup round $round done"
  }

  # The hold repair on read-back parasitics leaves some endpoints short on the route as well: the top's
  # route read -5.6 ps at one scan input where the repair had read +6.0 ps.
  if {$groute_final_hold && $route_clear} {
    # The buffers go in on the placement estimate: inserted inside the incremental route on its own
    # parasitics, the first one stopped OpenROAD with a floating-point exception.
    estimate_parasitics -global_routing
    set hold_pins [hold_endpoint_pins $hold_margin]
    estimate_parasitics -placement
    global_route -start_incremental
    buffer_hold_pins $hold_pins
    detailed_placement
    file delete $reports_dir/groute_congestion_final.rpt
    groute_end_incremental $reports_dir/groute_congestion_final.rpt
  }
}
check_placement -verbose
global_connect

# CONGESTION
# Each overflowing gcell is one marker in the congestion report. Detailed routing starts only from a route
# without overflow, unless the level's settings accept some for a trial.
set overflow_cells 0
foreach report [glob -nocomplain $reports_dir/groute_congestion_final.rpt] {
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr overflow_cells
    }
  }
  close $channel
}
puts "overflowing gcells $overflow_cells"

source flow/scripts/flow_checks.tcl
set report_parasitics "global route"
source flow/scripts/report.tcl
set channel [open $reports_dir/$stage.txt a]
puts $channel "overflow_gcells  $overflow_cells"
close $channel
# A route with more overflow than the level allows is kept under another name, since make deletes a target
# whose stage fails, and detailed routing must not start from it.
if {$overflow_cells > $overflow_allowed} {
  write_db $build_dir/8_groute_overflow.odb
  error "global route leaves $overflow_cells overflowing gcells (written to 8_groute_overflow.odb)"
}
write_db $build_dir/8_groute.odb
