#!/usr/bin/env bash
# Parasitic estimate correlation against the sign-off
set -euo pipefail

usage() {
    echo "usage: $0 --flow-results DIR --signoff DIR --work DIR [--constraints DIR] [--layer-rc FILE]" >&2
    echo "  --flow-results  ORFS results folder holding 6_final.odb and 6_final.sdc" >&2
    echo "  --signoff       sign-off run folder holding layout/, parasitics/ and timing/" >&2
    echo "  --work          output folder" >&2
    echo "  --constraints   folder of the mode SDCs that the sign-off read (default: the repository's)" >&2
    echo "  --layer-rc      proposed layer RC to try (default: flow/layer_rc.tcl)" >&2
    exit 2
}

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
results=""
signoff=""
work=""
constraints="$root/constraints"
layer_rc="$root/flow/layer_rc.tcl"
while [ $# -gt 0 ]; do
    case "$1" in
        --flow-results) results=$2; shift 2 ;;
        --signoff) signoff=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --constraints) constraints=$2; shift 2 ;;
        --layer-rc) layer_rc=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$results" ] && [ -n "$signoff" ] && [ -n "$work" ] || usage
for file in "$results/6_final.odb" "$results/6_final.sdc" "$signoff/layout/final.odb" \
        "$constraints/tsa_func.sdc" "$layer_rc"; do
    [ -f "$file" ] || { echo "correlate: missing $file" >&2; exit 1; }
done

# Four threads at most: the estimates take three while the sign-off sessions take one
mkdir -p "$work"
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export CORRELATE_WORK=$work
export CORRELATE_PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
export CORRELATE_SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
export CORRELATE_FLOW_DIR=$root/flow
export CORRELATE_SDC=$constraints/tsa_func.sdc
export CORRELATE_TOP=300
declare -A signoff_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C [typ]=typ_1p20V_25C)

# Run one OpenROAD session, and fail on a Tcl error, which still ends openroad with status 0
session() {
    local log=$1 threads=$2
    shift 2
    if ! openroad -no_splash -no_init -threads "$threads" -exit "$@" > "$work/$log" 2>&1; then
        echo "correlate: $log failed" >&2
        tail -5 "$work/$log" >&2
        return 1
    fi
    if grep -q "^Error" "$work/$log"; then
        echo "correlate: $log stopped on an error" >&2
        grep "^Error" "$work/$log" >&2
        return 1
    fi
    grep -E "^(estimate|time|eco_style):" "$work/$log" | grep -v " read " || true
}

echo "correlate: estimates on $results/6_final.odb"
CORRELATE_DB=$results/6_final.odb CORRELATE_PROPOSED=$layer_rc \
    session estimate.log 3 "$here/estimate.tcl" &
estimate=$!

for corner in slow fast typ; do
    echo "correlate: sign-off parasitics at $corner"
    CORRELATE_LABEL=signoff_$corner CORRELATE_CORNER=$corner CORRELATE_DB=$signoff/layout/final.odb \
        CORRELATE_SPEF=$signoff/parasitics/${signoff_corner[$corner]}.spef CORRELATE_PATHS= \
        session signoff_$corner.log 1 "$here/time.tcl"
done
echo "correlate: routed wires by layer"
openroad -python -no_splash -exit "$here/wires.py" --db "$signoff/layout/final.odb" --out "$work/wires.tsv" \
    > "$work/wires.log" 2>&1 || { echo "correlate: wires.py failed" >&2; tail -5 "$work/wires.log" >&2; exit 1; }
grep "^wires:" "$work/wires.log"
python3 "$here/compare.py" refs --work "$work" --top "$CORRELATE_TOP"
eco_paths=$(python3 "$here/compare.py" eco-paths --work "$work")

echo "correlate: ECO-style timing as run"
CORNERS="slow fast typ" CORRELATE_DB=$results/6_final.odb CORRELATE_DB_SDC=$results/6_final.sdc \
    CORRELATE_ECO_STEP=as_run CORRELATE_ECO_PATHS=$eco_paths session eco_as_run.log 1 "$here/eco_style.tcl"
wait $estimate

# Every estimate through the sign-off's worst paths, four sessions of one thread side by side
echo "correlate: estimates timed through the sign-off's worst paths"
failed=0
for method in place grt place_rc grt_rc nominal; do
    for corner in slow fast typ; do
        db=$results/6_final.odb
        spef=$work/${method}_$corner.spef
        if [ "$method" = nominal ]; then
            db=$signoff/layout/final.odb
            spef=$signoff/parasitics/${signoff_corner[typ]}.spef
        fi
        CORRELATE_LABEL=${method}_$corner CORRELATE_CORNER=$corner CORRELATE_DB=$db CORRELATE_SPEF=$spef \
            CORRELATE_PATHS=$work/refs_$corner.tsv session ${method}_$corner.log 1 "$here/time.tcl" &
        while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
            sleep 5
        done
    done
done
for pid in $(jobs -rp); do
    wait "$pid" || failed=1
done
for method in place grt place_rc grt_rc nominal; do
    for corner in slow fast typ; do
        grep -q "^time: ${method}_$corner done" "$work/${method}_$corner.log" || {
            echo "correlate: ${method}_$corner did not finish" >&2; failed=1; }
    done
done
[ "$failed" -eq 0 ] || exit 1

echo "correlate: ECO-style timing with the sign-off's settings"
CORNERS="slow fast typ" CORRELATE_DB=$results/6_final.odb CORRELATE_ECO_STEP=corrected \
    CORRELATE_ECO_TIMING=$root/flow/eco_timing.tcl CORRELATE_ECO_PATHS=$eco_paths \
    session eco_corrected.log 1 "$here/eco_style.tcl"

python3 "$here/compare.py" report --work "$work" --signoff-spef "$signoff/parasitics" \
    --signoff-timing "$signoff/timing/func" --set-rc "$CORRELATE_PLATFORM_DIR/setRC.tcl" \
    --eco-logs "$work/eco_as_run.log" "$work/eco_corrected.log" > "$work/compare.log"
echo "correlate: done, report in $work/correlation.txt"
