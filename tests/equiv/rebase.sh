#!/usr/bin/env bash
# Proof that the decimator's re-base shift and dump anchor did not change in commit 3c26532.
#   tests/equiv/rebase.sh          the lines of both versions, must pass
#   tests/equiv/rebase.sh FAULT    with tests/cases/faults/equiv_FAULT.patch applied to the new
#                                  decimator.v, must fail
set -uo pipefail

change=3c26532
fault=${1:-}
work=build/equiv/rebase${fault:+_$fault}

rm -rf "$work"
mkdir -p "$work/src"

if ! git show "$change^:rtl/demod/decimator.v" > "$work/src/decimator_before.v"; then
  echo "EQUIV FAIL cannot read decimator.v at $change^"
  exit 1
fi
cp rtl/demod/decimator.v tests/equiv/rebase_shift.sv tests/equiv/rebase.sby "$work/src/"

if [[ -n $fault ]]; then
  if ! patch -s -d "$work/src" -p1 < "tests/cases/faults/equiv_$fault.patch"; then
    echo "EQUIV FAIL fault $fault does not apply"
    exit 1
  fi
fi

# One line per signal, renamed apart; a signal that is missing or found twice stops the proof
extract() {
  local source=$1 prefix=$2 output=$3
  shift 3
  : > "$output"
  for signal in "$@"; do
    local lines
    lines=$(grep -E "^ *wire +(\[[0-9:]+\] +)?$signal *=.*;$" "$source")
    if [[ $(grep -c . <<< "$lines") -ne 1 ]]; then
      echo "EQUIV FAIL $signal is not one line in $source"
      exit 1
    fi
    echo "$lines" >> "$output"
  done
  sed -i -E "s/\b(anchor_shift|kept_anchor|dump_word)\b/${prefix}_\1/g" "$output"
}

extract "$work/src/decimator_before.v" before "$work/src/rebase_before.vh" dump_word kept_anchor anchor_shift
extract "$work/src/decimator.v" after "$work/src/rebase_after.vh" round_carry window_turns dump_anchor kept_anchor \
  anchor_shift

(cd "$work/src" && timeout 600 sby -f -d ../proof rebase.sby > ../proof.log 2>&1)
verdict=$(grep -o "DONE ([A-Z]*" "$work/proof.log" | tail -n 1 | cut -d'(' -f2)
grep -E "summary: +(successful|failed assertion|engine_0 .* returned)" "$work/proof.log" | sed 's/^SBY [0-9:]* //'
if [[ -z $fault && $verdict == PASS ]] || [[ -n $fault && -n $verdict && $verdict != PASS && $verdict != ERROR ]]; then
  echo "EQUIV PASS rebase${fault:+ with fault $fault}: $verdict"
  exit 0
fi
echo "EQUIV FAIL rebase${fault:+ with fault $fault}: ${verdict:-no verdict} ($work/proof.log)"
exit 1
