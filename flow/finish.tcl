# Extracted timing

source [file dirname [info script]]/corners.tcl
read_stage_corners 1

# Extract the routed DEF as sign-off does
set routed_def [file rootname $::env(DB_IN)].def
if {![file exists $routed_def]} {
    error "no $routed_def beside $::env(DB_IN) to extract"
}
extract_in_openroad $routed_def $stage_dir/wae.spef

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

# Report each clock's insertion delay and skew at its registers
# A latency is the mean of the early and late arrival at the register's clock pin, so the spread
# is the skew that sign-off sees between any two registers of the clock.
set report [open $stage_dir/clocks.rpt w]
puts $report "clock corner registers mean_ns low_ns high_ns skew_ns"
foreach clock {clk ring_clk} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    foreach corner [dict keys $corner_cells] {
        set latencies [lmap pin $pins {pin_latency $pin $corner}]
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set line [format "%s %s %d %.3f %.3f %.3f %.3f" $clock $corner [llength $pins] $mean $low $high [expr {$high - $low}]]
        puts $report $line
        puts "layout: clock $line"
    }
}

# Time every clock gate's enable at the slow corner, with the derates and uncertainty of the constraints
# Sign-off times on-chip variation, which launches on the late clock and captures on the early one.
set_operating_conditions -analysis_type on_chip_variation
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set enables [get_pins -of_objects $gates -filter "direction == input && name == GATE"]
if {[llength $enables] != [llength $gates]} {
    error "found [llength $enables] enable pins on [llength $gates] clock gates"
}
set worst inf
foreach path [find_timing_paths -to $enables -path_delay max -scenes slow -group_path_count [llength $enables] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
}
puts $report [format "gate enables %d worst_setup_slack_ns %.3f" [llength $enables] $worst]
close $report
puts [format "layout: %d clock gates, worst enable setup slack at slow %.3f ns" [llength $gates] $worst]
report_checks -to $enables -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    >> $stage_dir/timing.rpt
