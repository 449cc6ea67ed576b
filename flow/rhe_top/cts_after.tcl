# PARTITION CLOCK PINS
set block [ord::get_db_block]
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name standin_name
  set standin [$block findInst $standin_name]
  set leaf [[$standin findITerm CLK] getNet]
  [[$block findInst $inst_name] findITerm $pin_name] connect $leaf
  odb::dbInst_destroy $standin
  puts "Clock pins: $inst_name/$pin_name on [$leaf getName]"
}

# REPAIR
source $::env(CTS_REPAIR_TCL)
