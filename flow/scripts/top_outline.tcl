# Top outline

source $::env(FTC_SCRIPTS)/plan.tcl

set channel $::env(FTC_CHANNEL)
set strip_height $::env(FTC_STRIP_HEIGHT)
set apb_height $::env(FTC_APB_HEIGHT)
set margin $::env(FTC_CORE_MARGIN)
set row_height 0.27
set site_width 0.054
lassign [master_size ftc_lane] lane_width lane_height
lassign [master_size ftc_seq] seq_width seq_height

# Stack the strip and the two lane rows, make the die twice as wide as it is
# tall, and grow it by rows until the west column holds the sequencer with the
# APB region above it and the segment region below it
set segment_area $::env(FTC_SEGMENT_AREA)
set core_height [expr { $strip_height + 2 * $lane_height + $channel }]
set core_height [expr { ceil($core_height / $row_height - 1e-6) * $row_height }]
while { 1 } {
  set die_height [expr { $core_height + 2 * $margin }]
  set die_width [expr { round(2 * $die_height / $site_width) * $site_width }]
  set core_width [expr { $die_width - 2 * $margin }]
  set column_width [expr { $core_width - 2 * $lane_width - $channel }]
  set segment_height [expr { $core_height - $seq_height - $apb_height }]
  if { $column_width - $channel >= $seq_width
    && $segment_height * $column_width >= $segment_area } {
    break
  }
  set core_height [expr { $core_height + $row_height }]
}
puts [format "Outline: die %.3f x %.3f um, west column %.1f um wide, segment region %.1f um tall,\
  strip %.1f um tall" $die_width $die_height $column_width $segment_height \
  [expr { $core_height - 2 * $lane_height - $channel }]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $die_width - $margin }] \
  [expr { $die_height - $margin }]]
