#!/bin/bash
# Testbench runs

set -u

bench=${1:-}
shift || true
case "$bench" in
  top)
    top=lrc_top_tb
    design=design.json
    default_runs="workload idle errors retry resets arm readout breaks shares arm_order arm_timers arm_replies reset_ack disarm_progress late_progress stale_timers paused_replies"
    ;;
  dir)
    top=lrc_dir_tb
    design=designs/lrc_dir.json
    default_runs="workload idle errors registers capture resets retry violations breaks shares"
    ;;
  *)
    echo "usage: $0 top|dir [RUN...]" >&2
    exit 2
    ;;
esac
runs=${*:-$default_runs}
period_ns=${PERIOD_NS:-1.25}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
out=build/bench/$bench
mkdir -p "$out"

# List the RTL from the design description when there is one
if [ -f "$design" ]; then
  rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
else
  rtl=$(ls rtl/*.v)
fi
helpers="tb/tb_report.sv tb/pcs_source.sv tb/case_tables.sv"
if [ "$bench" = top ]; then
  helpers="$helpers tb/reg_host.sv tb/axis_sink.sv"
fi
files="$rtl tb/models/*.v $helpers tb/$top.sv"

{
  echo "+incdir+rtl"
  for file in $files; do
    echo "$file"
  done
} > "$out/files.f"

# Build once for Verilator. BENCH_SIM gives the command of another simulator
# instead, one that compiles and runs in one step; the words FILELIST, TOP and
# PLUSARGS in it stand for the file list, the bench's top and a run's plusargs.
if [ -z "${BENCH_SIM:-}" ]; then
  echo "building $top in Verilator"
  started=$(date +%s)
  build_failed() {
    tail -20 "$out/build.log"
    echo "build of $top failed"
    echo "0 passed, $(echo $runs | wc -w) failed"
    exit 1
  }

  obj=$out/obj
  if ! verilator --cc --exe --main --timing -j 3 --top-module "$top" -Irtl -Wno-fatal -Wno-lint -Wno-style \
       -Mdir "$obj" -o "$top" $files > "$out/build.log" 2>&1; then
    build_failed
  fi
  echo "verilated in $(( $(date +%s) - started )) s"

  # Sort the generated classes by optimization
  # The initial blocks of the top bench become one C++ coroutine of about
  # 80 MB, which output splitting can't divide and which the compiler takes
  # about 40 minutes to optimize on one core. Every file over 20 MB is
  # therefore compiled with the unoptimized classes, in about 3 minutes,
  # and the design's own evaluation code keeps -Os.
  classes() {
    sed -n "/^$1 +=/,/^\$/p" "$obj/V${top}_classes.mk" | awk 'NR > 1 && NF && $1 != "\\" { print $1 }'
  }
  fast=
  slow=$(classes VM_CLASSES_SLOW)
  for name in $(classes VM_CLASSES_FAST); do
    if [ -n "$(find "$obj/$name.cpp" -size +20M)" ]; then
      echo "compiling $name.cpp without optimization"
      slow="$slow $name"
    else
      fast="$fast $name"
    fi
  done

  # Compile and link
  if ! make -C "$obj" -f "V$top.mk" -j 3 VM_CLASSES_FAST="$(echo $fast)" VM_CLASSES_SLOW="$(echo $slow)" \
       >> "$out/build.log" 2>&1; then
    build_failed
  fi
  echo "built in $(( $(date +%s) - started )) s"
fi

# Listed misses: runs that fail on the RTL as their record says. Each line
# names the bench, the run and a pattern that its first error line must
# match. Such a run counts as a miss, and fails the script if it passes or
# fails another way.
misses_file=${LISTED_MISSES:-tests/listed_misses.txt}
[ -f "$misses_file" ] || { echo "no listed misses file $misses_file"; exit 1; }
missed=0

passed=0
failed=0
total_ms=0
for run in $runs; do
  log=$out/$run.log
  started=$(date +%s%N)
  if [ -z "${BENCH_SIM:-}" ]; then
    "$out/obj/$top" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  else
    command=${BENCH_SIM//FILELIST/$out/files.f}
    command=${command//PLUSARGS/+test=$run +period_ns=$period_ns}
    command=${command//TOP/$top}
    $command > "$log" 2>&1
  fi
  status=$?
  elapsed=$(( ($(date +%s%N) - started) / 1000000 ))
  total_ms=$(( total_ms + elapsed ))

  # Pass on a last line of BENCH PASS, below Verilator's own report
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
  fi
  pattern=$(awk -v bench="$bench" -v run="$run" '$1 == bench && $2 == run { $1 = ""; $2 = ""; sub(/^  /, ""); print }' "$misses_file")
  if [ -n "$pattern" ]; then
    first=$(grep -m1 '^ERROR' "$log")
    if [ $verdict = FAIL ] && printf '%s\n' "$first" | grep -q -e "$pattern"; then
      verdict=miss
    else
      echo "    listed miss $run does not fail as listed ($misses_file)"
      verdict=FAIL
    fi
  fi
  case $verdict in
    pass) passed=$((passed + 1)) ;;
    miss) missed=$((missed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-12s %-4s %6d ms  %s\n' "$run" "$verdict" "$elapsed" "$figures"
  if [ $verdict != pass ]; then
    grep -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | head -5 | sed 's/^/    /'
  fi
done

echo "$top: runs took $total_ms ms together"
echo "$passed passed, $failed failed, $missed listed misses"
[ $failed -eq 0 ]
