# Extracted timing

source [file dirname [info script]]/corners.tcl
read_stage_corners 1

# Extract the routed DEF in OpenROAD, with the platform's rules and the technology LEF's via resistance
# The router's own extraction gave 3% more capacitance, twice the coupling and a quarter of the
# resistance of sign-off's, and 76 ps less setup slack at the slow corner. OpenROAD's extraction of the
# same DEF is the SPEF that sign-off times, so the views and the reports below time what sign-off does.
set routed_def [file rootname $::env(DB_IN)].def
if {![file exists $routed_def]} {
    error "no $routed_def beside $::env(DB_IN) to extract"
}
set extract_script $stage_dir/extract.tcl
set stream [open $extract_script w]
puts $stream [join [concat [list [list read_lef $tech_lef] [list read_lef $cell_lef]] \
    [lmap master $sram_masters {list read_lef $platform/lef/$master.lef}] \
    [list [list read_def $routed_def] {define_process_corner -ext_model_index 0 X} \
        [list extract_parasitics -ext_model_file $rc_rules] [list write_spef $stage_dir/wae.spef]]] "\n"]
close $stream
puts "layout: extracting $routed_def in OpenROAD, log in $stage_dir/extract.log"
exec openroad -no_splash -no_init -threads 1 -exit $extract_script > $stage_dir/extract.log 2>@1

# Time each corner on its scaled copy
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
