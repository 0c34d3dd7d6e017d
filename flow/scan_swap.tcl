# Scan flop swap
# Every plain flop becomes its scan twin of the same drive, with SE on the
# scan enable and SI left open until the chains are stitched. ASAP7's scan
# flops have QN only, like the flops they replace, and none has a reset, so
# flops with an asynchronous reset stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set enable_port [$block findBTerm $::env(MKE_SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  error "scan: no port $::env(MKE_SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(MKE_SCAN_ENABLE)]
  $enable_port connect $enable_net
}

# Swap each flop for its twin
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge size flavor]} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "scan: swapped $swapped flops for scan flops"
foreach entry $kept {
  puts "scan: no scan twin, kept $entry"
}
