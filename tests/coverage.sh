#!/usr/bin/env bash
# Line coverage of the RTL over every Verilator testbench that records it
set -uo pipefail

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$repo"
work=$(realpath -m "${BUILD:-build}")/coverage
limit=90
rm -rf "$work"
mkdir -p "$work/data"
start=$SECONDS
failed=0

fail() {
  echo "FAIL: $1"
  failed=1
}

# testbench NAME COMMAND..., its output kept in the work folder
testbench() {
  local name=$1
  shift
  local begin=$SECONDS
  if "$@" >"$work/$name.log" 2>&1; then
    echo "$name: passed in $((SECONDS - begin)) s"
  else
    fail "$name testbench, see $work/$name.log"
  fi
}

# core testbench, short stream
testbench core env COVERAGE=1 WORK="$work/core" MODEL_BUILD="${MODEL_BUILD:-$work/model}" \
  tests/core/run.sh short
cp "$work/core/coverage/core_short.dat" "$work/data/" 2>/dev/null || fail "no coverage file from the core testbench"

# unit testbenches with a coverage hook, each run writing its own file
testbench tracks env COVERAGE_DIR="$work/data" TRACKS_WORK="$work/tracks" tests/unit/tracks/run.sh
testbench lanes env COVERAGE_DIR="$work/data" LANES_BUILD="$work/lanes" tests/unit/lanes/run.sh
testbench readout env COVERAGE_DIR="$work/data" READOUT_BUILD="$work/readout" tests/unit/readout/run.sh
testbench eth env COVERAGE_DIR="$work/data" BUILD_DIR="$work/eth" tests/unit/eth/run.sh
testbench front env COVERAGE_DIR="$work/data" BUILD_DIR="$work/front" tests/unit/front/run.sh
testbench matrix env COVERAGE_DIR="$work/data" MATRIX_WORK="$work/matrix" tests/unit/matrix/run.sh
for file in tracks.dat lanes_edges_0_3.dat readout_readout.dat eth.dat front.dat matrix.dat; do
  [ -s "$work/data/$file" ] || fail "no coverage file $file"
done

# top level at the pins and at the Ethernet port, short runs, failures as listed misses
for suite in top_tb top_eth; do
  testbench "$suite" python3 tests/misses.py --suite "$suite" --list tests/known_misses.txt -- \
    env COVERAGE_DIR="$work/data" BUILD="$work/$suite" "tests/$suite/run.sh" short
done
ls "$work"/data/top_tb_*.dat "$work"/data/top_eth_*.dat > /dev/null 2>&1 ||
  fail "no coverage file from the top-level testbenches"

# A run of a unit testbench without its coverage folder drops its file in the working folder
[ ! -e coverage.dat ] || fail "a testbench wrote coverage.dat into the checkout"

# Lines that no testbench here reaches must count too. A build of every RTL module with its
# coverage points left at zero supplies them. Modules that nothing instantiates become extra
# top levels, so their lines count as well.
census=$work/census
mkdir -p "$census"
cat >"$census/census.cpp" <<'EOF'
#include "Vcensus.h"
#include "verilated.h"
#include "verilated_cov.h"

