#!/bin/bash
# release run from a clean checkout: every CI stage, the long runs, the netlist
# scenarios, coverage and four place-and-route seeds; the record goes to
# build/release/summary.md
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/release
rm -rf "$out"
mkdir -p "$out"
export MAKEFLAGS=

git rev-parse HEAD > "$out/commit.txt"
git status --porcelain --untracked-files=no > "$out/changes.txt"

stage() {
    local name=$1
    shift
    local start=$(date +%s)
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    printf "%s\t%d\t%d\n" "$name" "$status" "$seconds" >> "$out/stages.tsv"
    echo "release: $name exit $status after $seconds s"
}

# the seeds need the synthesis, and then run beside everything else
stage synth make --no-print-directory synth
( stage pnr-seeds make --no-print-directory pnr-seeds ) &
seeds=$!

# stages with build folders of their own run beside the CI stages, the
# netlist scenarios in a chain of their own, since their build alone takes
# about 13 minutes
( stage netlist make --no-print-directory netlist ) &
netlist=$!
( for name in coverage unit-stat; do
      stage "$name" make --no-print-directory "$name"
  done ) &
side=$!

for name in $(make --no-print-directory -s ci-stages); do
    [ "$name" = synth ] && continue
    stage "$name" make --no-print-directory "$name"
done
stage host-e2e-all make --no-print-directory host-e2e-all
stage long make --no-print-directory long

wait $netlist
wait $side
wait $seeds
python3 scripts/release_summary.py "$out"
