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
