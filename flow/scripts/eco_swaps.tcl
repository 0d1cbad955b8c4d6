# Routed Vt swaps

# Swap the masters that eco.tcl chose, or those of a list, on the routed
# stage. A Vt twin has the same footprint and pins, so every wire stands.
set results $::env(RESULTS_DIR)
set stage [expr { [info exists ::env(FTC_ECO_STAGE)] ? $::env(FTC_ECO_STAGE) : "5_4_eco" }]
set swap_list [expr { [info exists ::env(FTC_ECO_SWAPS)] ? $::env(FTC_ECO_SWAPS) : "$results/5_4_eco_swaps.txt" }]
if { ![info exists ::env(FTC_ECO_SWAPS)] && [file exists $results/$stage.odb] } {
  puts "ECO: the repair routed its own changes, nothing to swap"
  exit
}
set source [expr { [info exists ::env(FTC_ECO_SOURCE)] ? $::env(FTC_ECO_SOURCE) : "5_3_fillcell" }]
read_db $results/$source.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Add the Vt flavours that the swaps use
if { [info exists ::env(FTC_ECO_LEFS)] } {
  foreach lef $::env(FTC_ECO_LEFS) {
    if { [$db findLib [file rootname [file tail $lef]]] == "NULL" } {
      read_lef -library $lef
    }
  }
}
set count 0
set swap_file [open $swap_list]
while { [gets $swap_file line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "ECO: no instance $name to swap"
  }
  $inst swapMaster [$db findMaster $master]
  incr count
}
close $swap_file
puts "ECO: $count Vt swaps on the routed stage"
write_db $results/$stage.odb
