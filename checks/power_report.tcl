# Instance power under one activity

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "power_report: $name is not set" }
    return $::env($name)
}
set libs [need POWER_LIBS]
set layout [need POWER_LAYOUT]
set spef [need POWER_SPEF]
set out [need POWER_OUT]
foreach file [concat $libs [list $layout $spef]] {
    if {![file readable $file]} { error "power_report: cannot read $file" }
}

# read the typical libraries and the layout
foreach lib $libs { read_liberty $lib }
if {[string match *.odb $layout]} {
    read_db $layout
} else {
    foreach lef [need POWER_LEFS] { read_lef $lef }
    read_def $layout
}

# Instance names hold dots, so the SPEF's own divider is set while it is read.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# drive and load every port, from the given port constraints or as the functional ones do
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {[info exists ::env(POWER_SDC)] && $::env(POWER_SDC) ne ""} {
    source $::env(POWER_SDC)
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.020 [all_outputs]
}

# annotate the activity, from a Tcl list of pin activities or a VCD
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
    # The sign-off's activity file keeps its values in the ::so namespace.
    puts "power_report: activity from $::env(POWER_ACTIVITY)"
    namespace eval ::so {}
    source $::env(POWER_ACTIVITY)
} elseif {[info exists ::env(POWER_VCD)] && $::env(POWER_VCD) ne ""} {
    # The VCD reader wants the clocks, but they go again once it is read: a clock would override
    # the VCD on every pin that it reaches, which takes in the macros' outputs, since their read
    # arc is combinational in these views.
    create_clock -name clk -period 9.708 [get_ports clk]
    create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
    puts "power_report: activity from $::env(POWER_VCD) under [need POWER_SCOPE]"
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
    delete_clock [all_clocks]
} else {
    error "power_report: set POWER_ACTIVITY or POWER_VCD"
}
report_activity_annotation
report_power -digits 6

# write every leaf instance, then the pins that kept a default activity
set table [open $out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set count 0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
    set total [expr {$total + [lindex $power 3]}]
    incr count
}
close $table
set unannotated 0
set unannotated_file [open $out.unannotated w]
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ni {user vcd saif}} {
        puts $unannotated_file "[get_full_name $pin] $origin"
        incr unannotated
    }
}
close $unannotated_file
puts "POWER instances $count total_w $total unannotated_pins $unannotated"
