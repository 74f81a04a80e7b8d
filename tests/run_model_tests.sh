#!/usr/bin/env bash
# Build and run the reference model's own tests in Verilator, on the base
# model and on the model with eco/model.patch applied
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_TEST_BUILD:-$root/build/model_tests}
mkdir -p "$build"
passed=0
failed=0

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
        "${sources[@]}" "$root/tests/cases/hcm_model_test_pkg.sv" "$root/tests/cases/$test.sv" \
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

# The hcm_fix model, patched in a copy as make patches it
if [ -f "$root/eco/model.patch" ]; then
  rm -rf "$build/fix_model"
  mkdir -p "$build/fix_model/model"
  cp "$root/model/hcm_model_pkg.sv" "$build/fix_model/model/"
  if patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$build/fix_model" \
      < "$root/eco/model.patch" > "$build/fix_model/patch.log" 2>&1; then
    run_tests hcm_fix "$build/fix_model/model/hcm_model_pkg.sv" 1 \
      model_fit_test model_merge_test model_stream_test model_fix_test
  else
    cat "$build/fix_model/patch.log"
    echo "FAIL hcm_fix: eco/model.patch does not apply"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
