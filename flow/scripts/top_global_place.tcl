# Top after global placement

# Pull the merge between the lanes' hit pins
source $::env(FTC_SCRIPTS)/top_strip_place.tcl

# Stitch the scan chains by location
source $::env(FTC_SCRIPTS)/top_scan_stitch.tcl
