# Global route and repair on routed wires

source flow/stage.tcl
open_stage 8_cts {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route, and keep the congestion report for the picture
global_route -congestion_iterations 100 -congestion_report_file $build/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair limits, setup and then hold on the routed wires. The hold cells stay free.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_congestion.rpt

# Report routed timing
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/9_global_route_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/9_global_route_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/9_global_route_paths.rpt

# Repair hold in scan shift mode, where one clock reaches every tree
enter_shift_mode
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_congestion.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -min

# ASAP7's technology LEF has no antenna rules, so this only confirms that none apply
check_antennas
save_stage 9_global_route
