#!/usr/bin/env bash
# The restart_race run of tb/demod_tb.sv with a probe that counts how far each restart entry runs
# ahead of its sensor's result at the decimator, and the closest two results of one sensor, which
# must be at least RACE_MIN_SPACING (8) cycles apart: the decimator reads dec_a in cycle 2 and
# writes it back in cycle 9.
#   tests/race/run.sh          on the RTL: the run must pass with entries 2 and 4 cycles ahead
#   RACE_TEST=NAME             another run of the bench, checked for its verdict and spacing only
#   tests/race/run.sh FAULT    with tests/cases/faults/FAULT.patch applied to a copy of rtl/: the
#                              run must fail
set -uo pipefail

fault=${1:-}
work=build/race/${fault:-rtl}
threads=${RACE_THREADS:-2}

rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
if [[ -n $fault ]]; then
  if ! patch -s -d "$work" -p1 < "tests/cases/faults/$fault.patch"; then
    echo "RACE FAIL fault $fault does not apply"
    exit 1
  fi
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for name in 64x64 256x16 256x48 256x32; do
  macros+=("$sram/RM_IHPSG13_1P_${name}_c2_bm_bist.v")
done
for file in "${macros[@]}"; do
  [[ -f $file ]] || { echo "RACE FAIL missing $file"; exit 1; }
done
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [[ ${#rtl[@]} -eq 0 ]]; then
  echo "RACE FAIL no RTL files in design.json"
  exit 1
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j "$threads" --Mdir "$work/obj" \
  --top-module restart_probe -o probe "${macros[@]}" "${rtl[@]/#/$work/}" tb/demod_tb.sv \
  tests/race/restart_probe.sv > "$work/build.log" 2>&1
if [[ ! -x $work/obj/probe ]]; then
  tail -n 20 "$work/build.log"
  echo "RACE FAIL build ($work/build.log)"
  exit 1
fi

test=${RACE_TEST:-restart_race}
timeout 600 "$work/obj/probe" +test=$test +period_ns=7.5 > "$work/run.log" 2>&1
grep -E "^(RACE restart|BENCH|note:)" "$work/run.log" | head -n 30
counts=$(grep -o "RACE COUNT k2=[0-9]* k4=[0-9]*" "$work/run.log" | tail -n 1)
k2=$(sed -n 's/.*k2=\([0-9]*\).*/\1/p' <<< "$counts")
k4=$(sed -n 's/.*k4=\([0-9]*\).*/\1/p' <<< "$counts")
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/run.log" | tail -n 1)
if [[ -z $counts ]]; then
  echo "RACE FAIL no count from the probe ($work/run.log)"
  exit 1
fi
spacing=$(sed -n 's/^RACE SPACING \([0-9]*\)$/\1/p' "$work/run.log" | tail -n 1)
min_spacing=${RACE_MIN_SPACING:-8}
if [[ -z $spacing ]]; then
  echo "RACE FAIL no spacing from the probe ($work/run.log)"
  exit 1
fi
echo "RACE closest results of one sensor: $spacing cycles apart"
if [[ $spacing -lt $min_spacing ]]; then
  echo "RACE FAIL results of one sensor $spacing cycles apart, under $min_spacing"
  exit 1
fi
if [[ $test == restart_race ]] && [[ $k2 -eq 0 || $k4 -eq 0 ]]; then
  echo "RACE FAIL restart entries 2 and 4 cycles ahead: $k2 and $k4, both are needed"
  exit 1
fi
if [[ -z $fault && $verdict == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$work/run.log"; then
  echo "RACE PASS $test, entries 2 cycles ahead: $k2, 4 cycles ahead: $k4"
  exit 0
fi
if [[ -n $fault ]] && grep -q "BENCH FAIL" "$work/run.log"; then
  echo "RACE PASS $test fails with fault $fault, entries 2 cycles ahead: $k2, 4 cycles ahead: $k4"
  exit 0
fi
echo "RACE FAIL $test${fault:+ with fault $fault}: $verdict ($work/run.log)"
exit 1
