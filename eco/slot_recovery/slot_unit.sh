#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
sources=$root/build/eco/slot_recovery
bench=$sources/tb/cdu_slot_tb.sv
model=$sources/model
expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
    expect_fail=1
    shift
fi
if [ $expect_fail = 1 ]; then
    rtl=${1:-$root/rtl}
else
    rtl=${1:-$sources/rtl}
fi

verdict() {
    echo "$1"
    echo "SLOT UNIT $2"
    if [ "$2" = PASS ]; then
        exit 0
    fi
    exit 1
}

# INPUTS
for file in "$bench" "$model/crombec_model.py" "$rtl/cdu_slot.v"; do
    if [ ! -f "$file" ]; then
        verdict "missing $file; run make slot-eco-sources first" FAIL
    fi
done
echo "bench $bench"
echo "rtl   $rtl/cdu_slot.v"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BUILD AND RUN
if ! iverilog -g2012 -s cdu_slot_tb -o "$work/slot_unit.vvp" "$bench" "$rtl/cdu_slot.v"; then
    verdict "the unit bench did not build" FAIL
fi
vvp -n "$work/slot_unit.vvp" > "$work/bench.log" 2>&1
grep -v '^TRACE ' "$work/bench.log"
result=$(grep -E '^SLOT BENCH (PASS|FAIL)$' "$work/bench.log" | tail -n 1)
if [ -z "$result" ]; then
    verdict "the unit bench ended without a verdict" FAIL
fi

# MODEL ON THE SAME SEGMENTS
python3 - "$model" "$work/bench.log" <<'EOF'
import sys

sys.path.insert(0, sys.argv[1])
from crombec_model import slot_line  # noqa: E402

segments = 0
differ = 0
for line in open(sys.argv[2]):
    if not line.startswith("TRACE "):
        continue
    words = line.split()
    ready_at = words.index("ready")
    events_at = words.index("events")
    shown_at = words.index("shown")
    ready = [int(word) for word in words[ready_at + 1:events_at]]
    events = [int(word) for word in words[events_at + 1:shown_at]]
    seen = [None if word == "-" else word if word == "?" else int(word)
            for word in words[shown_at + 1:]]
    shown, _, _ = slot_line(ready, events)
    segments += 1
    if shown != seen:
        differ += 1
        first = next(index for index in range(len(seen)) if shown[index] != seen[index])
        if differ <= 10:
            print("model differs on %s from event %d at cycle %d: model %s, outputs %s"
                  % (words[1], first, events[first], shown[first], seen[first]))
print("model: %d of %d segments as the outputs showed" % (segments - differ, segments))
sys.exit(0 if segments > 0 and differ == 0 else 1)
EOF
model_result=$?

# VERDICT
if [ $expect_fail = 1 ]; then
    if [ "$result" = "SLOT BENCH FAIL" ]; then
        verdict "the unit bench fails on $rtl/cdu_slot.v, as it must" PASS
    fi
    verdict "the unit bench passes on $rtl/cdu_slot.v, which must fail" FAIL
fi
if [ "$result" = "SLOT BENCH PASS" ] && [ $model_result = 0 ]; then
    verdict "unit bench and model agree with $rtl/cdu_slot.v" PASS
fi
verdict "unit bench or model failed on $rtl/cdu_slot.v" FAIL
