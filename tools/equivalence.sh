#!/bin/sh
# ===========================================================================
# equivalence.sh         prove a stage netlist equal to the RTL
# ===========================================================================

set -e
design=$1
stage=$2
shift 2

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m build/$design/equivalence)
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"

lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
  libs="$libs $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libs="$libs $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done

# reference without the scan outputs
lib_flags=""
for file in $libs; do lib_flags="$lib_flags --lib $file"; done
gatesyn ref --top "$design" $lib_flags --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/$design.v" "$@" > "$work/ref.log" 2>&1

# candidate: the stage netlist, scan outputs removed as well
DESIGN=$design EQ_STAGE=$stage EQ_NETLIST="$work/net/$design.v" \
  laypnr -threads 8 -no_splash -exit tools/eq_netlist.tcl > "$work/net.log" 2>&1

cp -r "build/$design/synth/stages" "$work/stages"

{
  echo "input_paths:"
  echo "  - ['ref/$design.v', 'ref/$design.v.boxes']"
  echo "  - ['net/$design.v', 'ref/$design.v.boxes']"
  echo "verilog_design1_top: '$design'"
  echo "verilog_design2_top: '$design'"
  echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['stages']"
  echo "threads: 8"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# only exit 0 is a proof; 2 is no answer and fails too
cd "$work"
eqcheck --config job.yaml
