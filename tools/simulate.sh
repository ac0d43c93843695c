#!/bin/bash
# Simulator hook: four-state runs and runs from a random two-state start
#   tools/simulate.sh unknown FILELIST TOP SEED
#   tools/simulate.sh random FILELIST TOP SEED MODULE
#   tools/simulate.sh gates FILELIST TOP SEED [PLUSARG...]
#   tools/simulate.sh gates-dump FILELIST TOP SEED DUMP_TOP [PLUSARG...]
#   tools/simulate.sh netlist FILELIST TOP SEED
set -u
mode=$1
filelist=$2
top=$3
seed=$4
case $mode in
    unknown)
        exec poppy sim -f "$filelist" --top "$top" --seed "$seed" ;;
    random)
        exec poppy sim -f "$filelist" --top "$top" --seed "$seed" --two-state=random:"$seed" --two-state-module "$5" ;;
    gates)
        # Netlists run from X on the kit's cell models, without their specify blocks
        shift 4
        exec poppy sim -f "$filelist" --top "$top" --seed "$seed" -nospecify --threads 3 --build-threads 3 "$@" ;;
    gates-dump)
        # The same, with a second top that writes the activity dump
        dump=$5
        shift 5
        exec poppy sim -f "$filelist" --top "$top" --top "$dump" --seed "$seed" -nospecify --threads 3 --build-threads 3 "$@" ;;
    netlist)
        exec poppy sim -f "$filelist" --top "$top" --seed "$seed" -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 ;;
    *)
        echo "simulate.sh: unknown mode $mode"
        exit 2 ;;
esac
