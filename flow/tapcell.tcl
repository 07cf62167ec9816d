# Taps and end caps

# Rows stop 2 um from each macro. A piece of row under 14 um beside a macro
# would get no tap, so such pieces are cut away and no cell can land there.
set macro_halo 2.0
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width 14

# Every piece of row that is left must hold a tap
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
set pieces 0
set bare 0
foreach row [$block getRows] {
    incr pieces
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr bare
    }
}
puts "taps: $pieces row pieces, $bare without a tap"
if {$bare} {
    error "taps: $bare row pieces have no tap"
}
