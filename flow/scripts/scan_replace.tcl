source $::env(PROJECT_ROOT)/flow/scripts/stage.tcl
open_stage 2_1_floorplan.odb

# SCAN TWINS
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in the netlist"
}

# REPLACEMENT
# The kit's scan flops have two more pins than their twins, which odb's
# swapMaster refuses, so each flop is rebuilt under its own name with the
# same connections. SCE joins scan_en, and SCD takes the flop's own Q until
# the chains are stitched from placement, so that shift holds every flop.
# The TAP domain is left alone: its controller, IR and mode registers hold
# test mode while the chains shift.
set report [open $::env(REPORTS_DIR)/2_2_scan.rpt w]
puts $report [format "%-10s %8s %8s %8s" domain flops scan other]
set total_scan 0
set tap_flops {}
foreach clock {clk reg_clk tap_tck} {
  set registers [all_registers -clock [get_clocks $clock] -edge_triggered -cells]
  set scan 0
  set other 0
  foreach register $registers {
    set inst [sta::sta_to_db_inst $register]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match "sg13g2_*lgcp_*" $master_name]} continue
    if {$clock eq "tap_tck" || ![dict exists $twins $master_name]} {
      if {[string match "sg13g2_sdf*" $master_name]} {
        incr scan
      } else {
        incr other
        dict set tap_flops [$inst getName] 1
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    dict for {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    set q_net [expr {[dict exists $connections Q] ? [dict get $connections Q] : "NULL"}]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block ${name}_scan_hold]
      [$inst findITerm Q] connect $q_net
    }
    [$inst findITerm SCD] connect $q_net
    incr scan
  }
  puts $report [format "%-10s %8d %8d %8d" $clock [expr {$scan + $other}] $scan $other]
  if {$clock ne "tap_tck"} {
    incr total_scan $scan
    if {$other > 0} {
      error "$other flops of the $clock domain have no scan twin"
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]] && ![dict exists $tap_flops [$inst getName]]} {
    error "flop [$inst getName] is in no clock domain"
  }
}
puts $report "Flops on chains after stitching: $total_scan. Chains are not stitched yet, so scan_out stays tied low."
close $report
puts [exec cat $::env(REPORTS_DIR)/2_2_scan.rpt]

write_db $::env(RESULTS_DIR)/2_2_scan.odb
