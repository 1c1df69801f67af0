# ============================================================================
# eco_names.tcl
# Rename instances that share a name with a net
# ============================================================================
#
# A Verilog netlist cannot hold an instance and a net of one name, so the
# final netlist of such a database does not read back. Only names change,
# and placement and wiring stay as routed.

set database $::env(ECO_DATABASE)
read_db $database
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_buffer
  if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
    puts "ERROR: cannot rename $name, $new_name is taken"
    exit 1
  }
  $inst rename $new_name
  puts "renamed $name to $new_name"
  incr renamed
}

puts "Instances renamed: $renamed"
write_db $database
