#!/usr/bin/env bash
# Equivalence of the canceller and decimator across the cycle-6 and change-product retiming.
#   tests/equiv/run.sh                 the lemma and the proof at b8ad944, both must pass
#   tests/equiv/run.sh FAULT TASK...   the same tasks with tests/cases/faults/equiv_FAULT.patch
#                                      applied to the retimed RTL, none may pass
# Both sides come from the history: 3c26532 moved the decimator's write-back two cycles later,
# which no cycle-by-cycle miter against the old schedule can hold. The canceller is unchanged
# since b8ad944; tests/equiv/rebase.sh covers 3c26532's cycle-6 rewrite.
set -uo pipefail

before=b8ad944^
after=b8ad944
fault=${1:-}
if [[ -n $fault ]]; then
  shift
  tasks=("$@")
  work=build/equiv/fault_$fault
else
  tasks=(lemma prove)
  work=build/equiv/rtl
fi
if [[ ${#tasks[@]} -eq 0 ]]; then
  echo "EQUIV FAIL no task given for fault $fault"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work/src"

# Old modules from the commit before the retiming, renamed
for module in decimator ref_canceller; do
  if ! git show "$before:rtl/demod/$module.v" > "$work/src/$module.old"; then
    echo "EQUIV FAIL cannot read $module.v at $before"
    exit 1
  fi
  sed "s/^module $module (/module ${module}_before (/" "$work/src/$module.old" > "$work/src/${module}_before.v"
  if ! grep -q "^module ${module}_before (" "$work/src/${module}_before.v"; then
    echo "EQUIV FAIL module $module not renamed"
    exit 1
  fi
done

for module in decimator ref_canceller; do
  if ! git show "$after:rtl/demod/$module.v" > "$work/src/$module.v"; then
    echo "EQUIV FAIL cannot read $module.v at $after"
    exit 1
  fi
done
cp tests/equiv/retiming_miter.sv tests/equiv/change_product.sv tests/equiv/retiming.sby "$work/src/"

if [[ -n $fault ]]; then
  if ! patch -s -d "$work/src" -p1 < "tests/cases/faults/equiv_$fault.patch"; then
    echo "EQUIV FAIL fault $fault does not apply"
    exit 1
  fi
fi

failed=0
for task in "${tasks[@]}"; do
  (cd "$work/src" && timeout 1800 sby -f -d "../$task" retiming.sby "$task" > "../$task.log" 2>&1)
  verdict=$(grep -o "DONE ([A-Z]*" "$work/$task.log" | tail -n 1 | cut -d'(' -f2)
  grep -E "summary: +(successful|failed assertion|engine_0 .* returned)" "$work/$task.log" | sed 's/^SBY [0-9:]* //'
  if [[ -z $fault && $verdict == PASS ]] || [[ -n $fault && -n $verdict && $verdict != PASS && $verdict != ERROR ]]; then
    echo "EQUIV PASS $task${fault:+ with fault $fault}: ${verdict}"
  else
    echo "EQUIV FAIL $task${fault:+ with fault $fault}: ${verdict:-no verdict} ($work/$task.log)"
    failed=1
  fi
done
exit $failed
