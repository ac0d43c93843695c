#!/bin/bash
# Standard-cell power of a level from gate-level activity
#   scripts/power_ratio.sh dir   the partition in its own testbench
#   scripts/power_ratio.sh top   the top's cells and each partition copy in the top testbench
#   scripts/power_ratio.sh case  bad inputs on the partition's results, each of which must fail
# SIM_GATES, SIM_GATES_DUMP and POWER_ROUTE give the simulator and router
# commands; mk/power.mk sets them and the inputs.
set -u
cd "$(dirname "$0")/.."
: "${SIM_GATES:?SIM_GATES is not set}"
: "${SIM_GATES_DUMP:?SIM_GATES_DUMP is not set}"
: "${POWER_ROUTE:?POWER_ROUTE is not set}"
: "${POWER_ACTIVITY:?POWER_ACTIVITY is not set}"
: "${POWER_CLOCK_FAULT:?POWER_CLOCK_FAULT is not set}"

level=${1:-}
power=${POWER_OUT:-build/power}
dir_netlist=${POWER_DIR_NETLIST:-build/lrc_dir/layout/6_final.v}
dir_spef=${POWER_DIR_SPEF-build/lrc_dir/layout/6_final.spef}
top_netlist=${POWER_TOP_NETLIST:-build/lrc_top/layout/6_final.v}
top_spef=${POWER_TOP_SPEF-build/lrc_top/layout/6_final.spef}
dir_view=${POWER_DIR_VIEW:-build/lrc_dir/views/lrc_dir_TT.lib}
cell_models=${POWER_CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
min_annotated=${POWER_MIN_ANNOTATED:-99}
runs=${POWER_RUNS:-workload idle}
keep_dumps=${POWER_KEEP_DUMPS:-0}

fail() {
    echo "power: ERROR $*"
    exit 1
}

# Standard-cell power of one dump in the router
#   DESIGN NETLIST SPEF VCD SCOPE FROM_PS TO_PS RESULT
# An empty SPEF leaves the wires out. The log and reports go beside RESULT.
router_power() {
    local block_lib=
    [ "$1" = lrc_top ] && block_lib=$dir_view
    env POWER_DESIGN="$1" POWER_NETLIST="$2" POWER_SPEF="$3" POWER_SDC="constraints/$1.func.sdc" \
        ${block_lib:+POWER_BLOCK_LIB="$block_lib"} POWER_VCD="$4" POWER_SCOPE="$5" \
        POWER_FROM_PS="$6" POWER_TO_PS="$7" POWER_MIN_ANNOTATED="$min_annotated" \
        POWER_RESULT="$8" POWER_REPORT="${8%.power}.rpt" $POWER_ROUTE > "${8%.power}.log" 2>&1
    local status=$?
    grep '^power:' "${8%.power}.log"
    # A dump whose clock differs from the constraints' gives wrong densities.
    if grep -q -- "$POWER_CLOCK_FAULT" "${8%.power}.log"; then
        grep -- "$POWER_CLOCK_FAULT" "${8%.power}.log" | head -3
        echo "power: ERROR the dump's clock differs from the constraints"
        return 1
    fi
    [ $status -eq 0 ] && [ -s "$8" ]
}

# Bad inputs, each of which must be refused for its own reason
if [ "$level" = case ]; then
    results=$power/dir
    dir_netlist=$results/inputs/lrc_dir.v
    dir_spef=$results/inputs/lrc_dir.spef
    window=$(sed -n 's/^window_ns //p' "$results/workload_lrc_dir.power" 2>/dev/null)
    [ -s "$results/workload_lrc_dir.vcd" ] && [ -s "$results/idle_lrc_dir.vcd" ] && [ -n "$window" ] && \
        [ -s "$dir_netlist" ] && [ -s "$dir_spef" ] || \
        fail "run the partition first (make power-dir)"
    from_ps=$(awk '{printf "%d", $1 * 1000}' <<< "$window")
    to_ps=$(awk '{printf "%d", $2 * 1000}' <<< "$window")
    rm -rf "$power/case"
    mkdir -p "$power/case/swapped/dir" "$power/case/bound/dir"
    cases=0
    refused=0
    expect_failure() {
        local what=$1 reason=$2 log=$power/case/case_$((cases + 1)).log
        shift 2
        cases=$((cases + 1))
        echo "power case: $what"
        "$@" > "$log" 2>&1
        local status=$?
        grep -e '^power' "$log" | tail -6 | sed 's/^/    /'
        if [ $status -eq 0 ]; then
            echo "power case: FAIL, $what passed"
        elif ! grep -q -e "$reason" "$log"; then
            echo "power case: FAIL, $what was refused, but not because \"$reason\" ($log)"
        else
            echo "power case: ok, $what was refused"
            refused=$((refused + 1))
        fi
    }

    # Give the workload's dump as the idle run
    echo "power case: power of the workload dump taken as idle"
    cp "$results/workload_lrc_dir.power" "$power/case/swapped/dir/"
    router_power lrc_dir "$dir_netlist" "$dir_spef" "$results/workload_lrc_dir.vcd" lrc_dir_tb/dut $from_ps $to_ps \
        "$power/case/swapped/dir/idle_lrc_dir.power" || fail "the router run on the workload dump failed"
    expect_failure "workload activity given as idle" "runs look swapped" \
        tclsh scripts/power_ratio.tcl -levels dir "$power/case/swapped"

    # Hold the real runs to a 1% bound
    cp "$results/workload_lrc_dir.power" "$results/idle_lrc_dir.power" "$power/case/bound/dir/"
    expect_failure "a bound of 1%" "above 1%" tclsh scripts/power_ratio.tcl -bound 1 -levels dir "$power/case/bound"

    # Give a dump of two ports only
    expect_failure "a dump without the internal nets" "of the pins have activity" router_power lrc_dir \
        "$dir_netlist" "$dir_spef" tests/cases/power_ports_only.vcd lrc_dir_tb/dut $from_ps $to_ps \
        "$power/case/ports_only.power"

    # Name parasitics that are not there, and give those of half the nets
    expect_failure "a missing parasitics file" "cannot read POWER_SPEF" router_power lrc_dir "$dir_netlist" \
        "$power/case/missing.spef" "$results/idle_lrc_dir.vcd" lrc_dir_tb/dut $from_ps $to_ps \
        "$power/case/missing_spef.power"
    awk -v nets=$(( $(grep -c '^\*D_NET' "$dir_spef") / 2 )) '/^\*D_NET/ && ++count > nets { exit } { print }' \
        "$dir_spef" > "$power/case/half.spef"
    expect_failure "parasitics of half the nets" "drivers with loads have no parasitics" router_power lrc_dir \
        "$dir_netlist" "$power/case/half.spef" "$results/idle_lrc_dir.vcd" lrc_dir_tb/dut $from_ps $to_ps \
        "$power/case/half_spef.power"

    # Give a dump whose clock runs at 1 GHz
    # Drop the bound on activity here, so that the clock alone refuses it.
    min_annotated=0
    expect_failure "a dump on a faster clock" "clock differs from the constraints" router_power lrc_dir \
        "$dir_netlist" "$dir_spef" tests/cases/power_fast_clock.vcd lrc_dir_tb/dut 18000 118000 \
        "$power/case/fast_clock.power"
    rm -f "$power/case/half.spef"

    echo "power case: $refused of $cases bad inputs refused"
    [ $refused -eq $cases ]
    exit
fi

case "$level" in
    dir)
        design=designs/lrc_dir.json
        inputs="$dir_netlist $dir_spef"
        ;;
    top)
        design=design.json
        inputs="$dir_netlist $dir_spef $top_netlist $top_spef $dir_view"
        ;;
    *)
        echo "usage: $0 dir|top|case"
        exit 2
        ;;
