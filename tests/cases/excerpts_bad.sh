#!/usr/bin/env bash
# ============================================================================
# excerpts_bad.sh : setup report without slack lines is rejected
# ============================================================================
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: excerpts_bad.sh SIGNOFF BUILD SCRATCH" >&2
  exit 2
fi
signoff=$(realpath "$1")
build=$(realpath "$2")
scratch=$3
script=$(dirname "$(realpath "$0")")/../../scripts/report_excerpts.py
broken=timing/func/SS/setup.rpt

# Sign-off folder of links, one report a real copy
rm -rf "$scratch"
mkdir -p "$scratch/signoff"
(cd "$signoff" && find . -path ./timing -prune -o -type f \( -name report.json -o -path './ir/*.voltage.csv' \) -print
 cd "$signoff" && find ./timing -type f -name '*.rpt') |
while read -r file; do
  mkdir -p "$scratch/signoff/$(dirname "$file")"
  ln -s "$signoff/$file" "$scratch/signoff/$file"
done
rm "$scratch/signoff/$broken"
grep -v 'slack (' "$signoff/$broken" > "$scratch/signoff/$broken"

if python3 "$script" --signoff "$scratch/signoff" --build "$build" --run bad --commit 0000000 \
    --out "$scratch/reports.rst" 2> "$scratch/excerpts.err"; then
  echo "excerpts_bad: report_excerpts.py accepted a setup report with no slack lines"
  exit 1
fi
cat "$scratch/excerpts.err"
if ! grep -q "$broken: .*slack" "$scratch/excerpts.err"; then
  echo "excerpts_bad: the rejection does not name $broken and its slack lines"
  exit 1
fi
if [ -e "$scratch/reports.rst" ]; then
  echo "excerpts_bad: a record was written although the input was rejected"
  exit 1
fi
echo "excerpts_bad: rejected as expected"
