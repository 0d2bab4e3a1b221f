# Hold slack of every endpoint at the fast corner, as the flow's final report times it, on the
# router's own extraction (final_fast.spef) or on the extraction as sign-off extracts
# (final_rcx.spef): HOLD_PARASITICS is router or rcx.
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_stage final
define_scenes
set_propagated_clock [all_clocks]

set spef [dict get {router final_fast.spef rcx final_rcx.spef} $::env(HOLD_PARASITICS)]
if {![file exists $flow_dir/$spef]} { error "no parasitics '$flow_dir/$spef'" }
foreach scene {slow fast} { read_spef -corner $scene $flow_dir/$spef }

set out [open $::env(HOLD_ENDPOINTS) w]
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "%.4f %s %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}
close $out
puts "hold endpoints: $spef, [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1]] endpoints"
