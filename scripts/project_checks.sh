#!/usr/bin/env bash
set -uo pipefail
build="$(cd "${1:?usage: scripts/project_checks.sh BUILD [ROUTED DESIGN]}" && pwd -P)"
# ROUTED names a later routed layout of the block, such as an ECO's, by its path without the
# extension, and DESIGN the design file of its RTL. Its hand-off report lies in the reports
# folder beside it.
routed="${2:-$build/10_eco}"
routed="$(cd "$(dirname "$routed")" && pwd -P)/$(basename "$routed")"
design="${3:-design.json}"
report="$(dirname "$routed")/reports/handoff_report.txt"
checks="$(dirname "$routed")/checks"
pending=tb/pending
settings="${FLOW_SETTINGS:-flow/settings.tcl}"
# START_DEF is the layout at the start of placement, and SPARE_PATTERN names spare cells, which
# then have a check of their own. After a metal-only patch, SPARES_PATCH names its table of
# used spares.
start="${START_DEF:-$build/4_scan_swap.def}"
spares="${SPARE_PATTERN:-}"
spares_patch="${SPARES_PATCH:-}"
failed=0
open=0

# A check that fails is open when tb/pending lists its key, and a failure otherwise.
judge() {
    local key="$1"
    local status="$2"
    local figure="$3"
    if [ "$status" -eq 0 ]; then
        echo "PASS  $key  $figure"
    elif [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
        echo "OPEN  $key  $figure"
        open=$((open + 1))
    else
        echo "FAIL  $key  $figure"
        failed=$((failed + 1))
    fi
}

last_line() {
    tail -1 "$1" | tr -s ' '
}

mkdir -p "$checks"

# FLOORPLAN AND SCAN TARGETS
python3 scripts/check_placed.py --settings "$settings" --pending "$pending" --start "$start" \
    --placed "$build/7_detail_place.def" ${spares:+--spares "$spares"} > "$checks/floorplan.log" 2>&1
status=$?
floorplan="$(grep -E 'utilization|aspect|passed' "$checks/floorplan.log" | tr '\n' ' ')"
# The placement check passes with its listed items open; each such item counts as open here.
if [ "$status" -eq 0 ] && grep -qE ', [1-9][0-9]* open' "$checks/floorplan.log"; then
    echo "OPEN  pershore_fpc_floorplan  $floorplan"
    open=$((open + 1))
else
    judge pershore_fpc_floorplan $status "$floorplan"
fi

# INSERTION DELAY AND RECURSION SLACK
# Both come from the hand-off report of the final layout, timed one corner a session.
insertion=$(awk '$1 == "SS" && $4 == "latest" { print $2, $5, $6, "sinks", $3 }' "$report" 2>/dev/null)
worst=$(awk 'BEGIN { worst = -1 } { if ($2 > worst) worst = $2 } END { print worst }' <<< "$insertion")
limit=$(tclsh <<< "source $settings; puts \$insertion_limit")
if [ "$(wc -l <<< "$insertion")" -eq 2 ] && awk -v worst="$worst" -v limit="$limit" 'BEGIN { exit !(worst >= 0 && worst <= limit) }'; then status=0; else status=1; fi
judge pershore_fpc_insertion_delay $status "$(tr '\n' ';' <<< "$insertion") worst $worst (limit $limit)"
recursion=$(sed -n '/^LANE RECURSION/,/^SESSIONS/p' "$report" 2>/dev/null | awk '$1 ~ /^[0-9]+$/ { print "lane", $1, $2 }')
lanes=$(grep -c '^lane' <<< "$recursion")
negative=$(grep -c '^lane [0-9]* -' <<< "$recursion")
if [ "$lanes" -eq 2 ] && [ "$negative" -eq 0 ]; then status=0; else status=1; fi
judge pershore_fpc_recursion_slack $status "$(tr '\n' ';' <<< "$recursion")"

# SLVT SHARE, SCAN FLUSH AND FOUR-STATE RUN ON THE ROUTED LAYOUT
make --no-print-directory slvt_share BUILD="$build" FLOW_SETTINGS="$settings" CHECKS_BUILD="$checks" DEF="$routed.def" > "$checks/slvt_share.log" 2>&1
judge pershore_fpc_slvt_share $? "$(last_line "$checks/slvt_share.log")"
make --no-print-directory scan_flush BUILD="$build" FLOW_SETTINGS="$settings" CHECKS_BUILD="$checks" NETLIST="$routed.v" > "$checks/scan_flush.log" 2>&1
judge pershore_fpc_scan_flush $? "$(grep -E 'PASS|FAIL' "$checks/scan_flush.log" | tail -1)"
make --no-print-directory xcheck BUILD="$build" FLOW_SETTINGS="$settings" CHECKS_BUILD="$checks" NETLIST="$routed.v" XCHECK_DESIGN="$design" > "$checks/xcheck.log" 2>&1
judge pershore_fpc_xcheck $? "$(grep -E 'PASS|FAIL' "$checks/xcheck.log" | tail -1)"

# OUTPUT PORT PATHS
# Only a layout whose settings name the output path cells has this rule.
if [ "$(tclsh <<< "source $settings; puts [info exists output_path_cells]")" = 1 ]; then
    python3 scripts/check_port_paths.py "$routed.v" --settings "$settings" > "$checks/port_paths.log" 2>&1
    judge pershore_fpc_port_paths $? "$(grep -E '^(PASS|FAIL)' "$checks/port_paths.log" | head -1)"
fi

# SPARE CELLS
if [ -n "$spares" ]; then
    make --no-print-directory spares_check BUILD="$build" FLOW_SETTINGS="$settings" SPARES_ROUTED_DEF="$routed.def" \
        SPARES_TABLE="$(dirname "$routed")/reports/spare_cells.tsv" SPARES_PATCH="$spares_patch" > "$checks/spares.log" 2>&1
    judge pershore_fpc_spares $? "$(grep -E 'PASS|FAIL' "$checks/spares.log" | tail -1)"
fi

echo "project checks: $failed failed, $open open"
[ "$failed" -eq 0 ]
