# Timing models of the block

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Keep the clocks, margins and derates of func.sdc, and leave out the ports' drivers, loads,
# budgets and case analysis. A driving cell on the clock port would be counted into every arc of
# the model, and the top sets its own budgets and modes.

# Core clock
create_clock -name clk -period 9.708 [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Set margins on both clocks
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Follow the built tree once it exists
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
