# Partition views

source $::env(PLATFORM_TCL)

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set stem [expr { [info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "3_place" }]
set views $::env(VIEWS_DIR)
file mkdir $views

# Load one corner only, because with two loaded the fast view gets the slow
# clock-to-output and hides hold at the top.
if { [llength $corner] != 1 } {
  error "views are written one corner a session, not for $corner"
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stem.odb

# Drop the driving cells from the constraints, because write_timing_model
# counts the clock port's driver into every arc (about 25 ps).
set sdc_file [open $::env(RESULTS_DIR)/$stem.sdc]
set text [read $sdc_file]
close $sdc_file
regsub -all {\\\n} $text " " text
set kept {}
foreach line [split $text "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    lappend kept $line
  }
}
set view_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $kept "\n"]
close $sdc_file
read_sdc $view_sdc
puts "Views: $stem.odb at the $corner corner, constraints without driving cells"

# Read the extracted wires of a routed level, with its clock tree propagated,
# or estimate them from the placement
if { [info exists ::env(VIEWS_SPEF)] } {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)
  puts "Views: parasitics from $::env(VIEWS_SPEF), clocks propagated"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# Write the timing model and the abstract
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner \
  $views/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "Views: wrote $views/${design}_$corner.lib and $views/$design.lef"
