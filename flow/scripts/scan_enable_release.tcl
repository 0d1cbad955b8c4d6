# Scan enable released after global placement
unset_dont_touch [get_nets scan_en]
puts "Scan enable: released for repair_design"
