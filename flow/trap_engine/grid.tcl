# Power grid of the trapping engine, from the placed banks

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

# Read bands
# Read buses leave each bank in its lower 18.2 um and cross the next bank or channel on M6 on
# their way to the centre, so M6 straps are kept out of those bands. The north arm's band runs
# the full width. A flank's band reaches from the core edge into the centre as far as the buses
# run on M6 (read_bus_reach past the inner column).
set keepouts {}
set arm {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  set low [expr {[microns [[[$inst findITerm {rd_out[0]}] getBBox] yMin]] - 1.0}]
  set high [expr {[microns [[[$inst findITerm {rd_out[63]}] getBBox] yMax]] + 1.0}]
  if {[$box yMax] == [$core yMax]} {
    lappend arm [list [microns [$box xMin]] [microns [$box xMax]]]
    lappend keepouts [list $core_x0 $low $core_x1 $high]
  } elseif {[microns [$box xMax]] < $centre_x} {
    lappend keepouts [list $core_x0 $low [expr {[microns [$box xMax]] + $read_bus_reach}] $high]
  } else {
    lappend keepouts [list [expr {[microns [$box xMin]] - $read_bus_reach}] $low $core_x1 $high]
  }
}
set obstructions {}
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer M6] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}

# arm channels, where the read buses run south
set channels {}
set arm [lsort -real -index 0 $arm]
for {set index 1} {$index < [llength $arm]} {incr index} {
  set west [lindex $arm [expr {$index - 1}] 1]
  set east [lindex $arm $index 0]
  if {$east - $west > 1.0} { lappend channels [list $west $east] }
}

# core grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap strap_width strap_spacing strap_pitch
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 0.3
lassign $m6_strap strap_width strap_spacing strap_pitch
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.0

# M7 steps keep out of the arm channels.
lassign $m7_strap strap_width strap_spacing strap_pitch
set span [expr {2 * $strap_width + $strap_spacing}]
for {set offset 2.0} {$offset + $span < $core_x1 - $core_x0} {set offset [expr {$offset + $strap_pitch}]} {
  set low [expr {$core_x0 + $offset}]
  set clear 1
  foreach channel $channels {
    if {$low < [lindex $channel 1] + 1.0 && $low + $span > [lindex $channel 0] - 1.0} { set clear 0 }
  }
  if {$clear} {
    add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
      -pitch $strap_pitch -offset $offset -number_of_straps 1
  }
}

# M8 and M9 carry no signals, so their pitch is set by the banks' current alone.
lassign $mesh_strap strap_width strap_spacing strap_pitch
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock cut pitches break the deck's V6 and M9 via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# A bank draws about 7 mA through M4 rails that reach M5 only. Its own M5, M6 and M7 straps
# carry that current straight up to the M8 mesh. The M5 straps are dense because they alone
# carry the read band's share up to the first M6 strap above it.
define_pdn_grid -name banks -macro -cells $bank_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
lassign $bank_m5_strap strap_width strap_spacing strap_pitch
add_pdn_stripe -grid banks -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 0.6
lassign $bank_m6_strap strap_width strap_spacing strap_pitch
add_pdn_stripe -grid banks -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.0
lassign $bank_m7_strap strap_width strap_spacing strap_pitch
add_pdn_stripe -grid banks -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}
pdngen

foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
