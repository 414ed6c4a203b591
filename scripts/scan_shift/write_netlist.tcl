read_db $::env(DATABASE)
set block [ord::get_db_block]

# fill and tap cells have no function
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(NETLIST)
