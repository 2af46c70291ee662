# Tool settings after placement

# Bound the tree's skew, which the tree builder otherwise spends on timing
proc tree_skew_options {skew} {
    return [list -max_skew $skew]
}

# Check the wiring by metal alone: opens, dead ends and rings
proc wiring_faults {} {
    return [check_wiring]
}

# Keep the cells that a post-route repair leaves alone where they stand, and their sizes
# The kind few asks for a setup repair that changes a few cells at a time.
proc eco_repair_options {kind} {
    set options {-skip_cell_moves -skip_placing_again}
    switch $kind {
        few {lappend options -few_cells}
        setup {lappend options -skip_size_down}
    }
    return $options
}
