set root [file normalize [file join [file dirname [info script]] ..]]
set source $::env(RULES_FAULT_TOP_ODB)
set work $root/build/rules/fault
set clock_port [expr {[info exists ::env(RULES_FAULT_CLOCK)] ? $::env(RULES_FAULT_CLOCK) : "clk"}]

read_db $source
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# FIRST PARTITION'S CLOCK NET
set partition_net ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "vsi_channel"} {
    set partition_net [[$inst findITerm $clock_port] getNet]
    set partition_pin "[$inst getName]/$clock_port"
    break
  }
}
if {$partition_net eq "" || $partition_net eq "NULL"} {
  puts "no vsi_channel instance with a net on $clock_port"
  exit 1
}

# 20 UM OF METAL3 MID-DIE
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set swire [odb::dbSWire_create $partition_net ROUTED]
odb::dbSBox_create $swire [$tech findLayer Metal3] $x [expr {$y - 100}] [expr {$x + 20000}] [expr {$y + 100}] STRIPE
write_db $work/top_fault.odb
puts "planted: Metal3 on [$partition_net getName], the net into $partition_pin"
