#!/bin/sh
# Correlator and capture unit tests
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/correlator/unit}
mkdir -p "$build"
rtl="$root/rtl"
gate="$build/dpd_clock_gate_model.v"
correlator_sources="$rtl/dpd_correlator.v $rtl/dpd_corr_error.v $rtl/dpd_corr_booth_encoder.v $rtl/dpd_corr_multiplier.v $rtl/dpd_accumulator.v $rtl/dpd_basis.v"
status=0

# Write a functional clock gate for simulation
cat > "$gate" <<'MODEL'
module dpd_clock_gate (input clk, input enable, input scan_en, output gclk);
  reg enable_latched;
  always @(*) begin
    if (!clk)
      enable_latched = enable | scan_en;
  end
  assign gclk = clk & enable_latched;
endmodule
MODEL

# Check that a log holds its summary PASS and no FAIL
verdict() {
  name=$1
  log=$2
  summary=$3
  grep -E "^(PASS|FAIL)" "$log"
  if grep -q "^$summary" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name, see $log"
    status=1
  fi
}

# Check that a deliberately wrong expected value is caught
negative() {
  name=$1
  log=$2
  if grep -q "^FAIL" "$log"; then
    echo "PASS $name: the wrong expected value was reported"
  else
    echo "FAIL $name: the wrong expected value went unnoticed, see $log"
    status=1
  fi
}

echo "building capture testbench"
if iverilog -g2012 -o "$build/tb_capture.vvp" "$here/tb_capture.sv" "$rtl/dpd_capture.v" "$gate" > "$build/tb_capture.build.log" 2>&1; then
  echo "running capture testbench"
  timeout 120 vvp -n "$build/tb_capture.vvp" > "$build/tb_capture.log" 2>&1
  verdict "capture testbench" "$build/tb_capture.log" "PASS capture"
  echo "running capture testbench with a wrong expected value"
  timeout 120 vvp -n "$build/tb_capture.vvp" +wrong_expect > "$build/tb_capture_wrong.log" 2>&1
  negative capture_wrong_expect "$build/tb_capture_wrong.log"
else
  echo "FAIL capture: build error, see $build/tb_capture.build.log"
  status=1
fi

echo "building correlator testbench for the four-state simulator"
if iverilog -g2012 -o "$build/tb_correlator.vvp" "$here/tb_correlator.sv" $correlator_sources "$gate" > "$build/tb_correlator.build.log" 2>&1; then
  echo "running one pass with unknown-value checks"
  timeout 120 vvp -n "$build/tb_correlator.vvp" +short > "$build/correlator_four_state.log" 2>&1
  verdict "correlator four-state" "$build/correlator_four_state.log" "PASS correlator"
else
  echo "FAIL correlator four-state: build error, see $build/tb_correlator.build.log"
  status=1
fi

for depth in 3 2; do
  echo "building correlator testbench, MEMORY_DEPTH $depth"
  binary="$build/depth$depth/Vtb_correlator"
  if timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -CFLAGS -O1 \
      --Mdir "$build/depth$depth" -GMEMORY_DEPTH=$depth --top-module tb_correlator \
      "$here/tb_correlator.sv" $correlator_sources "$gate" > "$build/depth$depth.build.log" 2>&1 && [ -x "$binary" ]; then
    echo "running correlator testbench, MEMORY_DEPTH $depth"
    timeout 120 "$binary" > "$build/correlator_depth$depth.log" 2>&1
    verdict "correlator testbench, depth $depth" "$build/correlator_depth$depth.log" "PASS correlator"
    echo "running correlator testbench with a wrong expected value"
    timeout 120 "$binary" +wrong_expect > "$build/correlator_depth${depth}_wrong.log" 2>&1
    negative "correlator_wrong_expect depth $depth" "$build/correlator_depth${depth}_wrong.log"
  else
    echo "FAIL correlator depth $depth: build error, see $build/depth$depth.build.log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS all correlator and capture unit tests"
else
  echo "FAIL correlator and capture unit tests"
fi
exit $status
