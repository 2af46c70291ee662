# Clock gate enables

source [file dirname [info script]]/corners.tcl
read_stage_corners 1
read_corner_parasitics build/final/wae.spef

# Time each enable at the slow corner as sign-off does, with on-chip variation
set_operating_conditions -analysis_type on_chip_variation
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set enables [get_pins -of_objects $gates -filter "direction == input && name == GATE"]
if {![llength $enables]} {
    error "no clock gate enables found"
}
set paths [find_timing_paths -to $enables -path_delay max -scenes slow -group_path_count [llength $enables] \
    -endpoint_path_count 1]
if {[llength $paths] != [llength $enables]} {
    error "[llength $paths] timed paths for [llength $enables] enables"
}

# Report the worst enable of each unit, and the enables reached from the vertex stream
set worst [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $end .] 0]
    if {![dict exists $worst $unit] || [lindex [dict get $worst $unit] 0] > $slack} {
        dict set worst $unit [list $slack $end [get_full_name [get_property $path startpoint]]]
    }
}
set report [open $stage_dir/gate_enables.rpt w]
puts $report "unit slack_ns enable start"
foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack end start
    puts $report [format "%s %.3f %s %s" $unit $slack $end $start]
}
foreach port {vtx_valid vtx_data[63]} {
    set slack inf
    foreach path [find_timing_paths -from [get_ports $port] -to $enables -path_delay max -scenes slow \
            -group_path_count [llength $enables] -endpoint_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    puts $report [format "from %s %.3f" $port $slack]
}
close $report
puts "layout: [llength $enables] enables timed, worst of each unit in $stage_dir/gate_enables.rpt"
