# Extracted timing

source [file dirname [info script]]/corners.tcl
read_stage_corners 1

# Extract with the platform's rules and time each corner on its scaled copy; the routed database was saved before, since extraction drops patches
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/wae.spef
read_corner_parasitics $stage_dir/wae.spef
report_corner_timing "extracted"

# Report the worst paths, the clocks and the electrical limits at each corner
set report $stage_dir/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
foreach corner [dict keys $corner_cells] {
    report_clock_skew -scenes $corner -digits 3 >> $report
    report_clock_latency -scenes $corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "layout: wrote $report"

# Report the SRAM clocks' lead and paths on the extracted wires
find_clock_sinks
report_leads "extracted"
report_sram_paths "extracted"
