# Post-route ECO

source [file dirname [info script]]/corners.tcl
read_stage_corners 1

# Repair only what misses on the extracted wires
# Setup and hold repair then aim 30 ps past zero, since rerouted wires come out a little different
# from the repair's estimate.
set setup_aim 0.03

# Repair setup up to the release's floor at the slow corner
# A release gives back at most 0.1 ns of the slack that the one before it signed off (1.528 ns at slow
# in release 2.0), and extraction and routing noise move the worst path by a few tens of ps, so every
# path under 1.55 ns is repaired. About 40 endpoints sit under it.
set setup_floor_release 1.55
set hold_aim 0.03
set hold_cell sg13g2_dlygate4sd3_1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {![llength [info procs eco_repair_options]]} {
    proc eco_repair_options {kind} {
        return {}
    }
}

# Time on extracted wires and count the slew, capacitance and fanout misses
# Both read a DEF of the layout as it stands, as sign-off extracts it.
proc time_extracted {title def} {
    extract_in_openroad $def $::stage_dir/eco.spef
    read_corner_parasitics $::stage_dir/eco.spef
    report_corner_timing $title
    set setup inf
    set hold inf
    foreach corner [dict keys $::corner_cells] {
        set setup [expr {min($setup, [worst_slack -max -scene $corner])}]
        set hold [expr {min($hold, [worst_slack -min -scene $corner])}]
    }
    set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    puts [format "layout: %s: %d slew, %d capacitance and %d fanout violations" $title {*}$limits]
    return [list $setup $hold {*}$limits]
}

# Note each cell's master and place, and each signal net's pins
proc cell_states {} {
    set states {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Hand the routed layout on as it came
proc pass_through {} {
    set source [file rootname $::env(DB_IN)]
    file copy -force $source.odb $::stage_dir/wae.odb
    file copy -force $source.def $::stage_dir/wae.def
    puts "layout: eco: handed $source.odb and .def on unchanged"
}

proc write_summary {items} {
    set summary [open $::stage_dir/eco.txt w]
    dict for {key value} $items {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.4f $value]
        }
        puts $summary "$key $value"
    }
    close $summary
}

