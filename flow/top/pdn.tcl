# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP GRID
# The array is centred on the die. Under every bump one M9 strap of each net
# passes 2.5 um either side of its centre, and the M8 straps lie likewise.
# The mesh repeats every 10 um, since its pitch and not its width sets the
# drop (grid-only IR run of the top floorplan).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set pitch $::env(BUMP_PITCH)
set size $::env(BUMP_SIZE)
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - $size) / $pitch) + 1}]
set rows [expr {int(($die_height - $size) / $pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set mesh_width 2.0
set mesh_pitch [expr {$pitch / 4.0}]
set mesh_spacing [expr {5 - $mesh_width}]
# pdngen counts a strap's offset to its centre line from the core's corner
set m9_offset [expr {fmod($first_x - 2.5 - $core_left, $mesh_pitch)}]
set m8_offset [expr {fmod($first_y - 2.5 - $core_bottom, $mesh_pitch)}]
while {$m9_offset < 0} { set m9_offset [expr {$m9_offset + $mesh_pitch}] }
while {$m8_offset < 0} { set m8_offset [expr {$m8_offset + $mesh_pitch}] }
puts "pdn: $columns x $rows bumps from ($first_x, $first_y) um"

# BUMP PINS
# VDD and VSS alternate in both directions. Each bump is a block pin over its
# footprint on the M9 strap of its net, which is where the package feeds it.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSpecial
        $net setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set bump_terms($net_name) $bterm
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $row * $pitch}]
        if {($column + $row) % 2 == 0} {
            set net_name VDD
            set strap_x [expr {$x - 2.5}]
        } else {
            set net_name VSS
            set strap_x [expr {$x + 2.5}]
        }
        set pin [odb::dbBPin_create $bump_terms($net_name)]
        odb::dbBox_create $pin $m9 \
            [expr {round(($strap_x - $mesh_width / 2) * $dbu)}] [expr {round(($y - $size / 2.0) * $dbu)}] \
            [expr {round(($strap_x + $mesh_width / 2) * $dbu)}] [expr {round(($y + $size / 2.0) * $dbu)}]
        $pin setPlacementStatus FIRM
    }
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
# pdngen would trim the M9 straps to their last M8 crossing, short of the
# outer bumps.
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches keep the V6 and V8 arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile's supply pins are its M7 straps, joined from the M8 mesh.
define_pdn_grid -macro -cells mle_tile -name tile -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M7 M8}

# SRAMS
# Their supply pins are M4 rails, joined by M5 straps over the array.
define_pdn_grid -macro -cells {fakeregfile_128x64 fakeram_256x64} -name sram \
    -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
