#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco.sh
# Rounds of the routed timing ECO
# ----------------------------------------------------------------------
set -euo pipefail

build=${FLOW_BUILD:-build/flow}
rounds=${ECO_ROUNDS:-3}
openroad_step() {
    openroad -no_init -exit -log "$1" flow/eco.tcl
}

# Extraction of the routed design after the clock balance
database=$build/5_balance.odb
round=0
ECO_STEP=extract ECO_IN=$database ECO_SPEF=$build/6_eco.round0.spef \
    ECO_FIGURES=$build/6_eco.round0.figures ECO_REPORT=$build/6_eco.round0 \
    openroad_step $build/6_eco.round0.extract.log

# Markers that the detailed route of round N left (none for round 0, the
# routed design). A round's router session kept 239 markers in rebuild 17,
# and the next round's fresh session removed every one of them.
markers() {
    if [ "$1" -eq 0 ]; then
        echo 0
    else
        grep -c '^[[:space:]]*violation type:' "$build/6_eco.round$1.odb.drc.rpt" || true
    fi
}

# Repair rounds while setup, hold, slew or capacitance miss or the last
# route left markers, and while a round still changes the figures
# (rebuild 13's third round repeated its second to the digit)
while read -r setup hold slew cap < "$build/6_eco.round$round.figures" &&
      { awk "BEGIN { exit !($setup < 0 || $hold < 0) }" || [ "$slew" -gt 0 ] || [ "$cap" -gt 0 ] ||
        [ "$(markers "$round")" -gt 0 ]; } &&
      [ "$round" -lt "$rounds" ] &&
      { [ "$round" -lt 1 ] || [ "$(markers "$round")" -gt 0 ] ||
        ! cmp -s "$build/6_eco.round$round.figures" "$build/6_eco.round$((round - 1)).figures"; }; do
    previous=$round
    round=$((round + 1))
    ECO_STEP=repair ECO_IN=$database ECO_SPEF=$build/6_eco.round$previous.spef \
        ECO_OUT=$build/6_eco.round$round.odb \
        openroad_step $build/6_eco.round$round.repair.log
    database=$build/6_eco.round$round.odb
    [ -f "$database.drc.rpt" ] || { echo "ECO round $round wrote no marker file $database.drc.rpt" >&2; exit 1; }
    ECO_STEP=extract ECO_IN=$database ECO_SPEF=$build/6_eco.round$round.spef \
        ECO_FIGURES=$build/6_eco.round$round.figures ECO_REPORT=$build/6_eco.round$round \
        openroad_step $build/6_eco.round$round.extract.log
done

# Database of the last round with its extraction, which the threshold-
# voltage recovery times on
echo "ECO: $round rounds, final figures $(cat "$build/6_eco.round$round.figures") (setup ps, hold ps, slew, capacitance), $(markers "$round") router markers"
ECO_STEP=write ECO_IN=$database openroad_step $build/6_eco.write.log
cp "$build/6_eco.round$round.spef" "$build/6_eco.spef"

# Stage stop: every clock net keeps the wire, and every cell on a clock net
# the master and place, that the balance stage gave it. The clock nets are
# the timer's on 5_balance.odb; 6_eco.odb is read with the same names.
DATABASE=$build/5_balance.odb OUT=$build/6_eco.clock_before.txt \
    openroad -no_init -exit -log "$build/6_eco.clock_before.log" scripts/clock_wires.tcl
awk '$1 == "net" { print $2 }' "$build/6_eco.clock_before.txt" > "$build/6_eco.clock_nets.txt"
DATABASE=$build/6_eco.odb NETS=$build/6_eco.clock_nets.txt OUT=$build/6_eco.clock_after.txt \
    openroad -no_init -exit -log "$build/6_eco.clock_after.log" scripts/clock_wires.tcl
if ! python3 scripts/clock_wires.py "$build/6_eco.clock_before.txt" "$build/6_eco.clock_after.txt" \
        > "$build/6_eco.clock_wires.txt"; then
    cat "$build/6_eco.clock_wires.txt" >&2
    echo "ECO: the clock tree differs from the balance stage's (6_eco.clock_wires.txt)" >&2
    exit 1
fi
tail -n 1 "$build/6_eco.clock_wires.txt"
