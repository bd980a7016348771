#!/bin/bash
# Unit tests of the bins: the MAC under stalls, the NLMS arithmetic, and selector, predictor and
# reconstruction against the model. Run from the repository's root; work goes to build/units/bins.
set -o pipefail
root=$(pwd)
here=tests/units/bins
work=${UNIT_BUILD:-build/units/bins}
k_max=${K_MAX:-16}
rtl=rtl
verilate="verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3"
passed=0
failed=0

result() {
    if [ "$2" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1"
    fi
}

# MAC under random stalls
mkdir -p $work/mac
( cd $work/mac &&
  $verilate --top-module tb_mac $root/$rtl/adp_predict_mac.sv $root/$here/tb_mac.sv -o tb > build.log 2>&1 &&
  ./obj_dir/tb > sim.log 2>&1 && grep -q "^1 passed, 0 failed" sim.log ) || { tail -n 5 $work/mac/*.log; false; }
result mac $?

# NLMS arithmetic
mkdir -p $work/arith
( cd $work/arith &&
  $verilate --top-module tb_arith $root/$rtl/adp_predict_nlms.sv $root/$rtl/adp_predict_mac.sv \
      $root/$here/tb_arith.sv -o tb > build.log 2>&1 &&
  ./obj_dir/tb > sim.log 2>&1 && grep -q "^1 passed, 0 failed" sim.log ) || { tail -n 5 $work/arith/*.log; false; }
result arith $?

# Selector, predictor and reconstruction against the model
mkdir -p $work/bins
( cd $work/bins &&
  python3 $root/$here/stimulus.py . $k_max 1 &&
  $verilate --top-module tb_bins -GK_MAX=$k_max \
      $root/$rtl/adp_select.sv $root/$rtl/adp_select_power.sv $root/$rtl/adp_select_sorter.sv \
      $root/$rtl/adp_predict.sv $root/$rtl/adp_predict_slots.sv $root/$rtl/adp_predict_nlms.sv \
      $root/$rtl/adp_predict_mac.sv $root/$rtl/adp_recon.sv $root/$rtl/adp_clock_gate.sv \
      $root/$rtl/adp_sram_256x256.sv $root/$rtl/adp_sram_256x32.sv $root/$rtl/models/ICGx1_ASAP7_75t_L.v \
      $root/tb/models/fakeram7_256x256.sv $root/tb/models/fakeram7_256x32.sv \
      $root/$here/tb_bins.sv -o tb > build.log 2>&1 &&
  ./obj_dir/tb > sim.log 2>&1 && python3 $root/$here/check.py $k_max ) || { tail -n 5 $work/bins/*.log; false; }
result bins $?

echo "$passed passed, $failed failed"
[ $failed = 0 ]
