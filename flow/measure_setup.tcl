# Layout measurement set-up

source build/kit/kit.tcl
set_thread_count 3

set misses 0

# Print a figure against its target and count a miss
proc verdict {ok text} {
    global measure misses
    if {$ok} {
        puts "$measure: ok   $text"
    } else {
        puts "$measure: FAIL $text"
        incr misses
    }
}

proc note {text} {
    global measure
    puts "$measure:      $text"
}

# Stop on an input that cannot be read or a setting that is missing
proc unreadable {text} {
    global measure
    puts "$measure: FAIL $text"
    exit 1
}

# A setting from the environment, with an optional default
proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    unreadable "no $name given"
}

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        unreadable "cannot read $path"
    }
    return $path
}

# Read the kit's libraries of one corner, the partition's view last
proc read_corner {corner {block_lib ""}} {
    global kit
    if {$corner ni {SS TT FF}} {
        unreadable "no corner $corner in the kit"
    }
    foreach lib [concat $kit(${corner}_libs) $kit(macro_libs)] {
        read_liberty [readable $lib]
    }
    if {$block_lib ne ""} {
        read_liberty [readable $block_lib]
    }
}

# Read a layout from its database, or from DEF with the kit's LEFs
proc read_layout {path {block_lef ""}} {
    global kit
    readable $path
    switch -- [file extension $path] {
        .odb {
            read_db $path
        }
        .def {
            read_lef [readable $kit(tech_lef)]
            foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
                read_lef [readable $lef]
            }
            if {$block_lef ne ""} {
                read_lef [readable $block_lef]
            }
            read_def $path
        }
        default {
            unreadable "$path is neither a database (.odb) nor DEF"
        }
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        unreadable "$path holds no design"
    }
    return $block
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc box_area {box} {
    return [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
}
proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The eight partition copies by row and column; a missing one stops the run
proc partition_copies {block} {
    set copies {}
    foreach row {a b} {
        for {set column 0} {$column < 4} {incr column} {
            set inst [$block findInst u_dir_$row$column]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
                unreadable "no partition u_dir_$row$column in the top"
            }
            dict set copies $row$column $inst
        }
    }
    return $copies
}

# Drivers without parasitics: {those with loads, tie cells, those without loads}
# A tie cell's net holds a constant, so its parasitics time nothing.
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set loaded {}
    set ties 0
    set idle 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set cell ""
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        } else {
            set cell [get_property [get_property $pin instance] ref_name]
        }
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        # An output that no net joins, or whose net reaches no input, drives
        # nothing
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            incr idle
        } elseif {[string match TIE* $cell]} {
            incr ties
        } else {
            lappend loaded $name
        }
    }
    return [list $loaded $ties $idle]
}

# Write the figures as name and value lines
proc write_figures {path figures} {
    file mkdir [file dirname $path]
    set fp [open $path w]
    dict for {name value} $figures {
        puts $fp "$name $value"
    }
    close $fp
}

# End with the count of misses
proc conclude {} {
    global measure misses
    if {$misses} {
        puts "$measure: FAIL, $misses targets missed"
        exit 1
    }
    puts "$measure: PASS"
}
