# A buffer between every input port and its logic
# Repair can rebuffer a port's net and leave logic on the port itself, as it
# did for hresetn, where the reset mux and flops sat on the pin. Such a port
# gets a buffer in front of all its loads again. Clock ports keep their trees.

set block [ord::get_db_block]
set guarded 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk adc_clk hclk}} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            incr logic
        }
    }
    if {$logic == 0} continue
    set port [$bterm getName]
    set name [string map {[ _ ] {}} $port]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -buffer_name ${name}_port_buffer_$stage -net_name ${name}_port_$stage
    incr guarded
}
puts "port buffers: $guarded input ports buffered again"
