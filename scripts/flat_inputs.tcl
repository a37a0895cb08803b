# ===========================================================================
# flat_inputs.tcl        netlist and placement parasitics of one level
# ===========================================================================

source flow/lib/common.tcl

set stage   $::env(CHECK_STAGE)
set out_dir $::env(FLAT_DIR)

if {![file readable $build_dir/$stage/$design.odb]} {
  puts "FAIL: $build_dir/$stage/$design.odb is missing"
  exit 1
}
load_stage $stage

# Both files come from one database, so that they match while the flow
# rewrites the stage
file mkdir $out_dir
write_verilog $out_dir/$design.v
estimate_parasitics -placement -spef_file $out_dir/$design.spef

foreach file [list $out_dir/$design.v $out_dir/$design.spef] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL: $file was not written"
    exit 1
  }
}
puts "PASS: netlist and placement parasitics of $design at $stage in $out_dir"
