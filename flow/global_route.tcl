# Global routing

source [file dirname [info script]]/corners.tcl
read_stage_corners 1

# Cut routing capacity by layer
# Metal2 and Metal3 keep the most room in hand for detailed routing. At 0.65 and 0.5 the crossbar's
# vertical traffic overflowed Metal2. TopMetal1 keeps none: its few tracks over the tiles, between
# the straps, came out one short wherever a reserve was kept. Metal4 keeps 0.1: at 0.15 the vertical
# wires that pass the east banks' west edge at mid-height filled 45 of the 48 free tracks of the
# crossbar box's edge column (93.8%) with the spares placed, and at 0.1 the worst crossbar tile on
# Metal4 is 85.4% and detailed routing stays clean.
set layer_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0.0}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set hold_margin 0.05
set antenna_margin 30
set antenna_cell sg13g2_antennanp
set report_layers {Metal2 Metal3 Metal4}

# Route no net first, so that the grid shows what blockages and adjustments alone take of each gcell
global_route -skip_large_fanout_nets 0 -allow_congestion
set grid [[block] getGCellGrid]
set tech [[ord::get_db] getTech]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach layer_name $report_layers {
    set layer [$tech findLayer $layer_name]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set reserved($layer_name,$i,$j) [$grid getUsage $layer $i $j]
        }
    }
}

global_route -skip_large_fanout_nets 1000000000 -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing
report_corner_timing "after global routing"

# Repair on the global routes and update them
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing "after repair on global routes"

# Protect long nets with diodes, then legalise and update the routes
# The repair returns a status, not its cells, so the diodes are counted before and after it.
proc count_instances {master} {
    set count 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { incr count }
    }
    return $count
}
set diodes_before [count_instances $antenna_cell]
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental
set diodes_after [count_instances $antenna_cell]
puts "layout: antenna repair added [expr {$diodes_after - $diodes_before}] diodes, $diodes_after in the layout"

# Route every net afresh, since the incremental updates can leave single gcells short
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
report_corner_timing "after the last global route"

# Count gcells over capacity on every layer, and write each gcell's tracks on Metal2 to Metal4
# Reserved tracks are those that blockages and adjustments take, which the router counts as used.
set grid [[block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [[block] getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set overflow 0
set report [open $stage_dir/congestion.tsv w]
puts $report "# Global routing use by gcell, written by flow/global_route.tcl"
puts $report "# adjustments $layer_adjustments"
puts $report [join {layer x0_um y0_um x1_um y1_um tracks reserved used} "\t"]
foreach layer_name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $layer_name]
    set over 0
    set worst 0.0
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            if {$usage > $capacity} {
                incr over
            }
            if {$layer_name in $report_layers} {
                puts $report [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%g\t%g\t%g" $layer_name \
                    [microns [lindex $grid_x $i]] [microns [lindex $grid_y $j]] \
                    [microns [lindex $grid_x $i+1]] [microns [lindex $grid_y $j+1]] \
                    $capacity $reserved($layer_name,$i,$j) $usage]
            }
        }
    }
    puts "layout: $layer_name: $over gcells over capacity"
    incr overflow $over
}
close $report
puts "layout: overflow $overflow gcells in all, wrote $stage_dir/congestion.tsv"

set report $stage_dir/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report

print_area "after global routing"
save_stage wae_gr
set status [open $stage_dir/overflow.txt w]
puts $status $overflow
close $status
