#!/bin/sh
set -eu

model=$1
variant=$2
build=$3
expected=${4:-}
here=$(cd "$(dirname "$0")" && pwd)

case $model in
  bank_ownership) deadlock=stuck ;;
  register_bus)   deadlock=off ;;
  *) echo "check.sh: unknown model $model" >&2; exit 2 ;;
esac

mkdir -p "$build"
name=${model}_v$variant
sed "s/^  VARIANT : 0;/  VARIANT : $variant;/" "$here/$model.m" > "$build/$name.m"
if ! grep -q "^  VARIANT : $variant;" "$build/$name.m"; then
  echo "check.sh: $model.m has no VARIANT line to set" >&2
  exit 2
fi

rumur --quiet --deadlock-detection $deadlock --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# A run past five minutes is a failure, never a pass.
status=0
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' "$build/$name.log")

if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log" && [ -n "$states" ]; then
    echo "PASS $model: $states, ${seconds} s"
    exit 0
  fi
  echo "FAIL $model (exit $status), see $build/$name.log" >&2
  grep -A2 'error trace for' "$build/$name.log" >&2 || true
  exit 1
fi

if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q -- "$expected" "$build/$name.log"; then
  echo "CAUGHT $model variant $variant: $expected ($states)"
  exit 0
fi
echo "MISSED $model variant $variant: expected \"$expected\" (exit $status), see $build/$name.log" >&2
exit 1
