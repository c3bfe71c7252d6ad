# Applies the Vt swaps of flow/eco_swap.tcl to the routed database written before extraction. extract_parasitics
# drops the routed wires' patches from the database in memory, so a database written after it loses them: run
# full_6 wrote its ECO database after the extraction, and sign-off read 16,728 M2 min-area and 25,356 V1 enclosure
# misses in it. A Vt swap keeps the cell's layout, so it is applied here by odb, with no timing loaded.
read_db $::env(ECO_APPLY_ODB)
set block [ord::get_db_block]
set file [open $::env(ECO_APPLY_SWAPS)]
set swapped 0
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "eco apply: no instance $name or master $master_name"
    exit 1
  }
  if {[regsub {_ASAP7_75t_S?[LR]$} [[$inst getMaster] getName] {} ] ne [regsub {_ASAP7_75t_S?[LR]$} $master_name {}]} {
    puts "eco apply: $name is [[$inst getMaster] getName], not a Vt flavour of $master_name"
    exit 1
  }
  $inst swapMaster $master
  incr swapped
}
close $file
write_db $::env(ECO_APPLY_ODB)
puts "eco apply: $swapped cells swapped"
