#!/bin/sh
# Forward path unit tests
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/forward/unit}
mkdir -p "$build"
rtl="$root/rtl"
sources="$rtl/dpd_forward.v $rtl/dpd_basis.v $rtl/dpd_coef_bank.v $rtl/dpd_tree.v $rtl/dpd_clock_gate.v"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
status=0

# Stop at once if the kit cell models are missing
if [ ! -f "$cells" ]; then
  echo "FAIL forward unit tests: no cell models at $cells"
  exit 1
fi

# Corrupt one expected value in each testbench when BREAK_EXPECTED is set
defines=""
if [ -n "$BREAK_EXPECTED" ]; then
  defines="-DBREAK_EXPECTED"
  echo "expected values deliberately corrupted"
fi

# Run one testbench and keep its verdict
run() {
  name=$1
  shift
  echo "running $name"
  if ! iverilog -g2012 $defines -o "$build/$name.vvp" "$@"; then
    echo "FAIL $name: compile error"
    status=1
    return
  fi
  timeout 120 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
  grep -E "^(PASS|FAIL)|frame cycle|compared" "$build/$name.log"
  if ! grep -q "^PASS tb_" "$build/$name.log" || grep -q "^FAIL" "$build/$name.log"; then
    status=1
  fi
}

# Build the forward testbench with Verilator for one memory depth
build_forward() {
  depth=$1
  shift
  echo "building forward testbench, depth $depth"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --build-jobs 3 -CFLAGS -O1 \
      --Mdir "$build/depth$depth" -GMEMORY_DEPTH=$depth --top-module tb_dpd_forward "$@" \
      "$here/tb_dpd_forward.v" $sources "$cells" > "$build/depth$depth.build.log" 2>&1; then
    echo "FAIL forward depth $depth: build error, see $build/depth$depth.build.log"
    status=1
  fi
}

# Run one forward simulation and keep its verdict
run_forward() {
  depth=$1
  seed=$2
  name=forward_depth${depth}_seed$seed
  echo "running $name"
  if [ ! -x "$build/depth$depth/Vtb_dpd_forward" ]; then
    echo "FAIL $name: no simulator"
    status=1
    return
  fi
  timeout 60 "$build/depth$depth/Vtb_dpd_forward" +seed=$seed > "$build/$name.log" 2>&1
  grep -E "^(PASS|FAIL)|frame cycle|compared" "$build/$name.log"
  if ! grep -q "^PASS tb_" "$build/$name.log" || grep -q "^FAIL" "$build/$name.log"; then
    status=1
  fi
}

run basis "$here/tb_dpd_basis.v" "$rtl/dpd_basis.v"
build_forward 3 $defines
build_forward 2 $defines
run_forward 3 1
run_forward 3 2
run_forward 2 3

if [ $status -eq 0 ]; then
  echo "PASS forward unit tests"
else
  echo "FAIL forward unit tests"
fi
exit $status