set start [clock seconds]
lassign [time_extracted "before the ECO" [file rootname $::env(DB_IN)].def] setup_before hold_before slew cap fanout
set limits_before [expr {$slew + $cap + $fanout}]
set repair_setup [expr {$setup_before < $setup_floor_release}]
# Measure the port budgets' reference at the fast corner against sign-off's
# Sign-off times one corner at a time and takes the register nearest that corner's mean arrival. This
# session holds both corners and takes one register for both, which can sit off sign-off's at the fast
# corner. Hold repair then aims past zero by the difference, so that the ports' hold is not read better
# than sign-off reads it.
proc fast_reference_offset {} {
    set latencies {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        dict set latencies [get_full_name $pin] [pin_latency $pin fast]
    }
    if {![dict size $latencies]} {
        error "no clk registers to take the port reference from"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set nearest {}
    set nearest_gap inf
    dict for {name latency} $latencies {
        set gap [expr {abs($latency - $mean)}]
        if {$gap < $nearest_gap || ($gap == $nearest_gap && [string compare $name $nearest] < 0)} {
            set nearest $name
            set nearest_gap $gap
        }
    }
    set used [get_full_name [lindex $::core [expr {[lsearch $::core -reference_pin] + 1}]]]
    if {![dict exists $latencies $used]} {
        error "the constraints' reference $used is no clk register"
    }
    set offset [expr {[dict get $latencies $used] - [dict get $latencies $nearest]}]
    puts [format "layout: eco: port reference at fast: %s (%.3f ns) here, %s (%.3f ns) by the fast corner's mean, %+.3f ns" \
        $used [dict get $latencies $used] $nearest [dict get $latencies $nearest] $offset]
    return $offset
}
set reference_offset [fast_reference_offset]
set hold_aim [expr {max($hold_aim, abs($reference_offset))}]
set repair_hold [expr {$hold_before < $hold_aim}]
set repair_limits [expr {$limits_before > 0}]

# Measure the clk registers' arrival on the extracted wires, and its spread
# The tree is balanced on estimated wires, whose resistance is about half of the extraction's (the
# technology LEF gives 20 ohm a via), so branches with more wire come out late after routing.
set clock_spread_aim 0.10
proc clk_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_latency {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_latency $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc clock_spread {pins corner} {
    set latencies [lmap pin $pins {pin_latency $pin $corner}]
    return [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
}

set clk_registers [clk_register_pins]
set spread_slow_before [clock_spread $clk_registers slow]
set spread_fast_before [clock_spread $clk_registers fast]
set trim_clock [expr {$spread_slow_before > $clock_spread_aim}]
puts [format "layout: eco: clk registers spread %.3f ns at slow, %.3f ns at fast" $spread_slow_before $spread_fast_before]

# Stop here when nothing misses
if {!$repair_setup && !$repair_hold && !$repair_limits && !$trim_clock} {
    puts "layout: eco: nothing misses, so nothing is repaired"
    puts "layout: eco: 0 cells changed, 0 nets rerouted"
    puts [format "layout: eco: setup worst %.3f ns before and after, hold worst %.3f ns before and after" \
        $setup_before $hold_before]
    pass_through
    write_summary [list cells_changed 0 nets_rerouted 0 setup_before $setup_before setup_after $setup_before \
        hold_before $hold_before hold_after $hold_before limits_before $limits_before limits_after $limits_before]
    exit 0
}

# Repair on the extracted wires, with the router following each edit
set cells_before [cell_states]
set pins_before [net_pins]
remove_fillers
global_route -start_incremental

# Resize the tree's cells from the head down, each towards the mean arrival of the registers below it
# A cell is only ever made smaller, which delays the early branches. Upsizing the late ones as well
# drew 26.27 mW on the workload in release 2.1's first run, with 34 buf_16 in the control unit's
# tree alone, against 25.78 mW and 0.200 ns of skew at slow when the sizes only fall.
# This runs ahead of the repairs, which time new wires by estimate, so that every size is judged on
# the extraction. Only the tree builder's own cells of clk are resized, never the trunk, the heads or
# the SRAM branches, so the SRAMs' lead stays as built. A size that costs worst setup or hold slack
# is taken back. A cell with at most a cluster's registers below it keeps the leaves' slew limit.
set trim_tolerance 0.010
set trim_samples 6
set trim_fast_weight 1.0
set trim_hold_aim 0.08

# Slew limits at the slow corner
# 0.18 ns at a leaf read 0.12 ns at the typical corner, under the 150 ps that sign-off allows a clock pin.
set leaf_slew_limit 0.18
set branch_slew_limit 0.25

proc registers_below {inst} {
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [sta::db_to_sta_pin $iterm]
            if {[get_property $pin is_register_clock]} {
                lappend found $pin
            } else {
                lappend found {*}[registers_below [$iterm getInst]]
            }
        }
    }
    return $found
}

proc sample_of {pins count} {
    set step [expr {max(1, [llength $pins] / $count)}]
    set sample {}
    for {set i 0} {$i < [llength $pins] && [llength $sample] < $count} {incr i $step} {
        lappend sample [lindex $pins $i]
    }
    return $sample
}

proc trim_cell {inst sample slew_limit} {
    if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
        return 0
    }
    set cell [sta::db_to_sta_inst $inst]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set best_size $size
    set best_cost inf
    foreach candidate {1 2 4 8 16} {
        if {$candidate > $size} {
            continue
        }
        replace_cell $cell ${family}_$candidate
        if {[get_property $output slew_max] > $slew_limit && $candidate != $size} {
            continue
        }
        set cost [expr {abs([mean_latency $sample slow] - $::trim_mean_slow) \
            + $::trim_fast_weight * abs([mean_latency $sample fast] - $::trim_mean_fast)}]
        if {$candidate == $size} {
            set cost [expr {$cost - $::trim_tolerance}]
        }
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_size $candidate
        }
    }
    replace_cell $cell ${family}_$best_size
    return [expr {$best_size != $size}]
}

