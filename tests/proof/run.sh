#!/bin/bash
# Proof of the frame parser's surviving mutant
#   tests/proof/run.sh
# Passes only where the mutant at frame_parser.v line 437 is proved to leave
# every output as it is, and a control, built the same way with an
# observable change, is shown to differ. The models come from
# tests/proof/shadow.py.
set -u
cd "$(dirname "$0")/../.."
work=build/proof

for tool in python3 yosys sby yices-smt2; do
    command -v $tool > /dev/null || { echo "proof: $tool is not installed"; exit 1; }
done

rm -rf $work
mkdir -p $work
python3 tests/proof/shadow.py rtl/frame_parser.v $work || exit 1

# k-induction on the mutant's model, and a bounded search on the control's.
# Python buffers sby's output in a pipe, so it runs unbuffered.
echo "proof: sby on both models, each stopped after ${PROOF_TIMEOUT:-1800} s"
sed "s/^timeout .*/timeout ${PROOF_TIMEOUT:-1800}/" tests/proof/shadow.sby > $work/shadow.sby
PYTHONUNBUFFERED=1 sby -f -j 2 --prefix $work/run $work/shadow.sby > $work/sby.log 2>&1
grep -E "summary|DONE" $work/sby.log

# Read each task's verdict
survivor=$(cut -d' ' -f1 $work/run_survivor/status 2>/dev/null)
control=$(cut -d' ' -f1 $work/run_control/status 2>/dev/null)
echo "proof: survivor ${survivor:-no status}, control ${control:-no status}"

status=0
if [ "$control" != FAIL ] || ! grep -q "failed assertion.*frame_parser.v:106[01]" $work/sby.log; then
    echo "proof: FAIL, the control model was not shown to change an output"
    status=1
fi
if [ "$survivor" != PASS ] || ! grep -q "successful proof by k-induction" $work/sby.log; then
    echo "proof: FAIL, the line-437 mutant is not proved to leave the outputs as they are"
    status=1
fi
[ $status -eq 0 ] && echo "proof: PASS, the line-437 mutant changes no output of frame_parser"
exit $status
