#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# close_route.sh
# The top from its sources to the final database, views and clock-layer
# report, as the top run records 21 to 23 ran it by hand
# ----------------------------------------------------------------------------
# The ECO's route can stop on a pin without access point (DRT-1231); it is
# then restarted from the repaired database (top-eco-route), which can stop
# on a further pin, until it ends. A restart whose last iteration leaves
# violations hands its database to the route clean-up (top-route-clean),
# and so does the ECO's own route (top-eco-clean). The
# final stage takes the last database that ended clean, whose name is
# written to build/yellowfin_gemv/final_source.txt.
# Thread counts are those of the records (top run records 22 and 23), since
# the detailed route's result depends on them.
# Exit status: 0 once the views and the clock-layer report are written and
# the report meets its limit; non-zero on the first stage that fails, with
# the reason on standard error.
set -uo pipefail

top=build/yellowfin_gemv
max_restarts=${MAX_ECO_ROUTE_RESTARTS:-8}
iterations=5

fail() { echo "close_route: $*" >&2; exit 1; }
stage() { echo "close_route: make $*"; make "$@"; }
newer() { [ -e "$1" ] && [ "$1" -nt "$2" ]; }

stage top-cts top-report TOP_CORES=8 || fail "the flow up to the clock tree, or the placement report and bump plan, failed"
stage top-grt top-route TOP_CORES=12 || fail "the global or detailed route failed"

source=eco
if ! stage top-eco TOP_CORES=12 TOP_ECO_ROUTE_ITERATIONS=$iterations; then
  # The log is written anew by each run, and the route's messages follow the
  # repaired database's write
  grep -q '\[INFO DRT-' $top/logs/eco.log || fail "the ECO failed before its route (see $top/logs/eco.log)"
  source=
  if ! grep -q 'ERROR DRT-1231' $top/logs/eco.log; then
    # A route that ended its last iteration with violations goes to the
    # clean-up (top run record 25)
    if newer $top/eco_violations.odb $top/eco_repaired.odb &&
       grep -q '^Detailed route violations: [1-9]' $top/logs/eco.log; then
      stage top-eco-clean TOP_CORES=12 || fail "the clean-up of the ECO's route failed"
      source=eco_cleaned
    else
      fail "the ECO's route failed without a pin without access point (see $top/logs/eco.log)"
    fi
  fi
fi
if [ -z "$source" ]; then
  # Pins that the restarts of an earlier ECO stopped on belong to another
  # repaired database; the Makefile appends this ECO's restarts' pins
  blocked=$top/eco_route_blocked.txt
  if [ -e $blocked ] && ! newer $blocked $top/eco_repaired.odb; then
    rm -f $blocked
  fi
  restart=0
  while [ -z "$source" ]; do
    restart=$((restart + 1))
    [ $restart -le $max_restarts ] || fail "the ECO route still stops after $max_restarts restarts"
    if stage top-eco-route TOP_CORES=12 TOP_ECO_ROUTE_ITERATIONS=$iterations; then
      source=eco_routed
    elif newer $top/eco_route_violations.odb $top/eco_repaired.odb &&
         grep -q '^Detailed route violations: [1-9]' $top/logs/eco_routed.log; then
      stage top-route-clean TOP_CORES=12 || fail "the route clean-up failed"
      source=clean_routed
    elif ! grep -q 'ERROR DRT-1231' $top/logs/eco_routed.log; then
      fail "restart $restart failed without a pin without access point (see $top/logs/eco_routed.log)"
    fi
  done
fi

echo "$source" > $top/final_source.txt
echo "close_route: final database from $source.odb"
stage top-views top-clock-layers TOP_FINAL_SOURCE=$source TOP_CORES=8 ||
  fail "the views or the clock-layer report failed (final database from $source.odb)"
