# Sign-off aim of the layout stages

# Weight placement with the tool's own aim
# Its defaults (share 1.15 for the clock gate, coupling 2, stacks 1) read about 1.1 ns more setup at the slow
# corner than sign-off. Placement keeps them, because the placement made with them passes the congestion check
# and one made with sign-off's view did not.
if {![info exists ::corner_cells]} {
    set_signoff_aim
    return
}

# Time by the tables alone after placement, as sign-off does
# Sign-off times OpenSTA's tables on extracted wires, with no coupling push, no input stacking and no extra
# share for the clock gate, so every factor is given here.
set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0
