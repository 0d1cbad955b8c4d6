# Scan enable held through global placement

# Keep the timing-driven placer off the scan enable tree, which the floorplan
# split into a trunk and one branch for each partition and top region. The
# placer's buffer removal would undo the split, and on the undivided net its
# buffering estimate stopped with RSZ-2008 (wire step options empty).
set scan_enable_nets [get_nets {scan_en scan_en_*}]
set scan_enable_drivers [get_cells scan_en_buffer_*]
set_dont_touch $scan_enable_nets
set_dont_touch $scan_enable_drivers

# Fix every driver where the floorplan put it
set block [ord::get_db_block]
foreach driver $scan_enable_drivers {
  [$block findInst [get_full_name $driver]] setPlacementStatus FIRM
}
puts "Scan enable: [llength $scan_enable_nets] nets and [llength $scan_enable_drivers] drivers\
  held through global placement"
