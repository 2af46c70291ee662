# Hand-off views of the routed block
# Each run loads one timing corner (VIEW_CORNER: slow, typ or fast) and writes that corner's timing
# model. With several corners loaded, a fast model can take the slow corner's clock-to-output and
# hide hold misses at the chip. SDC_FILE holds the clocks, margins and derates alone, so no port's
# driver ends up in the model's arcs. The typical run also writes the abstract and the netlists.
# The parasitics are those that the finishing stage extracted (SPEF_IN), with the capacitance scaled
# for the slow and fast corners as the layout stages and sign-off scale it.

source [file dirname [info script]]/common.tcl

set view_corner $::env(VIEW_CORNER)
set cell_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_suffixes $view_corner]} {
    error "VIEW_CORNER is '$view_corner'; it must be slow, typ or fast"
}
set cell_suffix [dict get $cell_suffixes $view_corner]

puts "layout: reading $::env(DB_IN) at the $view_corner corner alone"
read_db $::env(DB_IN)
read_liberty $::platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $::sram_masters {
    read_liberty $::kit/sg13g2_sram/lib/${master}_[dict get $sram_suffixes $view_corner].lib
}
set ::clock_tree_built 1
read_timing
if {$view_corner eq "typ"} {
    set spef $::env(SPEF_IN)
} else {
    set spef [file rootname $::env(SPEF_IN)]_$view_corner.spef
}
read_spef $spef
puts "layout: timing on $spef"

# Timing model of the whole block as one Liberty cell
set model $stage_dir/wae_$cell_suffix.lib
write_timing_model -library_name wae_$cell_suffix -cell_name wae $model
puts "layout: wrote $model"

# Record the mean clock arrival at the registers, which the block's port budgets count from
source /opt/signoff/sdc.tcl
set arrival_file $stage_dir/wae_${cell_suffix}_arrival.tcl
set arrival [open $arrival_file w]
foreach clock {clk ring_clk} {
    set mean [mean_clock_arrival $clock]
    puts $arrival [list set clock_arrival($clock) $mean]
    puts [format "layout: mean arrival of %s at the %s corner: %.4f ns" $clock $view_corner $mean]
}
close $arrival

if {$view_corner eq "typ"} {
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
}
