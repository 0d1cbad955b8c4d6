# Detailed route of a repair stage, with the router's missing access points
#
# On a routed level, the incremental detailed router can stop with DRT-1231
# (a pin without an access point) on a net that the stage did not touch
# (top-route-12, 5_3_slew: u_merge/mhit_class[7]/SE, seven minutes in).
# The pin is read from the router's messages, the wires of every net on its
# cell are taken out, and the router runs again, at most three times.
proc eco_detailed_route { drc_report } {
  set block [ord::get_db_block]
  for { set try 1 } { 1 } { incr try } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
    set text [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { $try >= 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin] } {
      error "ECO route: detailed_route failed on try $try: $message"
    }
    regsub {/[^/]+$} $pin "" inst_name
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {"\\\[" "\[" "\\\]" "\]"} $inst_name]]
    }
    if { $inst == "NULL" } {
      error "ECO route: no cell $inst_name for the pin $pin without access point"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      lappend nets [$net getName]
    }
    puts "ECO route: try $try stopped on $pin without access point; wires of [join $nets {, }] taken out, routing again"
  }
}
