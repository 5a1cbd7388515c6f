#!/usr/bin/env bash
# Tile throughput at two, three and four lanes

set -euo pipefail
cd "$(dirname "$0")/.."

work=build/throughput
summary=$work/summary.txt
jobs=2
started=$(date +%s)
mkdir -p "$work"
echo "throughput: work in $work, $jobs threads"

# Note the sources as they are copied
commit=$(git rev-parse --short HEAD 2> /dev/null || echo unknown)
digest=$(cat rtl/*.sv tests/throughput/throughput_tb.sv | sha256sum | cut -c 1-12)
echo "throughput: commit $commit, sources sha256 $digest"

# Seed and tile counts
# Three lanes leave the least margin, so they get the most random tiles. The lattice always runs its 13 x 13 grid
# of ego offsets.
seed=1
random_tiles_3=2000
random_tiles_other=500

sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
rows=()

for lanes in 2 3 4; do
  # Copy the RTL with the lane count set
  rtl_copy=$work/rtl$lanes
  rm -rf "$rtl_copy"
  cp -r rtl "$rtl_copy"
  pattern='^\( *localparam int LANES = \)[0-9][0-9]*;'
  if [ "$(grep -c "$pattern" "$rtl_copy/ogu_pkg.sv")" -ne 1 ]; then
    echo "FAIL throughput: no single LANES parameter in rtl/ogu_pkg.sv"
    exit 1
  fi
  sed -i "s/$pattern/\1$lanes;/" "$rtl_copy/ogu_pkg.sv"
  if ! grep -q "^ *localparam int LANES = $lanes;" "$rtl_copy/ogu_pkg.sv"; then
    echo "FAIL throughput: LANES was not set to $lanes in $rtl_copy/ogu_pkg.sv"
    exit 1
  fi

  # Build the testbench
  objects=$work/obj$lanes
  build_log=$work/build$lanes.log
  rm -rf "$objects"
  echo "throughput: building $lanes lanes"
  if ! verilator --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --Mdir "$objects" --cc --main --exe --prefix Vthroughput --top-module throughput_tb -o throughput \
      --x-initial unique --x-assign unique -I"$rtl_copy" sim/fakeram_256x128.v sim/fakeregfile_128x64.v \
      sim/icg_model.v ${sources//rtl\//$rtl_copy/} tests/throughput/throughput_tb.sv > "$build_log" 2>&1 ||
     ! make -s -C "$objects" -f Vthroughput.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build_log" 2>&1; then
    tail -20 "$build_log"
    echo "FAIL throughput: Verilator did not build $lanes lanes, see $build_log"
    exit 1
  fi

  # Run the random tiles and both lattices
  random_tiles=$random_tiles_other
  if [ "$lanes" = 3 ]; then
    random_tiles=$random_tiles_3
  fi
  for run in "random 0 $random_tiles" "lattice 0 169" "lattice 1 169"; do
    read -r mode variant tiles <<< "$run"
    log=$work/${mode}${variant}_lanes$lanes.log
    echo "throughput: $mode variant $variant, $lanes lanes, $tiles tiles, seed $seed"
    if ! "$objects/throughput" +mode="$mode" +variant="$variant" +tiles="$tiles" +seed="$seed" > "$log" 2>&1; then
      tail -5 "$log"
      echo "FAIL throughput: $mode variant $variant at $lanes lanes, see $log"
      exit 1
    fi
    worst_line=$(grep '^WORST' "$log" || true)
    if [ -z "$worst_line" ]; then
      echo "FAIL throughput: $mode variant $variant at $lanes lanes gave no figure, see $log"
      exit 1
    fi
    echo "$worst_line"
    over=$(grep ': worst tile' "$log" | sed 's/.*, \([0-9]*\) of .*/\1/')
    read -r worst goal <<< "$(echo "$worst_line" | sed 's/.*: \([0-9]*\) cycles, goal \([0-9]*\)/\1 \2/')"
    if [ "$mode" = random ]; then
      variant=-
    fi
    rows+=("$(printf '%-8s %-7s %5s %5s %4s %6s %5s %9s' "$mode" "$variant" "$lanes" "$tiles" "$seed" "$worst" \
      "$goal" "$over")")
  done
done

# Write the summary
{
  echo "Cycles from the frame start at the west pins to the first record beat at the east pins"
  echo "Commit $commit, sources sha256 $digest, core_clk 0.889 ns, a slot beat in every cycle"
  echo
  printf '%-8s %-7s %5s %5s %4s %6s %5s %9s\n' mode variant lanes tiles seed worst goal over_goal
  printf '%s\n' "${rows[@]}"
} > "$summary"
cat "$summary"
echo "throughput: done in $(( $(date +%s) - started )) s, summary in $summary"
