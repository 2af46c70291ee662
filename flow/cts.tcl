# Clock tree

source [file dirname [info script]]/corners.tcl
read_stage_corners 0

# Tree settings
# The Liberty fanout limit of 8 holds on clock nets too, so no cluster may be larger.
set cluster_size 8
set max_skew 0.15
set trunk_step 250.0
set branch_step 250.0
set trunk_cell sg13g2_buf_8
set root_cell sg13g2_buf_16
set branch_cell sg13g2_buf_8
set last_branch_cell sg13g2_buf_4
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}

# SRAM clock lead over the logic at the fast corner, where it covers the inputs' hold
set sram_lead 0.40
set sram_lead_tolerance 0.04
set tuning_stride 16
set hold_margin 0.05

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the nearest point in a row, so that new cells start close to a legal site
set row_boxes [lmap row [[block] getRows] {$row getBBox}]
proc nearest_site {x y} {
    set best {}
    set best_distance inf
    foreach box $::row_boxes {
        set px [expr {min(max($x, [$box xMin] + 2000), [$box xMax] - 2000)}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return $best
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    return $net
}

# Add a buffer or delay cell from one net to another, near a point
# Cells and nets never share a name: the sign-off's power analysis refuses such a netlist.
proc add_cell {master_name name x y input_net output_net} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [block] $master $name]
    lassign [nearest_site $x $y] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    lappend ::hand_cells $inst
    return $inst
}
set hand_cells {}

# Put a cell in front of one load pin, next to it
proc insert_before {iterm master_name name} {
    set net [$iterm getNet]
    lassign [box_centre [$iterm getBBox]] x y
    set output [new_net ${name}_net]
    $iterm disconnect
    $iterm connect $output
    return [add_cell $master_name $name $x $y $net $output]
}

# Take such a cell out again
proc remove_cell {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set iterm
    }]
    set ::hand_cells [lsearch -all -inline -not -exact $::hand_cells $inst]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
}

# Lay buffers along an L from one point to another, horizontal leg first
proc points_along {x0 y0 x1 y1 step {vertical_first 0}} {
    set corner [expr {$vertical_first ? [list $x0 $y1] : [list $x1 $y0]}]
    lassign $corner cx cy
    set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
    set total [expr {$first + abs($x1 - $cx) + abs($y1 - $cy)}]
    set count [expr {max(1, int(ceil($total / $step)))}]
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
        set d [expr {$total * $k / $count}]
        if {$d <= $first} {
            set f [expr {$first > 0 ? $d / $first : 1.0}]
            lappend points [list [expr {round($x0 + ($cx - $x0) * $f)}] [expr {round($y0 + ($cy - $y0) * $f)}]]
        } else {
            set rest [expr {$total - $first}]
            set f [expr {($d - $first) / $rest}]
            lappend points [list [expr {round($cx + ($x1 - $cx) * $f)}] [expr {round($cy + ($y1 - $cy) * $f)}]]
        }
    }
    return $points
}

# Buffer every port but the clocks, which get the trunk and the ring's tree
# The repairs leave ports that have a delay and a driver unbuffered, so each port gets its buffer
# here, kept by dont_touch.
set port_cell sg13g2_buf_4
set port_buffers 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {clk ring_clk}} {
        continue
    }
    set plain [regsub -all {[^A-Za-z0-9_]} $name _]
    lassign [box_centre [$bterm getBBox]] x y
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [$net getITerms]
        if {![llength $loads]} {
            continue
        }
        set buffered [new_net ${plain}_port]
        $buffered setSigType SIGNAL
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffered
        }
        add_cell $port_cell ${plain}_port_buffer $x $y $net $buffered
    } else {
        set inner [new_net ${plain}_port]
        $inner setSigType SIGNAL
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        add_cell $port_cell ${plain}_port_buffer $x $y $inner $net
    }
    incr port_buffers
}
detailed_placement
puts "layout: $port_buffers port buffers"

# Find the clock nets and the die centre
set clock_port [[block] findBTerm clk]
set ring_port [[block] findBTerm ring_clk]
set clock_net [$clock_port getNet]
set ring_net [$ring_port getNet]
lassign [box_centre [[block] getDieArea]] centre_x centre_y
lassign [box_centre [$clock_port getBBox]] port_x port_y
puts [format "layout: die centre %.1f %.1f um, clk enters at %.1f %.1f um" \
    [microns $centre_x] [microns $centre_y] [microns $port_x] [microns $port_y]]

# Take the SRAM clock pins off the clock net; each gets its own early branch after the tree
set sram_pins {}
set logic_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
        lappend sram_pins $iterm
    } else {
        lappend logic_pins $iterm
    }
}
foreach iterm [concat $sram_pins $logic_pins] {
    $iterm disconnect
}
puts "layout: [llength $logic_pins] clk pins of registers and gates, [llength $sram_pins] SRAM clock pins"