esac
for file in $inputs; do
    [ -r "$file" ] || fail "cannot read $file"
done
[ -n "$dir_spef" ] || echo "power: WARNING no partition parasitics, wire loads left out"
[ "$level" = dir ] || [ -n "$top_spef" ] || echo "power: WARNING no top parasitics, wire loads left out"

out=$power/$level
rm -rf "$out"
mkdir -p "$out/inputs"
started=$(date +%s)

# Copy the layout inputs first, since a level can be rebuilt while the runs go on
copy_input() {
    cp "$1" "$out/inputs/$2" || fail "cannot copy $1"
    echo "$2 $(sha256sum "$out/inputs/$2" | cut -d' ' -f1) $1" >> "$out/inputs/sources.txt"
}
copy_input "$dir_netlist" lrc_dir.v
dir_netlist=$out/inputs/lrc_dir.v
if [ -n "$dir_spef" ]; then
    copy_input "$dir_spef" lrc_dir.spef
    dir_spef=$out/inputs/lrc_dir.spef
fi
netlists="lrc_dir:$dir_netlist"
if [ "$level" = top ]; then
    copy_input "$top_netlist" lrc_top.v
    top_netlist=$out/inputs/lrc_top.v
    if [ -n "$top_spef" ]; then
        copy_input "$top_spef" lrc_top.spef
        top_spef=$out/inputs/lrc_top.spef
    fi
    copy_input "$dir_view" lrc_dir_TT.lib
    dir_view=$out/inputs/lrc_dir_TT.lib
    netlists="$netlists lrc_top:$top_netlist"
fi
echo "power: inputs copied to $out/inputs"
sed 's/^/    /' "$out/inputs/sources.txt"

# Bench, its files and the core clock period from the design description
read -r bench period < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["bench"]["top"], design["clocks"][0]["period_ns"])' "$design")
python3 -c '
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
for folder in bench["inc"]:
    print("+incdir+" + folder)
for name in bench["files"]:
    print(name)' "$design" > "$out/bench.f" || fail "cannot read $design"

