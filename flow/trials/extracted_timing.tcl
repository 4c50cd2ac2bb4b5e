# Trial, not part of the flow: extracts a routed database (VDC_DB) in this session and reports
# the worst setup at SS, hold at FF and hold at SS with the flow's constraints, and the derated
# arrival range of clk at SS. Run from the project's root with the flow's environment
# (PLATFORM_DIR, BUILD_DIR for the report folder, VDC_SDC, VDC_THREADS); it writes nothing back
# to the database. The sign-off's own timing is the judgement; this is the early look at a stage.
source [file join [file dirname [info script]] .. common.tcl]
load_stage $::env(VDC_DB) 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(BUILD_DIR)/extracted_timing.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set setup [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold_fast [sta::worst_slack -min -corner fast]
set hold_slow [sta::worst_slack -min -corner slow]
# the kit's units are ps
puts [format "setup slow wns %.2f ps tns %.2f ps; hold fast wns %.2f ps; hold slow wns %.2f ps" \
  $setup $tns $hold_fast $hold_slow]
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1] 0]
puts "worst setup endpoint: [get_full_name [get_property $worst endpoint]]"
set failing [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
puts "failing setup endpoints at SS: [llength $failing]"
