#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
BUILD=$(realpath -m "${EMT_BUILD:-build/emt}")
mkdir -p "$BUILD"
export OPENBLAS_NUM_THREADS=1

make -s -C model BUILD="$BUILD/model" all

status=0
for file in tests/cases/reference/case.yaml tests/cases/compiler/live_end.yaml; do
    name=$(python3 -c "import sys, yaml; print(yaml.safe_load(open(sys.argv[1]))['name'])" "$file")
    python3 -m tools.casecomp "$file" "$BUILD/$name" > "$BUILD/$name.casecomp.log"
    "$BUILD/model/mrts_model" "$BUILD/$name" --samples "$BUILD/$name.samples.csv" > "$BUILD/$name.model.log"
    python3 tests/compiler/emt_compare.py "$file" "$BUILD/$name.samples.csv" || status=1
done
exit $status
