set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl

open_stage $env(PNR_DIR) 1_floorplan
load_constraints $env(SDC)

global_placement -timing_driven -virtual_cts -density $place_density

# scan chains by location
source $block_dir/scan_stitch.tcl

# scan_en is held by case analysis in the functional constraints, so its tree is asked for by name
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

save_stage $env(PNR_DIR) 2_place
report_stage $env(PNR_DIR) 2_place $report_corner
