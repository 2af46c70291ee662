# Timing of one mode and corner with the fill's bound

# Read the corner's views, the layout and its raised parasitics
foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
}
read_db $::env(FILL_DB)
read_spef $::env(FILL_SPEF)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
foreach sdc $::env(FILL_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# Write the worst setup and hold slack of every path
set out [open $::env(FILL_RESULT) w]
puts $out "setup [format %.4f [worst_slack -max]]"
puts $out "hold [format %.4f [worst_slack -min]]"
close $out
puts "fill timing: setup [worst_slack -max], hold [worst_slack -min]"
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
