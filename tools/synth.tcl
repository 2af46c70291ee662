# Synthesis of wae

# Take name=value settings, then the RTL files in design order
set settings [dict create top wae out build/synth lanes {} threads 4 hierarchy 0 sdc constraints/func.sdc only {} like {}]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        dict set settings $name $value
    } else {
        lappend sources $word
    }
}
set out [dict get $settings out]
if {![llength $sources]} {
    error "no RTL files given"
}
set lanes [expr {[dict get $settings lanes] eq "" ? "as in the RTL" : [dict get $settings lanes]}]
puts "synthesis: [llength $sources] files, LANES $lanes, output in $out"

set_thread_count [dict get $settings threads]

# Read the slow corner, cells first for the units, then the two SRAMs
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# Estimate wires from the technology, not from a wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar the cells the layout keeps for itself
# Scan flops are swapped in after the floorplan, so synthesis must not use them as enable muxes.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Map onto the listed cells alone, for a change that must be made of spare kinds
# only= takes comma-separated patterns; every other cell of the library is barred.
if {[dict get $settings only] ne ""} {
    set patterns [split [dict get $settings only] ,]
    set handle [open $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set barred {}
    foreach {-> cell} [regexp -all -inline {\ycell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]] {
        set allowed 0
        foreach pattern $patterns {
            if {[string match $pattern $cell]} {
                set allowed 1
            }
        }
        if {!$allowed} {
            lappend barred $cell
        }
    }
    close $handle
    set_dont_use $barred
    puts "synthesis: only [join $patterns {, }]; [llength $barred] cells barred"
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name and polarity
# Sign-off pairs the netlist with the RTL register by register, so constant and equal registers stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[dict get $settings hierarchy]} {
    set_keep_hierarchy -all
}

set parameters {}
if {[dict get $settings lanes] ne ""} {
    lappend parameters -parameter LANES=[dict get $settings lanes]
}
read_rtl -top [dict get $settings top] {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# like= builds each operator as the earlier run whose choices file it names, where the operator is the
# same and leads to the same registers and ports: a change's netlist then keeps the structure of the
# release's, which an equivalence check against the release's layout can follow
set like {}
if {[dict get $settings like] ne ""} {
    if {![file exists [dict get $settings like]]} {
        error "no choices file [dict get $settings like]"
    }
    set like [list -like [dict get $settings like]]
    puts "synthesis: operators built like [dict get $settings like]"
}
synthesize -stages $out/stages {*}$like

# Write the netlist and reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
report_choices > $out/choices.txt
write_netlist $out/wae.v

# Print cells, area and slack, and by module when the hierarchy is kept
set handle [open $out/results.txt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(cells|registers|area|worst slack|total negative slack) (\S+)} $line -> name value]} {
        puts "synthesis: $name $value"
    }
}
close $handle
if {[dict get $settings hierarchy]} {
    # Count the places of each module in the netlist
    set handle [open $out/wae.v]
    set netlist [split [read $handle] "\n"]
    close $handle
    set defined [dict create]
    foreach line $netlist {
        if {[regexp {^module \\?(\S+?)\s*\(} $line -> module]} {
            dict set defined $module 0
        }
    }
    foreach line $netlist {
        if {[regexp {^\s+\\?(\S+)\s+\S+\s*\($} $line -> module] && [dict exists $defined $module]} {
            dict set defined $module [expr {[dict get $defined $module] + 1}]
        }
    }

    # Add up each module over its places and its variants, which carry a hash of their parameters and a copy number
    set totals [dict create]
    set handle [open $out/cells.txt]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^=== (.+) ===} $line -> module]} {
            set places [expr {[dict exists $defined $module] ? max(1, [dict get $defined $module]) : 1}]
            regsub {(__[0-9a-f]+)?(\$v?[0-9]+)*$} $module {} module
            set module [string map {{design hierarchy} total} $module]
            continue
        }
        if {[info exists module] && [regexp {^\s*(\d+)\s+(\S+)\s+cells\s*$} $line -> count area]} {
            if {$module eq "total"} {
                set places 1
            }
            if {![dict exists $totals $module]} {
                dict set totals $module {0 0 0.0}
            }
            lassign [dict get $totals $module] all cells sum
            dict set totals $module [list [expr {$all + $places}] [expr {$cells + $places * $count}] [expr {$sum + $places * $area}]]
        }
    }
    close $handle
    puts "synthesis: by module, each without the modules it holds"
    dict for {module entry} $totals {
        lassign $entry places cells sum
        puts [format "synthesis: module %-22s %4d places %8d cells %12.1f um2" $module $places $cells $sum]
    }
}
puts "synthesis: wrote $out/wae.v"
