#!/bin/bash
# Continuous integration: every step runs, and the summary counts them
#   scripts/ci.sh            all steps
#   scripts/ci.sh STEP ..    the named steps only
#   CI_THREADS=N             on N cores instead of all of them
set -u
cd "$(dirname "$0")/.."
cores=$(getconf _NPROCESSORS_ONLN)
threads=${CI_THREADS:-$cores}

# With CI_THREADS below the machine's cores, hold every process of CI to that
# many cores, the last ones, so that layout runs keep the rest of the
# machine. Tools that size their work by the cores they may use, sign-off
# among them, then see that many.
allowed=$(sed -n 's/^Cpus_allowed_list:[[:space:]]*//p' /proc/self/status)
held=$((cores - threads))-$((cores - 1))
if [ "$cores" -gt "$threads" ] && [ "$allowed" = "0-$((cores - 1))" ]; then
    if taskset -c $held true; then
        exec taskset -c $held bash "$PWD/scripts/ci.sh" "$@"
    fi
    echo "ci: cannot hold CI to cores $held, so it runs on all $cores"
fi
mkdir -p build/ci

# A signoff run must end in PARTIAL or PASS, never FAIL or ERROR
signoff_only() {
    local config=$1
    local checks=$2
    local out=$3
    local jobs=$4
    signoff run "$config" --only "$checks" --out "$out" -j "$jobs" || return 1
}

# Coverage at both levels side by side, each run even when the other fails
coverage_both() {
    signoff_only signoff/lrc_dir.toml coverage build/signoff/coverage_dir 2 &
    local dir=$!
    signoff_only signoff/lrc_top.toml coverage build/signoff/coverage_top 4 &
    local top=$!
    local status=0
    wait $dir || status=1
    wait $top || status=1
    return $status
}

# Steps in the order they start: the threads that each keeps busy, the step
# that it waits for, and its command. The top's mutants are the longest
# chain, so they start first, as soon as the kit is set up, and every other
# step runs at a lower priority. All the cores of the top's sign-off run
# serve its mutant runs at the end, once the other steps are done.
names=()
declare -A weight after command began took verdict step_of
add() {
    names+=("$1")
    weight[$1]=$2
    after[$1]=$3
    command[$1]=$(printf '%q ' "${@:4}")
}
add kit 1 - make kit
add signoff-top 3 kit signoff_only signoff/lrc_top.toml lock,design,bench,mutants build/signoff/ci_top $threads
add flow 3 kit make -k -j 3 ci-flow
add coverage 2 kit coverage_both
add signoff-dir 2 kit signoff_only signoff/lrc_dir.toml lock,design,bench,mutants build/signoff/ci_dir 4
add model 1 kit python3 model/tests/run_all.py
add bench-gates 2 kit make bench
add unit-decoder 2 kit make -C tests/decoder run-16 JOBS=2
add unit-partition 2 kit make -C tests/partition test JOBS=2
add unit-retry 2 kit bash tests/retry/run.sh
add unit-top 2 kit make -C tests/top JOBS=2
add xcheck 1 kit make xcheck
add proof 1 - make proof-mutants
add xcheck-case 1 xcheck make xcheck-case
first=signoff-top

# Keep the named steps only
if [ $# -gt 0 ]; then
    for name in "$@"; do
        [ -n "${weight[$name]:-}" ] || { echo "ci: there is no step $name"; exit 2; }
    done
    names=("$@")
fi
pending=("${names[@]}")

start=$(date +%s)
used=0
running=0

# Start a step in the background, with its output in its log
launch() {
    local name=$1
    local priority=nice
    [ "$name" = $first ] && priority=
    began[$name]=$(date +%s)
    echo "ci: $name: start"
    $priority bash -c "$(declare -f signoff_only coverage_both); ${command[$name]}" > build/ci/$name.log 2>&1 &
    step_of[$!]=$name
    used=$((used + weight[$name]))
    running=$((running + 1))
}

# Count a step that has ended
finish() {
    local name=$1
    local status=$2
    took[$name]=$(( $(date +%s) - began[$name] ))
    used=$((used - weight[$name]))
    running=$((running - 1))
    if [ "$status" -eq 0 ]; then
        verdict[$name]=passed
        echo "ci: $name: passed in ${took[$name]} s"
    else
        verdict[$name]=FAILED
        tail -30 build/ci/$name.log
        echo "ci: $name: FAILED in ${took[$name]} s (build/ci/$name.log)"
    fi
}

# A step may start once the step it waits for has ended, or is left out
ready() {
    local before=${after[$1]}
    [ "$before" = - ] || [ -n "${verdict[$before]:-}" ] || [[ " ${names[*]} " != *" $before "* ]]
}

# Start every step that is ready and fits, then wait for one to end
while [ ${#pending[@]} -gt 0 ] || [ $running -gt 0 ]; do
    left=()
    for name in "${pending[@]}"; do
        if ready "$name" && { [ $((used + weight[$name])) -le $threads ] || [ $running -eq 0 ]; }; then
            launch "$name"
        else
            left+=("$name")
        fi
    done
    pending=("${left[@]}")
    [ $running -gt 0 ] || continue
    wait -n -p ended
    status=$?
    finish "${step_of[$ended]}" $status
done

# List every step with its verdict and time
passed=0
failed=0
failures=""
echo "ci: summary"
for name in "${names[@]}"; do
    printf 'ci:   %-15s %-7s %5d s\n' "$name" "${verdict[$name]}" "${took[$name]}"
    if [ "${verdict[$name]}" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done
echo "ci: $(( $(date +%s) - start )) s in all, on $threads threads"
[ -n "$failures" ] && echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
