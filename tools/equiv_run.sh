#!/usr/bin/env bash
# Run one eqcheck job and record its verdict
set -uo pipefail

dir=$1
expect=$2
label=$3

# Run in the real folder, because eqcheck refuses a path through a symbolic link
cd "$(cd "$dir" && pwd -P)" || exit 1
rm -f result

start=$(date +%s)
$EQ $EQ_FLAGS job.yaml > run.log 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

# Name the verdict by the exit code, which is all that counts
case $code in
  0) result=equivalent ;;
  1) result=different ;;
  2) result=no-answer ;;
  3) result=netlist-refused ;;
  4) result=job-refused ;;
  *) result=tool-failed ;;
esac
echo "$result" > result

memory=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["resources"]["peak_rss_mb"])' out/report.json 2>/dev/null || echo "?")
verdict=$(grep -h -o 'Verdict: .*' run.log | tail -n 1 | cut -c 1-400)
difference=$(grep -h -o 'Found difference for .*' run.log | head -n 1)
echo "$label: $result in $seconds s, peak memory $memory MB (exit $code)"
echo "  ${verdict:-no verdict, see $dir/run.log}"
if [ -n "$difference" ]; then
  echo "  $difference"
fi

if [ "$result" != "$expect" ]; then
  tail -n 20 run.log
  echo "$label: expected $expect, see $dir/run.log"
  exit 1
fi
