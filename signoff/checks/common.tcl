# Settings, inputs and reports shared by the project's own sign-off scripts

proc check_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc check_fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

proc check_input {file} {
  if {![file isfile $file]} { check_fail "missing input $file" }
  return $file
}

proc check_open_db {database} {
  read_db [check_input $database]
  set block [ord::get_db_block]
  if {$block eq "NULL"} { check_fail "$database holds no design" }
  return $block
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc check_report {lines} {
  set directory [check_setting CHECK_REPORTS build/checks]
  file mkdir $directory
  set file [file join $directory $::check_name.txt]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  return $file
}

# Standard cells as signoff counts them: in rows and with signal pins, so no filler, decap or tap
proc is_logic_cell {master} {
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
  }
  return 0
}
