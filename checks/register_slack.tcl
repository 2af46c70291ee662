# Setup slack at every register's data pin

set out $::env(SLACK_TABLE)

# Read the layout with both corners as the stages after placement do, or as placement itself does
# Placement times the slow corner alone with the tool's own aim, which reads about 1.1 ns more setup than
# sign-off; the stages after it time both corners as sign-off does.
set view [expr {[info exists ::env(SLACK_VIEW)] ? $::env(SLACK_VIEW) : "corners"}]
if {$view eq "corners"} {
    source [file dirname [info script]]/../flow/corners.tcl
    read_stage_corners 0
    set scene_options {-scenes slow}
    set slack_options {-scene slow}
} elseif {$view eq "placement"} {
    source [file dirname [info script]]/../flow/common.tcl
    read_stage
    set scene_options {}
    set slack_options {}
} else {
    error "SLACK_VIEW is corners or placement, not $view"
}

# Time the placed layout on ideal clocks and the placement's wires
estimate_parasitics -placement
puts [format "register_slack: %s view, setup at slow: worst %.3f ns, TNS %.3f ns" \
    $view [worst_slack -max {*}$slack_options] [total_negative_slack -max {*}$slack_options]]

# Find the data pin of every flop, macros left out
set data_pins {}
set flops 0
foreach register [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm D]
    if {$pin eq "NULL"} {
        error "register [$inst getName] ([[$inst getMaster] getName]) has no D pin"
    }
    lappend data_pins [sta::db_to_sta_pin $pin]
    incr flops
}
puts "register_slack: $flops flops"

# Take the worst path to each data pin at the slow corner
set slack [dict create]
set paths [find_timing_paths -path_delay max {*}$scene_options -to $data_pins \
    -group_path_count [expr {2 * $flops}] -endpoint_path_count 1]
foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set value [get_property $path slack]
    if {![dict exists $slack $name] || $value < [dict get $slack $name]} {
        dict set slack $name $value
    }
}
puts "register_slack: [dict size $slack] data pins with a path at slow"

# Write one line per flop; a pin without a path is marked as such
set file [open $out w]
puts $file [join {instance master slack_ns} "\t"]
set unconstrained 0
foreach pin $data_pins {
    set name [get_full_name $pin]
    set inst [get_full_name [$pin instance]]
    set master [get_property [$pin instance] ref_name]
    if {[dict exists $slack $name]} {
        puts $file [format "%s\t%s\t%.4f" $inst $master [dict get $slack $name]]
    } else {
        puts $file "$inst\t$master\tnone"
        incr unconstrained
    }
}
puts $file "END\t$flops"
close $file
puts "register_slack: $unconstrained data pins without a path, table in $out"
