# Scan by odb: every flop becomes a scan flop after synthesis, and the chains are stitched by placement

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  return [$bterm getNet]
}

# Swap each mapped flop for its scan twin in place, name and nets kept, with SE on the scan enable.
proc scan_replace_flops {flop_map enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![dict exists $flop_map $old]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "flop $name has no net on $pin" }
      dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $flop_map $old]] $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  set plain {}
  foreach cell [all_registers -cells] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} continue
    if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      lappend plain "[get_full_name $cell] ([$master getName])"
    }
  }
  if {[llength $plain]} { error "registers without a scan twin: [lrange $plain 0 9]" }
  puts "scan: $swapped flops replaced by scan flops"
  return $swapped
}

# The RTL ties the scan outputs low. Each port is freed for its chain: its net is renamed and left to
# the tie where other pins share it, and the tie (or the pass-through buffer after it) is removed
# where it drives the port alone.
proc scan_release_outputs {prefix count} {
  set block [ord::get_db_block]
  for {set i 0} {$i < $count} {incr i} {
    set port "$prefix\[$i\]"
    set net [scan_port_net $block $port]
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set source $driver
    if {[string match BUF* $master]} {
      set source [driver_iterm [[$inst findITerm A] getNet]]
    }
    if {$source eq "" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
      error "$port is driven by $master [$inst getName], not by a tie"
    }

    if {[llength [$net getITerms]] > 1} {
      $net rename "${port}_tie"
      set bterm [$block findBTerm $port]
      $bterm disconnect
      $bterm connect [odb::dbNet_create $block $port]
      continue
    }
    odb::dbInst_destroy $inst
    if {$source ne $driver} {
      set tie_net [$source getNet]
      if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$source getInst]
        odb::dbNet_destroy $tie_net
      }
    }
  }
}

proc place_near_port {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Net that a chain starts from: the output of the scan input's port buffer, which is added here
# when port buffering skipped the input for having no load yet.
proc scan_input_net {block port buffer_master} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "${name}_buffer"]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm Y] connect $output
  place_near_port $buffer $bterm
  return $output
}

# Stitch the scan flops into balanced chains. Flops that share a gated clock follow each other,
# since a link between two branches of the tree is a hold risk. Groups are taken in the order of
# their centres along a serpentine through horizontal bands, and so are the flops of a group.
proc scan_clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq ""} { return [$net getName] }
    set source [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} { return [$source getName] }
    set net [[$source findITerm A] getNet]
  }
}

proc serpentine_key {x y band} {
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc scan_stitch {in_prefix out_prefix count band_height buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]

  set groups {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      error "scan flop [$inst getName] is not placed"
    }
    dict lappend groups [scan_clock_group $inst] $inst
  }
  set group_keys {}
  dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $members]
    lappend group_keys [concat [serpentine_key [expr {$sum_x / $size}] [expr {$sum_y / $size}] $band] [list $group]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $group_keys]]] {
    set keyed {}
    foreach inst [dict get $groups [lindex $entry 2]] {
      lassign [$inst getLocation] x y
      lappend keyed [concat [serpentine_key $x $y $band] [list [$inst getName] $inst]]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
      lappend ordered [lindex $item 3]
    }
  }
  set total [llength $ordered]
  if {$total < $count} { error "only $total scan flops for $count chains" }

  set buffer [$db findMaster $buffer_master]
  set start 0
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set previous [scan_input_net $block "$in_prefix\[$chain\]" $buffer_master]
    foreach inst [lrange $ordered $start [expr {$start + $length - 1}]] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    incr start $length
    lappend lengths $length

    # tail to the scan output through its port buffer
    set port_net [scan_port_net $block "$out_prefix\[$chain\]"]
    set driver [driver_iterm $port_net]
    if {$driver ne ""} {
      set tail_buffer [$driver getInst]
      set stub [[$tail_buffer findITerm A] getNet]
      if {[driver_iterm $stub] ne ""} { error "$out_prefix\[$chain\] is already driven" }
      [$tail_buffer findITerm A] disconnect
      if {$stub ne "NULL" && [llength [$stub getITerms]] == 0} { odb::dbNet_destroy $stub }
    } else {
      set tail_buffer [odb::dbInst_create $block $buffer "${out_prefix}_${chain}_buffer"]
      [$tail_buffer findITerm Y] connect $port_net
      place_near_port $tail_buffer [$block findBTerm "$out_prefix\[$chain\]"]
    }
    [$tail_buffer findITerm A] connect $previous
  }
  puts "scan: $count chains, lengths [lsort -integer -unique $lengths], $total flops in [dict size $groups] clock groups"
}
