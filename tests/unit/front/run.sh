#!/bin/sh
# Lint, build and run the tf_front unit testbench on the behavioural and primitive branches
set -e
repo=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$repo"
build=${BUILD_DIR:-$(realpath -m "${BUILD:-build}")/unit/front}
mkdir -p "$build"

# Verilator's makefile also takes objects from the folder above its own, where an earlier
# single build of this bench left them, so stale ones are removed.
rm -f "$build"/*.o "$build"/*.d "$build"/*.a

rtl="$repo/rtl/tf_pkg.sv $repo/rtl/core/tf_csc_local_table.sv $repo/rtl/core/tf_csc_converter.sv
  $repo/rtl/core/tf_dt_converter.sv $repo/rtl/core/tf_sram_port.sv $repo/rtl/core/tf_front.sv"

# the x1 block RAM model of the netlist test
model="$repo/tests/netlist/DP16KD.sv"

verilator --lint-only -Wall --top-module tf_front "$repo/tests/unit/front/lint.vlt" $rtl
verilator --lint-only -Wall -DSYNTHESIS --top-module tf_front "$repo/tests/unit/front/lint.vlt" $rtl $model

# build DIR FLAGS FILES
build() {
  if ! verilator --cc --exe --build -j 4 -O3 --x-assign unique --x-initial unique $2 \
      --top-module tf_front -Mdir "$1" -o front_tb \
      "$repo/tests/unit/front/lint.vlt" $3 "$repo/tests/unit/front/front_tb.cpp" > "$1.log" 2>&1; then
    tail -40 "$1.log"
    exit 1
  fi
}

# behavioural branches, optional argument: random seed
# A coverage build has its own folder, because make would keep the bench's object.
obj=$build/obj${COVERAGE_DIR:+_coverage}
build "$obj" "${COVERAGE_DIR:+--coverage-line}" "$rtl"
echo "behavioural branches:"
"$obj/front_tb" "${1:-1}" ${COVERAGE_DIR:++verilator+coverage+file+$COVERAGE_DIR/front.dat}

# DP16KD local tables on the block RAM model
build "$build/obj_primitive" "-DSYNTHESIS" "$rtl $model"
echo "DP16KD branch:"
"$build/obj_primitive/front_tb" "${1:-2}"
