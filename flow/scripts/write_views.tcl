set design $::env(DESIGN_NAME)
set views $::env(RESULTS_DIR)/views
set origin "Written by make views (flow/scripts/write_views.tcl) from 6_final.odb"
file mkdir $views

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

proc read_corner_libraries {corner} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
}

# ABSTRACT
if {$::env(VIEW) eq "lef"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set abstract [read_text $lef]

  # The chip top feeds the grid through the TopMetal1 taps on the north and
  # south edges, so an abstract without its supply pins is refused.
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE $use ;" $abstract]} {
      error "$design.lef has no $net pin"
    }
  }

  # KIT ANTENNA AREAS
  # OpenDB reads the antenna areas of the kit's pins but has no Tcl accessor
  # for them, so they are taken from the kit's LEF text. A pin that gives an
  # area for several layers counts with the largest.
  set kit_areas {}
  foreach path [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    foreach line [split [read_text $path] \n] {
      regexp {^MACRO\s+(\S+)} $line -> macro
      regexp {^\s+PIN\s+(\S+)} $line -> pin
      if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
        set key [list $macro $pin $kind]
        if {![dict exists $kit_areas $key] || [dict get $kit_areas $key] < $area} {
          dict set kit_areas $key $area
        }
      }
    }
  }

  # PORT ANTENNA AREAS
  # Each signal pin gets the gate area of every cell pin that its net
  # reaches and the diffusion area of its drivers and diodes, on the layer
  # of the pin, where the chip router connects.
  set port_areas {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    set areas {GATE 0.0 DIFF 0.0}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      foreach kind {GATE DIFF} {
        if {[dict exists $kit_areas [list $master $pin $kind]]} {
          dict set areas $kind [expr {[dict get $areas $kind] + [dict get $kit_areas [list $master $pin $kind]]}]
        }
      }
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict set port_areas [$bterm getName] [list $layer [dict get $areas GATE] [dict get $areas DIFF]]
  }

  # PORT WIRE AREAS
  # The partial metal and cut areas take the whole port net on each layer,
  # as the part up to the first gate is not traced. Every segment and via
  # counts in full, also where shapes overlap.
  set block [ord::get_db_block]
  set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  set wire_areas {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set wire [[$bterm getNet] getWire]
    if {$wire eq "NULL"} {
      error "pin [$bterm getName] has no routed wire"
    }
    set areas {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            dict incr areas [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY]}]
          }
        } else {
          dict incr areas [[$shape getTechLayer] getName] [expr {[$shape getDX] * [$shape getDY]}]
        }
      }
    }

    # dbWirePathItr leaves out the router's patches, and dbWireDecoder gives
    # their offsets only through pointer arguments that Tcl cannot pass. The
    # decoder gives each patch its layer, the wire's own operands (a RECT
    # opcode, 14, and three more) give its size, and both must count the
    # same patches.
    set patch_layers {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_RECT} {
        lappend patch_layers [[$decoder getLayer] getName]
      }
    }
    set patch_sizes {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 31) == 14} {
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        lappend patch_sizes [expr {abs($x2 - $x1) * abs($y2 - $y1)}]
      }
    }
    if {[llength $patch_sizes] != [llength $patch_layers]} {
      error "pin [$bterm getName] has [llength $patch_layers] patches in its wire but [llength $patch_sizes] RECT opcodes"
    }
    foreach layer $patch_layers size $patch_sizes {
      dict incr areas $layer $size
    }
    dict set wire_areas [$bterm getName] $areas
  }

  # LEF 5.8 wants the partial areas ahead of the diffusion area and the
  # antenna model, metal before cut.
  set area_layers {}
  foreach type {ROUTING CUT} keyword {ANTENNAPARTIALMETALAREA ANTENNAPARTIALCUTAREA} {
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq $type} {
        lappend area_layers $keyword [$layer getName]
      }
    }
  }

  set lines [list "# $origin"]
  set pin {}
  foreach line [split [string trimright $abstract \n] \n] {
    lappend lines $line
    if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
    if {![regexp {^    USE SIGNAL ;$} $line] || ![dict exists $port_areas $pin]} continue
    lassign [dict get $port_areas $pin] layer gate diff
    if {$gate == 0 && $diff == 0} {
      error "pin $pin reaches no cell pin with antenna data"
    }
    foreach {keyword area_layer} $area_layers {
      if {[dict exists $wire_areas $pin $area_layer]} {
        set area [expr {[dict get $wire_areas $pin $area_layer] / $micron2}]
        lappend lines [format "    %s %.4f LAYER %s ;" $keyword $area $area_layer]
      }
    }
    if {$diff > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
    }
    if {$gate > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;"
      lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
    }
  }
  write_text $lef "[join $lines \n]\n"
}

# PARASITICS
# Extracted as sign-off does: the kit's nominal rules with its cut
# resistances (the technology LEF has none for Via3), and the capacitance
# taken 1.12 times at the slow corner, once at typical and 0.88 times at the
# fast corner.
if {$::env(VIEW) eq "spef"} {
  set corner $::env(VIEW_CORNER)
  read_db $::env(RESULTS_DIR)/6_final.odb
  set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  dict for {layer ohms} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale

  # OpenRCX only reports that it has nothing to write, so a missing file
  # stops the stage here.
  set spef $views/${design}_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "extraction found no routed net in 6_final.odb"
  }
}

# TIMING VIEW
# Only this corner's libraries are read. With several corners loaded,
# write_timing_model gives the fast view the clock-to-output of the slow
# corner, which would hide hold misses at the chip top.
if {$::env(VIEW) eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  read_corner_libraries $corner
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $views/${design}_$corner.spef
  report_parasitic_annotation

  # write_timing_model counts the clock port's driver into every arc, and the
  # chip top adds its own. The committed SDC sets sg13g2_buf_4 on all inputs
  # for sign-off, so set_driving_cell is made a no-op while it is read here.
  proc ::set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  set library $views/${design}_${mode}_$corner.lib
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $library
  write_text $library "/* $origin */\n[read_text $library]"
}

# MODE CONSTRAINTS
# The mode SDC is read on this corner's extraction, where each port budget
# takes the register nearest the mean clock arrival as its reference pin,
# and written out again as plain SDC that needs none of the sign-off
# helpers. The reference register can differ between corners, so there is
# one file for each. OpenSTA writes no units, and the kit's are stated.
if {$::env(VIEW) eq "sdc"} {
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  read_corner_libraries $corner
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $views/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc

  set constraints $views/${design}_${mode}_$corner.sdc
  write_sdc -no_timestamp $constraints
  write_text $constraints "# $origin\nset_units -time ns -capacitance pF\n[read_text $constraints]"
}
