# Channels between partitions and macros

set measure channels
source flow/measure_setup.tcl
set level [setting LEVEL]
if {$level ni {lrc_dir lrc_top}} {
    unreadable "no level $level"
}
set block [read_layout [setting DESIGN] [setting BLOCK_LEF ""]]
set figures {}

proc left {inst} {
    return [microns [[$inst getBBox] xMin]]
}
proc right {inst} {
    return [microns [[$inst getBBox] xMax]]
}
proc bottom {inst} {
    return [microns [[$inst getBBox] yMin]]
}
proc top {inst} {
    return [microns [[$inst getBBox] yMax]]
}

if {$level eq "lrc_dir"} {
    # Targets
    set pin_channel 6.0
    set halo 2.0

    # Group the macros into columns by their x extent
    set columns {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set placed 0
        set index 0
        foreach column $columns {
            set first [lindex $column 0]
            if {[left $inst] < [right $first] && [right $inst] > [left $first]} {
                lset columns $index [concat $column [list $inst]]
                set placed 1
                break
            }
            incr index
        }
        if {!$placed} {
            lappend columns [list $inst]
        }
    }
    if {[llength $columns] < 2} {
        unreadable "[llength $columns] macro columns in the partition"
    }
    set columns [lsort -command {apply {{a b} {
        expr {[left [lindex $a 0]] < [left [lindex $b 0]] ? -1 : 1}
    }}} $columns]

    # Pin channels between neighbouring columns
    for {set index 1} {$index < [llength $columns]} {incr index} {
        set west [lindex $columns [expr {$index - 1}]]
        set east [lindex $columns $index]
        set gap [expr {[tcl::mathfunc::min {*}[lmap inst $east {left $inst}]]
            - [tcl::mathfunc::max {*}[lmap inst $west {right $inst}]]}]
        set text [format "columns %d and %d %.3f um apart (plan: %.0f um pin channel" [expr {$index - 1}] $index $gap $pin_channel]
        if {$gap < $pin_channel + 2 * $halo} {
            verdict [expr {$gap >= $pin_channel - 0.01}] "$text between neighbours)"
            dict set figures pin_channel_${index}_um [format %.3f $gap]
        } else {
            note "$text, or the core between the edge columns)"
        }
    }

    # Macros stacked in a column stand two halos apart
    set index 0
    foreach column $columns {
        set stack [lsort -command {apply {{a b} {
            expr {[bottom $a] < [bottom $b] ? -1 : 1}
        }}} $column]
        for {set place 1} {$place < [llength $stack]} {incr place} {
            set gap [expr {[bottom [lindex $stack $place]] - [top [lindex $stack [expr {$place - 1}]]]}]
            verdict [expr {$gap >= 2 * $halo - 0.01}] [format "column %d: %s %.3f um above the macro below (two %.0f um halos)" \
                $index [[lindex $stack $place] getName] $gap $halo]
        }
        incr index
    }
    write_figures [setting FIGURES build/measure/lrc_dir/channels.txt] $figures
    conclude
    exit 0
}

# Targets
set widest 12.0
set strip 4.0
set strip_slack 0.5
set band 43.2
set spine_signals 340
set copies [partition_copies $block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Link k faces its partner across the spine
for {set column 0} {$column < 4} {incr column} {
    set north [dict get $copies a$column]
    set south [dict get $copies b$column]
    verdict [expr {[left $north] == [left $south]}] [format "column %d: u_dir_a%d at x %.3f, u_dir_b%d at x %.3f" \
        $column $column [left $north] $column [left $south]]
}

# Channels between the columns of each row
foreach row {a b} {
    for {set column 1} {$column < 4} {incr column} {
        set west [dict get $copies $row[expr {$column - 1}]]
        set east [dict get $copies $row$column]
        set gap [expr {[left $east] - [right $west]}]
        verdict [expr {$gap > 0 && $gap <= $widest}] [format "channel u_dir_%s%d to u_dir_%s%d %.3f um (at most %.0f)" \
            $row [expr {$column - 1}] $row $column $gap $widest]
        dict set figures channel_${row}[expr {$column - 1}]_${row}${column}_um [format %.3f $gap]
    }
}

# Spine between the rows, column by column
set spine_bottom {}
set spine_top {}
for {set column 0} {$column < 4} {incr column} {
    set north [dict get $copies a$column]
    set south [dict get $copies b$column]
    set gap [expr {[bottom $north] - [top $south]}]
    verdict [expr {$gap > 0 && $gap <= $widest}] [format "spine at column %d %.3f um (at most %.0f)" $column $gap $widest]
    dict set figures spine_${column}_um [format %.3f $gap]
    lappend spine_bottom [top $south]
    lappend spine_top [bottom $north]
}

# Horizontal tracks across the narrowest spine
set low [tcl::mathfunc::max {*}$spine_bottom]
set high [tcl::mathfunc::min {*}$spine_top]
set tracks 0
set counts {}
foreach name {M2 M4 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [expr {$layer eq "NULL" ? "NULL" : [$block findTrackGrid $layer]}]
    if {$grid eq "NULL"} {
        unreadable "no $name tracks in the top"
    }
    set count 0
    foreach y [$grid getGridY] {
        set y [microns $y]
        if {$y > $low && $y < $high} {
            incr count
        }
    }
    lappend counts "$name $count"
    incr tracks $count
}
verdict [expr {$tracks >= 2 * $spine_signals}] \
    "$tracks horizontal tracks across the spine ([join $counts {, }]), at least twice its $spine_signals signals"
dict set figures spine_tracks $tracks

# Port strips along the north and south edges
set north_strip [expr {[microns [$core yMax]] - [tcl::mathfunc::max {*}[lmap row {a0 a1 a2 a3} {top [dict get $copies $row]}]]}]
set south_strip [expr {[tcl::mathfunc::min {*}[lmap row {b0 b1 b2 b3} {bottom [dict get $copies $row]}]] - [microns [$core yMin]]}]
foreach side {north south} width [list $north_strip $south_strip] {
    verdict [expr {abs($width - $strip) <= $strip_slack}] [format "%s port strip %.3f um (plan %.0f)" $side $width $strip]
    dict set figures ${side}_strip_um [format %.3f $width]
}

# West block
set region [$block findRegion west]
if {$region eq "NULL"} {
    unreadable "no west fence in the top"
}
set box [lindex [$region getBoundaries] 0]
# The west block is sized by its wires: it must face the whole spine and
# the partitions' M6 bands beside it, through which its nets leave it.
set spine_low [tcl::mathfunc::max {*}[lmap row {b0 b1 b2 b3} {top [dict get $copies $row]}]]
set spine_high [tcl::mathfunc::min {*}[lmap row {a0 a1 a2 a3} {bottom [dict get $copies $row]}]]
set west_low [microns [$box yMin]]
set west_high [microns [$box yMax]]
verdict [expr {$west_low <= $spine_low - $band && $west_high >= $spine_high + $band}] \
    [format "west block %.3f x %.3f um, y %.3f to %.3f, faces the spine and bands from %.3f to %.3f" \
    [microns [$box getDX]] [microns [$box getDY]] $west_low $west_high [expr {$spine_low - $band}] [expr {$spine_high + $band}]]
dict set figures west_block_um [format %.3f [microns [$box getDX]]]
note [format "die %.3f x %.3f um" [microns [$die getDX]] [microns [$die getDY]]]
write_figures [setting FIGURES build/measure/lrc_top/channels.txt] $figures
conclude
