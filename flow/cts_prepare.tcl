# Clock tree preparation

set block [ord::get_db_block]

# Buffer the scan and test inputs ahead of the tree
source [file join [file dirname [info script]] port_buffers.tcl]

# Repair the scan enable's buffer tree for slew and load. Both modes hold
# scan_en constant, which hides its tree from the repairs; sign-off still
# checks its slew (354 ps against 320 at the slow corner in the first run).
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# Estimate clock wires on M5, where the tree's trunks run
set_wire_rc -clock -layer M5

# Find the tree's root, the output net of the clock mux
set mux [$block findInst u_clock_mux.u_mux]
if {$mux eq "NULL"} {
    error "clock tree: no clock mux u_clock_mux.u_mux"
}
set root_net NULL
foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_net [$iterm getNet]
    }
}
if {$root_net eq "NULL"} {
    error "clock tree: the clock mux drives no net"
}
set ::clock_root_net [$root_net getName]
puts "clock tree: root net $::clock_root_net, [llength [$root_net getITerms]] pins"

# Take the SRAM clock pins off the root net. The tree builder would give
# them a macro tree of their own, clocked well ahead of the registers that
# drive them; they are hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"

# Trace the tree from the clock through the mux, so that gated branches are
# balanced against free ones. Listing the root net alone leaves every clock
# gate's net unbuffered. Copies of the mux are not allowed, so that the tree
# keeps its root at the mux output.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -no_gate_clones]
if {[info exists ::env(CTS_MAX_SKEW)]} {
    lappend ::env(CTS_ARGS) -max_skew $::env(CTS_MAX_SKEW)
}
if {[info exists ::env(CTS_CLUSTER_SIZE)]} {
    lappend ::env(CTS_ARGS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
