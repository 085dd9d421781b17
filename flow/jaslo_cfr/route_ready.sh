#!/bin/bash
# Usage: route_ready.sh GRT_LOG GRT_SUMMARY
# Fails unless global routing ended without overflow and setup at SS is no
# worse than -47 ps. With ROUTE_READY_STRICT=0 it only reports them, so that a
# first pass reaches GDS however dirty; it still fails when it can't read them.
set -euo pipefail
log=$1
summary=$2
limit=-47.0
strict=${ROUTE_READY_STRICT:-1}
miss() {
    echo "route_ready: $1"
    if [ "$strict" != "0" ]; then
        exit 1
    fi
    echo "route_ready: not enforced (ROUTE_READY_STRICT=0)"
}

test -s "$log" || { echo "route_ready: no global route log $log"; exit 1; }
test -s "$summary" || { echo "route_ready: no summary $summary"; exit 1; }

# The incremental routes after the first one report only the nets that they
# route, so the greatest total of the stage counts.
overflow=$(awk '/^Total/ && NF >= 7 && (value == "" || $NF + 0 > value + 0) {value = $NF} END {print value}' "$log")
if [ -z "$overflow" ]; then
    echo "route_ready: no overflow total in $log"
    exit 1
fi
if [ "$overflow" != "0" ]; then
    miss "global route overflow $overflow"
fi

setup=$(awk '$1 == "setup" && $2 == "WNS" {print $3}' "$summary")
if [ -z "$setup" ]; then
    echo "route_ready: no setup line in $summary"
    exit 1
fi
if awk -v wns="$setup" -v limit="$limit" 'BEGIN {exit !(wns < limit)}'; then
    miss "setup WNS $setup ps at SS, worse than $limit ps"
fi
echo "route_ready: overflow $overflow, setup WNS $setup ps at SS"
