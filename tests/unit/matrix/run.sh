#!/bin/sh
# Matrix lint and unit testbench on the behavioural and primitive branches, then planted faults
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${MATRIX_WORK:-$(realpath -m "${BUILD:-build}")/unit/matrix}
crossings=${MATRIX_CROSSINGS:-20000}
mkdir -p "$work"

core="$root/rtl/core"
rtl="$root/rtl/tf_pkg.sv $core/tf_cell.sv $core/tf_cell_group.sv $core/tf_window_table.sv
     $core/tf_window_host.sv $core/tf_extrap_multiplier.sv $core/tf_extrapolation.sv
     $core/tf_matrix.sv"

models="$root/sim/ecp5/MULT18X18D.sv $root/sim/ecp5/PDPW16KD.sv"

# lint of both branches
if ! verilator --lint-only -Wall --top-module tf_matrix "$here/lint.vlt" $rtl ||
   ! verilator --lint-only -Wall -DSYNTHESIS --top-module tf_matrix "$here/lint.vlt" $rtl $models; then
  echo "lint failed"
  exit 1
fi

# build DIR FLAGS FILES
build() {
  verilator --cc --exe --build -j 4 -O2 --x-assign unique --x-initial unique $2 \
    --top-module tf_matrix_bench -Mdir "$1" -o tb_matrix \
    "$here/lint.vlt" $3 "$here/tf_matrix_bench.sv" "$here/tb_matrix.cpp" > "$1.log" 2>&1
}

# expect_pass NAME BINARY ARGS
status=0
expect_pass() {
  "$2" $3 > "$work/$1.log"
  code=$?
  tail -n 5 "$work/$1.log"
  case "$(tail -n 1 "$work/$1.log")" in
    *" passed, 0 failed") [ $code -eq 0 ] || status=1 ;;
    *) status=1 ;;
  esac
}

# expect_fail NAME BINARY ARGS, a crash is no catch
expect_fail() {
  "$2" $3 > "$work/$1.log"
  code=$?
  case "$code:$(tail -n 1 "$work/$1.log")" in
    "1:"*" passed, 0 failed") status=1; echo "planted fault '$1' ended oddly" ;;
    "1:"*" passed, "*" failed") echo "planted fault '$1' caught: $(tail -n 1 "$work/$1.log")" ;;
    *) status=1; echo "planted fault '$1' was not caught" ;;
  esac
}

# behavioural branches, as simulated everywhere else
# A coverage build has its own folder, because make would keep the bench's object.
obj=$work/obj${COVERAGE_DIR:+_coverage}
if ! build "$obj" "${COVERAGE_DIR:+--coverage-line}" "$rtl"; then
  echo "build failed, see $obj.log"
  exit 1
fi
echo "behavioural branches:"
expect_pass behavioural "$obj/tb_matrix" \
  "--seed 1 --crossings $crossings ${COVERAGE_DIR:++verilator+coverage+file+$COVERAGE_DIR/matrix.dat}"

# primitive branches on the primitive models
if ! build "$work/obj_primitive" "-DSYNTHESIS" "$rtl $models"; then
  echo "build failed, see $work/obj_primitive.log"
  exit 1
fi
echo "PDPW16KD and MULT18X18D branches:"
expect_pass primitive "$work/obj_primitive/tb_matrix" "--seed 4 --crossings 4000"

# a longer wait between the front's strobes, spent in the early delay line
if ! build "$work/obj_lead9" "-GEARLY_LEAD=9" "$rtl"; then
  echo "build failed, see $work/obj_lead9.log"
  exit 1
fi
echo "early_valid nine cycles before record_valid:"
expect_pass lead9 "$work/obj_lead9/tb_matrix" "--seed 5 --crossings 2000"

# faults in the reference
expect_fail shift "$obj/tb_matrix" "--seed 2 --crossings 2000 --plant shift"
expect_fail history "$obj/tb_matrix" "--seed 2 --crossings 2000 --plant history"

# fault in the design: the upper window edge made exclusive
mutant="$work/mutant"
mkdir -p "$mutant"
sed 's/!(upper < value)/(value < upper)/' "$core/tf_cell.sv" > "$mutant/tf_cell.sv"
if cmp -s "$core/tf_cell.sv" "$mutant/tf_cell.sv"; then
  echo "mutation did not apply to tf_cell.sv"
  status=1
elif ! build "$work/obj_mutant" "" "$(echo "$rtl" | sed "s#$core/tf_cell.sv#$mutant/tf_cell.sv#")"; then
  echo "mutant build failed, see $work/obj_mutant.log"
  status=1
else
  expect_fail exclusive_upper_edge "$work/obj_mutant/tb_matrix" "--seed 3 --crossings 2000"
fi

exit $status
