# Power grid report

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Every feed point must lie on an M7 strap of its own net, at least a quarter of
# the strap's width inside it
set feed_pitch 40.0
set missed 0
foreach {net_name offset} {VDD 10.0 VSS 30.0} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set points 0
    for {set y [expr {[$die yMin] + $offset * $dbu}]} {$y < [$die yMax]} {set y [expr {$y + $feed_pitch * $dbu}]} {
        for {set x [expr {[$die xMin] + $offset * $dbu}]} {$x < [$die xMax]} {set x [expr {$x + $feed_pitch * $dbu}]} {
            incr points
            set on_strap 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set inset [expr {($x1 - $x0) / 4}]
                if {$x >= $x0 + $inset && $x <= $x1 - $inset && $y >= $y0 && $y <= $y1} {
                    set on_strap 1
                    break
                }
            }
            if {!$on_strap} {
                puts [format "grid: %s feed point (%.1f, %.1f) is on no M7 strap" $net_name \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                incr missed
            }
        }
    }
    puts "grid: $net_name has $points feed points on [llength $boxes] M7 straps"
}
if {$missed} {
    error "grid: $missed feed points miss their straps"
}

# Share of each layer's tracks that the grid takes, from M2 up. A track counts as
# taken where a wire of least width on it would come closer to a supply shape
# than the layer's spacing.
proc shapes_on {layer} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    foreach via_box [$box getViaBoxes] {
                        if {[$via_box getTechLayer] eq $layer} {
                            lappend found [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                        }
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $found
}

set worst 0.0
foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set length [expr {$horizontal ? [$die dx] : [$die dy]}]
    set taken {}
    foreach box [shapes_on $layer] {
        lassign $box x0 y0 x1 y1
        if {$horizontal} {
            lassign [list $y0 $y1 $x0 $x1] across_low across_high along_low along_high
        } else {
            lassign [list $x0 $x1 $y0 $y1] across_low across_high along_low along_high
        }
        set first [expr {[lsearch -bisect -integer -sorted $tracks [expr {$across_low - $reach}]] + 1}]
        foreach track [lrange $tracks $first end] {
            if {$track > $across_high + $reach} break
            dict lappend taken $track [list $along_low $along_high]
        }
    }
    set blocked 0
    dict for {track spans} $taken {
        set end -1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $end} {
                incr blocked [expr {$high - $low}]
                set end $high
            } elseif {$high > $end} {
                incr blocked [expr {$high - $end}]
                set end $high
            }
        }
    }
    set share [expr {100.0 * $blocked / ([llength $tracks] * double($length))}]
    set worst [expr {max($worst, $share)}]
    puts [format "grid: %s takes %.1f%% of %d tracks" $layer_name $share [llength $tracks]]
}
if {$worst > 30.0} {
    error [format "grid: %.1f%% of a layer's tracks is over the 30%% limit" $worst]
}
