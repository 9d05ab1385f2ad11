# ECO settings of the trapping engine

# A hold miss from an input port is mended by swapping the port's input buffer for its RVT twin,
# which keeps footprint and pins, so no wire changes. The timing sessions after the swap read the
# RVT buffer library as well, since the flow's own library list leaves RVT out.
set eco_slow_flavour {_ASAP7_75t_L _ASAP7_75t_R}

proc read_eco_liberty {{corners {slow fast}}} {
  global lib_dir corner_names
  foreach corner $corners {
    set tag [dict get $corner_names $corner]
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_2*.lib*]]
    if {![llength $found]} { error "no RVT buffer library for corner $corner in $lib_dir" }
    read_liberty -corner $corner [lindex $found 0]
  }
}
