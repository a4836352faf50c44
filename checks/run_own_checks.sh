#!/bin/bash
# ------------------------------------------------------------------
# run_own_checks.sh
# Project checks on the final layout, against the pending list
# ------------------------------------------------------------------

# Each check is a make target with a key of its own. A check that
# fails, or cannot run, fails this script unless signoff/pending lists
# its key.
set -u
cd "$(dirname "$0")/.."

# --level eco1 runs the checks on the release 1.1 ECO layout and
# --level eco2 on the release 1.3 one, whose floorplan checks read the
# final layout, and --level vc2 on the derivative's layout. The
# repaired levels, --level eco3 and --level vc2_eco1, are new layouts
# and take the checks of release 1.0. The make words that follow name
# the level's layout and settings.
floorplan=floorplan-check
level_checks=()
if [ "${1:-}" = "--level" ]; then
    case "${2:-}" in
        eco1)
            floorplan=eco-floorplan-check
            level_checks=("store_index_bad   store-index-bad") ;;
        eco2)
            floorplan=eco2-floorplan-check
            level_checks=("store_index_bad   store-index-bad"
                          "island_check      island-check"
                          "island_check_bad  island-check-bad") ;;
        vc2|eco3|vc2_eco1) ;;
        *)
            echo "unknown level ${2:-}"; exit 1 ;;
    esac
    shift 2
fi

pending=signoff/pending
checks=(
    "floorplan         $floorplan"
    "floorplan_bad     $floorplan-bad"
    "clock_insertion   clock-check"
    "slvt_share        slvt-check"
    "grid_track        grid-check"
    "layout_checks_bad layout-checks-bad"
    "scan_chain        scan-check"
    "scan_chain_bad    scan-check-bad"
    "scan_shift        scan-shift"
    "scan_shift_bad    scan-shift-bad"
    "reset_unknown     reset-sim"
    "reset_unknown_bad reset-sim-bad"
    "feed_points       sources-check"
    "feed_points_bad   sources-check-bad"
    "sram_views_bad    sram-views-bad"
    "${level_checks[@]}"
)

status=0
summary=()
for entry in "${checks[@]}"; do
    read -r key target <<< "$entry"
    echo "=== $key (make $target)"
    if make --no-print-directory "$target" "$@"; then
        summary+=("PASS     $key")
    elif [ -f "$pending" ] && grep -qE "^$key([[:space:]]|$)" "$pending"; then
        summary+=("PENDING  $key")
    else
        summary+=("FAIL     $key")
        status=1
    fi
done

echo "=== project checks"
printf '%s\n' "${summary[@]}"
exit $status
