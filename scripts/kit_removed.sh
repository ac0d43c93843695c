#!/bin/bash
# Libraries and views that the kit set-up leaves out
#   bash scripts/kit_removed.sh KIT > LIST
set -euo pipefail

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
kit=${1:-build/kit}
macros="fakeram_256x64 fakeregfile_128x64"

if [ ! -f "$kit/kit.tcl" ]; then
    echo "kit_removed: FAIL, no kit in $kit" >&2
    exit 1
fi
declare -A kept
for file in "$kit"/lef/* "$kit"/lib/* "$kit"/gds/*; do
    kept[$(basename "$file")]=1
done

# Name the reason a platform file is not in the kit
reason() {
    local name=$1
    case "$name" in
        *_SLVT_* | *_28_SL_* | *_SL.v) echo "SLVT views are barred" ;;
        *_SRAM_*) echo "SRAM threshold flavour not used" ;;
        *DFFHQN* | *DFHV2X*) echo "placeholder flop views not used" ;;
        fakeram* | fakeregfile*) echo "memory macro that the design does not instantiate" ;;
        *_nldm_250407.lib*) echo "second release of a kept library not used" ;;
        *) echo "" ;;
    esac
}

echo "file,kind,reason"
removed=0
slvt=0
while read -r path; do
    name=$(basename "$path")
    case "$path" in
        lef/*) kind=LEF ;;
        lib/*) kind=Liberty ;;
        gds/*) kind=GDS ;;
        verilog/stdcell/*) kind="cell model" ;;
        verilog/*) kind="memory model" ;;
        yoSys/*) kind="synthesis map" ;;
        *) continue ;;
    esac
    [ -n "${kept[${name%.gz}]:-}" ] && continue
    why=$(reason "$name")
    if [ -z "$why" ]; then
        case "$kind" in
            "cell model" | "memory model") why="simulation model read from the platform where needed" ;;
            "synthesis map") why="synthesis map of the platform's own flow" ;;
            *) echo "kit_removed: FAIL, $path is left out for no known reason" >&2; exit 1 ;;
        esac
    fi
    [ "$kind" = "memory model" ] && [[ " $macros " == *" ${name%.*} "* ]] && why="simulation model read from the platform where needed"
    echo "$path,$kind,$why"
    removed=$((removed + 1))
    [[ "$why" == SLVT* ]] && slvt=$((slvt + 1))
done < <(cd "$platform" && find lef lib gds verilog yoSys -type f | sort)

# Refuse a kit that kept an SLVT view
for name in "${!kept[@]}"; do
    if [[ "$name" =~ _SLVT_|_28_SL_ ]]; then
        echo "kit_removed: FAIL, $kit holds $name" >&2
        exit 1
    fi
done
echo "kit_removed: ${#kept[@]} files kept in $kit, $removed left out, $slvt of them SLVT" >&2
