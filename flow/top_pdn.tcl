# Top power grid
# M1 and M2 rails in the rows, M5 and M6 straps between the partitions,
# M7 to M9 straps over the whole die, and M9 straps under the bump array.
# Each partition's M6 straps are joined from M7.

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

# Standard-cell and die grid
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# These cut pitches keep the stacked vias inside the deck's spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions, fed from M7 onto their M6 supply pins
define_pdn_grid -name partition -voltage_domains Core -macro -cells lrc_dir -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
foreach guard $strap_guards {
    odb::dbObstruction_destroy $guard
}
