# Cuts one chain in a stitched database: the 1000th scan flop by name holds its own Q again.
set database build/flow/results/ihp-sg13g2/nunatak_fw/base/3_6_scan_stitch.odb
if {[info exists ::env(SCAN_DATABASE)]} {
  set database $::env(SCAN_DATABASE)
}
read_db $database

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops [$inst getName]
  }
}
set inst [[ord::get_db_block] findInst [lindex [lsort $flops] 999]]
set scan_input [$inst findITerm SCD]
$scan_input disconnect
$scan_input connect [[$inst findITerm Q] getNet]
puts "scan input of [$inst getName] now holds its own Q"

write_db $database
