# Port buffers

# Buffer each input whose net reaches logic directly. Placement's port
# buffering leaves out the inputs that the constraints hold constant
# (scan_in, scan_en, test_mode).
set block [ord::get_db_block]
set index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in $::env(PORT_BUFFER_SKIP)} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets -quiet [$net getName]] \
        -buffer_name port_buffer_$index -net_name port_net_$index
    puts "port buffers: [$bterm getName] through port_buffer_$index"
    incr index
}
puts "port buffers: $index inserted"
