#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco_rounds_test.sh
# The round loop of flow/eco.sh against a stand-in openroad
# (tests/cases/eco_rounds/openroad), in a scratch build folder
# ----------------------------------------------------------------------
set -u
scratch=${1:-build/eco_rounds_test}
misses=0

# case NAME EXPECTED-LINE PLAN...: EXPECTED is the start of the round
# summary line of eco.sh's output, which the clock tree stop's PASS line
# must follow, or FAIL when eco.sh must stop with an error
case_() {
    local name=$1 expected=$2
    shift 2
    rm -rf "$scratch"
    mkdir -p "$scratch"
    : > "$scratch/5_balance.odb"
    local output status
    output=$(env "$@" PATH="$PWD/tests/cases/eco_rounds:$PATH" FLOW_BUILD="$scratch" bash flow/eco.sh 2>&1)
    status=$?
    local last
    last=$(printf '%s\n' "$output" | tail -n 1)
    if [ "$expected" = FAIL ]; then
        if [ $status -ne 0 ]; then
            echo "PASS $name: stopped with: $last"
        else
            echo "FAIL $name: eco.sh accepted it: $last"
            misses=$((misses + 1))
        fi
    elif [ $status -eq 0 ] && printf '%s\n' "$output" | awk -v e="$expected" 'index($0, e) == 1 { f = 1 } END { exit !f }' &&
         [ "${last#PASS  clock tree unchanged}" != "$last" ]; then
        echo "PASS $name: $(printf '%s\n' "$output" | awk -v e="$expected" 'index($0, e) == 1')"
    else
        echo "FAIL $name: status $status, last line: $last"
        misses=$((misses + 1))
    fi
}

case_ "clean after one round" "ECO: 1 rounds, final figures 2 1 0 0" \
    PLAN_FIG_0="-5 1 0 0" PLAN_FIG_1="2 1 0 0" PLAN_MK_1=0
case_ "markers bring another round" "ECO: 2 rounds, final figures 3 1 0 0 (setup ps, hold ps, slew, capacitance), 0 router markers" \
    PLAN_FIG_0="-5 1 0 0" PLAN_FIG_1="2 1 0 0" PLAN_MK_1=239 PLAN_FIG_2="3 1 0 0" PLAN_MK_2=0
case_ "nothing to repair" "ECO: 0 rounds" PLAN_FIG_0="2 1 0 0"
case_ "a repeated round ends the loop" "ECO: 2 rounds, final figures -1 1 0 0" \
    PLAN_FIG_0="-5 1 0 0" PLAN_FIG_1="-1 1 0 0" PLAN_MK_1=0 PLAN_FIG_2="-1 1 0 0" PLAN_MK_2=0
case_ "no marker file" FAIL PLAN_FIG_0="-5 1 0 0" PLAN_FIG_1="2 1 0 0" PLAN_MK_1=none
case_ "a clock wire moved" FAIL PLAN_FIG_0="-5 1 0 0" PLAN_FIG_1="2 1 0 0" PLAN_MK_1=0 PLAN_TREE=moved
rm -rf "$scratch"
exit $((misses > 0))
