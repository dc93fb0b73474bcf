source [file join [file dirname [info script]] setup.tcl]
load_design $::env(NETLIST_STAGE)

# Taps and fill have no function, so the netlist leaves them out.
set removed [list $::env(TAP_CELL_NAME)]
if {[info exists ::env(NETLIST_REMOVE)]} {
  set removed $::env(NETLIST_REMOVE)
}
set netlist $::env(NETLIST_DIR)/$::env(DESIGN_NAME).v
write_verilog -remove_cells $removed $netlist

# A copy without the scan outputs, which the RTL ties low. The ports go, and
# the chain ends stay on their nets.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells $removed $::env(NETLIST_DIR)/$::env(DESIGN_NAME)_no_scan_out.v
