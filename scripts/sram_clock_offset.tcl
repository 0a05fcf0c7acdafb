# SRAM CLOCK OFFSET
# For each SRAM clock pin and corner, the clock arrival at the pin and at the
# registers that launch into the macro's inputs, each midway between early
# and late as the port budgets take it. The offset is how far the SRAM pin is
# ahead of its launching registers. Needs a session with the libraries, the
# database, the constraints and parasitics loaded, and sources the sign-off
# arrival procedures that the constraints already use.
source /opt/signoff/sdc.tcl

# Returns {corner ns ...}, empty where the clock does not arrive.
proc sram_clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $arrivals $clock] {expr {$seconds * 1e9}}]
}

proc sram_clock_offsets {{clock clk}} {
  sta::worst_slack_cmd max
  set rows {}
  foreach cell [get_cells -hierarchical *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set macro [get_full_name $cell]
    set inputs {}
    set clock_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend clock_pins $pin
      } else {
        lappend inputs $pin
      }
    }

    # Launching registers are the clocked startpoints in the fan-in of the
    # macro's data, address and control pins.
    set launch_pins {}
    set launch_cache {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      if {[get_full_name [$start instance]] eq $macro} continue
      set arrivals [sram_clock_arrival $start $clock]
      if {![dict size $arrivals]} continue
      lappend launch_pins $start
      dict set launch_cache [get_full_name $start] $arrivals
    }

    foreach pin $clock_pins {
      set arrivals [sram_clock_arrival $pin $clock]
      if {![dict size $arrivals]} {
        error "no $clock arrival at [get_full_name $pin]"
      }
      dict for {corner sram} $arrivals {
        set launches {}
        foreach start $launch_pins {
          lappend launches [dict get $launch_cache [get_full_name $start] $corner]
        }
        if {![llength $launches]} {
          error "no launching register found for $macro"
        }
        set mean [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
        set earliest [tcl::mathfunc::min {*}$launches]
        set latest [tcl::mathfunc::max {*}$launches]
        lappend rows [list [get_full_name $pin] $corner $sram $mean $earliest $latest [llength $launches]]
      }
    }
  }
  return $rows
}

# One line per pin and corner: the offset against the mean, the earliest and
# the latest launching register, all in ns.
proc report_sram_clock_offsets {rows {channel stdout}} {
  puts $channel [format "%-46s %-5s %7s %7s %7s %7s %7s %5s" pin corner sram launch offset off_min off_max regs]
  foreach row $rows {
    lassign $row pin corner sram mean earliest latest count
    puts $channel [format "%-46s %-5s %7.3f %7.3f %7.3f %7.3f %7.3f %5d" $pin $corner $sram $mean \
      [expr {$mean - $sram}] [expr {$earliest - $sram}] [expr {$latest - $sram}] $count]
  }
}
