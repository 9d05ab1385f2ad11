# ECO settings of the trapping engine

# Timing misses on the routed layout are mended only by swapping a cell for a master of the same
# footprint and pins (a Vt twin, or rarely another size), so no wire changes. The timing sessions
# after the swaps read the RVT libraries as well, since the flow's own library list leaves RVT out.
set eco_corners {slow fast typical}
set eco_rounds 4
set eco_slvt_percent 32

# Vt flavours from fastest to slowest
set eco_flavours {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}

# The kit's RVT fast library gives these cells arcs that its slow library lacks, so the timer
# can't match them across corners, and they are never swapped in.
set eco_barred {XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R HAxp5_ASAP7_75t_R}

proc read_eco_liberty {{corners {slow fast}}} {
  global lib_dir corner_names
  foreach corner $corners {
    set tag [dict get $corner_names $corner]
    # the RVT flops and clock gates come with the flow's own list
    foreach group {AO INVBUF OA SIMPLE} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_RVT_${tag}_nldm_2*.lib*]]
      if {![llength $found]} { error "no RVT $group library for corner $corner in $lib_dir" }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
}
