#!/usr/bin/env bash
# A written constraint view must stand alone: no source command and no path into the project or the tools.
# Usage: scripts/check_view_sdc.sh SDC...
set -uo pipefail
[ $# -gt 0 ] || { echo "VIEW SDC FAIL: no file given"; exit 1; }

failed=0
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "VIEW SDC FAIL: $file is missing or empty"
    failed=1
    continue
  fi
  if ! grep -q '^current_design ' "$file" || ! grep -q '^create_clock ' "$file"; then
    echo "VIEW SDC FAIL: $file has no current_design or create_clock line"
    failed=1
  fi

  # A source command anywhere on a line, or a path that starts in one of the project's folders
  folders='constraints|flow|scripts|rtl|signoff|build|designs|model|tb|tests|doc|runs'
  found=$(grep -n -E "(^|[[:space:];{[])source([[:space:]]|$)|(^|[^A-Za-z0-9_.\$\\\\])($folders)/|/opt/|PDK_ROOT|FLOW_HOME|::env" "$file")
  if [ -n "$found" ]; then
    count=$(echo "$found" | wc -l)
    echo "$found" | head -n 5 | sed "s|^|$file:|"
    echo "VIEW SDC FAIL: $file reads or names files outside itself, on $count line$([ "$count" -gt 1 ] && echo s)"
    failed=1
  fi
done

[ $failed -eq 0 ] && echo "VIEW SDC PASS: $# files stand alone"
exit $failed
