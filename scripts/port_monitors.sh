#!/usr/bin/env bash
# Testbench runs with the port monitors

set -uo pipefail
cd "$(dirname "$0")/.."
out=build/port_monitors
mkdir -p "$out"

say() {
  echo "port_monitors: $*"
}

# build the testbench with the monitors bound in
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || { say "FAIL missing $file"; exit 1; }
done
read -r -a sources <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
runs=$(python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
[ ${#sources[@]} -gt 0 ] && [ -n "$runs" ] || { say "FAIL no sources or runs in design.json"; exit 1; }
say "building with Verilator"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module butare_ps_tb --Mdir "$out/obj" -o bench \
    "${models[@]}" "${sources[@]}" tb/butare_ps_tb.sv tb/port_monitors.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  say "FAIL the build failed"
  exit 1
fi

# run each testbench run and read its verdict and monitor lines
failed=0
for run in $runs; do
  timeout 600 "$out/obj/bench" +test="$run" +period_ns=8.68 > "$out/$run.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "BENCH PASS" "$out/$run.log" && ! grep -q "BENCH FAIL\|%Error" "$out/$run.log"; then
    say "$run passed"
  else
    say "FAIL $run (exit $status)"
    grep -E "BENCH FAIL|%Error|monitor" "$out/$run.log" | head -5
    failed=$((failed + 1))
  fi
  grep -E "^.*scan deadline:" "$out/$run.log" | head -2
done
say "$failed of $(wc -w <<< "$runs") runs failed"
[ $failed -eq 0 ]
