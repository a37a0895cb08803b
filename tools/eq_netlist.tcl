# ===========================================================================
# eq_netlist.tcl         stage netlist without scan outputs
# ===========================================================================

source flow/lib/common.tcl

set stage  $::env(EQ_STAGE)
set output $::env(EQ_NETLIST)

read_libraries
read_db $build_dir/$stage/$design.odb

# The reference has no scan outputs, since the RTL ties them low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $output
