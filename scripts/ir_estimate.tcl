# Estimate of the top's static drop on one supply net, for comparing grids
#   DEF=6_final.def BLOCK_LEF=lrc_dir.lef NET=VDD SOURCES=sources.txt BLOCK_MW=84.72 \
#       VOLTAGES=out.csv openroad -exit scripts/ir_estimate.tcl
# Each hardened partition draws BLOCK_MW, the top's own cells nothing; the
# grid is fed at the boxes in SOURCES (one "layer x1 y1 x2 y2" line each, in
# um). Layer resistances are per square, those that sign-off's analysis
# gives the kit's layers. The estimate leaves out the top's own cells (about
# 11 mW in all at full load), so it reads a little low; it is a means to
# compare grids, not a check, and sign-off's ir check judges the layout.

source build/kit/kit.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set volts 0.7

# Ohms a square of each layer and ohms a cut of each via layer
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# The partitions' power
set watts [expr {$::env(BLOCK_MW) / 1000.0}]
set blocks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        incr blocks
    }
}
if {$blocks == 0} {
    error "ir_estimate: no hardened partition in the layout"
}

# Feed points: the net's own pins give way to the listed boxes
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} {
    error "ir_estimate: no net $::env(NET)"
}
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_source]
}
set pin [odb::dbBPin_create $port]
set fp [open $::env(SOURCES)]
set count 0
foreach line [split [read $fp] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line layer x1 y1 x2 y2
    odb::dbBox_create $pin [$tech findLayer $layer] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    incr count
}
close $fp
if {$count == 0} {
    error "ir_estimate: no feed point in $::env(SOURCES)"
}
$pin setPlacementStatus FIRM
puts "ir_estimate: $blocks partitions at $::env(BLOCK_MW) mW, $count feed boxes on $::env(NET)"
analyze_power_grid -net $::env(NET) -voltage_file $::env(VOLTAGES)
