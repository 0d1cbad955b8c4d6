# Partition obstructions up to the outline

# Close every obstructed layer of each partition up to its outline. The
# abstract's obstructions stop about 1 um inside the outline on the edges
# without pins, and the partition's supply straps run on into that strip.
# The global router gave the gcells on that edge some capacity, and the
# detailed router left top wires there as shorts against the obstruction
# and the straps (M6 in top-route-5 to top-route-7, M4 to M6 once M6 alone
# was closed). The box goes on the master, so every instance and every later
# stage has it. It stops with an error if a signal pin lies in a strip.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { ![$master isBlock] } {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]

    # Find the obstructed area of each layer
    set covered [dict create]
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if { [$layer getType] ne "ROUTING" } {
        continue
      }
      set name [$layer getName]
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [dict exists $covered $name] } {
        lassign [dict get $covered $name] x0 y0 x1 y1
        set area [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
          [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
      }
      dict set covered $name $area
    }

    # Check that no signal pin lies outside it
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set name [[$shape getTechLayer] getName]
          if { ![dict exists $covered $name] } {
            continue
          }
          lassign [dict get $covered $name] x0 y0 x1 y1
          if { [$shape xMin] < $x0 || [$shape yMin] < $y0 || [$shape xMax] > $x1 || [$shape yMax] > $y1 } {
            error "Partition obstructions: [$master getName]/[$mterm getName] on $name lies outside the obstruction"
          }
        }
      }
    }

    # Close each layer up to the outline
    set closed {}
    dict for {name area} $covered {
      if { $area != [list 0 0 $width $height] } {
        odb::dbBox_create $master [[[ord::get_db] getTech] findLayer $name] 0 0 $width $height
        lappend closed $name
      }
    }
    puts "Partition obstructions: [$master getName] closed up to its outline on [expr { [llength $closed] ? [join $closed {, }] : {no layer} }]"
  }
}
