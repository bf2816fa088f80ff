# Renames every net that has the name of an instance, on a copy of a finished database
#
#   RENAME_IN=build/flow/6_final.odb RENAME_OUT=build/s4r/flow/6_final.odb openroad -no_init -exit scripts/rename_shared_nets.tcl
#
# Until commit 7b929ed the flow gave the nets of its own buffers (the scan enable tree, the clock gates' tap
# buffers) the buffer's name. A netlist written from such a database declares the name twice, which Yosys and
# Icarus reject, and the SPEF reader takes the net's inner nodes for pins of the instance. Each such net gets
# the suffix _net, as the flow now gives it; nothing else changes. The script fails if a shared name is left.

foreach variable {RENAME_IN RENAME_OUT} {
  if {![info exists ::env($variable)]} {
    puts stderr "rename_shared_nets: ERROR: $variable is not set"
    exit 1
  }
}
if {![file exists $::env(RENAME_IN)]} {
  puts stderr "rename_shared_nets: ERROR: $::env(RENAME_IN) is missing"
  exit 1
}
read_db $::env(RENAME_IN)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    puts stderr "rename_shared_nets: ERROR: $new is taken, so $name cannot be renamed"
    exit 1
  }
  $net rename $new
  incr renamed
}
set left 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    incr left
  }
}
if {$left} {
  puts stderr "rename_shared_nets: ERROR: $left nets still share an instance's name"
  exit 1
}
write_db $::env(RENAME_OUT)
puts "rename_shared_nets: $renamed nets renamed, none left with an instance's name"
