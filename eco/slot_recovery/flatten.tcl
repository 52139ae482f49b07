yosys -import

# Cells are read as black boxes with their pin directions.
foreach liberty $::env(FLATTEN_LIBERTY) {
  read_liberty -lib $liberty
}
read_verilog $::env(FLATTEN_NETLIST)
hierarchy -top crombec_top

# Synthesis keeps each unit as a module of its own.
setattr -mod -unset keep_hierarchy *
flatten
write_json $::env(FLATTEN_JSON)
