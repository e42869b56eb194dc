#!/usr/bin/env bash
# ----------------------------------------------------------------------
# clock_balance.sh
# Clock balance of the routed design
# ----------------------------------------------------------------------
set -euo pipefail

build=${FLOW_BUILD:-build/flow}
openroad_step() {
    openroad -no_init -exit -log "$1" flow/clock_balance.tcl
}

# Extraction of the routed design
BALANCE_STEP=measure BALANCE_IN=$build/5_route.odb BALANCE_SPEF=$build/5_balance.before.spef \
    BALANCE_FIGURES=$build/5_balance.before.figures \
    openroad_step $build/5_balance.before.log

# Trims, legalization and route of the trimmed drivers
BALANCE_STEP=trim BALANCE_IN=$build/5_route.odb BALANCE_SPEF=$build/5_balance.before.spef \
    BALANCE_OUT=$build/5_balance.odb BALANCE_TRIMS=$build/5_balance.trims.list \
    openroad_step $build/5_balance.trim.log

# A route that left markers after DRT-1231 is run once more
if grep -Eq '^\s*violation type:' "$build/5_balance.odb.drc.rpt"; then
    BALANCE_STEP=clean BALANCE_IN=$build/5_balance.odb BALANCE_OUT=$build/5_balance.odb \
        openroad_step $build/5_balance.clean.log
fi

# Extraction of the result and the report
BALANCE_STEP=measure BALANCE_IN=$build/5_balance.odb BALANCE_SPEF=$build/5_balance.spef \
    BALANCE_FIGURES=$build/5_balance.figures BALANCE_BEFORE=$build/5_balance.before.figures \
    BALANCE_TRIMS=$build/5_balance.trims.list BALANCE_REPORT=$build/5_balance.trims.txt \
    openroad_step $build/5_balance.after.log
cat "$build/5_balance.trims.txt"
