# SLVT swaps listed from a sign-off run
#
# Lists every R and L logic cell on the setup paths within a margin of a
# miss at SS, hold buffers and flops aside, as lines of an eco_swaps.tcl
# list. It times the level as sign-off does: sign-off's Liberty files of the
# mode and corner (from its timing folder), its routed database and its
# extracted wires, and the mode's constraints named as sign-off names them.
#
#   SIGNOFF_OUT=build/signoff_seq FTC_LEVEL=seq FTC_SWAP_LIST=list.txt \
#     openroad -no_init -exit flow/scripts/last_swaps_list.tcl
set out $::env(SIGNOFF_OUT)
set level $::env(FTC_LEVEL)
set mode [expr { [info exists ::env(FTC_MODE)] ? $::env(FTC_MODE) : "func" }]
set margin [expr { [info exists ::env(FTC_SWAP_MARGIN)] ? $::env(FTC_SWAP_MARGIN) : 3.0 }]

# Read what sign-off read
set handle [open $out/timing/$mode/SS/sta.tcl]
set text [read $handle]
close $handle
if { ![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs] } {
  error "Swaps: no Liberty list in $out/timing/$mode/SS/sta.tcl"
}
suppress_message STA 1212
foreach lib [string map {\" ""} $libs] {
  read_liberty $lib
}
read_db $out/layout/final.odb
set spef $out/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc flow/sdc/ftc_${level}_$mode.sdc

# List the swappable cells of each path under the margin
set swaps [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  puts [format "Swaps: %.2f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" || [catch { get_cells -of_objects $pin } cell] || $cell eq "" } {
      continue
    }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if { [string match hold* $name] || [string match SDF* $master] || ![regexp {_ASAP7_75t_(R|L)$} $master] } {
      continue
    }
    dict set swaps $name [regsub {_(R|L)$} $master _SL]
  }
}
set list [open $::env(FTC_SWAP_LIST) w]
dict for {name master} $swaps {
  puts $list "$name $master"
}
close $list
puts "Swaps: [dict size $swaps] cells written to $::env(FTC_SWAP_LIST)"
