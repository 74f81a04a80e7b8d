#!/usr/bin/env bash
# Build and run the reference model's own tests in Verilator, on the base
# model and on the models with eco/model.patch and hcm_l3/model.patch applied
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_TEST_BUILD:-$root/build/model_tests}
mkdir -p "$build"
passed=0
failed=0

# A test lives in tests/ or, with the older ones, in tests/cases/
test_source() {
  if [ -f "$root/tests/$1.sv" ]; then
    echo "$root/tests/$1.sv"
  else
    echo "$root/tests/cases/$1.sv"
  fi
}

# patch_model NAME PATCH: the base model patched in a copy as make patches it
patch_model() {
  rm -rf "${build:?}/$1"
  mkdir -p "$build/$1/model"
  cp "$root/model/hcm_model_pkg.sv" "$build/$1/model/"
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$build/$1" < "$2" > "$build/$1/patch.log" 2>&1
}

# run_tests NAME MODEL_FILE REVISION TEST...
run_tests() {
  local name=$1
  local model=$2
  local revision=$3
  shift 3
  local sources=("$root/rtl/hcm_defaults_pkg.sv" "$model")
  local work=$build/$name
  mkdir -p "$work"

  # The model itself must build without warnings
  if verilator --lint-only "${sources[@]}" > "$work/lint.log" 2>&1; then
    echo "PASS $name: model_lint"
    passed=$((passed + 1))
  else
    cat "$work/lint.log"
    echo "FAIL $name: model_lint"
    failed=$((failed + 1))
  fi

  for test in "$@"; do
    local options=()
    if [ "$test" = model_fit_test ]; then
      options=(-GREVISION="$revision")
    fi
    rm -rf "${work:?}/$test"
    if ! verilator --binary --timing -j 4 -Wno-WIDTHEXPAND "${options[@]}" --top-module "$test" -Mdir "$work/$test" \
        "${sources[@]}" "$root/tests/cases/hcm_model_test_pkg.sv" "$(test_source "$test")" \
        > "$work/$test.build.log" 2>&1; then
      tail -n 20 "$work/$test.build.log"
      echo "FAIL $name: $test: build"
      failed=$((failed + 1))
      continue
    fi

    "$work/$test/V$test" > "$work/$test.log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL)' "$work/$test.log" | sed "s/^\(PASS\|FAIL\)/\1 $name:/"
    if [ "$status" -eq 0 ] && grep -q "^PASS $test:" "$work/$test.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
}

run_tests base "$root/model/hcm_model_pkg.sv" 0 model_fit_test model_merge_test model_stream_test

# The hcm_fix model
if [ -f "$root/eco/model.patch" ]; then
  if patch_model fix_model "$root/eco/model.patch"; then
    run_tests hcm_fix "$build/fix_model/model/hcm_model_pkg.sv" 1 \
      model_fit_test model_merge_test model_stream_test model_fix_test
  else
    cat "$build/fix_model/patch.log"
    echo "FAIL hcm_fix: eco/model.patch does not apply"
    failed=$((failed + 1))
  fi
fi

# The hcm_l3 model, whose SEED_KEEP window follows the lane count
if patch_model l3_model "$root/hcm_l3/model.patch"; then
  run_tests hcm_l3 "$build/l3_model/model/hcm_model_pkg.sv" 1 \
    model_fit_test model_merge_test model_stream_test model_l3_test
else
  cat "$build/l3_model/patch.log"
  echo "FAIL hcm_l3: hcm_l3/model.patch does not apply"
  failed=$((failed + 1))
fi

# Bad case: the hcm_l3 model with the window of two lanes at every lane
# count must fail model_l3_test on its own checks, not on a build error.
bad=$build/l3_two_lane_window
rm -rf "$bad"
mkdir -p "$bad/model"
if [ -f "$build/l3_model/model/hcm_model_pkg.sv" ]; then
  sed -f "$root/tests/cases/model_l3_two_lane_window.sed" "$build/l3_model/model/hcm_model_pkg.sv" \
    > "$bad/model/hcm_model_pkg.sv"
fi
if [ ! -s "$bad/model/hcm_model_pkg.sv" ] || cmp -s "$bad/model/hcm_model_pkg.sv" "$build/l3_model/model/hcm_model_pkg.sv"; then
  echo "FAIL hcm_l3 bad case: tests/cases/model_l3_two_lane_window.sed changed nothing"
  failed=$((failed + 1))
elif ! verilator --binary --timing -j 4 -Wno-WIDTHEXPAND --top-module model_l3_test -Mdir "$bad/model_l3_test" \
    "$root/rtl/hcm_defaults_pkg.sv" "$bad/model/hcm_model_pkg.sv" "$root/tests/cases/hcm_model_test_pkg.sv" \
    "$(test_source model_l3_test)" > "$bad/build.log" 2>&1; then
  tail -n 20 "$bad/build.log"
  echo "FAIL hcm_l3 bad case: model_l3_test does not build"
  failed=$((failed + 1))
else
  "$bad/model_l3_test/Vmodel_l3_test" > "$bad/run.log" 2>&1
  if grep -q '^FAIL model_l3_test:' "$bad/run.log"; then
    echo "PASS hcm_l3 bad case: model_l3_test refused the two-lane window ($(grep -c '^FAIL: ' "$bad/run.log") checks failed)"
    passed=$((passed + 1))
  else
    cat "$bad/run.log"
    echo "FAIL hcm_l3 bad case: model_l3_test passed the two-lane window"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
