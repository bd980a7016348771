#!/bin/bash
# Unit test of the grid, the transform engine and the drain against the model, once at the row's traffic and once
# under stress. Run from the repository's root; work goes to build/units/engine.
set -o pipefail
root=$(pwd)
here=tests/units/engine
work=${UNIT_BUILD:-build/units/engine}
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

mkdir -p $work
( cd $work &&
  python3 $root/$here/stimulus.py . 1 &&
  $verilate --top-module tb_engine \
      $root/$rtl/adp_grid.sv $root/$rtl/adp_engine.sv $root/$rtl/adp_engine_seq.sv $root/$rtl/adp_engine_out.sv \
      $root/$rtl/adp_fft.sv $root/$rtl/adp_fft_stage0.sv $root/$rtl/adp_fft_stage.sv $root/$rtl/adp_fft_cmul.sv \
      $root/$rtl/adp_twiddle_rom.sv $root/$rtl/adp_drain.sv $root/$rtl/adp_sram_256x128.sv \
      $root/$rtl/adp_regfile_32x46.sv $root/$rtl/adp_clock_gate.sv $root/$rtl/models/fakeregfile_32x46.v \
      $root/$rtl/models/ICGx1_ASAP7_75t_L.v $root/tb/models/fakeram_256x128.sv $root/$here/tb_engine.sv \
      -o tb > build.log 2>&1 ) || { tail -n 5 $work/build.log; false; }
built=$?

users=$(wc -l < $work/users.hex 2>/dev/null)
for mode in row stress; do
    if [ $built = 0 ]; then
        ( cd $work && ./obj_dir/tb +users=$users +$mode +verilator+seed+1 +verilator+rand+reset+2 > $mode.log 2>&1 &&
          grep -q "^1 passed, 0 failed" $mode.log ) || { tail -n 5 $work/$mode.log; false; }
        result $mode $?
    else
        result $mode 1
    fi
done

echo "$passed passed, $failed failed"
[ $failed = 0 ]
