# Top clock trees
# The core clock tree reaches the eight partition clock pins and the top's
# own registers in the spine clusters and the west block. The tree builder
# reads each partition's insertion delay from its timing view
# (max_clock_tree_path), so the partition pins are clocked early by that
# much and the partitions' registers line up with the top's.

source flow/top_corners.tcl
source flow/checks.tcl
source flow/top_fences.tcl
source flow/top_reports.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

read_db $results/3_place.odb
set block [ord::get_db_block]

# Read the constraints with scan_en free, so that the shift paths get hold
# repair as well as the functional ones. The later stages read the same file.
set fp [open constraints/lrc_top.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $fp] "\n"] {^\s*set_case_analysis.*scan_en}]
close $fp
set sdc $results/lrc_top.flow.sdc
set fp [open $sdc w]
puts $fp [join $lines "\n"]
close $fp
read_sdc $sdc
source $kit(rc)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Split each clock gate of synthesis whose few flops lie far apart
# A gate that enables a handful of flops at both ends of the spine left its
# far branch over 200 ps late on a 250 um run. Each group of its flops that
# lies more than split_gap um from the next along the spine gets a copy of
# the gate beside it, on the same clock, enable and test enable.
set split_gap 50.0
set split_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match {*clockgate$*} [$inst getName]]} {
        continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
    }
    set sinks [lsort -real -index 0 $sinks]
    set clusters {}
    set cluster {}
    set last_x {}
    foreach sink $sinks {
        if {$last_x ne "" && [lindex $sink 0] - $last_x > $split_gap} {
            lappend clusters $cluster
            set cluster {}
        }
        lappend cluster $sink
        set last_x [lindex $sink 0]
    }
    lappend clusters $cluster
    if {[llength $clusters] < 2} {
        continue
    }

    # The gate keeps the group nearest to it
    lassign [$inst getLocation] gate_x gate_y
    set gate_x [ord::dbu_to_microns $gate_x]
    set keep 0
    set best {}
    set index 0
    foreach cluster $clusters {
        set xs {}
        foreach sink $cluster {
            lappend xs [lindex $sink 0]
        }
        set distance [expr {abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $gate_x)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set keep $index
        }
        incr index
    }
    set index 0
    foreach cluster $clusters {
        if {$index == $keep} {
            incr index
            continue
        }
        set name "[$inst getName]_split$index"
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set xs {}
        set ys {}
        foreach sink $cluster {
            lassign $sink x y iterm
            lappend xs $x
            lappend ys $y
            $iterm disconnect
            $iterm connect $net
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] / 0.054) * 0.054}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] / 0.27) * 0.27}]
        $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $copy setPlacementStatus PLACED
        set group [[[lindex $cluster 0 2] getInst] getGroup]
        if {$group ne "NULL"} {
            $group addInst $copy
        }
        incr split_count
        incr index
    }
}
puts "cts: $split_count clock gate copies for flops far from their gate"

# Give each clock gate with a wide fan-out a stronger cell
# An x1 gate that drives a whole unit's gates left 480 ps edges on its
# output before the tree's first buffer.
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set upsized 0
foreach inst [$block getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 9} {
        $inst swapMaster $strong
        incr upsized
    }
}
puts "cts: $upsized clock gates upsized"

# Lay the core clock trunk by hand
source flow/top_trunk.tcl
source flow/top_balance.tcl


# Build the register trees below the trunk's roots, and the reg_clk tree
# Each root gets a clock of its own while the trees are built, so that the
# tree builder balances gated branches below it as it does below a port.
# The trunk's own nets carry no clock then and stay as they are.
set tree_sdc $results/lrc_top.trees.sdc
set fp [open $tree_sdc w]
puts $fp "create_clock -name reg_clk -period 10000 \[get_ports reg_clk\]"
dict for {group inst} $register_roots {
    puts $fp "create_clock -name tree_$group -period 1250 \[get_pins [$inst getName]/Y\]"
}
close $fp
delete_clock -all
read_sdc $tree_sdc
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -no_inverters \
    -max_skew 30 -max_sink_slew 70
delete_clock -all
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
set offsets [clock_table "tree" $reports/cts_clock_tree.txt]
if {[info exists ::env(LEAF_TRIM)] && $::env(LEAF_TRIM) ne ""} {
    source flow/top_leaf_trim.tcl
    set offsets [clock_table "trimmed" $reports/cts_clock_trimmed.txt]
}
balance_groups $offsets
set offsets [clock_table "balanced once" $reports/cts_clock_balanced_once.txt]
balance_groups $offsets
clock_table "balanced" $reports/cts_clock_balanced.txt

# Keep the trunk as laid
# Left free, the repairs moved trunk buffers up to 200 um towards the
# partition clock pins that they feed.
set trunk_cells [get_cells -quiet {trunk_* partition_* column_* balance_*}]
set_dont_touch $trunk_cells
puts "cts: [llength $trunk_cells] trunk cells kept from the repairs"
fence_new_cells
detailed_placement

# Read the constraints again, since the port budgets refer to a register
# near the mean clock arrival, which the balance has moved
read_sdc $sdc

# Time against the built tree
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
puts [format "cts: before repair, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Buffer every signal port
# Each buffer stands beside its pin and is kept from the repairs, which
# would take it out again.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk reg_clk}} {
        continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set_dont_touch $buffer
    incr port_buffers
}
puts "cts: $port_buffers ports buffered"

# Legalize the port buffers, which stand on their pins, before the repairs
# time them
detailed_placement

# Repair slew and load, then setup and hold at both corners
# A hold buffer may not take a path's setup slack below 30 ps.
repair_design -max_wire_length 175
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
report_slack "cts, before hold repair"
report_cells "cts, before hold repair"
repair_timing -hold -hold_margin 8 -setup_margin 30
report_slack "cts, after hold repair"
report_cells "cts, after hold repair"
fence_new_cells


detailed_placement
check_placement -verbose

# Time the tree
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew_repaired.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/cts_paths.txt
foreach corner {SS FF} {
    puts [format "cts: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_design_area
check_supplies

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_figures $reports/cts_figures.txt cts $wns $tns
