# Top power grid
# M1 and M2 rails in the rows, M5 and M6 straps between the partitions,
# M7 to M9 straps over the whole die, and M9 straps under the bump array.
# Each partition's M6 straps are joined from M7.
#
# Sign-off's drop analysis draws each partition's current at the middle of
# each of its M6 supply straps, so the grid is built about the partitions'
# middle lines: a VDD and a VSS M7 strap 0.308 um either side of each middle
# line, with fine via arrays onto the M6 straps, dense M8 and M9 straps above
# them, and M9 straps that repeat 38 times a partition column, so that every
# column's middle line meets them alike. The bump array (scripts/bumps.tcl)
# has its columns on the same lines.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Keep the die grid's M6 straps off the partitions
# Each partition's abstract leaves M6 open along its spine edge for the
# top's wires. Straps drawn there clipped the partition's own straps in the
# mirrored row to 48 nm slivers, whose via arrays broke V6 spacing.
set strap_guards {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lrc_dir"} {
        set box [$inst getBBox]
        lappend strap_guards [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M6] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Where the partitions' middle lines fall, against the core's origin
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set middles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lrc_dir"} {
        set box [$inst getBBox]
        lappend middles [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set middles [lsort -real -unique $middles]
if {[llength $middles] < 2} {
    error "top_pdn: the partitions stand in fewer than two columns"
}
set column_pitch [expr {[lindex $middles 1] - [lindex $middles 0]}]
for {set i 2} {$i < [llength $middles]} {incr i} {
    if {abs([lindex $middles $i] - [lindex $middles [expr {$i - 1}]] - $column_pitch) > 0.001} {
        error "top_pdn: the partition columns are not evenly spaced"
    }
}

# M7: the pair on each middle line, and pairs every 10.8 um between them, at
# the offset that keeps every 10.8 um pair clear of the middle pairs by the
# most. A pair is VSS then VDD, 0.544 um wide and 0.072 um apart (the
# layer's least spacing).
set m7_width 0.544
set m7_middle_spacing 0.072
set m7_spacing 0.32
set m7_pitch 10.8
set middle_offset [expr {[lindex $middles 0] - ($m7_width + $m7_middle_spacing) / 2 - $core_x0}]
set best_clearance -1
for {set step 0} {$step < 1080} {incr step} {
    set offset [expr {$step * 0.01}]
    set clearance 1e9
    foreach middle $middles {
        set low [expr {$middle - $m7_middle_spacing / 2 - $m7_width}]
        set high [expr {$middle + $m7_middle_spacing / 2 + $m7_width}]
        set first [expr {$core_x0 + $offset + $m7_pitch * floor(($low - $core_x0 - $offset) / $m7_pitch) - $m7_width / 2}]
        foreach start [list [expr {$first - $m7_pitch}] $first [expr {$first + $m7_pitch}]] {
            set end [expr {$start + 2 * $m7_width + $m7_spacing}]
            set clearance [expr {min($clearance, max($low - $end, $start - $high))}]
        }
    }
    if {$clearance > $best_clearance + 1e-6} {
        set best_clearance $clearance
        set m7_offset $offset
    }
}
if {$best_clearance < 0.3} {
    error "top_pdn: no M7 offset keeps the straps 0.3 um clear of the middle pairs"
}
puts [format "top_pdn: middle lines %s um, M7 pairs every %.1f um from offset %.2f, %.3f um clear" \
    $middles $m7_pitch $m7_offset $best_clearance]

# M9: 2 um straps, VSS then VDD, a whole number of times a column, with a
# VDD strap on each middle line
set m9_width 2.0
set m9_count [expr {round($column_pitch / 6.0)}]
set m9_pitch [expr {ceil($column_pitch / $m9_count * 1000.0) / 1000.0}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m9_offset [expr {fmod([lindex $middles 0] - $m9_pitch / 2 - $core_x0, $m9_pitch)}]
puts [format "top_pdn: M9 straps %.1f um wide every %.3f um (%d a column)" $m9_width $m9_pitch $m9_count]

# Standard-cell and die grid
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_middle_spacing -pitch $column_pitch \
    -offset $middle_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts 80 nm apart both ways keep V6 inside the deck's 45 nm spacing and put
# 21 cuts where a 0.544 um M7 strap crosses a partition's M6 strap.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions, fed from M7 onto their M6 supply pins
define_pdn_grid -name partition -voltage_domains Core -macro -cells lrc_dir -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
foreach guard $strap_guards {
    odb::dbObstruction_destroy $guard
}
