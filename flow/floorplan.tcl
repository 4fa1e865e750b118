# ============================================================
# floorplan.tcl  Keep-out, macro rows, blockages and ACS region
# ============================================================

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set channel [expr {[info exists ::env(MACRO_CHANNEL)] ? $::env(MACRO_CHANNEL) : 60.0}]
set grid    6.9
set above   0.8

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macro top edges sit 0.8 um above a multiple of 6.9 um, the
# offset at which SRAM rows route without overflow.
proc top_edge_at_least {y} {
  upvar grid grid above above
  return [expr {ceil(($y - $above) / $grid) * $grid + $above}]
}

proc top_edge_at_most {y} {
  upvar grid grid above above
  return [expr {floor(($y - $above) / $grid) * $grid + $above}]
}

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------
set die         [$block getDieArea]
set die_width   [microns [$die xMax]]
set die_height  [microns [$die yMax]]
set core        [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# ------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------
# The chip's fuse bank sits over the northeast corner. The keep-out
# holds no cell, wire or strap, and the abstract shows it as an
# obstruction on every routing layer. Its placement blockage is
# added after global placement (blockages.tcl).
set keepout_side [expr {$die_width / 6.0}]
set keepout_left [expr {$die_width - $keepout_side}]
set keepout_low  [expr {$die_height - $keepout_side}]
set keepout [list [dbu $keepout_left] [dbu $keepout_low] [$die xMax] [$die yMax]]

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# Rows are cut back to the keep-out edge so that no tap, filler
# or followpin rail is placed inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} continue
  set site     [$row getSite]
  set origin   [$row getOrigin]
  set name     [$row getName]
  set orient   [$row getOrient]
  set sites    [expr {([lindex $keepout 0] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
# Each SRAM stands inside its wrapper as u_macro, and the
# wrapper's instance name gives its place.
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^(u_[a-z]+[0-9])[/.]u_macro$} [$inst getName] -> wrapper]} {
    dict set macros $wrapper $inst
  }
}
foreach wrapper {u_ring0 u_ring1 u_ring2 u_ring3 u_ir0 u_ir1 u_dec0 u_dec1 u_dec2 u_dec3} {
  if {![dict exists $macros $wrapper]} {
    error "floorplan: no SRAM found under $wrapper"
  }
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Places a row west to east from x with one channel between
# neighbours, and returns the x of its east edge.
proc place_row {names x bottom orient} {
  upvar macros macros channel channel
  foreach name $names {
    set inst [dict get $macros $name]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
    set east [expr {$x + [macro_width $inst]}]
    set x [expr {$east + $channel}]
  }
  return $east
}

# North row: port 0 faces south, east end one channel west of the
# keep-out. Port 1 is tied off, but its clock and tie nets still
# reach the north face, so that face keeps a channel too.
set north_row    {u_ring0 u_ring1 u_ir0}
set wide_width   [macro_width [dict get $macros u_ring0]]
set wide_height  [macro_height [dict get $macros u_ring0]]
set row_width    [expr {3 * $wide_width + 2 * $channel}]
set row_left     [expr {round(($keepout_left - $channel - $row_width) / 0.46) * 0.46}]
set north_top    [top_edge_at_most [expr {$core_top - $channel}]]
set north_bottom [expr {$north_top - $wide_height}]
if {$row_left < $channel} {
  error "floorplan: north row needs [expr {$row_width + 2 * $channel}] um west of the keep-out"
}
place_row $north_row $row_left $north_bottom R0

# South row: mirrored so that port 0 faces north, in the columns
# of the north row. The clock and reset pins enter in its eastern gap.
set south_row    {u_ring2 u_ring3 u_ir1}
set south_top    [top_edge_at_least [expr {$core_bottom + $channel + $wide_height}]]
set south_bottom [expr {$south_top - $wide_height}]
set south_east   [place_row $south_row $row_left $south_bottom MX]

# Middle row: decision banks, port 0 south to the ACS array and
# port 1 north to the traceback, one channel from the east edge.
set middle_row    {u_dec0 u_dec1 u_dec2 u_dec3}
set narrow_width  [macro_width [dict get $macros u_dec0]]
set narrow_height [macro_height [dict get $macros u_dec0]]
set middle_width  [expr {4 * $narrow_width + 3 * $channel}]
set middle_left   [expr {round(($die_width - $channel - $middle_width) / 0.46 - 0.5) * 0.46}]
# The bands above and below the middle row are equal unless a
# candidate floorplan sets the lower band's height.
set lower_band    [expr {($north_bottom - $south_top - $narrow_height) / 2.0}]
if {[info exists ::env(LOWER_BAND)]} {
  set lower_band $::env(LOWER_BAND)
}
set middle_top    [top_edge_at_most [expr {$south_top + $lower_band + $narrow_height}]]
set middle_bottom [expr {$middle_top - $narrow_height}]
place_row $middle_row $middle_left $middle_bottom R0

foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------
# Channels between the macros of a row
# ------------------------------------------------------------
# The placer filled these channels with the units that talk across
# a row, and global routing overflowed in them. Soft blockages keep
# them for wires and leave room for repair buffers.
foreach row [list $north_row $south_row $middle_row] {
  set previous ""
  foreach name $row {
    set box [[dict get $macros $name] getBBox]
    if {$previous ne ""} {
      set blockage [odb::dbBlockage_create $block [$previous xMax] [$box yMin] [$box xMin] [$box yMax]]
      $blockage setSoft
    }
    set previous $box
  }
}

# ------------------------------------------------------------
# ACS region
# ------------------------------------------------------------
# The path-metric loop is bound by its wires, so the array is
# fenced into one region of the lower band under the decision banks.
# The branch metrics feed every ACS unit and share the fence: left
# outside, they filled the channel between two decision banks.
# The fence leaves a channel at the pin faces above and below it: a
# fence that filled the band overflowed global routing there. A
# candidate floorplan may give the area instead of the width.
set acs_height   [expr {$middle_bottom - $south_top - 2 * $channel}]
set acs_width    [expr {[info exists ::env(ACS_WIDTH)] ? $::env(ACS_WIDTH) : 1400}]
if {[info exists ::env(ACS_AREA)]} {
  set acs_width [expr {$::env(ACS_AREA) / $acs_height}]
}
set acs_centre_x [expr {$middle_left + $middle_width / 2.0}]
set acs_centre_y [expr {($south_top + $middle_bottom) / 2.0}]

# The fence edges follow the rows and sites, so that no cell of
# the array straddles them.
set site     [[lindex [$block getRows] 0] getSite]
lassign [[lindex [$block getRows] 0] getOrigin] origin_x origin_y
proc snap {value origin step direction} {
  set steps [expr {([dbu $value] - $origin) / double($step)}]
  return [expr {$origin + $step * int($direction eq "up" ? ceil($steps) : floor($steps))}]
}
set acs_box [list \
  [snap [expr {$acs_centre_x - $acs_width / 2.0}]  $origin_x [$site getWidth]  up] \
  [snap [expr {$acs_centre_y - $acs_height / 2.0}] $origin_y [$site getHeight] up] \
  [snap [expr {$acs_centre_x + $acs_width / 2.0}]  $origin_x [$site getWidth]  down] \
  [snap [expr {$acs_centre_y + $acs_height / 2.0}] $origin_y [$site getHeight] down]]

set region [odb::dbRegion_create $block acs_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$acs_box
set group [odb::dbGroup_create $region acs_group]
set acs_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^u_viterbi[/.]u_(acs|branch_metric)[/.]} [$inst getName]]} {
    $group addInst $inst
    incr acs_cells
  }
}
if {$acs_cells == 0} {
  error "floorplan: no cell of u_viterbi/u_acs or u_branch_metric found for the ACS region"
}
puts "floorplan: $acs_cells cells in the ACS region"