# Run a buffered trunk from the port, north out of the bank gap and then west, to the root at the centre
# The tree then starts at the die centre, as far from the tiles in the west as from the address
# ports in the east, and the trunk's own delay is shared by every sink.
set net $clock_net
set index 0
set trunk_points [points_along $port_x $port_y $centre_x $centre_y [dbu $trunk_step] 1]
foreach point [lrange $trunk_points 0 end-1] {
    set next [new_net clk_trunk_${index}_net]
    add_cell $trunk_cell clk_trunk_$index {*}$point $net $next
    set net $next
    incr index
}
set root_net [new_net clk_root]
set root [add_cell $root_cell clk_root_buffer $centre_x $centre_y $net $root_net]
puts "layout: trunk of $index buffers from the clk port to the root at the centre"

# Hang the registers on the logic head, which can take extra delay ahead of the tree
set logic_net [new_net clk_logic]
set logic_head [add_cell $root_cell clk_logic_buffer $centre_x [expr {$centre_y + [dbu 8.0]}] $root_net $logic_net]
foreach iterm $logic_pins {
    $iterm connect $logic_net
}

# Find the nets behind clock gates, each with its depth below the head
# A net behind a gate gets a tree only when it is named, and a buffer or inverter between
# gates adds no depth.
proc gated_nets {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
            continue
        }
        set inst [sta::db_to_sta_inst [$iterm getInst]]
        set cell [get_lib_cells -of_objects $inst]
        set is_gate [get_property $cell is_clock_gate]
        if {!$is_gate && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            continue
        }
        set below [expr {$is_gate ? $depth + 1 : $depth}]
        foreach output [[$iterm getInst] getITerms] {
            set gated [$output getNet]
            if {[$output isOutputSignal] && $gated ne "NULL"} {
                lappend found [list $gated $below] {*}[gated_nets $gated $below]
            }
        }
    }
    return $found
}
set gated [dict create]
foreach net [list $logic_net $ring_net] {
    foreach entry [gated_nets $net 0] {
        lassign $entry gated_net depth
        dict lappend gated $depth [$gated_net getName]
    }
}
set depths [lsort -integer -decreasing [dict keys $gated]]
foreach depth $depths {
    puts "layout: [llength [dict get $gated $depth]] clock nets behind gates at depth $depth"
}

