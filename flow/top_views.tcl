# Top abstract and timing views
# Each corner's view is written in a session of its own (VIEW_CORNER), on
# the partition's view of the same corner, from the functional constraints
# less their port drivers.

set corner $::env(VIEW_CORNER)
set results $::env(RESULTS)
set views $::env(VIEWS)
file mkdir $views

source build/kit/kit.tcl
set_thread_count 4
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_lef $::env(BLOCK_LEF)
foreach lib [concat $kit(${corner}_libs) $kit(macro_libs)] {
    read_liberty $lib
}
read_liberty $::env(BLOCK_LIB)
read_db $results/6_final.odb
set ::clock_tree_built 1

# Read the constraints without the port drivers
set fp [open constraints/lrc_top.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $fp] "\n"] {^\s*set_driving_cell}]
close $fp
set fp [open $views/lrc_top.views.sdc w]
puts $fp [join $lines "\n"]
close $fp
read_sdc $views/lrc_top.views.sdc
source $kit(rc)
read_spef $results/6_final.spef

write_timing_model -library_name lrc_top_$corner -cell_name lrc_top $views/lrc_top_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/lrc_top.lef
}
puts "views: lrc_top $corner written"
