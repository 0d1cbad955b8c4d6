# Partition obstructions up to the outline

# Close M6 over each partition up to its outline. The abstract's M6
# obstruction stops about 1 um inside the outline on some edges, and the
# partition's supply straps run on into that strip. The detailed router
# dropped top wires from M7 to M6 there and left them as shorts against the
# obstruction and the straps (top-route-5 to top-route-7). No signal pin of
# a partition is on M6, and the box goes on the master, so every instance
# and every later stage has it.
set partition_m6 [[[ord::get_db] getTech] findLayer M6]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { ![$master isBlock] } {
      continue
    }
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if { [$shape getTechLayer] == $partition_m6 } {
            error "Partition obstructions: [$master getName]/[$mterm getName] is on M6"
          }
        }
      }
    }
    set closed 0
    foreach box [$master getObstructions] {
      if { [$box getTechLayer] == $partition_m6 && [$box xMin] <= 0 && [$box yMin] <= 0
        && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight] } {
        set closed 1
      }
    }
    if { !$closed } {
      odb::dbBox_create $master $partition_m6 0 0 [$master getWidth] [$master getHeight]
    }
    puts "Partition obstructions: M6 closed over [$master getName] up to its outline"
  }
}
