# Plain constraints of one mode at one corner

source [file dirname [info script]]/common.tcl

set view_corner $::env(VIEW_CORNER)
set mode $::env(SDC_MODE)
set mode_sdc $::env(SDC_FILE)
set cell_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_suffixes $view_corner]} {
    error "VIEW_CORNER is '$view_corner'; it must be slow, typ or fast"
}

# Load the routed DEF at this corner alone
# The session runs in OpenROAD, sign-off's timer, because dozens of registers lie within a picosecond
# of the mean arrival, and another timer picks another reference register. OpenROAD reads the routed DEF,
# not the router's database.
puts "layout: reading $::env(DEF_IN) at the $view_corner corner for the $mode mode"
read_lefs
read_def $::env(DEF_IN)
read_liberty $::platform/lib/sg13g2_stdcell_[dict get $cell_suffixes $view_corner].lib
foreach master $::sram_masters {
    read_liberty $::kit/sg13g2_sram/lib/${master}_[dict get $sram_suffixes $view_corner].lib
}
if {$view_corner eq "typ"} {
    set spef $::env(SPEF_IN)
} else {
    set spef [file rootname $::env(SPEF_IN)]_$view_corner.spef
}
read_spef $spef

# Read the mode file on the built tree
# The script that it sources picks each clock's reference register from this corner's arrivals, and the
# chip has no copy of it, so the file is written out again below with that register named.
set ::clock_tree_built 1
read_sdc $mode_sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
puts "layout: read $mode_sdc on $spef"

# Take each clock's reference register from the constraints as the timer holds them
set held [file tempfile held_sdc .sdc]
close $held
write_sdc $held_sdc
set stream [open $held_sdc]
set held_text [read $stream]
close $stream
file delete $held_sdc
set references {}
foreach {- clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $held_text] {
    dict set references $clock $pin 1
}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "$clock has port budgets against [dict size $pins] reference registers: [dict keys $pins]"
    }
    dict set references $clock [lindex [dict keys $pins] 0]
}

# Measure each reference's early and late arrival
set arrivals {}
dict for {clock pin} $references {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin"
    }
    dict set arrivals $clock [list $early $late]
    puts [format "layout: %s %s: %s budgets count from %s, late %.3f ns, early %.3f ns" \
        $mode $view_corner $clock $pin $late $early]
}

# Objects keep the words that found them, and commands print themselves
namespace eval plain {
    variable objects {}
    variable lines {}
    variable getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}
    variable commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_clock_sense set_clock_gating_check set_timing_derate set_case_analysis
        set_logic_zero set_logic_one set_disable_timing set_driving_cell set_drive set_input_transition set_load set_fanout_load
        set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path group_path
        set_max_transition set_max_capacitance set_max_fanout set_operating_conditions set_units}
}

proc plain::object {text} {
    variable objects
    set token "@[dict size $objects]@"
    dict set objects $token $text
    return $token
}

proc plain::word {word} {
    variable objects
    if {[dict exists $objects $word]} {
        return [dict get $objects $word]
    }
    set found [lmap item $word {expr {[dict exists $objects $item] ? [dict get $objects $item] : ""}}]
    if {[llength $word] > 1 && "" ni $found} {
        return "\[list [join $found]\]"
    }
    if {[regexp {^[-A-Za-z0-9_.:]+$} $word]} {
        return $word
    }
    if {[string first "\{" $word] < 0 && [string first "\}" $word] < 0 && [string first "\\" $word] < 0} {
        return "\{$word\}"
    }
    error "cannot write the word '$word' plainly"
}

