#!/usr/bin/env bash
# Global routing with a fresh session after a rerouted first round

# A session whose first repair round overflows on its incremental route routes every net again, writes that
# database and exits with 3. The next session starts from it with a full route and the second round.
set -u
openroad=${OPENROAD:-openroad}
rerouted=build/${OGU_GRADE:-ogu}/9_groute_rerouted.odb
rm -f "$rerouted"
"$openroad" -no_init -exit flow/groute.tcl
status=$?
if [ $status -eq 3 ]; then
    echo "groute: second session from $rerouted"
    GROUTE_RESUMED=1 "$openroad" -no_init -exit flow/groute.tcl
    status=$?
fi
exit $status
