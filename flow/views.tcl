# Abstract and netlists of the routed block
# The Liberty models come from flow/write_model.tcl and flow/write_model.py, on the flat timer.

source [file dirname [info script]]/common.tcl

puts "layout: reading $::env(DB_IN)"
read_db $::env(DB_IN)

# Abstract with every used layer blocked over the die, and the pins on the edges
write_abstract_lef -bloat_occupied_layers $stage_dir/wae.lef

# Open the keep-out on the layers that the block keeps clear there, so that the chip can place
# its monitor; the full-die blockage of the other layers stays
set keepout_box {}
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal1"} {
        set keepout_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
if {$keepout_box eq ""} {
    error "no Metal1 blockage marks the keep-out"
}
lassign $keepout_box kx0 ky0 kx1 ky1
set die [[block] getDieArea]
set dx [microns [$die xMax]]
set dy [microns [$die yMax]]
set around [format "RECT  0 0 %.3f %.3f ;\n     RECT  %.3f 0 %.3f %.3f ;\n     RECT  %.3f 0 %.3f %.3f ;\n     RECT  %.3f %.3f %.3f %.3f ;" \
    $kx0 $dy $kx1 $dx $dy $kx0 $kx1 $ky0 $kx0 $ky1 $kx1 $dy]
set stream [open $stage_dir/wae.lef]
set lef [read $stream]
close $stream
foreach layer $keepout_layers {
    set pattern "(LAYER $layer ;\n\\s*)RECT\\s+0 0 \\S+ \\S+ ;"
    if {![regsub $pattern $lef "\\1$around" lef]} {
        error "the abstract has no full-die blockage on $layer to open"
    }
}
set stream [open $stage_dir/wae.lef w]
puts -nonewline $stream $lef
close $stream
puts [format "layout: abstract open over the keep-out, %.2f %.2f to %.2f %.2f um, on %s" \
    $kx0 $ky0 $kx1 $ky1 [join $keepout_layers ", "]]
write_verilog $stage_dir/wae.v
write_verilog -include_pwr_gnd $stage_dir/wae_pg.v
puts "layout: wrote $stage_dir/wae.lef, wae.v and wae_pg.v"
