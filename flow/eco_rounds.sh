#!/bin/bash
# Routed ECO rounds on 5_route.odb. Each round extracts its input in a session of its own,
# since extraction drops the router's patches from the database in memory, and
# flow/eco.tcl then judges that input and repairs it. The stage keeps the best round that an
# extraction read: one more session judges the last repair, and a round whose input reads
# worse than the best before it ends the rounds.
#
#   flow/eco_rounds.sh BUILD ROUNDS    (OPENROAD and LOGS from the environment)
set -eo pipefail

build=$1
rounds=$2
dir=$build/eco
: "${OPENROAD:?}" "${LOGS:?}"

rm -rf "$dir"
mkdir -p "$dir"
cp "$build/5_route.odb" "$dir/round0.odb"
best=
for round in $(seq 1 $((rounds + 1))); do
    last=$((round - 1))
    EXTRACT_ODB=$dir/round$last.odb EXTRACT_SPEF=$dir/round$last \
        $OPENROAD flow/extract.tcl 2>&1 | tee "$LOGS/5_eco_extract$last.log"
    repair=1
    if [ "$round" -gt "$rounds" ]; then
        repair=0
    fi
    status=0
    ECO_IN=$dir/round$last.odb ECO_OUT=$dir/round$round.odb ECO_SPEF=$dir/round$last \
        ECO_ROUND=$round ECO_BEST=$best ECO_REPAIR=$repair \
        $OPENROAD flow/eco.tcl 2>&1 | tee "$LOGS/5_eco$round.log" || status=$?
    rm -f "$dir"/round$last*.spef
    if [ -e "$dir/round$last.odb.best" ]; then
        best=$dir/round$last.odb
    fi
    if [ "$status" -ne 0 ]; then
        echo "eco: round $round stopped in the tool, see $LOGS/5_eco$round.log"
        break
    fi
    if [ -e "$dir/round$round.odb.worse" ]; then
        echo "eco: round$last.odb reads worse than $(basename "$best"), see $LOGS/5_eco$round.log"
        break
    fi
    if [ -e "$dir/round$round.odb.stuck" ]; then
        echo "eco: round $round changed nothing, the misses stand, see $LOGS/5_eco$round.log"
        break
    fi
    if [ -e "$dir/round$round.odb.done" ]; then
        if [ "$repair" = 0 ]; then
            echo "eco: margins still missed after $rounds rounds, see $LOGS/5_eco$round.log"
        fi
        break
    fi
done
if [ -z "$best" ]; then
    echo "eco: no round was read to the end"
    exit 1
fi
echo "eco: the stage keeps $(basename "$best")"
ln -sfn "$(basename "$best")" "$dir/best.odb"
