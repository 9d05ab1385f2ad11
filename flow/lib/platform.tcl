# Platform files and stage databases shared by the OpenROAD stages

# A clock gate whose test enable is held high passes no rising edge in the timer, because the
# condition on its falling-only arc disables the default arc, so shift mode left every gated
# register untimed. Liberty files with such gates are read from a run-time copy without it.
proc timer_view {lib} {
  if {[file extension $lib] ne ".lib"} { return $lib }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} { return $lib }
  set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$::design"}]
  set copy $build/liberty/[file tail $lib]
  file mkdir [file dirname $copy]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

proc liberty_files {corner {vts {}}} {
  global lib_dir vt_list corner_names bank_lib
  if {$vts eq ""} { set vts $vt_list }
  set tag [dict get $corner_names $corner]
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
      if {![llength $found]} { error "no $group $vt library for corner $corner in $lib_dir" }
      lappend files [timer_view [lindex $found 0]]
    }
  }
  # the kept RVT clock gates
  lappend files [timer_view [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_2*.lib]] 0]]
  lappend files $bank_lib
  return $files
}

proc cell_lefs {} {
  global lef_dir vt_list vt_tag bank_lef
  set files {}
  foreach vt [concat $vt_list RVT] {
    lappend files $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
  }
  lappend files $bank_lef
  return $files
}

proc read_platform {{corners {slow fast}}} {
  global tech_lef platform_dir thread_count
  set_thread_count $thread_count
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [cell_lefs] { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
  }
}

# Cell choice and RC of the kit, with clock wires estimated on M5 where the tree is built
proc set_design_model {} {
  global platform_dir dont_use clock_wire_layer signal_layers clock_layers route_adjustment
  set_dont_use $dont_use
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
}

# Once the tree is built, the port budgets take the register nearest the mean clock arrival as
# their reference, so a stage after it reads the constraints only when its parasitics are in.
proc read_stage {database {sdc ""}} {
  foreach file [concat [list $database] $sdc] {
    if {![file exists $file]} { error "missing input $file" }
  }
  read_db $database
  if {$sdc ne ""} { read_sdc $sdc }
  set_design_model
}

# A stage saves its database under a temporary name first, and gives it its own name only once
# its reports and checks have passed, so that make never takes a failed stage as done.
proc save_stage {database} {
  file mkdir [file dirname $database]
  write_db $database.tmp
}

proc commit_stage {database} {
  file rename -force $database.tmp $database
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