int main(int argc, char **argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vcensus design{&context};
  context.coveragep()->write(argv[1]);
  return 0;
}
EOF
mapfile -t rtl < <(echo rtl/tf_pkg.sv; find rtl -name '*_pkg.sv' ! -name tf_pkg.sv | sort;
                   find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
# primitive models from sim/ecp5, the others from the tests that still keep them
models=(sim/ecp5/*.sv)
for file in sim/ecp5/*.sv sim/ecp5/DP16KD.sv tests/unit/eth/IDDRX1F.sv; do
  if [ -f "$file" ] && [ ! -f "sim/ecp5/$(basename "$file")" ]; then models+=("$file"); fi
done
if verilator --cc --exe --build -j 3 --timing --coverage-line --prefix Vcensus --timescale 1ps/1ps \
     -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     -Mdir "$census/obj" -o census "${rtl[@]}" "${models[@]}" "$census/census.cpp" \
     >"$census/build.log" 2>&1 && "$census/obj/census" "$work/data/census.dat"; then
  echo "census: $(grep -c "^C '" "$work/data/census.dat") line points in the RTL and its models"
else
  fail "census build of the RTL, see $census/build.log"
fi

# Some testbenches name their sources relative to the checkout. Each point takes the full path,
# or verilator_coverage would keep two copies of a file that annotate over each other.
python3 - "$repo" "$work"/data/*.dat <<'EOF' || fail "path rewrite of the coverage files"
import re
import sys

repo = sys.argv[1]
for path in sys.argv[2:]:
    text = open(path, encoding="latin-1").read()
    text = re.sub("\x01f\x02(?!/)", lambda match: match.group(0) + repo + "/", text)
    open(path, "w", encoding="latin-1").write(text)
EOF

# merge, annotate, and the figure for rtl/ alone
verilator_coverage --write "$work/merged.dat" --write-info "$work/merged.info" "$work"/data/*.dat \
  >"$work/merge.log" 2>&1 || fail "merge, see $work/merge.log"
verilator_coverage --annotate "$work/annotated" --annotate-min 1 "$work/merged.dat" \
  >"$work/annotate.log" 2>&1 || fail "annotation, see $work/annotate.log"

python3 - "$repo" "$work/merged.info" "$work/summary.txt" "$limit" <<'EOF' || failed=1
import os
import re
import sys

repo, info, summary, limit = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
rtl = os.path.join(repo, "rtl") + os.sep

lines = {}
source = None
for text in open(info):
    text = text.strip()
    if text.startswith("SF:"):
        source = os.path.realpath(text[3:])
        lines.setdefault(source, {})
    elif text.startswith("DA:") and source:
        number, count = text[3:].split(",")[:2]
        table = lines[source]
        table[int(number)] = max(table.get(int(number), 0), int(count))

files = sorted(path for path in lines if path.startswith(rtl))
rows = []
for path in files:
    found, hit = len(lines[path]), sum(1 for count in lines[path].values() if count > 0)
    rows.append((os.path.relpath(path, repo), hit, found))

# RTL files with procedural code that no build turned into line points
procedural = re.compile(r"^\s*(always\w*|initial)\b", re.M)
missing = []
for folder, _, names in os.walk(rtl):
    for name in names:
        path = os.path.realpath(os.path.join(folder, name))
        if name.endswith(".sv") and path not in lines and procedural.search(open(path).read()):
            missing.append(os.path.relpath(path, repo))

total_hit = sum(row[1] for row in rows)
total_found = sum(row[2] for row in rows)
total = 100.0 * total_hit / total_found if total_found else 0.0

out = ["| File | Lines hit | Lines | Coverage |", "|---|---|---|---|"]
for name, hit, found in rows:
    out.append(f"| {name} | {hit} | {found} | {100.0 * hit / found:.1f} % |")
out.append(f"| total | {total_hit} | {total_found} | {total:.1f} % |")
reached = [row for row in rows if row[1]]
if reached:
    hit, found = sum(row[1] for row in reached), sum(row[2] for row in reached)
    out.append(f"| files that a testbench reaches | {hit} | {found} | {100.0 * hit / found:.1f} % |")
out.append("")
for name in sorted(missing):
    out.append(f"no line points from any build: {name}")
for name, hit, found in rows:
    if not hit:
        out.append(f"no testbench reaches: {name} ({found} lines)")
out.append("lowest of the files reached:")
for name, hit, found in sorted(reached, key=lambda row: row[1] / row[2])[:8]:
    out.append(f"  {name} {100.0 * hit / found:.1f} % ({found - hit} of {found} lines missed)")
open(summary, "w").write("\n".join(out) + "\n")
print("\n".join(out))

if not rows:
    sys.exit("no RTL file in the coverage data")
if missing:
    print(f"FAIL: {len(missing)} RTL files with procedural code have no line points")
if total < limit:
    print(f"FAIL: line coverage {total:.1f} % is below {limit:.0f} %")
sys.exit(1 if missing or total < limit else 0)
EOF

echo "coverage: $work/summary.txt, annotated sources in $work/annotated, $((SECONDS - start)) s in all"
exit $failed
