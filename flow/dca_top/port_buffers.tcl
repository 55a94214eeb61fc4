# PORT BUFFERS
# Every input that reaches logic other than a register, buffer or inverter gets a buffer of its own,
# so that the driver outside sees one cell. dont_touch keeps the timing-driven placement's buffer
# removal, which follows this hook, from taking it out again.
set block [ord::get_db_block]
set clock_ports {clk ring_clk}
set buffered 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [lsearch -exact $clock_ports [$port getName]] >= 0} {
        continue
    }
    set loads {}
    set logic 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|ICG|BUF|HB|INV)} [$master getName]]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    set buffer [insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -load_pins [get_pins $loads] \
        -buffer_name port_buffer_$buffered -net_name port_buffer_$buffered]
    set_dont_touch $buffer
    incr buffered
}
puts "port buffers: $buffered inputs"
