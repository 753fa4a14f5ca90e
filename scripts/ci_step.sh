#!/bin/bash
# run one CI step; a failure passes only when signoff/pending lists its key
key=$1
shift
log=build/ci/$key.log
status=build/ci/status
mkdir -p $status

finish() {
  echo "$1" > "$status/$key"
  echo "STEP $1 $key${2:+: $2}"
}

# steps named in CI_NEEDS must have passed or be listed
for need in ${CI_NEEDS:-}; do
  result=$(cat "$status/$need" 2>/dev/null)
  if [ "$result" != PASS ] && [ "$result" != LISTED ]; then
    echo "== $key: not run, because $need ended ${result:-with no result}" | tee "$log"
    finish FAIL "not run"
    exit 1
  fi
done

# The step's own makes must not take the job slots or the output sync of the CI graph, so only the
# variables given on the command line are passed on.
case ${MAKEFLAGS:-} in
  *" -- "*) export MAKEFLAGS="-- ${MAKEFLAGS#* -- }" ;;
  *) unset MAKEFLAGS ;;
esac
unset MFLAGS

echo "== $key: $*"
if "$@" > "$log" 2>&1; then
  tail -3 "$log"
  finish PASS
  exit 0
fi
tail -20 "$log"
if grep -qE "^$key( |$)" signoff/pending 2>/dev/null; then
  finish LISTED "$(grep -E "^$key( |$)" signoff/pending | head -1)"
  exit 0
fi
finish FAIL
exit 1
