#!/usr/bin/env bash
# flow/check_resets.py passes a synchronously asserted reset copy, and fails a copy set by the
# request, a missing netlist and an unparsable one
set -u
cases=tests/cases/flow
check() { python3 flow/check_resets.py --top reset_crossing "$@"; }

check "$cases/reset_sync_copy.json" > /dev/null \
  || { echo "test_check_resets: the synchronously asserted copy failed"; exit 1; }
if output=$(check "$cases/reset_async_copy.json"); then
  echo "test_check_resets: the copy set by the request passed"
  exit 1
fi
grep -q "path: request_sync -> .* (TRELLIS_FF DI, own clock)" <<< "$output" \
  || { echo "test_check_resets: the path from the synchronizer into the copy was not listed"; exit 1; }
grep -q "(TRELLIS_FF CE, own clock)" <<< "$output" \
  || { echo "test_check_resets: the path from the copy into the count was not listed"; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
head -c 2000 "$cases/reset_sync_copy.json" > "$work/cut.json"
for netlist in "$work/missing.json" "$work/cut.json"; do
  if check "$netlist" > /dev/null; then
    echo "test_check_resets: $(basename "$netlist") passed"
    exit 1
  fi
done
echo "test_check_resets: PASS (copy set by the request rejected, missing and cut netlists fail)"
