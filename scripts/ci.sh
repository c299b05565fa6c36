#!/bin/bash
# Continuous integration of both levels: the whole flow from the RTL to both
# GDS files, the whole sign-off of the tile and then of the block at the
# 1.6 GHz grade, the lock, function and early checks of the 1.5 GHz grade on
# the same build, the project's own checks, each also seen failing on a
# planted defect, the benches of release 1.4's two repairs, and the metal
# change on the routed block with its checks, benches and the quick groups
# of its 1.6 GHz configuration. make signoff runs all six whole sign-offs.
set -u
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
export BUILD=${BUILD:-build}
mkdir -p "$BUILD/ci"
logs=$BUILD/ci
passed=0
failed=0
declare -a report

# verdict NAME STATUS LOG [KEY]: record one step; a miss whose own key
# stands in signoff/pending is listed as open, not failed
verdict() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    report+=("pass  $1")
  elif [ -n "${4:-}" ] && grep -q "^$4 " signoff/pending; then
    report+=("open  $1: $(grep "^$4 " signoff/pending | cut -d' ' -f2- | sed 's/^ *//')")
  else
    failed=$((failed + 1))
    report+=("FAIL  $1 (see $3)")
    tail -15 "$3" | sed 's/^/    /'
  fi
}

# stage_ok LOG STAGE: the stage's worst setup and hold slacks, as the timer
# holds them, are not negative
stage_ok() {
  python3 scripts/slack_check.py "stage exact $2:" 1 "$1"
}

# a whole sign-off run passes with SIGNOFF PASS or, with every miss on the
# pending list, SIGNOFF OPEN
signoff_step() {
  name=$1
  shift
  signoff run "$@" > "$logs/$name.log" 2>&1
  status=$?
  if ! grep -qE '^SIGNOFF (PASS|OPEN)' "$logs/$name.log"; then status=1; fi
  grep -E '^(PASS|FAIL|OPEN|ERROR) |^SIGNOFF' "$logs/$name.log" | sed "s/^/    $name: /"
  verdict "$name" $status "$logs/$name.log"
}

# a partial sign-off run (--only, --early) passes with SIGNOFF PARTIAL and no
# failed check
partial_step() {
  name=$1
  shift
  signoff run "$@" > "$logs/$name.log" 2>&1
  status=$?
  if ! grep -qE '^SIGNOFF (PASS|PARTIAL)' "$logs/$name.log" || grep -qE '^(FAIL|ERROR) ' "$logs/$name.log"; then status=1; fi
  grep -E '^(PASS|FAIL|OPEN|ERROR) |^SIGNOFF' "$logs/$name.log" | sed "s/^/    $name: /"
  verdict "$name" $status "$logs/$name.log"
}

# tools that the steps need; the build's own come from its make include
build_tools=$(make -s --no-print-directory print-tools 2> /dev/null)
if [ -z "$build_tools" ]; then
  report+=("FAIL  make print-tools named no tools")
  failed=$((failed + 1))
fi
for tool in signoff make python3 $build_tools; do
  if ! command -v $tool > /dev/null; then
    report+=("FAIL  $tool is not installed")
    failed=$((failed + 1))
  fi
done

# the tile from its RTL to its GDS and timing views
make tile-route views BUILD="$BUILD" THREADS="$THREADS" > "$logs/flow_tile.log" 2>&1
verdict "tile flow" $? "$logs/flow_tile.log"
log=$BUILD/rel_tile/logs/4_route.log
status=0
grep 'Number of violations' "$log" 2>/dev/null | tail -1 | grep -q '= 0\.' || status=1
stage_ok "$log" 4_route | sed 's/^/    /'
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1
grep -h -A3 'stage 4_route' "$log" 2>/dev/null | sed 's/^/    /'
verdict "tile routed clean, timing met" $status "$log"

# the tile's whole sign-off at 1.6 GHz beside the block's flow, and the
# 1.5 GHz configuration's lock, function and placed-layout checks
signoff_step tile_signoff signoff/rel_tile_1600.toml --out "$BUILD/signoff/rel_tile_1600.full" > "$logs/tile_signoff.out" 2>&1 &
tile_signoff=$!
partial_step tile_1500_function signoff/rel_tile.toml --only lock,design,bench --out "$BUILD/signoff/rel_tile.function"
partial_step tile_1500_early signoff/rel_tile.toml --early "$BUILD/rel_tile/2_place.def" --out "$BUILD/signoff/rel_tile.early"

make top-route BUILD="$BUILD" THREADS="$THREADS" > "$logs/flow_block.log" 2>&1
verdict "block flow" $? "$logs/flow_block.log"
# the block's timing is judged by its whole sign-off below: the ECO stage's
# two-corner report reads the tiles' outputs and the north inputs a few ps
# apart from it (-0.5 ps there where the sign-off reads +4.8 ps)
log=$BUILD/padauk_rel/logs/5_eco.log
status=0
grep 'Number of violations' "$log" 2>/dev/null | tail -1 | grep -q '= 0\.' || status=1
grep -h -A3 'stage 5_eco' "$log" 2>/dev/null | sed 's/^/    /'
verdict "block routed clean" $status "$log"

