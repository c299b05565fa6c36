#!/bin/bash
# Continuous integration of both levels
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

# stage_ok LOG STAGE: the stage's summary shows no negative setup or hold slack
stage_ok() {
  awk -v stage="stage $2:" '
    index($0, stage) == 1 { seen = 1; inside = 1; if ($NF + 0 < 0) bad = 1; next }
    inside && /^worst slack min/ { if ($NF + 0 < 0) bad = 1; inside = 0 }
    END { exit !(seen && !bad) }
  ' "$1"
}

# a sign-off run passes with exit 0 and a verdict other than FAIL or ERROR
signoff_step() {
  name=$1
  shift
  signoff run "$@" > "$logs/$name.log" 2>&1
  status=$?
  if ! grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$logs/$name.log"; then status=1; fi
  grep -E '^(PASS|FAIL|OPEN|N/A) ' "$logs/$name.log" | sed "s/^/    $name: /"
  verdict "$name" $status "$logs/$name.log"
}

# tools that the steps need
for tool in signoff make python3 verilator gatesyn laypnr eqcheck; do
  if ! command -v $tool > /dev/null; then
    report+=("FAIL  $tool is not installed")
    failed=$((failed + 1))
  fi
done

# the function checks need only the sources, so they run beside the flow
signoff_step tile_function signoff/rel_tile.toml --only lock,design,bench,mutants --out "$BUILD/signoff/rel_tile.function" &
tile_function=$!
signoff_step block_function signoff/padauk_rel.toml --only lock,design,bench,mutants --out "$BUILD/signoff/padauk_rel.function" > "$logs/block_function.out" 2>&1 &
block_function=$!

# the flow at full size: the tile to its GDS, the block through its clock
# tree (its routing does not close yet, see signoff/pending)
make tile-route views top BUILD="$BUILD" THREADS="$THREADS" > "$logs/flow.log" 2>&1
verdict flow $? "$logs/flow.log"
grep -h -A3 'stage 2_place' "$BUILD"/rel_tile/logs/2_place.log "$BUILD"/padauk_rel/logs/2_place.log 2>/dev/null | sed 's/^/    /'
grep -h -A3 'stage 4_route' "$BUILD"/rel_tile/logs/4_route.log 2>/dev/null | sed 's/^/    /'

# the routed tile: no router violation, no negative slack
log=$BUILD/rel_tile/logs/4_route.log
status=0
grep 'Number of violations' "$log" 2>/dev/null | tail -1 | grep -q '= 0\.' || status=1
stage_ok "$log" 4_route || status=1
verdict "tile routed clean" $status "$log"

# placement within 5% of the period at both levels
for design in rel_tile padauk_rel; do
  log=$BUILD/$design/logs/2_place.log
  wns=$(awk '/^stage 2_place:/ { print $NF }' "$log" 2>/dev/null)
  status=1
  [ -n "$wns" ] && awk -v w="$wns" 'BEGIN { exit !(w >= -33.3) }' && status=0
  verdict "placed setup of $design within 33 ps" $status "$log"
done

make "$BUILD/padauk_rel/3_cts.odb" BUILD="$BUILD" THREADS="$THREADS" > "$logs/block_cts.log" 2>&1
status=$?
[ $status -eq 0 ] && { stage_ok "$BUILD/padauk_rel/logs/3_cts.log" 3_cts || status=1; }
grep -h -A3 'stage 3_cts' "$BUILD"/padauk_rel/logs/3_cts.log 2>/dev/null | sed 's/^/    /'
verdict "block clock tree" $status "$logs/block_cts.log" padauk_rel_cts_hold

# placement legality and a clean timing graph at placement
for design in rel_tile padauk_rel; do
  log=$BUILD/$design/logs/2_place.log
  status=0
  [ -f "$log" ] || status=1
  grep -qE 'DPL-[0-9]+.*(ERROR|failed)|ERROR' "$log" 2>/dev/null && status=1
  verdict "placement legal: $design" $status "$log"
done

make check-floorplan BUILD="$BUILD" THREADS="$THREADS" > "$logs/check_floorplan.log" 2>&1
verdict check_floorplan $? "$logs/check_floorplan.log"

make flat BUILD="$BUILD" THREADS=4 > "$logs/flat.log" 2>&1
verdict flat_timing $? "$logs/flat.log"
grep '^flat' "$logs/flat.log" | sed 's/^/    /'

signoff_step tile_early signoff/rel_tile.toml --early "$BUILD/rel_tile/2_place.def" --out "$BUILD/signoff/rel_tile.early" &
tile_early=$!
signoff_step block_early signoff/padauk_rel.toml --early "$BUILD/padauk_rel/2_place.def" --out "$BUILD/signoff/padauk_rel.early" > "$logs/block_early.out" 2>&1 &
block_early=$!

make equiv-tile BUILD="$BUILD" THREADS=6 > "$logs/equiv_tile.log" 2>&1
verdict "tile equivalence" $? "$logs/equiv_tile.log" rel_tile_equivalence
make equiv-block BUILD="$BUILD" THREADS=6 > "$logs/equiv_block.log" 2>&1
verdict "block equivalence" $? "$logs/equiv_block.log"

for job in $tile_function $block_function $tile_early $block_early; do wait $job; done
cat "$logs/block_function.out" "$logs/block_early.out" 2>/dev/null

# the background steps wrote their verdicts in their own shells
for name in tile_function block_function tile_early block_early; do
  if grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$logs/$name.log" 2>/dev/null; then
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
