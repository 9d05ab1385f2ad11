# Floorplan of the trapping engine: outline, banks, keep-outs, pins and power grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

# outline
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
set track_pitch [[$tech findLayer $side_pin_layer] getPitch]
set rows [expr {round($core_height / [microns $row_height])}]
set sites [expr {round($core_width / [microns $site_width])}]

# The banks' pins land on M4 tracks only if the core top, which the north banks touch, sits on the track pitch.
set margin_rows [expr {round($core_margin / [microns $row_height])}]
while {(($margin_rows + $rows) * $row_height) % $track_pitch} { incr margin_rows }
set margin [microns [expr {$margin_rows * $row_height}]]
set core_x1 [expr {$margin + $sites * [microns $site_width]}]
set core_y1 [expr {$margin + $rows * [microns $row_height]}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $margin $margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set width [expr {$core_x1 - $core_x0}]

# banks by plane and slot
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp {g_plane\\?\[(\d+)\\?\][./]g_slot\\?\[(\d+)\\?\]} [$inst getName] -> plane slot]} {
    error "bank [$inst getName] does not name its plane and slot"
  }
  dict set banks $plane $slot $inst
}
for {set plane 0} {$plane < 5} {incr plane} {
  for {set slot 0} {$slot < 4} {incr slot} {
    if {![dict exists $banks $plane $slot]} { error "no bank for plane $plane slot $slot" }
  }
}
set bank_master_object [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank_master_object getWidth]]
set bank_height [microns [$bank_master_object getHeight]]

# North arm: planes C, M and Y, two back-to-back pairs each, pins facing the pair's channel.
set arm_channel [expr {($width - 12 * $bank_width) / 6.0}]
if {$arm_channel < $arm_channel_min} {
  error [format "core %.2f um wide leaves %.2f um arm channels, under %.1f" $width $arm_channel $arm_channel_min]
}
set pair_width [expr {2 * $bank_width + $arm_channel}]
set arm_y [expr {$core_y1 - $bank_height}]
set placements {}
set channels {}
for {set plane 0} {$plane < 3} {incr plane} {
  for {set slot 0} {$slot < 4} {incr slot} {
    set index [expr {4 * $plane + $slot}]
    set pair_x [expr {$core_x0 + ($index / 2) * $pair_width}]
    if {$index % 2} {
      lappend placements [dict get $banks $plane $slot] [expr {$pair_x + $bank_width + $arm_channel}] $arm_y R0
    } else {
      lappend placements [dict get $banks $plane $slot] $pair_x $arm_y MY
      lappend channels [list [expr {$pair_x + $bank_width}] $arm_y [expr {$pair_x + $bank_width + $arm_channel}] $core_y1]
    }
  }
}

# Flanks: K on the west and density on the east, two columns of two, pins facing the centre.
# The banks of a column stand a little apart: stacked edge to edge, the upper bank's lowest
# read pin sat within M4 spacing of the lower bank's obstruction.
set flank_y [expr {$core_y0 + $south_band}]
set flank_top [expr {$flank_y + 2 * $bank_height + $flank_gap}]
for {set slot 0} {$slot < 4} {incr slot} {
  set column [expr {$slot / 2}]
  set y [expr {$flank_y + ($slot % 2) * ($bank_height + $flank_gap)}]
  set west_x [expr {$core_x0 + $column * ($bank_width + $flank_channel)}]
  set east_x [expr {$core_x1 - $bank_width - $column * ($bank_width + $flank_channel)}]
  lappend placements [dict get $banks 3 $slot] $west_x $y MY
  lappend placements [dict get $banks 4 $slot] $east_x $y R0
}
for {set column 0} {$column < 2} {incr column} {
  set west_x [expr {$core_x0 + ($column + 1) * $bank_width + $column * $flank_channel}]
  set east_x [expr {$core_x1 - ($column + 1) * $bank_width - $column * $flank_channel}]
  lappend channels [list $west_x $flank_y [expr {$west_x + $flank_channel}] $flank_top]
  lappend channels [list [expr {$east_x - $flank_channel}] $flank_y $east_x $flank_top]
}
if {$flank_top > $arm_y} { error "flanks reach into the north arm" }

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
# The placer would fill the channels with logic and leave their mouths congested. Soft blockages
# keep global placement out, and still let the legalizer put buffers and bank registers there.
foreach channel $channels {
  create_blockage -region $channel -soft
}

# pins
proc place_pin_row {names layer edge start pitch} {
  set position $start
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "no port $name" }
    switch $edge {
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

set south_pins [concat [bus in_data 0 31] [bus out_data 0 31] [bus in_data 32 63] [bus out_data 32 63] \
  in_valid in_ready in_first in_last out_valid out_ready out_first out_last]
set west_pins [concat reg_req reg_we reg_ack [bus reg_addr 0 7] [bus reg_wdata 0 31] [bus reg_rdata 0 31]]
set east_pins [concat clk rst_n scan_en [bus scan_in 0 15] [bus scan_out 0 15]]
set listed [lsort [concat $south_pins $west_pins $east_pins]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
if {$listed ne [lsort $ports]} { error "pin lists and ports differ" }

# Pixel pins fill the middle third of the south edge, on a whole number of tracks apart.
set vertical_pitch [microns [[$tech findLayer $pixel_pin_layer] getPitch]]
set pitch [expr {floor($die_width / 3.0 / [llength $south_pins] / $vertical_pitch) * $vertical_pitch}]
set start [expr {($die_width - ([llength $south_pins] - 1) * $pitch) / 2.0}]
place_pin_row $south_pins $pixel_pin_layer south $start $pitch

# The register port and the clock, reset and scan pins stay below the flank banks.
set horizontal_pitch [microns $track_pitch]
set pitch [expr {floor(($south_band - 1.0) / [llength $west_pins] / $horizontal_pitch) * $horizontal_pitch}]
place_pin_row $west_pins $side_pin_layer west [expr {$core_y0 + 0.5}] $pitch
set pitch [expr {floor(($south_band - 1.0) / [llength $east_pins] / $horizontal_pitch) * $horizontal_pitch}]
place_pin_row $east_pins $side_pin_layer east [expr {$core_y0 + 0.5}] $pitch

# power grid
source $::env(FLOW_DIR)/$::env(DESIGN)/grid.tcl