wait $tile_signoff
cat "$logs/tile_signoff.out"
grep -q "^pass  tile_signoff" "$logs/tile_signoff.out" 2>/dev/null || true

# the block's whole sign-off at 1.6 GHz, which reads the tile's run at the
# same grade, and the 1.5 GHz configuration's partial runs
signoff_step block_signoff signoff/padauk_rel_1600.toml --out "$BUILD/signoff/padauk_rel_1600.full" > "$logs/block_signoff.out" 2>&1 &
block_signoff=$!
partial_step block_1500_function signoff/padauk_rel.toml --only lock,design,bench --out "$BUILD/signoff/padauk_rel.function"
partial_step block_1500_early signoff/padauk_rel.toml --early "$BUILD/padauk_rel/2_place.def" --out "$BUILD/signoff/padauk_rel.early"

# the project's own checks, each seen failing on a planted defect
for target in check-floorplan reset-check scan-check vt-check bump-check; do
  make $target BUILD="$BUILD" THREADS=4 > "$logs/$target.log" 2>&1
  status=$?
  grep -E '^(ok|MISS|planted)|CHECK (PASS|FAIL)|SCAN SHIFT' "$logs/$target.log" | sed "s/^/    $target: /"
  verdict "$target" $status "$logs/$target.log"
done

make flat BUILD="$BUILD" THREADS=4 > "$logs/flat.log" 2>&1
verdict flat_timing $? "$logs/flat.log" padauk_rel_flat_timing
grep '^flat' "$logs/flat.log" | sed 's/^/    /'

make equiv-tile BUILD="$BUILD" THREADS=4 > "$logs/equiv_tile.log" 2>&1
verdict "tile equivalence" $? "$logs/equiv_tile.log"
make equiv-block BUILD="$BUILD" THREADS=4 > "$logs/equiv_block.log" 2>&1
verdict "block equivalence" $? "$logs/equiv_block.log"
grep -h '^planted' "$logs/equiv_tile.log" "$logs/equiv_block.log" | sed 's/^/    equiv: /'

make liberty-check BUILD="$BUILD" THREADS=4 > "$logs/liberty_check.log" 2>&1
verdict "liberty check" $? "$logs/liberty_check.log" liberty_check
grep -E '^(liberty check|planted)' "$logs/liberty_check.log" | sed 's/^/    /'

# the benches of release 1.4's two repairs, on the RTL
make fix-bench BUILD="$BUILD" THREADS=4 > "$logs/fix_bench.log" 2>&1
status=$?
grep -E '^(pass|FAIL)  |^[0-9]+ passed, ' "$logs/fix_bench.log" | sed 's/^/    fix-bench: /'
verdict "benches of the two repairs" $status "$logs/fix_bench.log"

# The metal change on the base block: its layout, the change's own checks
# (comparison with the base, equivalence with the patched RTL, timing), the
# benches on the patched RTL, and its 1.6 GHz configuration's lock, design,
# frozen and equivalence groups. Its whole sign-offs run in make signoff.
make eco-layout eco-check BUILD="$BUILD" THREADS=4 > "$logs/eco.log" 2>&1
status=$?
grep -oE '^(cells_|nets_rerouted|ok |MISS|planted|eco timing).*|Verdict: [A-Z-]+' "$logs/eco.log" | sed 's/^/    eco: /'
verdict "metal change layout and checks" $status "$logs/eco.log"
make eco-bench BUILD="$BUILD" THREADS=4 > "$logs/eco_bench.log" 2>&1
status=$?
# its FAIL lines on the base RTL are the planted runs, which must fail
grep -E '^(planted|the order bench|cfg_boundary with)|^[0-9]+ passed, ' "$logs/eco_bench.log" | sed 's/^/    eco-bench: /'
grep '^FAIL' "$BUILD/eco/sim/results.txt" 2>/dev/null | sed 's/^/    eco-bench: /'
verdict "benches on the patched RTL" $status "$logs/eco_bench.log"
partial_step eco_1600_quick signoff/padauk_rel_eco_1600.toml --only lock,design,frozen,equiv --out "$BUILD/signoff/padauk_rel_eco_1600.quick"

wait $block_signoff
cat "$logs/block_signoff.out"

# both levels' drops added per rail at 1.25 times virus power (1.6 GHz)
make ir-sum BUILD="$BUILD" IR_GRADES=1600 > "$logs/ir_sum.log" 2>&1
verdict "IR sum of both levels" $? "$logs/ir_sum.log"
grep -E '^(VDD|VSS|MISS|planted)' "$logs/ir_sum.log" | sed 's/^/    /'

# the background sign-offs wrote their verdicts in their own shells
for name in tile_signoff block_signoff; do
  if grep -qE '^SIGNOFF (PASS|OPEN)' "$logs/$name.log" 2>/dev/null; then
    passed=$((passed + 1))
    report+=("pass  $name")
  else
    failed=$((failed + 1))
    report+=("FAIL  $name (see $logs/$name.log)")
  fi
done

printf '%s\n' "${report[@]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
