# Scan enable held through global placement

# Keep the timing-driven placer's buffering estimate off the scan enable net,
# which reaches over 7,000 pins across the die and stops that estimate with
# RSZ-2008 (wire step options empty). repair_design buffers the net after
# global placement, once it is released.
set_dont_touch [get_nets scan_en]
puts "Scan enable: [get_full_name [get_nets scan_en]] held through global placement"