set clock_cells_resized 0
if {$trim_clock} {
    set trim_mean_slow [mean_latency $clk_registers slow]
    set trim_mean_fast [mean_latency $clk_registers fast]
    set setup_floor [worst_slack -max -scene slow]
    set hold_floor [worst_slack -min -scene fast]
    set is_clk_register [dict create]
    foreach pin $clk_registers {
        dict set is_clk_register [get_full_name $pin] 1
    }

    # List the tree's cells level by level, passing through the clock gates
    set level [list [[block] findInst clk_logic_buffer]]
    set tree_cells {}
    while {[llength $level]} {
        set next {}
        foreach inst $level {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach iterm [[$output getNet] getITerms] {
                    set load [$iterm getInst]
                    if {[$iterm isInputSignal] && ([string match clkbuf_* [$load getName]]
                            || [[$load getMaster] getName] eq "sg13g2_slgcp_1")} {
                        lappend next $load
                    }
                }
            }
        }
        lappend tree_cells {*}[lmap inst $next {
            if {![string match clkbuf_* [$inst getName]]} continue
            set inst
        }]
        set level $next
    }

    # Resize each cell whose registers stray from the mean
    set taken_back 0
    foreach inst $tree_cells {
        set below [lmap pin [registers_below $inst] {
            if {![dict exists $is_clk_register [get_full_name $pin]]} continue
            set pin
        }]
        if {![llength $below]} {
            continue
        }
        set sample [sample_of $below $trim_samples]
        if {abs([mean_latency $sample slow] - $trim_mean_slow) <= 2 * $trim_tolerance
                && abs([mean_latency $sample fast] - $trim_mean_fast) <= $trim_tolerance} {
            continue
        }
        set master [[$inst getMaster] getName]
        set slew_limit [expr {[llength $below] <= 8 ? $leaf_slew_limit : $branch_slew_limit}]
        if {![trim_cell $inst $sample $slew_limit]} {
            continue
        }
        if {[worst_slack -max -scene slow] < $setup_floor || [worst_slack -min -scene fast] < $hold_floor} {
            replace_cell [sta::db_to_sta_inst $inst] $master
            incr taken_back
            continue
        }
        incr clock_cells_resized
    }
    puts "layout: eco: resized $clock_cells_resized of [llength $tree_cells] clk tree cells, $taken_back sizes taken back for slack"
    puts [format "layout: eco: clk registers spread after resizing %.3f ns at slow, %.3f ns at fast" \
        [clock_spread $clk_registers slow] [clock_spread $clk_registers fast]]

    # Patch every end under 80 ps of hold, which keeps the 70 ps that the ECO reached before the trim
    # Resizing moves capture clocks, which leaves a few ends between the repair's aim and 70 ps, and
    # rerouting takes a few ps more.
    set repair_hold [expr {[worst_slack -min] < $hold_aim}]
    set patch_aim [expr {max($hold_aim, $trim_hold_aim)}]
} else {
    set patch_aim $hold_aim
}

if {$repair_limits} {
    repair_design
}
if {$repair_setup} {
    repair_timing -setup -setup_margin [expr {$setup_floor_release + $setup_aim}] {*}[eco_repair_options few]
}

# Repair setup in full where a few cells were not enough
if {$repair_setup && [worst_slack -max -scene slow] < $setup_floor_release} {
    repair_timing -setup -setup_margin [expr {$setup_floor_release + $setup_aim}] {*}[eco_repair_options setup]
}
if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_aim {*}[eco_repair_options hold]
}

# Put a delay cell before each end that hold repair left
# Hold repair can stop with a few ends short; one delay cell on the end's own pin mends them.
set patched {}
if {$repair_hold || $trim_clock} {
    foreach corner [dict keys $corner_cells] {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $patch_aim \
                -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {[get_property $pin is_port] || $name in $patched} {
                continue
            }
            set index [llength $patched]
            insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold_$index \
                -net_name eco_hold_net_$index
            lappend patched $name
        }
    }
    puts "layout: eco: [llength $patched] delay cells put before ends that hold repair left"
}

# Legalise the new and changed cells while the others stay locked
proc legalise_changed {states_before} {
    set states [cell_states]
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $states_before $name] && [dict get $states_before $name] eq [dict get $states $name]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    filler_placement $::fill_cells
    connect_supplies
}
legalise_changed $cells_before

# Compare cells and nets with the routed layout
set cells_after [cell_states]
set added {}
set resized {}
set moved {}
set removed {}
set touched {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        lappend resized $name
    } elseif {[dict get $cells_before $name] ne $state} {
        lappend moved $name
    } else {
        continue
    }
    lappend touched {*}[signal_nets [[block] findInst $name]]
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed $name
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend touched $name
    }
}
set touched [lsort -unique $touched]
set changed [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
set report [open $stage_dir/changes.txt w]
puts $report "# Cells changed by flow/eco.tcl"
foreach kind {added resized moved removed} {
    foreach name [set $kind] {
        set state [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : [dict get $cells_before $name]}]
        puts $report "$kind $name [lindex $state 0]"
    }
}
foreach name $touched {
    puts $report "rerouted $name"
}
close $report
puts [format "layout: eco: %d cells changed (%d added, %d resized, %d moved, %d removed), %d nets to reroute" \
    $changed [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $touched]]

# Hand the layout on as it came when the repair changed no cell
if {$changed == 0} {
    puts "layout: eco: the repair changed nothing"
    puts "layout: eco: 0 cells changed, 0 nets rerouted"
    puts [format "layout: eco: setup worst %.3f ns before and after, hold worst %.3f ns before and after" \
        $setup_before $hold_before]
    pass_through
    write_summary [list cells_changed 0 nets_rerouted 0 setup_before $setup_before setup_after $setup_before \
        hold_before $hold_before hold_after $hold_before limits_before $limits_before limits_after $limits_before]
    exit 0
}