# ------------------------------------------------------------
# Depuncture walk region
# ------------------------------------------------------------
# The walk sends most of its nets to the rest of the depuncture unit
# south of the decision banks. Left free, K15's netlist placed it
# west of the ACS region and the next netlist north of the banks,
# where its nets crossed them and global routing overflowed (G39).
# It is fenced west of the ACS region, in the fence's rows. The
# global placer counts the soft channel blockages (about 173,000 um2)
# into the fixed area of every region, so the region must be wider
# than the walk alone needs: at 90 um it diverged (GPL-0305).
set walk_width 630
set walk_box [list \
  [snap [expr {[microns [lindex $acs_box 0]] - $channel / 6.0 - $walk_width}] $origin_x [$site getWidth] up] \
  [lindex $acs_box 1] \
  [snap [expr {[microns [lindex $acs_box 0]] - $channel / 6.0}] $origin_x [$site getWidth] down] \
  [lindex $acs_box 3]]
set walk_region [odb::dbRegion_create $block walk_region]
$walk_region setRegionType EXCLUSIVE
odb::dbBox_create $walk_region {*}$walk_box
set walk_group [odb::dbGroup_create $walk_region walk_group]
set walk_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^u_depuncture[/.]u_walk[/.]} [$inst getName]]} {
    $walk_group addInst $inst
    incr walk_cells
  }
}
if {$walk_cells == 0} {
  error "floorplan: no cell of u_depuncture/u_walk found for its region"
}
puts "floorplan: $walk_cells cells in the walk region"

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
