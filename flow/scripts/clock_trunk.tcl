# CLOCK TRUNK OF A LEVEL WITH HARDENED BLOCKS
# Sourced by the clock-tree stage after the register tree is built, with the blocks' clock pins taken off the
# clock net beforehand. The trunk is a hand-placed H-tree from the clock port to the blocks' clock pins:
#   root buffer beside the port, a branch point above the south block row, an H across each row, and a
#   chain of three repeaters north past the SRAM row to the north row's H.
# The south H gets delay buffers until both rows' pins see the same arrival, and then the trunk or the
# register tree gets delay buffers at its root until each block's flops (pin arrival plus the block's own
# mean insertion from its Liberty model) meet the top's flops.

proc trunk_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A Verilog scope cannot hold a net and an instance of one name, so the trunk's nets are named apart from its
# buffers.
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clk]
  $net setSigType CLOCK
  return $net
}

# A buffer at (x, y) um between in_net and out_net.
proc trunk_buffer {name master x y in_net out_net} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [trunk_dbu $x] [trunk_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  return $inst
}

# Moves the given input pins from their net to the output of a new buffer driven by that net.
proc trunk_delay {name master x y iterms} {
  set source [[lindex $iterms 0] getNet]
  set net [trunk_net ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  trunk_buffer $name $master $x $y $source $net
}

# Arrivals are read after a timing update, which the report forces.
proc trunk_update {} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}

proc trunk_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrival at $pin_name"
  }
  return [expr {[$path arrival] / 1e-12}]
}

proc trunk_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The block's own insertion from its slow Liberty model: the middle of the min and max clock tree paths.
proc trunk_block_insertion {block_name} {
  set channel [open build/$block_name/${block_name}_slow.lib r]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)[^v]*values\("([0-9.]+)"\)} $text -> value]} {
      error "no $kind in the $block_name slow model"
    }
    lappend values $value
  }
  return [trunk_mean $values]
}

proc build_clock_trunk {clock_port block_iterms buffer delay_buffer} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock_port] getNet]
  lassign [[[$block findBTerm $clock_port] getBBox] xMin] port_x
  set port_x [expr {([[[$block findBTerm $clock_port] getBBox] xMin] + [[[$block findBTerm $clock_port] getBBox] xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set port_y [expr {[[[$block findBTerm $clock_port] getBBox] yMax] / double([$block getDbUnitsPerMicron])}]

  # Rows of block pins, south first, each sorted west to east.
  set rows [dict create]
  foreach iterm $block_iterms {
    lassign [$iterm getAvgXY] found x y
    dict lappend rows $y [list [expr {$x / double([$block getDbUnitsPerMicron])}] $iterm]
  }
  set row_ys [lsort -real [dict keys $rows]]
  if {[llength $row_ys] != 2} {
    error "the trunk expects two rows of block clock pins, found [llength $row_ys]"
  }
  lassign $row_ys south_y north_y
  set south_y [expr {$south_y / double([$block getDbUnitsPerMicron])}]
  set north_y [expr {$north_y / double([$block getDbUnitsPerMicron])}]

  # The macro between the rows above the port is crossed by wire only.
  set crossing {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}]
    set x1 [expr {[$box xMax] / double([$block getDbUnitsPerMicron])}]
    set y0 [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]
    set y1 [expr {[$box yMax] / double([$block getDbUnitsPerMicron])}]
    if {$x0 <= $port_x && $port_x <= $x1 && $y0 > $south_y && $y1 < $north_y} {
      set crossing [list $y0 $y1]
    }
  }
  if {$crossing eq ""} {
    set crossing [list [expr {($south_y + $north_y) / 2.0}] [expr {($south_y + $north_y) / 2.0}]]
  }
  lassign $crossing cross_y0 cross_y1
  set step 2.7

  # Root beside the port, branch point above the south row.
  set root_net [trunk_net clk_trunk_root]
  trunk_buffer clk_trunk_root $buffer $port_x [expr {$port_y + 5.4}] $port_net $root_net
  set branch_net [trunk_net clk_trunk_branch]
  trunk_buffer clk_trunk_branch $buffer $port_x [expr {$south_y + $step}] $root_net $branch_net

  # North chain.
  set north_net $branch_net
  set index 0
  foreach y [list [expr {$cross_y0 - $step}] [expr {$cross_y1 + $step}] [expr {$north_y - $step}]] {
    set net [trunk_net clk_trunk_north_$index]
    trunk_buffer clk_trunk_north_$index $buffer $port_x $y $north_net $net
    set north_net $net
    incr index
  }

  # An H across each row: one buffer at the middle of each pair of pins.
  set south_h_inputs {}
  foreach row_y [list $south_y $north_y] row_key $row_ys source [list $branch_net $north_net] side {south north} {
    set pins [lsort -real -index 0 [dict get $rows $row_key]]
    set y [expr {$side eq "south" ? $row_y + $step : $row_y - $step}]
    for {set i 0} {$i < [llength $pins]} {incr i 2} {
      set pair [lrange $pins $i [expr {$i + 1}]]
      set x [trunk_mean [lmap p $pair {lindex $p 0}]]
      set net [trunk_net clk_trunk_${side}_h$i]
      set inst [trunk_buffer clk_trunk_${side}_h$i $buffer $x $y $source $net]
      foreach p $pair {
        [lindex $p 1] connect $net
      }
      if {$side eq "south"} {
        lappend south_h_inputs [$inst findITerm A]
      }
    }
  }
  return [list $south_h_inputs $port_x $south_y]
}

# Delay buffers in front of the south H until both rows' pins arrive together, at the slow corner.
proc balance_clock_trunk {south_h_inputs port_x south_y block_pins delay_buffer} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 12} {incr round} {
    trunk_update
    set south {}
    set north {}
    foreach name $block_pins {
      set y [lindex [[[$block findInst [file dirname $name]] findITerm [file tail $name]] getAvgXY] 2]
      if {$y / double([$block getDbUnitsPerMicron]) <= $south_y + 1.0} {
        lappend south [trunk_arrival $name]
      } else {
        lappend north [trunk_arrival $name]
      }
    }
    set gap [expr {[trunk_mean $north] - [trunk_mean $south]}]
    puts [format "trunk round %d: south rows %.1f ps, north %.1f ps, gap %.1f ps" $round [trunk_mean $south] [trunk_mean $north] $gap]
    if {$gap < 10.0} {
      return
    }
    trunk_delay clk_trunk_south_delay_$round $delay_buffer [expr {$port_x + 1.08 * ($round + 1)}] [expr {$south_y + 5.4}] $south_h_inputs
  }
  error "the trunk's rows stay apart after 12 delay buffers"
}