# Write the kit's cell models, with an LVT twin of each RVT model
# The kit ships RVT models only, and each LVT cell has its twin's function.
models=$power/cells
if [ ! -f "$models/done" ]; then
    echo "power: cell models from $cell_models"
    mkdir -p "$models"
    for file in "$cell_models"/asap7sc7p5t_*_RVT_*.v "$cell_models"/empty.v; do
        [ -r "$file" ] || fail "cannot read the cell models in $cell_models"
        cp "$file" "$models/"
        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$models/lvt_$(basename "$file")"
    done
    touch "$models/done"
fi

# Copy the netlists without fill and tap instances, which have no pins
for entry in $netlists; do
    grep -vE '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$' "${entry#*:}" > "$out/sim_${entry%%:*}.v" || \
        fail "cannot copy ${entry#*:}"
done

# List the cells, memories, netlists and bench
{
    ls "$models"/*.v
    echo tb/models/fakeram_256x64.v
    echo tb/models/fakeregfile_128x64.v
    for entry in $netlists; do
        echo "$out/sim_${entry%%:*}.v"
    done
    cat "$out/bench.f"
} > "$out/gates.f"

# Scopes of the activity: the level's own cells, and at the top each partition copy
# Each scope is a name, the simulator's path, the router's path, a design,
# its netlist and its parasitics.
if [ "$level" = dir ]; then
    scopes="lrc_dir $bench.dut $bench/dut lrc_dir $dir_netlist ${dir_spef:-none}"
else
    scopes="lrc_top $bench.dut $bench/dut lrc_top $top_netlist ${top_spef:-none}"
    copies=$(sed -nE 's/^\s+lrc_dir\s+\\?([A-Za-z0-9_]+)\s*\(.*/\1/p' "$top_netlist")
    [ -n "$copies" ] || fail "no partition instance in $top_netlist"
    for copy in $copies; do
        scopes="$scopes $copy $bench.dut.$copy $bench/dut/$copy lrc_dir $dir_netlist ${dir_spef:-none}"
    done
fi

for run in $runs; do
    # Run the whole test on the netlist, which must pass
    log=$out/$run.log
    echo "power: $level $run: gate-level run of $bench"
    begin=$(date +%s)
    $SIM_GATES "$out/gates.f" "$bench" 1 "+test=$run" "+period_ns=$period" > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        grep -e '^ERROR' -e 'BENCH FAIL' -e '%Error' -e 'rror:' "$log" | head -5
        fail "$level $run: the gate-level run failed ($log)"
    fi
    from=$(sed -n 's/^FIGURE power_from_ns \([0-9]*\)$/\1/p' "$log" | tail -1)
    to=$(sed -n 's/^FIGURE power_to_ns \([0-9]*\)$/\1/p' "$log" | tail -1)
    [ -n "$from" ] && [ -n "$to" ] && [ "$to" -gt "$from" ] || fail "$level $run: the bench gave no power window ($log)"
    echo "power: $level $run: passed in $(( $(date +%s) - begin )) s, window $from to $to ns"

    set -- $scopes
    while [ $# -gt 0 ]; do
        name=$1 sim_scope=$2 scope=$3 top=$4 netlist=$5 spef=$6
        shift 6
        [ "$spef" = none ] && spef=

        # Dump the scope's nets over the window
        vcd=$out/${run}_$name.vcd
        echo "power: $level $run: activity of $sim_scope"
        begin=$(date +%s)
        { echo "+define+POWER_SCOPE=$sim_scope"; cat "$out/gates.f"; echo tests/power/power_dump.sv; } > "$out/dump_$name.f"
        $SIM_GATES_DUMP "$out/dump_$name.f" "$bench" 1 power_dump "+test=$run" "+period_ns=$period" \
            "+power_vcd=$vcd" "+power_from_ns=$from" "+power_to_ns=$to" > "$out/${run}_$name.dump.log" 2>&1
        grep -q '^POWER DUMP from' "$out/${run}_$name.dump.log" && [ -s "$vcd" ] || \
            fail "$level $run: no activity dump of $sim_scope ($out/${run}_$name.dump.log)"

        # Take the power of its standard cells
        router_power $top "$netlist" "$spef" "$vcd" "$scope" $((from * 1000)) $((to * 1000)) "$out/${run}_$name.power" || \
            fail "$level $run: power of $name failed ($out/${run}_$name.log)"
        echo "power: $level $run: $name done in $(( $(date +%s) - begin )) s"

        # Keep the partition's own dumps for the case runs
        [ "$level" = dir ] || [ "$keep_dumps" = 1 ] || rm -f "$vcd"
    done
done

# Name the inputs that were rebuilt while the runs went on
while read -r name sum source; do
    [ "$(sha256sum "$source" 2>/dev/null | cut -d' ' -f1)" = "$sum" ] || \
        echo "power: WARNING $source changed during the runs, the figures are those of $out/inputs/$name"
done < "$out/inputs/sources.txt"
echo "power: $level finished in $(( $(date +%s) - started )) s"
