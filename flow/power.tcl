# Power grid

source flow/common.tcl
source flow/rules.tcl
open_stage 1_5_taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# supply nets of every cell and macro
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# The first unreserved track of each group of four on M6 and M7 carries the minimum-width wires.
# M5 straps sit under the M7 wires and M8 straps over the M6 wires, so that each crossing is one stack of vias.
set m7_x [expr {double([supply_track M7 $core_x0]) / $dbu}]
set m6_y [expr {double([supply_track M6 $core_y0]) / $dbu}]
# Offsets count from the core's corner to the middle of the first strap.
set m57_offset [expr {$m7_x - $core_x0}]
set m68_offset [expr {$m6_y - $core_y0}]
puts "M7 and M5 straps from x [format %.3f $m7_x], M6 and M8 straps from y [format %.3f $m6_y]"

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer_supply
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_strap_width -pitch $m3_strap_pitch -offset $m3_strap_offset
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m57_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m8_strap_pitch -offset $m68_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset $m57_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m68_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7}
set cut_rows_m7_m8 [expr {int(($m8_strap_width - $cut_size_v7 - 2 * $cut_enclosure_v7) / $cut_pitch_m7_m8 + 1e-6) + 1}]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8 -max_rows $cut_rows_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grids with M5 straps across the macros' M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# No via rule of the kit joins an M5 strap wider than the minimum to a minimum-width M6 wire,
# so the kit's VIA56 is placed twice at each crossing of the same net.
set via [[ord::get_db_tech] findVia VIA56]
set via_pitch [expr {round(0.072 * $dbu)}]
set vias 0
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
    set m5 {}
    set m6 {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            switch [[$box getTechLayer] getName] {
                M5 { lappend m5 $box }
                M6 { lappend m6 $box }
            }
        }
    }
    set swire [lindex [$net getSWires] 0]
    foreach strap $m5 {
        set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
        foreach wire $m6 {
            if {[$wire xMin] > [$strap xMin] || [$wire xMax] < [$strap xMax]} continue
            if {[$wire yMin] < [$strap yMin] || [$wire yMax] > [$strap yMax]} continue
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            foreach dx [list [expr {-$via_pitch / 2}] [expr {$via_pitch / 2}]] {
                odb::dbSBox_create $swire $via [expr {$x + $dx}] $y STRIPE
                incr vias
            }
        }
    }
}
puts "$vias vias join M5 to M6"

# The M6 and M7 supply shapes must keep to minimum width on unreserved tracks.
check_supply_tracks
check_supplies -floorplanning

save_stage 1_6_power
