#!/bin/bash
# setup slack at SS from a flow stage's report; a missing or unread figure fails
report=$1
if [ ! -r "$report" ]; then
  echo "FAIL slack: no report $report"
  exit 1
fi
slack=$(awk '/^worst slack max/ {print $4}' "$report" | tail -1)
if ! [[ "$slack" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FAIL slack: no worst slack in $report"
  exit 1
fi
echo "FIGURE setup_slack_ps $slack"
if awk -v s="$slack" 'BEGIN {exit !(s < 0)}'; then
  echo "FAIL slack: worst setup slack $slack ps in $report"
  exit 1
fi
echo "PASS slack: worst setup slack $slack ps in $report"

# hold, from the worst path of the report's min-delay section, where the stage reports one
if grep -q 'report_checks -path_delay min$' "$report"; then
  hold=$(awk '/report_checks -path_delay min$/ {section=1; next} section && /slack \((MET|VIOLATED)\)/ {print $1; exit}' "$report")
  if ! [[ "$hold" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL slack: no hold slack in $report"
    exit 1
  fi
  echo "FIGURE hold_slack_ps $hold"
  if awk -v s="$hold" 'BEGIN {exit !(s < 0)}'; then
    echo "FAIL slack: worst hold slack $hold ps in $report"
    exit 1
  fi
  echo "PASS slack: worst hold slack $hold ps in $report"
fi
