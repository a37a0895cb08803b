#!/bin/sh
# ===========================================================================
# check_release_sums.sh  earlier releases' files against their recorded sums
# ===========================================================================
# Usage: check_release_sums.sh SUMS ROOT
# Each line of SUMS is a SHA-256 and a path under ROOT; lines that start
# with '#' are comments. Every listed file must exist and have its sum. A
# sums file without entries, or a line that is not a sum and a path, fails.

sums=$1
root=$2
if [ -z "$sums" ] || [ -z "$root" ]; then echo "FAIL: usage: check_release_sums.sh SUMS ROOT"; exit 1; fi
if [ ! -r "$sums" ]; then echo "FAIL: $sums is missing"; exit 1; fi

count=0
bad=0
while IFS= read -r line; do
  case "$line" in '#'*|'') continue ;; esac
  sum=${line%% *}
  path=${line#* }
  path=${path# }
  if ! printf '%s' "$sum" | grep -qE '^[0-9a-f]{64}$' || [ -z "$path" ] || [ "$path" = "$line" ]; then
    echo "FAIL: unread line in $sums: $line"
    exit 1
  fi
  count=$((count + 1))
  if [ ! -f "$root/$path" ]; then
    echo "missing  $path"
    bad=$((bad + 1))
    continue
  fi
  now=$(sha256sum "$root/$path" | cut -d' ' -f1)
  if [ "$now" = "$sum" ]; then
    echo "same     $path"
  else
    echo "differs  $path"
    bad=$((bad + 1))
  fi
done < "$sums"

if [ $count -eq 0 ]; then echo "FAIL: no sums in $sums"; exit 1; fi
if [ $bad -ne 0 ]; then echo "FAIL: $bad of $count release files differ from their recorded sums"; exit 1; fi
echo "PASS: $count release files equal their recorded sums"
