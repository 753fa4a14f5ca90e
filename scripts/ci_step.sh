#!/bin/bash
# run one CI step; a failure passes only when signoff/pending lists its key
key=$1
shift
log=build/ci/$key.log
mkdir -p build/ci
echo "== $key: $*"
if "$@" > "$log" 2>&1; then
  tail -3 "$log"
  echo "STEP PASS $key"
  exit 0
fi
tail -20 "$log"
if grep -qE "^$key( |$)" signoff/pending 2>/dev/null; then
  echo "STEP LISTED $key: $(grep -E "^$key( |$)" signoff/pending | head -1)"
  exit 0
fi
echo "STEP FAIL $key"
exit 1
