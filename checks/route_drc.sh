#!/bin/bash
# router violations left in the detailed route (the report named second, 5_route_drc.rpt unless given) and
# in the routed repair; a missing route report fails
reports=${1:-build/hoc/flow/reports}
route=${2:-5_route_drc.rpt}
status=0
if [ ! -f "$reports/$route" ]; then
  echo "FAIL route: no $reports/$route"
  exit 1
fi
for report in "$reports/$route" "$reports/5_3_eco_drc.rpt"; do
  [ -f "$report" ] || continue
  count=$(grep -c '^violation type' "$report")
  echo "FIGURE router_violations $count $report"
  if [ "$count" -ne 0 ]; then
    echo "FAIL route: $count violations in $report"
    status=1
  fi
done
[ $status -eq 0 ] && echo "PASS route: no router violation"
exit $status
