#!/bin/bash
# Repeater chains at SS in circuit simulation
#   bash scripts/repeater_spice.sh TABLE WORK [SCALE]
set -euo pipefail

table=$1
work=$2
scale=${3:-1.0}
pdk=${PDK_ROOT:-/opt/pdk}/asap7
slew_limit=250
tolerance=1.05
segments=20
mkdir -p "$work"
export OMP_NUM_THREADS=1

# Copy the cell netlists in the form the simulator's model takes
# The compiled FinFET model names its devices N and has no W parameter, and
# the extraction's coordinate notes are dropped.
sed -e 's/^M\([0-9]\)/N\1/' -e 's/ \$X=.*$//' -e 's/ W=[0-9.e-]*//' "$pdk/netlist/asap7sc7p5t_28_R.sp" > "$work/cells_R.sp"
printf "set num_threads=1\nosdi %s\n" "$pdk/models/osdi/bsimcmg.osdi" > "$work/.spiceinit"

# Read the kit's values per um and sum the via stacks
declare -A resistance capacitance via
while read -r _ kind name _ r _ c; do
    if [ "$kind" = -layer ]; then
        resistance[$name]=$(awk -v r="$r" 'BEGIN {print r * 1000}')
        capacitance[$name]=$c
    fi
done < <(grep -E '^set_layer_rc -layer M[2-7] ' build/kit/setRC.tcl)
while read -r _ _ name _ r; do
    via[$name]=$(awk -v r="$r" 'BEGIN {print r * 1000}')
done < <(grep -E '^set_layer_rc -via V[1-6] ' build/kit/setRC.tcl)

# Write one deck a layer and repeater at the timer's length
write_deck() {
    local layer=$1 cell=$2 length=$3 deck=$4
    local level=${layer#M} stack=0 i
    for ((i = 1; i < level; i++)); do
        stack=$(awk -v a="$stack" -v b="${via[V$i]}" 'BEGIN {print a + b}')
    done
    local r c
    r=$(awk -v r="${resistance[$layer]}" -v l="$length" -v n=$segments 'BEGIN {print r * l / n}')
    c=$(awk -v c="${capacitance[$layer]}" -v l="$length" -v n=$segments 'BEGIN {print c * l / n}')
    {
        echo "$cell chain on $layer, $length um"
        echo ".include $pdk/models/ngspice/7nm_SS.pm"
        echo ".include cells_R.sp"
        echo ".temp 100"
        echo "vdd vdd 0 0.63"
        echo "vin in 0 pulse(0 0.63 100p 80p 80p 1500p 3000p)"
        echo ".subckt wire a b"
        echo "rstart a m0 $stack"
        for ((i = 1; i <= segments; i++)); do
            echo "r$i m$((i - 1)) m$i $r"
            echo "c$i m$i 0 ${c}f"
        done
        echo "rend m$segments b $stack"
        echo ".ends"
        echo "x0 0 vdd in n1 ${cell}_ASAP7_75t_R"
        for ((i = 1; i <= 4; i++)); do
            echo "x$i 0 vdd n$i o$i ${cell}_ASAP7_75t_R"
            echo "xw$i o$i n$((i + 1)) wire"
        done
        echo "x5 0 vdd n5 o5 ${cell}_ASAP7_75t_R"
        echo ".tran 1p 3000p"
        echo ".control"
        echo "run"
        echo "meas tran rise trig v(n5) val=0.063 rise=1 targ v(n5) val=0.567 rise=1"
        echo "meas tran fall trig v(n5) val=0.567 fall=1 targ v(n5) val=0.063 fall=1"
        echo ".endc"
        echo ".end"
    } > "$deck"
}

# Simulate each layer and repeater of the table at its longest wire
[ -f "$table" ] || { echo "repeater_spice: FAIL, no table $table"; exit 1; }
jobs=()
while read -r layer cell _ _ _ length _; do
    [[ "$layer" =~ ^M[2-7]$ ]] || continue
    length=$(awk -v l="$length" -v s="$scale" 'BEGIN {printf "%.0f", l * s}')
    deck=$work/${layer}_${cell}.sp
    write_deck "$layer" "$cell" "$length" "$deck"
    jobs+=("$layer $cell $length")
done < "$table"
[ ${#jobs[@]} -gt 0 ] || { echo "repeater_spice: FAIL, no rows in $table"; exit 1; }
echo "repeater_spice: ${#jobs[@]} decks at $scale times the timer's lengths"
# A deck that fails leaves no slew in its log, which the table below reports
printf '%s\n' "${jobs[@]}" | xargs -P 4 -L 1 bash -c \
    'cd "$0" && ngspice -b "$1_$2.sp" > "$1_$2.log" 2>&1' "$work" || true

failed=0
printf '%-6s %-8s %10s %10s %10s\n' layer cell length_um rise_ps fall_ps | tee "$work/repeater_spice.txt"
for job in "${jobs[@]}"; do
    read -r layer cell length <<< "$job"
    rise=$(awk '$1 == "rise" {printf "%.1f", $3 * 1e12}' "$work/${layer}_$cell.log")
    fall=$(awk '$1 == "fall" {printf "%.1f", $3 * 1e12}' "$work/${layer}_$cell.log")
    if [ -z "$rise" ] || [ -z "$fall" ]; then
        echo "repeater_spice: FAIL, $layer $cell gave no slew (see $work/${layer}_$cell.log)"
        failed=1
        continue
    fi
    printf '%-6s %-8s %10s %10s %10s\n' "$layer" "$cell" "$length" "$rise" "$fall" | tee -a "$work/repeater_spice.txt"
    if awk -v r="$rise" -v f="$fall" -v l=$slew_limit -v t=$tolerance 'BEGIN {exit !(r > l * t || f > l * t)}'; then
        echo "repeater_spice: FAIL, $layer $cell reaches more than $slew_limit ps by over 5%"
        failed=1
    fi
done
[ $failed -eq 0 ] || exit 1
echo "repeater_spice: every chain stays within 5% of $slew_limit ps at the timer's length"
