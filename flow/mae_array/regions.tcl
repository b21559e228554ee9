# BANK COLUMNS
# Each bank's arbiter, slot mux, compare and result register stay in the logic column that its SRAM's pins
# face. Left free, global placement pulls them towards the die centre, where the result registers' eight
# loads meet, and the read data of every bank then crosses the SRAM row.
# Note that the placers do not keep cells that are added to a region alone: 60% of the bank cells and all
# but 9 of the APB slave's were placed outside. With a group of each region's cells, which the placers do
# read, global placement diverged (GPL-0305) with the groups' overflow stuck at 1.2, so the regions stay
# as they were until that is solved.
set block [ord::get_db_block]
set bank_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend bank_names [$inst getName]
  }
}
if {[llength $bank_names] != 8} {
  error "expected 8 bank SRAMs, found [llength $bank_names]"
}
set bank_srams {}
foreach name [lsort -dictionary $bank_names] {
  lappend bank_srams [$block findInst $name]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [[lindex $bank_srams [expr {2 * $pair}]] getBBox]
  set east [[lindex $bank_srams [expr {2 * $pair + 1}]] getBBox]
  set x1 [expr {[$west xMax] + [ord::microns_to_dbu $tap_halo]}]
  set x2 [expr {[$east xMin] - [ord::microns_to_dbu $tap_halo]}]
  set region [odb::dbRegion_create $block bank_column_$pair]
  $region setRegionType $bank_region_type
  odb::dbBox_create $region $x1 [$west yMin] $x2 [$west yMax]
  set members 0
  foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string first "g_bank\[$bank\].u_bank/" $name] == 0 && ![[$inst getMaster] isBlock]} {
        $region addInst $inst
        incr members
      }
    }
  }
  if {$members == 0} {
    error "no cells of banks [expr {2 * $pair}] and [expr {2 * $pair + 1}] for their column"
  }
  puts [format "bank column %d: %.2f to %.2f um, %d cells" $pair [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2] $members]
}

# APB STRIP
# The APB slave, in the apb_clk domain, stays in the rows along the south edge west of the clock pin,
# where its pins are. The rows east of the clock pin stay free for the clock, reset and test buffers.
set core [$block getCoreArea]
set strip_top [expr {[$core yMin] + [ord::microns_to_dbu [expr {$apb_strip_rows * $row_height}]]}]
set strip_east [expr {[[$block getDieArea] xMax] / 2 - [ord::microns_to_dbu $apb_strip_clearance]}]
set region [odb::dbRegion_create $block apb_strip]
$region setRegionType $apb_region_type
odb::dbBox_create $region [$core xMin] [$core yMin] $strip_east $strip_top
set members 0
foreach inst [$block getInsts] {
  if {[string first "u_apb_slave/" [string map {\\ {}} [$inst getName]]] == 0} {
    $region addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no cells of the APB slave for its strip"
}
puts [format "APB strip: %.2f um high, %d cells" [ord::dbu_to_microns [expr {$strip_top - [$core yMin]}]] $members]

# DEPARSER PORT RESET
# The egress's own reset gate is fixed in front of the deparser pins. Left free, its flops went to the rst_n
# net's other loads at the die's west half, and the gate that forms dps_valid from it and the output
# register followed: dps_valid then crossed the die twice and missed its budget by 45 ps. A region of a few
# rows for it made global placement diverge (GPL-0304), so its flops are placed here, side by side in the
# row in front of dps_valid, on the first free sites west of the pin keep-out.
set pin_box [lindex [[lindex [[$block findBTerm dps_valid] getBPins] 0] getBoxes] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set sync_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $pin_y && $pin_y < [$box yMax]} {
    set sync_row $row
  }
}
if {$sync_row eq ""} {
  error "no row in front of dps_valid"
}
set sync_flops {}
foreach inst [$block getInsts] {
  if {[string first "u_egress.u_port_reset_sync." [string map {\\ {}} [$inst getName]]] == 0} {
    lappend sync_flops $inst
  }
}
if {[llength $sync_flops] == 0} {
  error "no flops of the deparser port's reset gate"
}
set row_box [$sync_row getBBox]
set site_width [[$sync_row getSite] getWidth]
lassign [$sync_row getOrigin] row_x row_y
set width 0
foreach inst $sync_flops {
  incr width [[$inst getMaster] getWidth]
}
set x [expr {[$core xMax] - [ord::microns_to_dbu $pin_keepout] - $width}]
set x [expr {$row_x + ($x - $row_x) / $site_width * $site_width}]
proc sync_overlap {x1 y1 x2 y2} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      return 1
    }
  }
  return 0
}
while {[sync_overlap $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]} {
  set x [expr {$x - $site_width}]
}
foreach inst $sync_flops {
  $inst setOrient [$sync_row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
puts [format "deparser port reset: %d flops fixed at %.2f um east, %.2f um north" [llength $sync_flops] \
  [ord::dbu_to_microns [lindex [[lindex $sync_flops 0] getLocation] 0]] [ord::dbu_to_microns $row_y]]
