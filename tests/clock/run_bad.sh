#!/usr/bin/env bash
# Clock reports on bad databases, and on one with spare flops
set -u
cd "$(dirname "$0")/../.."

tree_odb=${1:-build/flow/4_cts.odb}
routed_odb=${2:-build/flow/5_route.odb}
work=${BAD_WORK:-build/clock_bad}
openroad=(openroad -exit -no_splash -threads "${BAD_THREADS:-4}")
mkdir -p "$work"
passed=0
failed=0

# Run a report that must fail, and find the line that names the fault by its text and a pattern
expect_fail() {
    local name=$1 verdict=$2 log=$3 text=$4 pattern=$5
    shift 5
    echo "=== $name: $*"
    "$@" > "$log" 2>&1
    local status=$?
    local last
    last=$(tail -n 1 "$log")
    if [ $status -ne 0 ] && [ "$last" = "$verdict FAIL" ] && grep -F -- "$text" "$log" | grep -Eq -- "$pattern"; then
        echo "=== $name: failed as it must (exit $status)"
        passed=$((passed + 1))
    else
        echo "=== $name: did not fail as it must (exit $status, last line '$last')"
        failed=$((failed + 1))
    fi
}

for odb in "$tree_odb" "$routed_odb"; do
    if [ ! -r "$odb" ]; then
        echo "=== missing database $odb"
        exit 1
    fi
done

# The delay cells are left unrouted, so this case starts from the tree database with estimated parasitics
late_pin=u_burst_buffer.u_half0.u_macro/A_CLK
echo "=== make a late macro clock from $tree_odb"
BAD_SOURCE=$tree_odb BAD_TARGET=$work/late_macro_clock.odb "${openroad[@]}" tests/clock/delay_macro_clock.tcl || exit 1
expect_fail late-macro-clock CLOCK_TREE "$work/late_macro_clock.log" "FAIL: skew at the slow corner" "over 0.6 ns" \
    env CLOCK_ODB="$work/late_macro_clock.odb" CLOCK_REPORT="$work/late_macro_clock.rpt" "${openroad[@]}" scripts/clock_tree_report.tcl
if grep -A1 -m1 'Latest sinks$' "$work/late_macro_clock.rpt" | grep -qF "$late_pin"; then
    echo "=== late-macro-clock: $late_pin is the latest sink at the slow corner"
else
    echo "=== late-macro-clock: $late_pin is not the latest sink at the slow corner"
    failed=$((failed + 1))
fi

expect_fail signoff-of-another-database CLOCK_TREE "$work/other_signoff.log" "report.json is sign-off's report" "another database" \
    env CLOCK_ODB="$routed_odb" CLOCK_REPORT="$work/other_signoff.rpt" CLOCK_SIGNOFF=tests/cases/clock_signoff_other/report.json \
    "${openroad[@]}" scripts/clock_tree_report.tcl

expect_fail spef-at-one-corner CLOCK_TREE "$work/one_spef.log" "cannot measure the tree" "CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST" \
    env CLOCK_ODB="$routed_odb" CLOCK_REPORT="$work/one_spef.rpt" CLOCK_SPEF_SLOW=/dev/null "${openroad[@]}" scripts/clock_tree_report.tcl

expect_fail clock-without-database CLOCK_TREE "$work/no_database.log" "cannot read" "no_such.odb" \
    env CLOCK_ODB="$work/no_such.odb" CLOCK_REPORT="$work/no_database.rpt" "${openroad[@]}" scripts/clock_tree_report.tcl

expect_fail trunk-without-routing TRUNK "$work/unrouted_trunk.log" "FAIL: trunk net" "has no routed wire" \
    env TRUNK_ODB="$tree_odb" TRUNK_REPORT="$work/unrouted_trunk.rpt" "${openroad[@]}" scripts/trunk_report.tcl

for kind in narrow metal2; do
    echo "=== make a $kind trunk net from $routed_odb"
    BAD_KIND=$kind BAD_SOURCE=$routed_odb BAD_TARGET=$work/${kind}_trunk.odb "${openroad[@]}" tests/clock/strip_trunk.tcl || exit 1
    net=$(tail -n 1 "$work/${kind}_trunk.odb.net")
    if [ "$kind" = narrow ]; then
        pattern="Metal[45] segment .* under"
    else
        pattern="Metal2 segment .* away from the pins"
    fi
    expect_fail "$kind-trunk" TRUNK "$work/${kind}_trunk.log" "FAIL: $net: " "$pattern" \
        env TRUNK_ODB="$work/${kind}_trunk.odb" TRUNK_REPORT="$work/${kind}_trunk.rpt" "${openroad[@]}" scripts/trunk_report.tcl
done

# Spare flops on the ungated branch must pass and be measured at both corners
echo "=== add spare flops to $tree_odb"
SPARE_SOURCE=$tree_odb SPARE_TARGET=$work/spare_flops.odb "${openroad[@]}" tests/clock/add_spare_flops.tcl || exit 1
echo "=== spare-flops: the tree report on $work/spare_flops.odb"
env CLOCK_ODB="$work/spare_flops.odb" CLOCK_REPORT="$work/spare_flops.rpt" CLOCK_SINKS="$work/spare_flops.tsv" \
    "${openroad[@]}" scripts/clock_tree_report.tcl > "$work/spare_flops.log" 2>&1
status=$?
measured=$(grep -cP '^spare_flop_\d+/CLK\tregister\t(slow|fast)\t' "$work/spare_flops.tsv" 2>/dev/null)
if [ $status -eq 0 ] && [ "$(tail -n 1 "$work/spare_flops.log")" = "CLOCK_TREE PASS" ] && [ "${measured:-0}" -eq 210 ]; then
    echo "=== spare-flops: passed with 105 spares measured at both corners"
    spare=PASS
else
    echo "=== spare-flops: exit $status, ${measured:-0} spare arrivals of 210"
    spare=FAIL
fi

echo "$passed failed as they must, $failed did not; spare flops $spare"
[ "$spare" = PASS ] || exit 1
[ "$failed" -eq 0 ]
