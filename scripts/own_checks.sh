#!/usr/bin/env bash
# Own sign-off checks

set -uo pipefail
cd "$(dirname "$0")/.."

variant=${VARIANT:-base}
results=build/orfs/results/ihp-sg13g2/butare_ps/$variant
out=build/own_checks/$variant
mkdir -p "$out"
odb_python="openroad -python -exit -no_splash"
odb_tcl="openroad -exit -no_init -no_splash -threads 4"
passed=0
failed=0
failures=()

# run one check and keep its log
check() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   $name FAILED in $((SECONDS - start)) s"
  fi
  grep -E '^[a-z_]+: ' "$out/$name.log" | tail -12 | sed 's/^/   | /'
}

# parasitics extracted from the final database at each corner, as sign-off extracts them
spef=build/flow/$variant/final
for file in "$results/3_place.odb" "$results/6_final.odb" "$results/6_final.v" "${spef}_slow.spef" "${spef}_fast.spef" \
    "${spef}_typ.spef"; do
  if [ ! -f "$file" ]; then
    echo "own_checks: $file is missing"
    exit 1
  fi
done

# chains, placed utilization and hold buffers
check scan_chains $odb_python scripts/check_scan.py "$results/6_final.odb" "$out/scan_check.json"
check utilization $odb_python scripts/check_floorplan.py "$results/3_place.odb" flow/config.mk "$results/2_floorplan.odb"
check hold_buffers $odb_python scripts/hold_buffers.py "$results/6_final.odb"

# clock insertion and skew, shift hold and shift IR at each corner or group
for corner in slow fast; do
  check "clock_$corner" env ODB="$results/6_final.odb" SPEF="${spef}_$corner.spef" CORNER=$corner \
    $odb_tcl scripts/clock_report.tcl
  check "shift_hold_$corner" env ODB="$results/6_final.odb" SPEF="${spef}_$corner.spef" CORNER=$corner \
    SCAN_JSON="$out/scan_check.json" $odb_tcl scripts/shift_hold.tcl
done
check shift_ir env ODB="$results/6_final.odb" SPEF="${spef}_typ.spef" OUT="$out/shift_ir" \
  $odb_tcl scripts/shift_ir.tcl

# netlist simulations on the final netlist
for simulation in bist reset testmode scan; do
  check "sim_$simulation" python3 scripts/netlist_sim.py $simulation "$results/6_final.v"
done

if [ $failed -gt 0 ]; then
  echo "own_checks: failed: ${failures[*]}"
fi
echo "own_checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
