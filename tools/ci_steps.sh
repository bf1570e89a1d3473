#!/usr/bin/env bash
# runs every CI step, goes on after a failure, and ends with the count
set -u
build="${BUILD:-build}"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step model python3 model/test_model.py
step function signoff run signoff/vfe.toml --only lock,design,bench,coverage,mutants
step place make ci-place BUILD="$build"
step floorplan-bad make check-floorplan-bad BUILD="$build"
step unconstrained-bad make check-unconstrained-bad BUILD="$build"
step early signoff run signoff/vfe.toml --early "$build/spares/vfe.odb"
step b-synth make b-synth BUILD="$build"
step b-function signoff run signoff/vfe_b.toml -D build="$build" --only lock,design,bench,coverage,mutants
step b-early signoff run signoff/vfe_b.toml -D build="$build" --early "$build/b/synth/vfe.v"
step c-synth make c-synth BUILD="$build"
step c-function signoff run signoff/vfe_c.toml -D build="$build" --only lock,design
step c-place make c-ci-place BUILD="$build"
step c-early signoff run signoff/vfe_c.toml -D build="$build" --early "$build/c/spares/vfe.odb"

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
