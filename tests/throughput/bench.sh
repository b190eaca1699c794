#!/bin/sh
# Run the whole testbench at a window size and ordering rule.
#   tests/throughput/bench.sh ENTRIES ORDER [GROUPS]    GROUPS default design,bench
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
entries=${1:?give the window entries}
order=${2:?give the order, 0 for the whole cycle, 1 per address}
groups=${3:-design,bench}
case "$order" in
  0|1) ;;
  *) echo "BENCH FAIL (order $order is neither 0 nor 1)"; exit 1 ;;
esac
cd "$root"
commit=$(git rev-parse --short HEAD)
if ! git diff --quiet HEAD; then
  commit="$commit-modified"
fi
build="$root/build/bench_order/$commit/entries${entries}_order${order}"
tree="$build/tree"

# Copy the tracked files, marked as modified when they differ from the commit
echo "bench: $entries entries, order $order, copying the tree at $commit into $tree"
rm -rf "$tree"
mkdir -p "$tree"
git ls-files -z | xargs -0 cp --parents -t "$tree"

# Set the window size and the rule in the copy
sed -i "s/parameter int WINDOW_ENTRIES = [0-9]*/parameter int WINDOW_ENTRIES = $entries/" "$tree/rtl/dms_home.sv"
grep -q "parameter int WINDOW_ENTRIES = $entries," "$tree/rtl/dms_home.sv" || {
  echo "BENCH FAIL (window size not set in the copy)"
  exit 1
}
if [ "$order" = 0 ]; then
  sed -i '1a `define DMS_WHOLE_CYCLE_ORDER' "$tree/rtl/dms_pkg.sv"
fi

# Give every run of the bench the window size
python3 - "$tree/design.json" "$entries" <<'EOF' || { echo "BENCH FAIL (design.json unreadable)"; exit 1; }
import json, sys
path, entries = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["bench"]["plusargs"] = [p + " +window_entries=" + entries for p in design["bench"]["plusargs"]]
json.dump(design, open(path, "w"), indent=2)
EOF

# Run the sign-off groups on the copy
cd "$tree"
echo "bench: signoff run --only $groups"
signoff run signoff/dms_home.toml --only "$groups" -v --out "$build/signoff" > "$build/signoff.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|N/A) |test=|SIGNOFF" "$build/signoff.log" | head -80
verdict=$(grep -E "^SIGNOFF " "$build/signoff.log" | tail -n 1)

# Run the four-state and pulse simulations on the copy
echo "bench: four-state simulation"
tests/fourstate/run.sh --fault > "$build/fourstate.log" 2>&1
fourstate=$?
grep -E "^(FOURSTATE|fourstate:)" "$build/fourstate.log"
echo "bench: pulse sequences"
tests/pulse/run.sh --faults > "$build/pulse.log" 2>&1
pulse=$?
tail -n 2 "$build/pulse.log"

echo "bench: signoff $verdict (exit $status), fourstate exit $fourstate, pulse exit $pulse"
case "$verdict" in
  "SIGNOFF PARTIAL"*) ;;
  *) echo "BENCH FAIL"; exit 1 ;;
esac
if [ $fourstate -ne 0 ] || [ $pulse -ne 0 ]; then
  echo "BENCH FAIL"
  exit 1
fi
echo "BENCH PASS"
