# M7 enclosure of the grid's V7 arrays
#
# pdngen joins the top's M6 straps that no M8 strap covers to M9 with a stack
# whose M7 and M8 parts are snapped to their tracks (add_pdn_connect -ongrid
# {M7 M8} in pdn_top.tcl). The V7 array then stands up to 37 nm along M7 from
# the V6 array below it, and its own M7 enclosure is 0, so the end cut of the
# V7 array has no M7 beyond it on either pair of opposite sides. Sign-off of
# top-route-11 found 248 such cuts (V7.M7.EN.1, 11 nm on two opposite sides).
# Giving the via definition an M7 enclosure of 11 nm on a copy of that
# layout cleared the rule but raised 490 M8 minimum-length markers at the
# same joins, since pdngen's via definitions are shared and regenerated.
#
# Here each supply V7 array gets an M7 rectangle of its own, one cut wide,
# from 11 nm below its lowest cut to 11 nm above its highest, on the net of
# the array. M7 runs vertically, so the rectangle only lengthens the stack's
# M7 part along its own track; M8 and the via definitions stay as they are.
# Arrays whose cuts the M7 at the join already encloses are left alone.

proc grid_v7_enclosure { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set enclosure [ord::microns_to_dbu 0.011]
  set added 0
  set checked 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    # M7 shapes of the net's supply vias and wires, by column
    set m7_boxes {}
    set v7_arrays {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via == "NULL" } {
            set via [$box getTechVia]
          }
          if { $via == "NULL" } {
            continue
          }
          lassign [$box getViaXY] x y
          set cuts {}
          foreach shape [$via getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set rect [list [expr { $x + [$shape xMin] }] [expr { $y + [$shape yMin] }] \
              [expr { $x + [$shape xMax] }] [expr { $y + [$shape yMax] }]]
            if { $layer == "M7" } {
              lappend m7_boxes $rect
            } elseif { $layer == "V7" } {
              lappend cuts $rect
            }
          }
          if { [llength $cuts] > 0 } {
            lappend v7_arrays [list $swire $cuts]
          }
        } elseif { [[$box getTechLayer] getName] == "M7" } {
          lappend m7_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach array $v7_arrays {
      lassign $array swire cuts
      incr checked
      set x0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 0 }]]
      set x1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 2 }]]
      set y0 [expr { [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 1 }]] - $enclosure }]
      set y1 [expr { [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 3 }]] + $enclosure }]
      # Already enclosed where one M7 shape of the net covers the whole span
      set covered 0
      foreach rect $m7_boxes {
        lassign $rect rx0 ry0 rx1 ry1
        if { $rx0 <= $x0 && $rx1 >= $x1 && $ry0 <= $y0 && $ry1 >= $y1 } {
          set covered 1
          break
        }
      }
      if { $covered } {
        continue
      }
      odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 STRIPE
      lappend m7_boxes [list $x0 $y0 $x1 $y1]
      incr added
    }
  }
  puts "PDN: $added of $checked supply V7 arrays given M7 from 11 nm below their lowest cut to 11 nm above their highest"
  return $added
}
