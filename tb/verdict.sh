#!/bin/sh
# Verdict of each bench run from its log: usage verdict.sh LOG_DIR TEST...
# VERDICT_SKIP may give further closing lines of the simulator to look past
dir=$1
shift
passed=0
failed=0
for test in "$@"; do
  log=$dir/$test.log
  rc=$(cat "$dir/$test.rc" 2>/dev/null || echo missing)
  last=$(grep -v '^\s*$' "$log" 2>/dev/null | grep -v '^- .*\(\$finish\|S i m u l a t i o n\|Verilator: \)' \
    | grep -Ev "${VERDICT_SKIP:-^$}" | tail -n 1)
  if [ "$rc" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-18s %s\n' "$test" "$(grep -h '^FIGURE' "$log")"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-18s exit %s: %s\n' "$test" "$rc" "$(grep -m 1 'BENCH FAIL\|%Error\|Error' "$log" || echo "$last")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