# Delay buffers at the root of the trunk or of the register tree until the blocks' flops meet the top's.
proc balance_clock_roots {clock_port block_pins block_insertion delay_buffer} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock_port] getNet]
  lassign [[[$block findBTerm $clock_port] getBBox] xMin] x
  set x [expr {$x / double([$block getDbUnitsPerMicron])}]
  for {set round 0} {$round < 16} {incr round} {
    trunk_update
    set blocks [expr {[trunk_mean [lmap name $block_pins {trunk_arrival $name}]] + $block_insertion}]
    set registers {}
    foreach pin [all_registers -clock $clock_port -edge_triggered -clock_pins] {
      set cell [get_property [$pin instance] ref_name]
      if {[string match ICG* $cell] || [[ord::get_db] findMaster $cell] eq "NULL" || [[[ord::get_db] findMaster $cell] isBlock]} {
        continue
      }
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path ne "NULL" && $path ne ""} {
        lappend registers [expr {[$path arrival] / 1e-12}]
      }
    }
    if {![llength $registers]} {
      error "no register of $clock_port has a clock arrival"
    }
    set registers [lsort -real $registers]
    set median [lindex $registers [expr {[llength $registers] / 2}]]
    set gap [expr {$median - $blocks}]
    puts [format "root round %d: top flops median %.1f ps (%.1f to %.1f), block flops mean %.1f ps, gap %.1f ps" \
      $round $median [lindex $registers 0] [lindex $registers end] $blocks $gap]
    if {abs($gap) < 10.0} {
      return
    }
    set trunk [$block findInst clk_trunk_root]
    if {$gap > 0} {
      # The top's flops are late: the trunk waits.
      set loads [list [[$block findInst [lindex [trunk_root_chain] end]] findITerm A]]
    } else {
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [lindex [trunk_root_chain] end]} {
          lappend loads $iterm
        }
      }
    }
    set name clk_root_delay_$round
    trunk_delay $name $delay_buffer [expr {$x + 1.08 * ($round + 1)}] 2.7 $loads
    if {$gap > 0} {
      trunk_root_chain $name
    }
  }
  error "the roots stay apart after 16 delay buffers"
}

# The first buffer of the trunk after the port: the trunk root, or the last delay put in front of it.
proc trunk_root_chain {{name ""}} {
  global trunk_root_first
  if {![info exists trunk_root_first]} {
    set trunk_root_first clk_trunk_root
  }
  if {$name ne ""} {
    set trunk_root_first $name
  }
  return [list $trunk_root_first]
}
