#!/bin/sh
# Build and run the top-level unit benches
set -e
repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$repo/build/unit/top}
mkdir -p "$build"
cd "$repo"

common="rtl/common/froct_cos_pkg.sv rtl/common/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/top/froct_reg_pkg.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv"
top="rtl/top/smp_in.sv rtl/top/depth_combine.sv rtl/top/vol_out.sv rtl/top/carrier_merge.sv rtl/top/regs.sv rtl/top/write_fifo.sv rtl/top/ring_station.sv rtl/top/froct.sv"

build_bench() {
  name=$1
  shift
  echo "run: building $name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
    -Mdir "$build/$name" --top-module "$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1 \
    || { tail -30 "$build/$name.build.log"; exit 1; }
}

run_bench() {
  name=$1
  shift
  echo "run: running $name $*"
  (cd "$build" && "./$name/$name" "$@") | tee "$build/$name.log"
  grep -q "^TEST PASS" "$build/$name.log"
}

status=0
for bench in ${*:-depth_combine_tb ring_tb frame_tb}; do
  case $bench in
    depth_combine_tb)
      python3 tests/unit/top/combine_model.py "$build" 4096
      build_bench depth_combine_tb $common rtl/top/depth_combine.sv tests/unit/top/depth_combine_tb.sv
      run_bench depth_combine_tb || status=1
      ;;
    ring_tb)
      build_bench ring_tb $common tests/unit/top/part_stub.sv $top tests/unit/top/ring_tb.sv
      run_bench ring_tb || status=1
      run_bench ring_tb +core_half_ps=20000 || status=1
      ;;
    frame_tb)
      build_bench frame_tb $common tests/unit/top/part_stub.sv $top tests/unit/top/frame_tb.sv
      run_bench frame_tb || status=1
      ;;
  esac
done
exit $status