# Take the touched nets' wires away and route them again, then check the wiring, rules and antennas
proc reroute_and_check {touched} {
    foreach name $touched {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::stage_dir/route_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "layout: eco: detailed routing left $violations violations"

    set faults [wiring_faults]
    puts "layout: eco: the wiring check found $faults faults"
    drt::check_drc -output_file $::stage_dir/drc.rpt
    set markers 0
    set drc [open $::stage_dir/drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $drc
    puts "layout: eco: check_drc found $markers violations, in $::stage_dir/drc.rpt"
    set antennas [check_antennas -report_file $::stage_dir/antenna.rpt]
    puts "layout: eco: check_antennas found $antennas violations"
    return [list $violations $faults $markers $antennas]
}
lassign [reroute_and_check $touched] violations faults markers antennas
print_area "after the ECO"
save_stage wae

# Time the result on fresh extraction, after saving, since extraction drops patches
lassign [time_extracted "after the ECO" $stage_dir/wae.def] setup_after hold_after slew cap fanout

# Buffer each net that misses slew after rerouting next to its driver, and route it again
# Rerouting can lengthen a net that the repair left alone. In release 2.4's first layout the
# incremental route took 961 nets off, and three from below the lower tile came back round it into
# the channel with up to 3.34 ns of slew against a limit of 2.51 ns. Most of their drivers have no
# stronger size, so a strong buffer takes over the long wire. Nets of registers stay as the scan
# stage built them.
set slew_buffer sg13g2_buf_4
proc buffer_slow_nets {} {
    set limit [sta::max_slew_check_limit]
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin slew_max] > $limit} {
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
    set buffers {}
    foreach name [lsort -unique $nets] {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "layout: eco: net $name misses slew and has no single driver, so it is left"
            continue
        }
        set inst [[block] findInst [get_full_name [get_cells -of_objects $driver]]]
        set master [[$inst getMaster] getName]
        if {[regexp {df|dl|lgcp} $master]} {
            puts "layout: eco: net $name misses slew behind register $master, so it is left"
            continue
        }
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -buffer_cell $::slew_buffer -net $name -location [list [microns $x] [microns $y]] \
            -buffer_name slew_buffer]
        puts "layout: eco: net $name of $master buffered by [get_full_name $buffer]"
        lappend buffers [get_full_name $buffer]
    }
    return $buffers
}
if {$slew > 0} {
    set states_rerouted [cell_states]
    set pins_rerouted [net_pins]
    set buffers [buffer_slow_nets]
    if {[llength $buffers]} {
        remove_fillers
        global_route -start_incremental
        legalise_changed $states_rerouted
        set states_buffered [cell_states]
        set retouched {}
        dict for {name state} $states_buffered {
            if {![dict exists $states_rerouted $name] || [dict get $states_rerouted $name] ne $state} {
                lappend retouched {*}[signal_nets [[block] findInst $name]]
            }
        }
        set retouched [lsort -unique $retouched]
        puts "layout: eco: [llength $buffers] nets buffered for slew, [llength $retouched] nets to reroute"
        set report [open $stage_dir/changes.txt a]
        foreach name $buffers {
            puts $report "added $name $slew_buffer"
        }
        foreach name $retouched {
            puts $report "rerouted $name"
        }
        close $report
        lassign [reroute_and_check $retouched] violations faults markers antennas
        print_area "after the slew pass"
        save_stage wae
        set added [concat $added $buffers]
        set touched [lsort -unique [concat $touched $retouched]]
        set changed [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
        lassign [time_extracted "after the slew pass" $stage_dir/wae.def] setup_after hold_after slew cap fanout
    }
}
set limits_after [expr {$slew + $cap + $fanout}]
puts "layout: eco: $changed cells changed, [llength $touched] nets rerouted"
puts [format "layout: eco: setup worst %.3f ns before and %.3f ns after, hold worst %.3f ns before and %.3f ns after" \
    $setup_before $setup_after $hold_before $hold_after]
puts "layout: eco: took [expr {[clock seconds] - $start}] s"
write_summary [list cells_changed $changed cells_added [llength $added] cells_resized [llength $resized] \
    clock_cells_resized $clock_cells_resized clk_spread_slow_before $spread_slow_before \
    clk_spread_fast_before $spread_fast_before \
    cells_moved [llength $moved] cells_removed [llength $removed] nets_rerouted [llength $touched] \
    setup_before $setup_before setup_after $setup_after hold_before $hold_before hold_after $hold_after \
    limits_before $limits_before limits_after $limits_after route_violations $violations \
    wiring_faults $faults drc_markers $markers antenna_violations $antennas]

# Stop the flow on any fault left, after saving the layout for a look
if {$violations || $faults || $markers || $antennas} {
    error "the ECO left $violations route violations, $faults wiring faults, $markers rule markers and $antennas antenna violations"
}
