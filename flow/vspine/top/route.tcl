# Routing of the vertical-spine top, filler, and the final netlist and parasitics

source flow/common/open.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
set reports $env(STAGE_OUT)

# Layers
# M1 serves only the cells' pins. The nets above the leaf buffers of the
# clock trees keep to M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# Trunk nets
# The nets into the lanes' clock pins end on M6, where the pins are, and are
# left to the clock range.
source flow/common/trunk_nets.tcl
foreach port {clk pclk} {
  set trunk_nets [clock_trunk_nets $port]
  puts "route: [llength $trunk_nets] nets of $port above the leaf buffers kept to M6 and M7"
  keep_nets_on_layers $trunk_nets M6-M7
}

# Global route
# The route fails on overflow, so that detailed routing never starts on it.
global_route -congestion_report_file $reports.overflow.rpt
source flow/vspine/top/congestion.tcl

# Repair on the routes
# Nets through the passages beside the keep-out can come out of detailed
# routing longer than their global routes, so the limits keep a margin here.
estimate_parasitics -global_routing
global_route -start_incremental
source flow/common/port_buffers.tcl
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 15
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
global_route -end_incremental -congestion_report_file $reports.overflow.rpt
check_placement

# Detailed route
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Filler
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
source flow/common/save.tcl
write_verilog $env(STAGE_OUT).v

# Parasitics
# The kit's extraction rules hold one model, so every corner gets the same
# file under its own name.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $env(STAGE_OUT).$corner.spef
}
foreach corner $scene_corners {
  read_spef -corner $corner $env(STAGE_OUT).$corner.spef
}

# Figures, one corner at a time
foreach corner $scene_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_clock_latency -digits 1
report_design_area