# Give a buffer to each gated net that its build left without one
# The tree builder can leave a net of ten registers or fewer on the gate's own output, which the
# gate's drive and the sign-off's clock check do not allow. The buffer sits at the registers' middle.
set bare_net_cell sg13g2_buf_8
set bare_nets 0
proc buffer_bare_gated_nets {names} {
    set added 0
    foreach name $names {
        set net [[block] findNet $name]
        set driver {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
                lassign [box_centre [$iterm getBBox]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs] || $driver eq ""} {
            continue
        }
        set x [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
        set y [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        insert_buffer -buffer_cell $::bare_net_cell -net [get_nets -of_objects [sta::db_to_sta_pin $driver]] \
            -location [list $x $y] -buffer_name gated_tree_$::bare_nets -net_name gated_tree_net_$::bare_nets
        puts "layout: [llength $xs] registers on $name had no tree, buffered by gated_tree_$::bare_nets"
        incr ::bare_nets
        incr added
    }
    if {$added} {
        detailed_placement
    }
}

# Build the trees behind the gates first, deepest first, then those on the logic head and ring_clk
# A parent and a child net built in one call leave the child's registers late, so each depth gets
# its own build. Each later build keeps the trees below it and takes their delay into account.
connect_supplies
foreach depth $depths {
    clock_tree_synthesis -clk_nets [dict get $gated $depth] \
        -sink_clustering_size $cluster_size {*}[tree_skew_options $max_skew]
    buffer_bare_gated_nets [dict get $gated $depth]
}
clock_tree_synthesis -clk_nets [list [$logic_net getName] [$ring_net getName]] \
    -sink_clustering_size $cluster_size {*}[tree_skew_options $max_skew]
puts "layout: $bare_nets gated nets buffered after their build"
estimate_parasitics -placement

# Measure the logic at its registers, which the SRAMs' branches are tuned against
set flop_pins [lmap pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {sta::sta_to_db_pin $pin}]
puts "layout: [llength $flop_pins] clk registers on the tree"

# Give each SRAM its own buffered branch from the root
set branch 0
foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set macro_box [$inst getBBox]
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    set clearance [dbu [expr {$macro_halo + 4.0}]]
    if {abs($pin_y - [$macro_box yMin]) < abs($pin_y - [$macro_box yMax])} {
        set end_y [expr {[$macro_box yMin] - $clearance}]
    } else {
        set end_y [expr {[$macro_box yMax] + $clearance}]
    }
    set net $root_net
    set points [points_along $centre_x $centre_y $pin_x $end_y [dbu $branch_step]]
    set k 0
    foreach point $points {
        set name clk_sram_${branch}_$k
        set next [new_net ${name}_net]
        set master [expr {$k == [llength $points] - 1 ? $last_branch_cell : $branch_cell}]
        add_cell $master $name {*}$point $net $next
        set net $next
        incr k
    }
    $iterm connect $net
    puts "layout: SRAM branch $branch of $k buffers to [plain_name $inst]"
    incr branch
}
connect_supplies
estimate_parasitics -placement

report_leads "before tuning"

# Delay the logic head until the earliest SRAM leads by the aim, one cell at a time
# A cell that overshoots by more than the tolerance is taken out and a shorter one tried.
set count 0
foreach master $delay_cells {
    while {1} {
        set short [expr {$sram_lead - [tcl::mathfunc::min {*}[sram_leads fast $tuning_stride]]}]
        if {$short <= $sram_lead_tolerance} {
            break
        }
        set inst [insert_before [$logic_head findITerm A] $master clk_logic_delay_$count]
        estimate_parasitics -placement
        set over [expr {$sram_lead - [tcl::mathfunc::min {*}[sram_leads fast $tuning_stride]]}]
        if {$over < -$sram_lead_tolerance} {
            remove_cell $inst
            estimate_parasitics -placement
            break
        }
        incr count
    }
}
puts "layout: $count delay cells ahead of the logic tree"

# Delay each SRAM branch that leads by more than the aim
set index 0
foreach iterm $sram_pins {
    set count 0
    foreach master $delay_cells {
        while {1} {
            set logic [lindex [logic_latency fast $tuning_stride] 0]
            set lead [expr {$logic - [pin_latency [sta::db_to_sta_pin $iterm] fast]}]
            if {$lead - $sram_lead <= $sram_lead_tolerance} {
                break
            }
            set inst [insert_before $iterm $master clk_sram_${index}_delay_$count]
            estimate_parasitics -placement
            set lead [expr {$logic - [pin_latency [sta::db_to_sta_pin $iterm] fast]}]
            if {$lead < $sram_lead - $sram_lead_tolerance} {
                remove_cell $inst
                estimate_parasitics -placement
                break
            }
            incr count
        }
    }
    puts "layout: $count delay cells on the branch to [plain_name [$iterm getInst]]"
    incr index
}
report_leads "after tuning"

# Keep the port buffers, the trunk, the heads and the SRAM branches as built
foreach inst $hand_cells {
    set_dont_touch [sta::db_to_sta_inst $inst]
}
connect_supplies

# Time with the tree: port budgets now count from the registers' mean arrival
read_constraints 1
estimate_parasitics -placement
report_corner_timing "with the tree, before repair"
report_sram_paths "before repair"

# Repair setup at the slow corner, then hold at the fast one
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_corner_timing "after repair"
report_leads "after repair"

# Report insertion delay and skew of each clock at each corner
set report [open $stage_dir/clock.rpt w]
puts $report "# Clock tree, written by flow/cts.tcl"
foreach corner [dict keys $corner_cells] {
    lassign [logic_latency $corner] mean low high
    puts $report [format "clk %s: registers' latency mean %.3f ns, %.3f to %.3f ns, spread %.3f ns" \
        $corner $mean $low $high [expr {$high - $low}]]
    puts [format "layout: clk at %s: insertion delay mean %.3f ns, %.3f to %.3f ns, spread %.3f ns" \
        $corner $mean $low $high [expr {$high - $low}]]
    puts $report [format "clk %s: SRAM leads %s ns" $corner [join [lmap lead [sram_leads $corner] {format %.3f $lead}] " "]]
}
close $report
foreach corner [dict keys $corner_cells] {
    report_clock_latency -scenes $corner -digits 3 >> $stage_dir/clock.rpt
    report_clock_skew -scenes $corner -digits 3 >> $stage_dir/clock.rpt
}

# Report the SRAM read at the slow corner and the SRAM inputs' hold at the fast one
report_sram_paths "after repair"
set sram_clock_pins [lmap iterm $sram_pins {sta::db_to_sta_pin $iterm}]
set sram_inputs [get_pins -of_objects [get_cells -of_objects $sram_clock_pins] -filter "direction == input"]
set report $stage_dir/timing.rpt
report_checks -from $sram_clock_pins -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 > $report
report_checks -to $sram_inputs -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
puts "layout: wrote $stage_dir/clock.rpt and $report"

print_area "after the tree"
save_stage wae
