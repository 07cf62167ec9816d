# Power recovery by threshold on the routed design
#
# Give cells of the faster thresholds the next slower one of the same
# footprint where the worst setup path through the cell keeps
# ECO_RECOVER_SETUP_MARGIN (ps) after the change: SLVT to LVT first, then
# LVT to RVT. A slower cell only adds delay, so hold can only gain. The clock
# tree and every cell set dont_touch stay as they are. Runs on the ECO's
# extracted parasitics, cells with the most slack first.
set margin $::env(ECO_RECOVER_SETUP_MARGIN)
set db [ord::get_db]
set block [ord::get_db_block]

proc output_slack {inst} {
    set worst inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] != 1} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *$from $master]} continue
        if {[$inst isDoNotTouch]} continue
        if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} continue
        set slack [output_slack $inst]
        if {$slack eq "inf" || $slack < $margin} continue
        lappend candidates [list $inst $slack [string range $master 0 end-[string length $from]]$to]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
        lassign $entry inst slack other
        set slower [$db findMaster $other]
        if {$slower eq "NULL"} continue
        set master [$inst getMaster]
        $inst swapMaster $slower
        if {[output_slack $inst] < $margin} {
            $inst swapMaster $master
        } else {
            incr swapped
        }
    }
    puts "eco: power recovery made $swapped of [llength $candidates] cells ${to} from ${from}"
}
