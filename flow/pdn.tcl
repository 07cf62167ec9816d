# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, one mesh of M5, M6 and M7 over cells and SRAMs
# alike, with M7 as the block's pins. The SRAMs' obstructions stop at M4, so
# the mesh runs on over them and needs no bridges. M5 and M6 use the widths of
# the kit's wide power via rules (0.216 and 0.288 um).
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 1.134 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.712 -pitch 4.0 -offset 1.0

# The chip feeds VDD at (10 + 40i, 10 + 40j) um and VSS at (30 + 40i, 30 + 40j) um
# from the die's lower-left corner. M7 straps of each net every 8 um, VDD and VSS
# 4 um apart, pass through every feed point: 40 is five pitches and 30 - 10 is
# five half pitches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / double($dbu)}]
set m7_width 0.544
set m7_pitch 8.0

# Start with whichever net has the first strap inside the core
set vdd_offset [expr {fmod(10.0 - $core_x + 4 * $m7_pitch, $m7_pitch)}]
set vss_offset [expr {fmod(30.0 - $core_x + 4 * $m7_pitch, $m7_pitch)}]
if {$vdd_offset < $vss_offset} {
    set m7_first POWER
    set m7_offset $vdd_offset
} else {
    set m7_first GROUND
    set m7_offset $vss_offset
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset $m7_offset -starts_with $m7_first

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own V6 arrays stand 34 nm apart, under the 45 nm that the rules ask
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins
# Each SRAM's M4 supply pins join the mesh's M5 where it crosses them. The
# macro grid adds only these V4 cuts, and its zero halo leaves the core grid
# whole up to the macro's edge.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 0.0
add_pdn_connect -grid macros -layers {M4 M5}
