# Power grid bridges

# The macro grids' M6 stripes end at their macros, and the core grid's M6
# stops short of them, so each SRAM reached the supply only through the M7
# straps over it. Sign-off read 21.5% of drop on VSS at the tile buffers and
# 10.3% on VDD at bank3. Each macro stripe is carried on over the rows on both
# sides, up to GRID_BRIDGE_REACH um, and joined to every M7 strap of its net
# that it crosses there.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(GRID_BRIDGE_REACH) * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set core [$block getCoreArea]
set m6 [$tech findLayer M6]

# Macro outlines, and the room kept between a bridge and another macro
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set macro_room [expr {round(2.0 * $dbu)}]

# The V6 array of the grid between an M6 stripe and an M7 strap
set bridge_via NULL
foreach via [$block getVias] {
    if {[string match $::env(GRID_BRIDGE_VIA) [$via getName]]} {
        set bridge_via $via
    }
}
if {$bridge_via eq "NULL"} {
    error "grid bridges: the grid has no via like $::env(GRID_BRIDGE_VIA)"
}

# Horizontal M6 stripes, M7 straps and V6 arrays of each supply net
foreach net_name {VDD VSS} {
    set stripes($net_name) {}
    set straps($net_name) {}
    set cuts($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[string match via6_7_* [[$box getBlockVia] getName]]} {
                    lassign [$box getViaXY] x y
                    lappend cuts($net_name) [list $x $y]
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer eq "M6" && [$box getDX] > [$box getDY]} {
                lappend stripes($net_name) $shape
            } elseif {$layer eq "M7"} {
                lappend straps($net_name) $shape
            }
        }
    }
}

# Shorten a bridge from x_start towards x_end so that it keeps clear of the
# other net's M6 and of other macros
proc clear_end {x_start x_end y0 y1 others outlines own clearance room} {
    set direction [expr {$x_end > $x_start ? 1 : -1}]
    foreach shape $others {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sy1 + $clearance <= $y0 || $sy0 - $clearance >= $y1} continue
        if {$direction > 0 && $sx1 + $clearance > $x_start && $sx0 - $clearance < $x_end} {
            set x_end [expr {$sx0 - $clearance}]
        } elseif {$direction < 0 && $sx0 - $clearance < $x_start && $sx1 + $clearance > $x_end} {
            set x_end [expr {$sx1 + $clearance}]
        }
    }
    foreach outline $outlines {
        if {$outline eq $own} continue
        lassign $outline mx0 my0 mx1 my1
        if {$y1 <= $my0 || $y0 >= $my1} continue
        if {$direction > 0 && $mx0 - $room < $x_end && $mx1 > $x_start} {
            set x_end [expr {$mx0 - $room}]
        } elseif {$direction < 0 && $mx1 + $room > $x_end && $mx0 < $x_start} {
            set x_end [expr {$mx1 + $room}]
        }
    }
    return $x_end
}

set bridges 0
set vias 0
foreach net_name {VDD VSS} {
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach stripe $stripes($net_name) {
        lassign $stripe x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]

        # Only the stripes of a macro grid
        set own ""
        foreach outline $outlines {
            lassign $outline mx0 my0 mx1 my1
            if {$x0 >= $mx0 && $x1 <= $mx1 && $y >= $my0 && $y <= $my1} {
                set own $outline
            }
        }
        if {$own eq ""} continue
        lassign $own mx0 my0 mx1 my1

        # Carry it on to each side and join it to the straps of its net
        # Stripes of its own net at another height are kept clear of too
        set obstacles $stripes($other)
        foreach shape $stripes($net_name) {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sy0 != $y0 || $sy1 != $y1} {
                lappend obstacles $shape
            }
        }
        foreach {x_start x_end} [list $x0 [expr {max($mx0 - $reach, [$core xMin])}] \
                                      $x1 [expr {min($mx1 + $reach, [$core xMax])}]] {
            set x_end [clear_end $x_start $x_end $y0 $y1 $obstacles $outlines $own $clearance $macro_room]
            if {abs($x_end - $x_start) < $dbu} continue
            odb::dbSBox_create $wire $m6 [expr {min($x_start, $x_end)}] $y0 [expr {max($x_start, $x_end)}] $y1 STRIPE
            incr bridges
            foreach strap $straps($net_name) {
                lassign $strap sx0 sy0 sx1 sy1
                set x [expr {($sx0 + $sx1) / 2}]
                if {$x < min($x_start, $x_end) || $x > max($x_start, $x_end)} continue
                if {$x >= $mx0 && $x <= $mx1} continue
                if {$y < $sy0 || $y > $sy1} continue
                set taken 0
                foreach cut $cuts($net_name) {
                    lassign $cut cx cy
                    if {abs($cx - $x) < $dbu && abs($cy - $y) < $dbu} {
                        set taken 1
                    }
                }
                if {$taken} continue
                odb::dbSBox_create $wire $bridge_via $x $y STRIPE
                lappend cuts($net_name) [list $x $y]
                incr vias
            }
        }
    }
}
puts "grid bridges: $bridges M6 bridges, $vias V6 arrays"

source [file join [file dirname [info script]] pdn_report.tcl]
