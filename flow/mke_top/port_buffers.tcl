# Port buffers

# Size up and hold the buffers at the ports
# Each input buffer stands in its pocket at the pin window and drives a bus
# bit across a channel or margin, where no repeater can stand. Timing repair
# would otherwise remove it and leave the outside driver with the whole wire.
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
        if {[$bterm getIoType] eq "INPUT" && [$master getName] ne [$strong getName]} {
            $inst swapMaster $strong
        }
        $inst setDoNotTouch 1
        incr held
    }
}
puts "port_buffers.tcl: held $held port buffers, inputs as [$strong getName]"
