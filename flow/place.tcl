# Global placement

source [file dirname [info script]]/common.tcl
read_stage

# Place for timing, with the derates and margins of the constraints
# At 0.60 the lanes packed where lanes 1 and 2 meet, south and east of the keep-out, and their
# multipliers' wiring filled Metal4 to 97.7% there at global routing. At 0.45 the worst tile on
# Metal2 to Metal4 is 85.4%, and setup after global routing is better (see the crossbar congestion
# run record).
set place_density 0.45

# Place for routability as well
# With the span registers, timing-driven placement alone put about 190 cells of the tiles and the
# walker south of the lower tile. Their wires to the tiles' pins in the channel turn its corner
# through the strip east of it, which filled Metal2 there to 95.9% at global routing. Routability
# mode spreads the cells under that demand and leaves 89.2%.
global_placement -timing_driven -routability_driven -density $place_density

# Report setup at the slow corner from the placement's wires
estimate_parasitics -placement
print_timing "setup after global placement at the slow corner"
set report $stage_dir/timing_gp.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
puts "layout: wrote $report"

save_stage wae_gp
