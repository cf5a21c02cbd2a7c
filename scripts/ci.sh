#!/bin/bash
# ============================================================================
# ci.sh : checks run at every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
results=build/ci
rm -rf "$results"
mkdir -p "$results"

# Each step leaves one verdict line, so a step that dies without one counts
# as failed when the lines are tallied.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== step: $name"
  if "$@"; then
    echo "--- $name passed in $((SECONDS - start)) s"
    echo "PASS $name" >> "$results/verdicts"
  else
    echo "--- $name FAILED in $((SECONDS - start)) s"
    echo "FAIL $name" >> "$results/verdicts"
  fi
}

bash scripts/install_deps.sh || exit 1

# ----------------------------------------------------------------------------
# Function checks: lock, design, bench, coverage and mutants of each level, and the
# four-state reset simulation (6 threads)
# ----------------------------------------------------------------------------
function_checks() {
  step lock signoff lock
  for level in sdm_tile sdm_cluster; do
    step "function $level" signoff run signoff/$level.toml -j 6 --only lock,design,bench,coverage,mutants \
      --out build/signoff/$level.ci
  done
  step xcheck make xcheck
  step "view patch" bash scripts/test_view_patch.sh
}

# ----------------------------------------------------------------------------
# Flow checks: the tile through global placement with its constraint,
# supply and floorplan checks, the cluster through synthesis on views of the
# placed tile, and the early sign-off of both levels (8 threads)
# ----------------------------------------------------------------------------
tile_gp=build/flow_tile/results/asap7/sdm_tile/base/3_3_place_gp.odb
cluster_netlist=build/flow_cluster/results/asap7/sdm_cluster/base/1_2_yosys.v

flow_checks() {
  step "tile placement" make tile-ci-place
  step "tile views" make cluster-abstract TILE_ODB="$PWD/$tile_gp"
  step "cluster synthesis" make cluster-synth
  step "early sdm_tile" signoff run signoff/sdm_tile.toml -j 8 --early "$tile_gp" \
    --out build/signoff/sdm_tile.early
  step "early sdm_cluster" signoff run signoff/sdm_cluster.toml -j 8 --early "$cluster_netlist" \
    --out build/signoff/sdm_cluster.early
}

function_checks > "$results/function.log" 2>&1 &
function_pid=$!
flow_checks > "$results/flow.log" 2>&1 &
flow_pid=$!
wait $function_pid $flow_pid

cat "$results/function.log" "$results/flow.log"

passed=$(grep -c '^PASS ' "$results/verdicts")
failed=$(grep -c '^FAIL ' "$results/verdicts")
started=$(cat "$results/function.log" "$results/flow.log" | grep -c '^=== step: ')
if [ $((passed + failed)) -ne "$started" ] || [ "$started" -eq 0 ]; then
  echo "ci: $((started - passed - failed)) of $started steps left no verdict"
  failed=$((started - passed))
  [ "$failed" -gt 0 ] || failed=1
fi
grep '^FAIL ' "$results/verdicts" | sed 's/^FAIL /ci: failed: /'
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
