#!/bin/bash
# Scan shift runs
#   tests/scan/run.sh dir NETLIST                the partition's chains
#   tests/scan/run.sh top NETLIST BLOCK_NETLIST   the top's chains, with the partition netlist in each slot
#   tests/scan/run.sh case NETLIST               a partition copy with one link cut, which must fail
# SIM_NETLIST gives the simulator command (tools/tools.mk); it takes FILELIST TOP SEED.
set -u
cd "$(dirname "$0")/../.."
: "${SIM_NETLIST:?SIM_NETLIST is not set}"
work=build/scan
mode=${1:-}
netlist=${2:-}
block=${3:-}
libs=$(ls build/kit/lib/*_TT_*.lib 2>/dev/null)
models="tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_R.v"

# Refuse to run without the inputs
for file in "$netlist" ${block:+"$block"}; do
    if [ ! -f "$file" ]; then
        echo "scan: FAIL, netlist '$file' does not exist"
        exit 1
    fi
done
if [ -z "$libs" ]; then
    echo "scan: FAIL, no Liberty in build/kit/lib (make kit)"
    exit 1
fi

# Trace a netlist into a folder: OUT NETLIST TOP [more options]
trace() {
    local out=$1 source=$2 top=$3
    shift 3
    mkdir -p "$out"
    echo "scan: tracing $top in $source"
    python3 scripts/scan_trace.py --netlist "$source" --top "$top" --liberty $libs --models $models \
        --rtl rtl --bench tests/scan/scan_shift_tb.sv --out "$out" "$@" 2>&1 | tee "$out/trace.log"
    return "${PIPESTATUS[0]}"
}

# Shift every chain of a traced folder at once
simulate() {
    local out=$1 start=$SECONDS
    echo "scan: simulating $out/files.f"
    $SIM_NETLIST "$out/files.f" scan_shift_tb 1 > "$out/sim.log" 2>&1
    local status=$?
    grep -E '^(scan:|ERROR|BENCH)' "$out/sim.log" | head -60
    echo "scan: simulation took $((SECONDS - start)) s"
    [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$out/sim.log"
}

case $mode in
    dir)
        trace $work/dir "$netlist" lrc_dir || { echo "scan: FAIL, the partition's chains are faulty"; exit 1; }
        simulate $work/dir || { echo "scan: FAIL, the partition's shift run failed"; exit 1; }
        echo "scan: the partition's chains shift correctly"
        ;;
    top)
        trace $work/top "$netlist" lrc_top --block lrc_dir="$block" \
            || { echo "scan: FAIL, the top's chains are faulty"; exit 1; }
        simulate $work/top || { echo "scan: FAIL, the top's shift run failed"; exit 1; }
        echo "scan: the top's chains shift correctly"
        ;;
    case)
        # Expect the good netlist to pass before judging the cut one
        rm -rf $work/case
        trace $work/case/good "$netlist" lrc_dir > /dev/null \
            || { echo "scan: FAIL, the uncut netlist is already faulty, so the case proves nothing"; exit 1; }
        python3 scripts/scan_cut.py --netlist "$netlist" --chains $work/case/good/chains.json --chain 5 \
            --out $work/case/cut.v || exit 1

        # Trace the cut copy, which must report a flop outside every chain
        seen=0
        trace $work/case/cut $work/case/cut.v lrc_dir > /dev/null
        status=$?
        grep -E '^scan_in\[5\] |faults:|^  |FAIL' $work/case/cut/trace.log
        if [ $status -ne 0 ] && grep -q 'scan flops in no chain' $work/case/cut/trace.log; then
            echo "scan: the trace refused the cut netlist"
            seen=$((seen + 1))
        else
            echo "scan: the trace passed the cut netlist"
        fi

        # Shift the cut copy against the uncut chains, which must show the early arrival
        trace $work/case/sim "$netlist" lrc_dir --simulate $work/case/cut.v > /dev/null || exit 1
        if simulate $work/case/sim; then
            echo "scan: the shift run passed the cut netlist"
        elif grep -q '^BENCH FAIL$' $work/case/sim/sim.log && grep -q '^ERROR: scan_in\[5\] ' $work/case/sim/sim.log; then
            echo "scan: the shift run refused the cut netlist"
            seen=$((seen + 1))
        else
            echo "scan: the shift run of the cut netlist did not complete"
        fi

        if [ $seen -ne 2 ]; then
            echo "scan: FAIL, the cut link was not caught by both checks"
            exit 1
        fi
        echo "scan: the cut link was caught by the trace and by the shift run"
        ;;
    *)
        echo "usage: tests/scan/run.sh dir|top|case NETLIST [BLOCK_NETLIST]"
        exit 2
        ;;
esac
