#!/bin/bash
# Proof of the frame parser's surviving mutant
#   tests/proof/run.sh
# Passes only where the mutant at frame_parser.v line 350 is proved equal to
# the original and the observable control mutant is shown to differ.
set -u
cd "$(dirname "$0")/../.."
work=build/proof

for tool in yosys sby yosys-abc; do
    command -v $tool > /dev/null || { echo "proof: $tool is not installed"; exit 1; }
done

# Make the mutated copies from the original line
mkdir -p $work/survivor $work/observable
python3 - rtl/frame_parser.v $work <<'PY' || exit 1
import sys
source, work = sys.argv[1:]
lines = open(source).read().split("\n")

# Check the lines that the mutants change
if lines[349].strip() != "if (p1_term[q]) begin" or lines[353].strip() != "first_found = 1'b1;":
    sys.exit("proof: frame_parser.v lines 350 and 354 are not the ones that the mutants change")
indent = lines[353][:len(lines[353]) - len(lines[353].lstrip())]

# Sign-off's mutant: the phantom second frame keeps its fields at zero
survivor = lines[:354] + [indent + "second_found = 1'b1;"] + lines[354:]
open(work + "/survivor/frame_parser.v", "w").write("\n".join(survivor))

# Control: the phantom second frame takes the first frame's byte count
observable = lines[:354] + [indent + "second_found = 1'b1;",
                            indent + "second_count = p1_count[3 * q +: 3];"] + lines[354:]
open(work + "/observable/frame_parser.v", "w").write("\n".join(observable))
PY
echo "proof: mutated copies in $work/survivor and $work/observable"

# Prove the survivor and search the control for a difference, side by side.
# Python buffers sby's output in a pipe, so it runs unbuffered.
echo "proof: sby on both mutants, each stopped after ${PROOF_TIMEOUT:-2100} s"
rm -rf $work/run_survivor $work/run_observable
sed "s/^timeout .*/timeout ${PROOF_TIMEOUT:-2100}/" tests/proof/parser.sby > $work/parser.sby
PYTHONUNBUFFERED=1 sby -f -j 2 --prefix $work/run $work/parser.sby 2>&1 | tee $work/sby.log \
    | awk '/engine_0: [0-9]+ : / { if (!seen[$3 " " $5]++) { print $2, $3, "frame", $5; fflush() } }
           /DONE|returned|Assert failed/ { print; fflush() }'

# Read each task's verdict
survivor=$(cat $work/run_survivor/status 2>/dev/null | cut -d' ' -f1)
observable=$(cat $work/run_observable/status 2>/dev/null | cut -d' ' -f1)
echo "proof: survivor ${survivor:-no status}, observable ${observable:-no status}"

status=0
if [ "$observable" != FAIL ]; then
    echo "proof: FAIL, the control mutant was not shown to differ"
    status=1
fi
if [ "$survivor" != PASS ]; then
    echo "proof: FAIL, the line-350 mutant is not proved equivalent"
    status=1
fi
[ $status -eq 0 ] && echo "proof: PASS, the line-350 mutant changes no output of frame_parser"
exit $status