proc plain::command {name args} {
    variable getters
    variable commands
    variable lines
    if {$name in $getters} {
        return [object "\[[join [concat $name [lmap arg $args {plain_pattern $arg}]]]\]"]
    }
    if {$name in $commands} {
        lappend lines [join [concat $name [lmap arg $args {word $arg}]]]
        return
    }
    if {$name eq "at_mean_arrival" && [llength $args] == 1} {
        set clock [lindex $args 0]
        if {![dict exists $::references $clock]} {
            error "the timer holds no reference register for $clock"
        }
        return [list -clock $clock -reference_pin [object "\[get_pins \{[dict get $::references $clock]\}\]"]]
    }
    error "$name is no constraint that this script can write plainly"
}

proc plain::plain_pattern {arg} {
    variable objects
    if {[dict exists $objects $arg]} {
        return [dict get $objects $arg]
    }
    if {[string index $arg 0] eq "-" || [regexp {^[A-Za-z0-9_]+$} $arg]} {
        return $arg
    }
    return "\{$arg\}"
}

proc plain::source {file} {
    if {[file normalize $file] ne "/opt/signoff/sdc.tcl"} {
        error "$file is sourced by the mode file and cannot be resolved"
    }
}

# Resolve the mode file command by command, keeping its comments
set resolver [interp create]
$resolver eval {set ::clock_tree_built 1}
$resolver eval {rename unknown {}}
$resolver alias unknown plain::command
$resolver eval {rename source {}}
$resolver alias source plain::source

set stream [open $mode_sdc]
set mode_lines [split [read $stream] "\n"]
close $stream

# Drop the mode file's title
while {[llength $mode_lines] && [string match "#*" [lindex $mode_lines 0]]} {
    set mode_lines [lrange $mode_lines 1 end]
}

set body {}
set notes {}
set chunk ""
foreach line $mode_lines {
    set text [string trim $line]
    if {$chunk eq "" && ($text eq "" || [string index $text 0] eq "#")} {
        lappend notes $text
        continue
    }
    append chunk $line "\n"
    if {![info complete $chunk]} {
        continue
    }
    set plain::lines {}
    $resolver eval $chunk
    set chunk ""
    if {![llength $plain::lines]} {
        continue
    }

    # Set the written lines under the comments that led to them, a blank line before each group
    if {[llength $body] && "" in $notes} {
        lappend body ""
    }
    foreach note [split [string trim [join $notes "\n"]] "\n"] {
        if {$note ne "" || [lindex $body end] ne ""} {
            lappend body $note
        }
    }
    if {[lindex $body end] eq ""} {
        set body [lrange $body 0 end-1]
    }
    set notes {}
    lappend body {*}$plain::lines
}
if {$chunk ne ""} {
    error "$mode_sdc ends inside a command"
}
interp delete $resolver

# Title and reference registers
set titles {func "Functional mode" shift "Scan shift mode"}
set title [expr {[dict exists $titles $mode] ? [dict get $titles $mode] : "Mode $mode"}]
set head [list "# $title of wae at the $view_corner corner" "" \
    "# Written by make views from $mode_sdc as read on the routed layout, with parasitics from" \
    "# [file tail $spef]. Times are in ns and loads in pF. The port budgets count from the register of" \
    "# each clock nearest its mean arrival at the registers at this corner, a -max budget from the late" \
    "# arrival at its clock pin and a -min budget from the early one:" "#"]
dict for {clock pin} $references {
    lassign [dict get $arrivals $clock] early late
    lappend head [format "#   %-9s %-50s late %.3f ns, early %.3f ns" $clock $pin $late $early]
}

set sdc_file $stage_dir/wae_${mode}_${view_corner}.sdc
set stream [open $sdc_file w]
puts $stream [join [concat $head [list ""] $body] "\n"]
close $stream
puts "layout: wrote $sdc_file, [llength $body] lines"

# Reference registers for the table of all modes and corners
set stream [open $::env(REFERENCE_TSV) a]
dict for {clock pin} $references {
    lassign [dict get $arrivals $clock] early late
    puts $stream [join [list $mode $view_corner $clock $pin [format %.4f $late] [format %.4f $early]] "\t"]
}
close $stream
