#!/usr/bin/env bash
# Partition unit bench at every engine width

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)

# Run the engine widths given as arguments, all three by default
lanes_list=${*:-1 2 4}
parts="0 3 6"

# Build in the partition's cache folder, with 4 threads at most
build=${PART_BUILD:-$root/build/unit/part}

# Packages first, then the engine, the units and the models
sources=("$root/rtl/common/froct_cos_pkg.sv")
for file in "$root"/rtl/part/xf_*pkg*.sv; do
  sources+=("$file")
done
for file in "$root"/rtl/part/xf_*.sv; do
  case "$file" in
    *pkg*) ;;
    *) sources+=("$file") ;;
  esac
done
for name in clock_gate sram_256x128 sram_64x28; do
  sources+=("$root/rtl/common/$name.sv")
done
for name in part_seq ct_ctrl sideband disp_mul wm_ctrl twiddle froct_part; do
  sources+=("$root/rtl/part/$name.sv")
done
sources+=("$root"/tb/models/*.sv "$root/tests/unit/froct_part/part_tb.sv")

echo "run: writing vectors"
python3 "$root/tests/unit/froct_part/part_vectors.py" "$build/vectors"

passed=0
failed=0
for lanes in $lanes_list; do
  echo "run: building LANES=$lanes"
  work="$build/lanes$lanes"
  mkdir -p "$work"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DLANES="$lanes" --top-module part_tb -Mdir "$work/obj" -o part_tb \
    "${sources[@]}" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
  for part in $parts; do
    log="$work/part$part.log"
    "$work/obj/part_tb" +vectors="$build/vectors" +part="$part" > "$log" 2>&1 || true
    grep -E "lateral phase ends|compared" "$log" | sed -n '1p;$p'
    if grep -q '^BENCH PASS' "$log" && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
      echo "run: LANES=$lanes partition $part passed"
      passed=$((passed + 1))
    else
      echo "run: LANES=$lanes partition $part FAILED (see $log)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
