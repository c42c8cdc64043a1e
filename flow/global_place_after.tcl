# Karri-CMP steps after global placement

source $::env(PROJECT_DIR)/flow/unit_place.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
