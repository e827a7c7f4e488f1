#!/bin/sh
# Cell-list check of every checkpoint

set -u
if [ $# -lt 3 ]; then
    echo "usage: sh scripts/check_checkpoints.sh APPROVED.txt TABLE.txt CHECKPOINT..." >&2
    exit 1
fi
approved=$1
table=$2
shift 2
mkdir -p "$(dirname "$table")"
log_dir=$(dirname "$table")/cell_list
mkdir -p "$log_dir"

# Check each checkpoint and keep one line of figures for it
failed=0
rows=""
for design in "$@"; do
    name=$(basename "$design")
    log=$log_dir/$name.log
    if [ ! -f "$design" ]; then
        echo "checkpoints: FAIL $design is missing"
        rows="$rows$(printf '%-24s %10s %10s %10s %8s' "$name" - - - FAIL)\n"
        failed=1
        continue
    fi
    tclsh "$(dirname "$0")/check_cells.tcl" -approved "$approved" "$design" > "$log" 2>&1
    status=$?
    logic=$(sed -n 's/^check_cells: SLVT share .* of \([0-9]*\) logic instances.*/\1/p' "$log")
    share=$(sed -n 's/^check_cells: SLVT share \([0-9.]*\)%.*/\1/p' "$log")
    outside=$(sed -n 's/^check_cells: \([0-9]*\) instances of .* cells outside the approved list:$/\1/p' "$log")
    if grep -q '^check_cells: every instance is of an approved cell$' "$log"; then
        outside=0
    fi
    verdict=PASS
    if [ $status -ne 0 ] || ! grep -qx 'check_cells: PASS' "$log" || [ -z "$logic" ] || [ -z "$share" ] \
        || [ -z "$outside" ]; then
        verdict=FAIL
        failed=1
        grep '^check_cells: FAIL' "$log"
    fi
    echo "checkpoints: $name: $logic logic instances, $outside outside the list, SLVT $share%, $verdict"
    rows="$rows$(printf '%-24s %10s %10s %9s%% %8s' "$name" "${logic:--}" "${outside:--}" "${share:--}" "$verdict")\n"
done

# Write the table
{
    printf '%-24s %10s %10s %10s %8s\n' Checkpoint Logic Outside SLVT Verdict
    printf "%b" "$rows"
} > "$table"
cat "$table"
if [ $failed -ne 0 ]; then
    echo "checkpoints: FAIL"
    exit 1
fi
echo "checkpoints: PASS, $# checkpoints"
