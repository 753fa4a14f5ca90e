#!/bin/bash
# count the results of the CI steps; a step that left no result has failed
passed=0
failed=0
failing=
for key; do
  result=$(cat "build/ci/status/$key" 2>/dev/null)
  case $result in
    PASS | LISTED) passed=$((passed + 1)) ;;
    *)
      [ "$result" = FAIL ] || echo "STEP FAIL $key: no result"
      failed=$((failed + 1))
      failing="$failing $key"
      ;;
  esac
done
[ -n "$failing" ] && echo "failed:$failing"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
