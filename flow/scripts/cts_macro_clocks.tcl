# Macro clocks held off the tree

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the registers around them. Their clock pins are taken off the
# net here, and cts_repair.tcl hangs each on the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(FTC_CLOCK_PORT)] getNet]
set ::ftc_macro_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lappend ::ftc_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::ftc_macro_clocks] macro clock pins held off the tree"
