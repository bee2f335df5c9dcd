#!/bin/bash
# ============================================================================
# run_model.sh
# Build, run and judge one rumur model
# ============================================================================
#
# run_model.sh NAME MODEL BUILD_DIR EXPECTED [SED_SCRIPT]
# EXPECTED is "pass", or the error text that the edited model must report.

set -u

name=$1
model=$2
build=$3
expected=$4
edit=${5:-}
limit=${LIMIT:-300}
threads=${THREADS:-2}

fail() {
  echo "FAIL  $name: $1"
  exit 1
}

# ---------------------------------------------------------------- source
mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source" || fail "cannot copy $model"
if [ -n "$edit" ]; then
  sed -i -e "$edit" "$source" || fail "bad edit"
  cmp -s "$model" "$source" && fail "edit matched nothing"
fi

# ---------------------------------------------------------------- build
rumur --threads "$threads" --deadlock-detection stuck --colour off \
  --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
  || fail "rumur failed, see $build/$name.rumur.log"
cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  > "$build/$name.cc.log" 2>&1 \
  || fail "cc failed, see $build/$name.cc.log"

# ---------------------------------------------------------------- run
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
[ $status -eq 124 ] && fail "time-out after $limit s"
[ -n "$states" ] || fail "no state count in $build/$name.log"

# The line after the trace heading names the failed check
found=$(sed -n '/error trace for the error:/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//')

# ---------------------------------------------------------------- verdict
if [ "$expected" = pass ]; then
  [ $status -eq 0 ] || fail "exit $status, ${found:-no error text}"
  grep -q "No error found" "$build/$name.log" || fail "no pass line"
  echo "PASS  $name: $states states, $seconds s"
else
  [ $status -ne 0 ] || fail "expected \"$expected\" but no error was found"
  case "$found" in
    *"$expected"*) ;;
    *) fail "expected \"$expected\", found \"$found\"" ;;
  esac
  echo "PASS  $name: fails as expected with \"$expected\" after $states states, $seconds s"
fi
