# Port buffers

# Size up and hold the buffers at the ports
# Timing repair would otherwise remove an input's buffer and leave the
# outside driver with the whole wire. The buffers of the channel and margin
# ports are already held from placement.
set block [ord::get_db_block]
set db [ord::get_db]
set strong [$db findMaster $::env(MKE_PORT_BUFFER)]
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        if {[$inst isDoNotTouch]} continue
        if {[$bterm getIoType] eq "INPUT" && [$master getName] ne [$strong getName]} {
            $inst swapMaster $strong
        }
        $inst setDoNotTouch 1
        incr held
    }
}
puts "port_buffers.tcl: held $held port buffers, inputs as [$strong getName]"
