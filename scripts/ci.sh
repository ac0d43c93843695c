#!/bin/bash
# Continuous integration: every step runs, and the summary counts them
#   scripts/ci.sh            all steps
#   scripts/ci.sh STEP ..    the named steps only
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""
start=$(date +%s)

step() {
    local name=$1
    shift
    local begin=$(date +%s)
    echo "ci: $name: start"
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $(( $(date +%s) - begin )) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -30 build/ci/$name.log
        echo "ci: $name: FAILED in $(( $(date +%s) - begin )) s (build/ci/$name.log)"
    fi
}

# A signoff run must end in PARTIAL or PASS, never FAIL or ERROR
signoff_only() {
    local config=$1
    local checks=$2
    local out=$3
    signoff run "$config" --only "$checks" --out "$out" || return 1
}

# Coverage at both levels, each run even when the other fails
coverage_both() {
    local status=0
    signoff_only signoff/lrc_dir.toml coverage build/signoff/coverage_dir || status=1
    signoff_only signoff/lrc_top.toml coverage build/signoff/coverage_top || status=1
    return $status
}

steps=("$@")
run_step() {
    local name=$1
    if [ ${#steps[@]} -gt 0 ]; then
        local found=0
        for s in "${steps[@]}"; do
            [ "$s" = "$name" ] && found=1
        done
        [ $found -eq 1 ] || return 0
    fi
    step "$@"
}

run_step kit make kit
run_step model python3 model/tests/run_all.py
run_step unit-decoder make -C tests/decoder run-16
run_step unit-partition make -C tests/partition test
run_step unit-retry bash tests/retry/run.sh
run_step unit-top make -C tests/top
run_step xcheck make xcheck
run_step xcheck-case make xcheck-case
run_step signoff-dir signoff_only signoff/lrc_dir.toml lock,design,bench,mutants build/signoff/ci_dir
run_step signoff-top signoff_only signoff/lrc_top.toml lock,design,bench,mutants build/signoff/ci_top
run_step coverage coverage_both
run_step flow make ci-flow

echo "ci: $(( $(date +%s) - start )) s in all"
[ -n "$failures" ] && echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
