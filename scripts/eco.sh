#!/usr/bin/env bash
# ECO stage of a routed level: extraction, repair, and the detailed route of the changed nets
# Usage: LEVEL=name OUT=build/name [ECO_START=round] scripts/eco.sh
set -euo pipefail
: "${LEVEL:?}" "${OUT:?}"
OPENROAD=${OPENROAD:-openroad}
NUM_CORES=${NUM_CORES:-8}
FLOW_OVERRIDES=${FLOW_OVERRIDES:-}
export LEVEL OUT FLOW_OVERRIDES

run() {
    local log=$1
    shift
    "$OPENROAD" -exit -no_init -threads "$NUM_CORES" "$@" > "$log" 2>&1 || { tail -20 "$log"; return 1; }
}

# ECO_START resumes at a later round, on the eco.odb and eco.spef that the round before it wrote
START=${ECO_START:-1}
if [ "$START" = 1 ]; then
    rm -f "$OUT/eco.odb" "$OUT/eco_placed.odb"
    EXTRACT_FROM=route run "$OUT/logs/eco_extract.log" flow/common/extract.tcl
else
    test -s "$OUT/eco.odb" && test -s "$OUT/eco.spef"
    rm -f "$OUT/eco_placed.odb"
fi

# Rounds: the first repairs route.odb, each later one the database and extraction that the round before wrote.
# A round that finds no violation writes eco.odb itself and ends the stage; one that still finds some after
# the last round leaves eco.odb as it is, for sign-off to judge.
ROUNDS=3
for round in $(seq "$START" $ROUNDS); do
    from=$([ "$round" = 1 ] && echo route || echo eco)
    rm -f "$OUT/reports/eco_access_pins.txt"
    ECO_ROUND=$round ECO_FROM=$from run "$OUT/logs/eco_$round.log" flow/common/eco.tcl
    if [ ! -f "$OUT/eco_placed.odb" ]; then
        test -s "$OUT/eco.odb"
        exit 0
    fi

    # The router can stop on a pin of an untouched net that lost its access to a new cell (DRT-1231).
    # Each retry is a fresh session that also reroutes the nets of the pins named so far. A round has
    # needed three attempts, so it gets five.
    routed=0
    for attempt in 1 2 3 4 5; do
        log=$OUT/logs/eco_route_${round}_$attempt.log
        if ECO_ROUND=$round run "$log" flow/common/eco_route.tcl; then
            routed=1
            break
        fi
        grep -q 'DRT-1231' "$log" || exit 1
        sed -n 's/.*Pin \(.*\) does not have access point.*/\1/p' "$log" >> "$OUT/reports/eco_access_pins.txt"
        echo "eco: round $round, attempt $attempt stopped on $(grep -c . "$OUT/reports/eco_access_pins.txt") pins without access"
    done
    [ "$routed" = 1 ] || exit 1
    rm -f "$OUT/eco_placed.odb"
    test -s "$OUT/eco.odb"
done
echo "eco: violations left after $ROUNDS rounds, see $OUT/reports/eco_summary.txt"
