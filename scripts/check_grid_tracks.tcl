#!/bin/sh
# Power grid track share
# openroad hands no arguments to a script, so restart under it with them in CHECK_ARGS \
exec env CHECK_ARGS="$*" openroad -no_init -no_splash -threads 1 -exit "$0"

set share_limit 30.0
set bottom_level 2
set top_layer_name M7

# Read the options
set def_file ""
set odb_file ""
set lefs {}
set words [regexp -all -inline {\S+} [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]]
for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
        --def { set def_file [lindex $words [incr index]] }
        --odb { set odb_file [lindex $words [incr index]] }
        --lef { lappend lefs [lindex $words [incr index]] }
        default {
            puts "usage: check_grid_tracks.tcl (--def FILE | --odb FILE) \[--lef FILE ...\]"
            exit 2
        }
    }
}
if {($def_file eq "") == ($odb_file eq "")} {
    puts "FAIL: give a design with its power grid, as --def or --odb"
    exit 1
}

# Read the design
if {$lefs eq {}} {
    set platform $::env(FLOW_HOME)/platforms/asap7/lef
    set lefs [concat $platform/asap7_tech_1x_201209.lef [lsort [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef]] \
        $platform/fakeram_256x128.lef $platform/fakeram7_128x64.lef $platform/fakeram7_64x256.lef]
}
foreach id {127 128 130 131 132 133 134 227 394} {
    suppress_message ODB $id
}
if {$odb_file ne ""} {
    read_db $odb_file
} else {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $def_file
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    puts "FAIL: the design has no rows, so it has no core"
    exit 1
}
set top_number [[$tech findLayer $top_layer_name] getNumber]

# Collect the grid's metal by layer
# Via metal counts as well as straps and rails, since a via stack's landing pads also close tracks.
set shapes [dict create]
set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    incr supply_nets
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lassign [$box getViaXY] x y
                foreach part [$via getBoxes] {
                    set layer [$part getTechLayer]
                    if {[$layer getType] eq "ROUTING"} {
                        dict lappend shapes [$layer getName] [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                    }
                }
            } else {
                dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {$supply_nets == 0 || [dict size $shapes] == 0} {
    puts "FAIL: the design has no power grid"
    exit 1
}

# Merge intervals and give their total length
proc covered {intervals} {
    set total 0
    set end -inf
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$low > $end} {
            set total [expr {$total + $high - $low}]
            set end $high
        } elseif {$high > $end} {
            set total [expr {$total + $high - $end}]
            set end $high
        }
    }
    return $total
}

# Measure each layer
# A track is taken along the length where a wire of the layer's least width on it would overlap a grid shape or
# come closer to it than the spacing that the shape's width requires.
set misses 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    if {[$layer getNumber] > $top_number} {
        if {[dict exists $shapes $name]} {
            puts "FAIL: $name: the grid has [llength [dict get $shapes $name]] shapes above $top_layer_name"
            incr misses
        }
        continue
    }
    if {[$layer getRoutingLevel] < $bottom_level} {
        continue
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        puts "FAIL: $name: the design has no tracks on this layer, so the share can't be measured"
        incr misses
        continue
    }
    if {$horizontal} {
        lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] across_low across_high along_low along_high
        set positions [$grid getGridY]
    } else {
        lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] across_low across_high along_low along_high
        set positions [$grid getGridX]
    }
    set tracks {}
    foreach position [lsort -integer -unique $positions] {
        if {$position >= $across_low && $position <= $across_high} {
            lappend tracks $position
        }
    }
    if {$tracks eq {}} {
        puts "FAIL: $name: no track crosses the core"
        incr misses
        continue
    }
    set half_width [expr {[$layer getWidth] / 2.0}]
    set taken [dict create]
    set count 0
    if {[dict exists $shapes $name]} {
        set count [llength [dict get $shapes $name]]
        foreach shape [dict get $shapes $name] {
            lassign $shape x1 y1 x2 y2
            if {$horizontal} {
                lassign [list $y1 $y2 [expr {max($x1, $along_low)}] [expr {min($x2, $along_high)}]] low high start end
            } else {
                lassign [list $x1 $x2 [expr {max($y1, $along_low)}] [expr {min($y2, $along_high)}]] low high start end
            }
            if {$end <= $start} {
                continue
            }
            set spacing [$layer getSpacing [expr {min($x2 - $x1, $y2 - $y1)}] [expr {max($x2 - $x1, $y2 - $y1)}]]
            set reach [expr {$half_width + $spacing}]
            set first [lsearch -sorted -integer -bisect $tracks [expr {int(ceil($low - $reach))}]]
            for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
                set track [lindex $tracks $index]
                if {$track >= $high + $reach} {
                    break
                }
                if {$track > $low - $reach} {
                    dict lappend taken $index [list $start $end]
                }
            }
        }
    }
    set blocked 0
    dict for {index intervals} $taken {
        set blocked [expr {$blocked + [covered $intervals]}]
    }
    set total [expr {double([llength $tracks]) * ($along_high - $along_low)}]
    set share [expr {100.0 * $blocked / $total}]
    set text [format "%s: the grid takes %.1f%% of %d %s tracks (%d shapes), limit %.0f%%" $name $share [llength $tracks] \
        [expr {$horizontal ? "horizontal" : "vertical"}] $count $share_limit]
    if {$share > $share_limit} {
        puts "FAIL: $text"
        incr misses
    } else {
        puts "PASS: $text"
    }
}

# Report
if {$misses} {
    puts "check_grid_tracks: $misses misses"
    exit 1
}
puts "check_grid_tracks: PASS"
exit 0
