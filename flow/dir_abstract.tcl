# Partition abstract and timing views
# The views come from the routed partition and its extracted parasitics
# when that is newer than the placement. Until then they come from the
# placement, and timing at the top that rests on them is an estimate. Each
# corner's view is written in a session of its own (VIEW_CORNER), from the
# functional constraints less their port drivers, which the model would
# otherwise count into every arc.

set corner $::env(VIEW_CORNER)
set results $::env(RESULTS)
set views $::env(VIEWS)
file mkdir $views

source build/kit/kit.tcl
set_thread_count 8
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
foreach lib [concat $kit(${corner}_libs) $kit(macro_libs)] {
    read_liberty $lib
}
set routed [expr {[file exists $results/6_final.odb] && [file exists $results/6_final.spef]
    && [file mtime $results/6_final.odb] > [file mtime $results/3_place.odb]}]
if {$routed} {
    read_db $results/6_final.odb
    set ::clock_tree_built 1
} else {
    read_db $results/3_place.odb
}
puts "views: $corner corner from [expr {$routed ? {the routed} : {the placed}}] partition"

# Read the constraints without the port drivers
set fp [open constraints/lrc_dir.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $fp] "\n"] {^\s*set_driving_cell}]
close $fp
set fp [open $views/lrc_dir.views.sdc w]
puts $fp [join $lines "\n"]
close $fp
read_sdc $views/lrc_dir.views.sdc
source $kit(rc)
if {$routed} {
    read_spef $results/6_final.spef
} else {
    estimate_parasitics -placement
}

# Write the mean late clock arrival at the flops, which the top's clock
# tree is balanced against; the memories' own clock buffers are left out.
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "views: no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
    incr count
}
set fp [open $views/lrc_dir_$corner.latency w]
puts $fp [format "%.1f" [expr {$total / $count}]]
close $fp
puts [format "views: mean clock arrival %.1f ps at %d flops" [expr {$total / $count}] $count]

write_timing_model -library_name lrc_dir_$corner -cell_name lrc_dir $views/lrc_dir_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/lrc_dir.lef

    # Stop if a signal or clock wire uses M6 in the band along the spine
    # edge that the floorplan keeps for the top
    set top_band 43.2
    if {$routed} {
        set fp [open $results/6_final.def]
        set inside 0
        set found 0
        set units 0
        while {[gets $fp line] >= 0} {
            regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
            if {[regexp {^NETS } $line]} {
                set inside 1
                continue
            } elseif {[regexp {^END NETS} $line]} {
                break
            } elseif {!$inside} {
                continue
            }
            set on_m6 [regexp {(NEW|ROUTED) M6 } $line]
            if {!$on_m6 && ![regexp {VIA56} $line]} {
                continue
            }
            regsub -all {RECT \( [^)]* \)} $line {} points
            set heights [lmap {all y} [regexp -all -inline {\( \S+ ([-\d]+)(?: [-\d]+)? \)} $points] {set y}]
            if {!$on_m6} {
                set heights [lrange $heights end end]
            }
            foreach y $heights {
                if {$y < $top_band * $units} {
                    incr found
                }
            }
        }
        close $fp
        if {!$units} {
            error "views: no distance units in $results/6_final.def"
        }
        if {$found} {
            error "views: $found points of the routed nets lie on M6 within $top_band um of the spine edge"
        }
    }

    # Open the band to the top's wires
    # The writer blocks the whole outline on every layer that the partition
    # uses. On M6 the blockage now starts at the band's edge, and the supply
    # straps in the band stand in the abstract as pin shapes.
    set fp [open $views/lrc_dir.lef]
    set lines [split [read $fp] "\n"]
    close $fp
    set start [lsearch -exact $lines "  OBS"]
    set at [lsearch -start $start -regexp $lines {^\s*LAYER M6 ;}]
    if {$start < 0 || $at < 0
        || ![regexp {^(\s*RECT\s+)0 0 (\S+) (\S+) ;$} [lindex $lines $at+1] -> indent width height]
        || [regexp {^\s*RECT } [lindex $lines $at+2]]} {
        error "views: no single M6 blockage over the outline in the abstract"
    }
    set lines [lreplace $lines $at+1 $at+1 "${indent}0 $top_band $width $height ;"]
    set fp [open $views/lrc_dir.lef w]
    puts -nonewline $fp [join $lines "\n"]
    close $fp
}
