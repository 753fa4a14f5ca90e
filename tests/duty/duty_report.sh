#!/bin/sh
# usage: duty_report.sh RUN_LOG PIN_LIST
log=$1
pins=$2

[ -r "$log" ] || { echo "FAIL duty: no run log $log"; exit 1; }
[ -r "$pins" ] || { echo "FAIL duty: no pin list $pins"; exit 1; }

# verdict
verdict=$(grep -v -E '^(DUTY |- )' "$log" | grep -v '^[[:space:]]*$' | tail -1)
if [ "$verdict" != "BENCH PASS" ] || grep -q -E '^BENCH FAIL' "$log"; then
  echo "FAIL duty: the run does not end with BENCH PASS (last line: ${verdict:-none})"
  exit 1
fi

awk -v pins="$pins" '
  BEGIN {
    while ((getline line < pins) > 0) {
      if (line ~ /^[[:space:]]*$/) continue
      split(line, field, " ")
      key = field[1] " " field[2]
      expected[key] = 1
      order[++count] = key
    }
    if (count == 0) { print "FAIL duty: empty pin list " pins; bad = 1; exit }
  }

  /^DUTY / {
    key = $2 " " $3
    if (NF != 7 || $4 !~ /^[0-9]+$/ || $5 !~ /^[0-9]+$/ || $6 !~ /^[0-9]+$/ || $7 !~ /^[0-9]+$/) {
      print "FAIL duty: unparsed line: " $0; bad = 1; next
    }
    if (!(key in expected)) { print "FAIL duty: pin not in the list: " key; bad = 1; next }
    if (key in enabled) { print "FAIL duty: pin reported twice: " key; bad = 1; next }
    enabled[key] = $4; cycles[key] = $5; total[key] = $6; in_reset[key] = $7
  }

  END {
    if (bad && count == 0) exit 1
    for (i = 1; i <= count; i++) {
      if (!(order[i] in enabled)) { print "FAIL duty: pin missing from the run: " order[i]; bad = 1 }
      else if (cycles[order[i]] == 0) { print "FAIL duty: no clock edge after reset: " order[i]; bad = 1 }
    }
    if (bad) exit 1

    printf "%-48s %-4s %9s %9s %8s %9s %8s\n", "instance", "pin", "enabled", "cycles", "duty_%", "all", "whole_%"
    for (i = 1; i <= count; i++) {
      key = order[i]
      split(key, field, " ")
      name = field[1]
      sub(/^hoc_tb\.dut\./, "", name)
      whole = enabled[key] + in_reset[key]
      printf "%-48s %-4s %9d %9d %8.2f %9d %8.2f\n", name, field[2], enabled[key], cycles[key],
        100 * enabled[key] / cycles[key], total[key], 100 * whole / total[key]
      sum_enabled += whole
      sum_total += total[key]
      if (in_reset[key] > 0) print "note: " key " enabled at " in_reset[key] " edges in reset"
    }
    printf "%d pins, mean duty over the whole run %.2f %%\n", count, 100 * sum_enabled / sum_total
  }
' "$log"
