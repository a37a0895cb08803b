#!/bin/sh
# ===========================================================================
# check_same_abstract.sh  a tile's LEF abstract equals another's but for
#                         its header
# ===========================================================================
# check_same_abstract.sh OLD.lef NEW.lef
# The header is every line before the MACRO statement (the writer's name
# and version, LEF version, units). From MACRO on, the two files must be
# equal line for line. Exits 1 on a difference, 2 on a missing file or a
# file without MACRO.
old=$1
new=$2
for file in "$old" "$new"; do
  [ -f "$file" ] || { echo "FAIL: $file missing"; exit 2; }
  grep -q '^MACRO ' "$file" || { echo "FAIL: $file has no MACRO"; exit 2; }
done
work=$(mktemp -d) || exit 2
trap 'rm -rf "$work"' EXIT
sed -n '/^MACRO /,$p' "$old" > "$work/old"
sed -n '/^MACRO /,$p' "$new" > "$work/new"
if cmp -s "$work/old" "$work/new"; then
  echo "PASS: $new equals $old from MACRO on ($(wc -l < "$work/new") lines)"
else
  diff "$work/old" "$work/new" | head -6
  echo "FAIL: $new differs from $old from MACRO on"
  exit 1
fi
