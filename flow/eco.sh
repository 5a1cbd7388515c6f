#!/usr/bin/env bash
# ECO round with fresh sessions after a routing stop

# Run the round again while its detailed routing stops at a pin without an access point
# Each stop names a flop in the round's clear list (exit 3), whose nets the next session routes from scratch.
set -u
openroad=${OPENROAD:-openroad}
clear_list=build/${OGU_GRADE:-ogu}/${ECO_NAME:-eco}_clear.txt
rm -f "$clear_list"
for attempt in 1 2 3 4; do
    echo "eco: session $attempt"
    "$openroad" -no_init -exit flow/eco.tcl
    status=$?
    [ $status -eq 3 ] || exit $status
done
echo "eco: detailed routing still stops after $attempt sessions"
exit 1
