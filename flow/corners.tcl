# Two-corner timing for the stages after placement

source [file dirname [info script]]/common.tcl

# Library suffix of each corner, cells and SRAMs
set corner_cells {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner_srams {slow slow_1p08V_125C fast fast_1p32V_m55C}

# Take the cells' Liberty of the platform, which sign-off times with
# The kit's newer cell Liberty gives pin capacitance as a range, which costs 0.15 ns of setup and 40 ps of hold
# at the slow corner against sign-off. The SRAM Liberty is the same file in both.
set cell_libs $platform/lib

# Signals and clocks may use TopMetal1, never TopMetal2
set route_layers Metal2-TopMetal1
set rc_rules $platform/rcx_patterns.rules

# Capacitance of each corner over the one extraction, as sign-off scales it
set rc_scales {slow 1.12 fast 0.88}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Take the tool's own options for the tree and the wiring check where the flow names them
proc tree_skew_options {skew} {
    return {}
}
proc wiring_faults {} {
    error "no wiring check: LAYOUT_BACKEND names no tool settings"
}
if {[info exists ::env(LAYOUT_BACKEND)] && $::env(LAYOUT_BACKEND) ne ""} {
    source $::env(LAYOUT_BACKEND)
}

# Read the constraints with the tree built or not
# Shift paths only get hold repair while scan_en is free, so the stages lift its case analysis
# from the functional constraints. Sign-off holds it in each mode.
proc read_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    read_timing
    set_extraction_rules_file $::rc_rules
    unset_case_analysis [get_ports scan_en]
}

# Load the previous stage's database with both corners
# Corners must be named before any library is read, so they come ahead of the database.
proc read_stage_corners {tree_built} {
    puts "layout: reading $::env(DB_IN)"
    define_corners {*}[dict keys $::corner_cells]
    read_db $::env(DB_IN)
    dict for {corner suffix} $::corner_cells {
        read_liberty -corner $corner $::cell_libs/sg13g2_stdcell_$suffix.lib
        foreach master $::sram_masters {
            read_liberty -corner $corner $::kit/sg13g2_sram/lib/${master}_[dict get $::corner_srams $corner].lib
        }
    }
    read_constraints $tree_built
    set_routing_layers -signal $::route_layers -clock $::route_layers
    set_dont_use $::dont_use_cells
}

# Read an extraction at each corner, with its capacitance scaled
# The copies differ from the extraction only in the SPEF's capacitance unit.
proc read_corner_parasitics {spef} {
    dict for {corner scale} $::rc_scales {
        set copy [file rootname $spef]_$corner.spef
        set in [open $spef r]
        set out [open $copy w]
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit name]} {
                puts $out "*C_UNIT [expr {$unit * $scale}] $name"
                break
            }
            puts $out $line
        }
        if {[eof $in]} {
            error "no capacitance unit in $spef"
        }
        fcopy $in $out
        close $in
        close $out
        read_spef -corner $corner $copy
        puts "layout: read $copy at $corner, capacitance times $scale"
    }
}

# Join supplies of cells added by the stage
proc connect_supplies {} {
    if {![info exists ::supply_rules]} {
        add_global_connection -net VDD -pin_pattern {^VDD$} -power
        add_global_connection -net VSS -pin_pattern {^VSS$} -ground
        set ::supply_rules 1
    }
    global_connect
}

# Early and late clock arrival at a pin for one corner, in ns
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] at $corner"
    }
    return [list $early $late]
}

proc pin_latency {pin corner} {
    lassign [pin_arrival $pin $corner] early late
    return [expr {($early + $late) / 2.0}]
}

proc report_corner_timing {title} {
    foreach corner [dict keys $::corner_cells] {
        puts [format "layout: %s at %s: setup worst %.3f ns, TNS %.3f ns, hold worst %.3f ns, TNS %.3f ns" \
            $title $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

# Find the clk register pins and the SRAM clock pins of a built tree, as odb pins
proc find_clock_sinks {} {
    set ::flop_pins {}
    set ::sram_pins {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend ::sram_pins $iterm
        } else {
            lappend ::flop_pins $iterm
        }
    }
}

# Measure the logic's mean latency and the SRAMs' lead at a corner
# A stride over one samples the registers, which is enough while tuning
proc logic_latency {corner {stride 1}} {
    set sum 0.0
    set low inf
    set high -inf
    set count 0
    for {set i 0} {$i < [llength $::flop_pins]} {incr i $stride} {
        set iterm [lindex $::flop_pins $i]
        incr count
        set latency [pin_latency [sta::db_to_sta_pin $iterm] $corner]
        set sum [expr {$sum + $latency}]
        set low [expr {min($low, $latency)}]
        set high [expr {max($high, $latency)}]
    }
    return [list [expr {$sum / $count}] $low $high]
}

proc sram_leads {corner {stride 1}} {
    set logic [lindex [logic_latency $corner $stride] 0]
    return [lmap iterm $::sram_pins {expr {$logic - [pin_latency [sta::db_to_sta_pin $iterm] $corner]}}]
}

proc report_leads {title} {
    foreach corner {fast slow} {
        lassign [logic_latency $corner] mean low high
        set leads [sram_leads $corner]
        puts [format "layout: %s at %s: logic latency %.3f ns (%.3f to %.3f), SRAM leads %s ns" $title $corner \
            $mean $low $high [join [lmap lead $leads {format %.3f $lead}] " "]]
    }
}

# Worst slack of the paths that the arguments of find_timing_paths pick
proc worst_path_slack {args} {
    set worst inf
    foreach path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Report the SRAM read at the slow corner and the SRAM inputs' hold at the fast one
proc report_sram_paths {title} {
    set clock_pins [lmap iterm $::sram_pins {sta::db_to_sta_pin $iterm}]
    set inputs [get_pins -of_objects [get_cells -of_objects $clock_pins] -filter "direction == input"]
    puts [format "layout: %s: SRAM read at slow %.3f ns; SRAM inputs hold at fast %.3f ns, setup at slow %.3f ns" \
        $title [worst_path_slack -from $clock_pins -path_delay max -scenes slow] \
        [worst_path_slack -to $inputs -path_delay min -scenes fast] \
        [worst_path_slack -to $inputs -path_delay max -scenes slow]]
}

# Print cell and macro area, fill cells left out
proc print_area {title} {
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    puts [format "layout: %s: %d cells, %.0f um2, with macros %.1f%% of the core" \
        $title $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Extract a routed DEF in OpenROAD, with the platform's rules and the technology LEF's via resistance
# The router's own extraction gave 3% more capacitance, twice the coupling and a quarter of the
# resistance of sign-off's, 76 ps less setup slack at the slow corner and 35 ps more hold slack at the
# fast one. OpenROAD's extraction of the same DEF is the SPEF that sign-off times.
proc extract_in_openroad {def spef} {
    set script [file rootname $spef]_extract.tcl
    set stream [open $script w]
    puts $stream [join [concat [list [list read_lef $::tech_lef] [list read_lef $::cell_lef]] \
        [lmap master $::sram_masters {list read_lef $::platform/lef/$master.lef}] \
        [list [list read_def $def] {define_process_corner -ext_model_index 0 X} \
            [list extract_parasitics -ext_model_file $::rc_rules] [list write_spef $spef]]] "\n"]
    close $stream
    puts "layout: extracting $def in OpenROAD, log in [file rootname $spef]_extract.log"
    exec openroad -no_splash -no_init -threads 1 -exit $script > [file rootname $spef]_extract.log 2>@1
}
