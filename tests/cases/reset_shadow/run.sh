#!/bin/sh
# ===========================================================================
# run.sh                 one bench run with shadow tiles beside the tiles
# ===========================================================================
# Usage: run.sh SOURCE OUT PLUSARG...
# SOURCE holds the rtl/ and tb/ of a release, OUT takes the file list and
# the log, and SIM names the simulator command. The run fails without the
# bench's own pass, or when summary.py fails on its log.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sources=$1
out=$2
if [ -z "$sources" ] || [ -z "$out" ] || [ $# -lt 3 ]; then echo "FAIL: usage: run.sh SOURCE OUT PLUSARG..."; exit 1; fi
if [ -z "$SIM" ]; then echo "FAIL: SIM does not name the simulator"; exit 1; fi
sources=$(cd "$1" 2>/dev/null && pwd) || { echo "FAIL: no folder $1"; exit 1; }
shift 2
mkdir -p "$out" && out=$(cd "$out" && pwd)
name=$(echo "$*" | tr -d + | tr ' =' '_-')
log=$out/$name.log
list=$out/$name.f

# registers with a reset value, as reset_shadow.sv lists them
tile_files="tile_decode phasor_gen resid_jac mac_lane solve4 param_update tile_input tile_regs mpic_tile"
count=0
for file in $tile_files; do
  path=$sources/rtl/$file.sv
  if [ ! -r "$path" ]; then echo "FAIL: $path is missing"; exit 1; fi
  if grep -q "always_ff\|always_latch" "$path"; then echo "FAIL: $path has a register outside gated_reg"; exit 1; fi
  count=$((count + $(grep "gated_reg #(" "$path" | grep -vc "RESET(1'b0)")))
done
if [ "$count" -ne 11 ]; then echo "FAIL: $count reset-valued gated_reg instances in the tile, reset_shadow.sv lists 11"; exit 1; fi

# file list in the order of the design description
python3 -c 'import json, sys; print("\n".join(f.split("/")[-1] for f in json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/mpic_top.json" | sed "s|^|$sources/rtl/|" > "$list" || exit 1
printf '%s\n' "$sources/tb/cells/ICGx1_ASAP7_75t_L.sv" "$sources/tb/mpic_model_pkg.sv" "$sources/tb/mpic_tb.sv" \
  "$here/reset_shadow.sv" "$here/reset_shadow_bind.sv" >> "$list"
while read -r file; do
  if [ ! -r "$file" ]; then echo "FAIL: $file is missing"; exit 1; fi
done < "$list"

# bench run
cd "$out" || exit 1
$SIM -f "$list" --top mpic_tb "$@" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then echo "FAIL: the simulator ended with status $status ($log)"; exit 1; fi
if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log")" != "BENCH PASS" ]; then echo "FAIL: no bench pass in $log"; exit 1; fi

echo "$* on $sources ($log)"
python3 "$here/summary.py" "$log"
