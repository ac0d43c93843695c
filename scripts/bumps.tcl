# Bump array of the top, as sign-off's supply sources
#   DEF=placed.def BLOCK_LEF=lrc_dir.lef openroad -exit scripts/bumps.tcl
# Prints the [power] sources for signoff/lrc_top.toml and, with BUMP_CSV set,
# writes the bumps themselves (net, x, y in um) to that file.
#
# The bumps stand in columns a fifth of a partition column apart (45.792 um),
# one column on each partition's middle line, and in rows 50 um apart: VDD on
# the rows at 25, 75, 125 um and so on, VSS on the rows between them. Each
# bump lands on a 16 um square pad, which joins through V9 every M9 strap of
# its own net that it covers; a pad is given to sign-off as points on those
# straps, 4 um apart along each, over the pad's height.

source build/kit/kit.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set pad 16.0
set pad_step 4.0
set row_pitch 50.0

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

set middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend middles [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set middles [lsort -real -unique $middles]
if {[llength $middles] < 2} {
    error "bumps: the partitions stand in fewer than two columns"
}
set column_pitch [expr {([lindex $middles 1] - [lindex $middles 0]) / 5.0}]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set first [expr {[lindex $middles 0] - $column_pitch * floor(([lindex $middles 0] - $pad / 2) / $column_pitch)}]

set bumps {}
foreach net {VDD VSS} first_row {25.0 50.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
        }
    }
    if {![llength $straps]} {
        error "bumps: $net has no M9 strap"
    }
    set points {}
    set count 0
    for {set x $first} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $column_pitch}]} {
        for {set y $first_row} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $row_pitch}]} {
            set under 0
            foreach strap $straps {
                lassign $strap strap_x bottom top
                if {abs($strap_x - $x) > $pad / 2} {
                    continue
                }
                for {set dy [expr {-$pad / 2}]} {$dy <= $pad / 2 + 1e-6} {set dy [expr {$dy + $pad_step}]} {
                    set point_y [expr {$y + $dy}]
                    if {$point_y > $bottom + 1.0 && $point_y < $top - 1.0} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                        incr under
                    }
                }
            }
            if {$under == 0} {
                error [format "bumps: the %s pad at (%.3f, %.3f) covers no %s strap" $net $x $y $net]
            }
            lappend bumps [format "%s,%.3f,%.3f" $net $x $y]
            incr count
        }
    }
    puts "sources.$net = \["
    foreach line [lsort -dictionary $points] {
        puts "    $line,"
    }
    puts "\]"
    puts stderr "bumps: $count on $net, [llength $points] points"
}
if {[info exists ::env(BUMP_CSV)]} {
    set fp [open $::env(BUMP_CSV) w]
    puts $fp "net,x_um,y_um"
    foreach line $bumps {
        puts $fp $line
    }
    close $fp
}
