"""Shadow model of the frame parser's line-437 mutant, for its proof.

    python3 tests/proof/shadow.py rtl/frame_parser.v OUT_DIR

The mutant sets second_found when the first frame of a set ends, so the
'second frame' that it reports keeps its fields at zero. second_found feeds
only the chain p2_second .. p5_second, second_bad_crc and the two outputs
crc_event and crc_errors; every other register and output is the same in the
mutant. The shadow model is the original parser with that chain copied under
names ending in _m, the copy driven by the mutated line. Assertions then say
that the copy's outputs equal the original's, with the relations that keep
the phantom frame unchecked, so that k-induction closes in a few steps.

Writes OUT_DIR/survivor/frame_parser.v (the mutant as drawn) and
OUT_DIR/control/frame_parser.v (a control that also drops the check of the
phantom frame's length, which must be seen to differ).
"""
import os
import re
import sys

source, out = sys.argv[1:]
lines = open(source).read().split("\n")

# The chain that the mutant reaches, and every line that names it. Any other
# line naming it means the RTL changed, and the model would be wrong.
chain = ["second_found", "p2_second", "p3_second", "p4_second", "p5_second",
         "second_bad_crc", "crc_event", "crc_errors"]
word = re.compile(r"\b(" + "|".join(chain) + r")\b")
expected = [39, 43, 374, 397, 449, 533, 581, 710, 755, 814, 850, 892, 926, 937,
            948, 958, 962, 975, 979, 1032]
found = [n + 1 for n, line in enumerate(lines) if word.search(line)]
if found != expected:
    sys.exit("shadow: the lines that name the chain moved: %s" % found)
if lines[436].strip() != "if (p1_term[q]) begin" or lines[440].strip() != "first_found = 1'b1;":
    sys.exit("shadow: frame_parser.v lines 437 and 441 are not the ones that the mutant changes")
if lines[947].strip() != "assign second_bad_crc = p5_valid & p5_second & p5_second_checked & ~p5_second_good;":
    sys.exit("shadow: frame_parser.v line 948 is not the check of the second frame")
if lines[1034].strip() != "endmodule":
    sys.exit("shadow: frame_parser.v does not end at line 1035")


def shadow(line):
    return word.sub(lambda m: m.group(1) + "_m", line)


def indent_of(line):
    return line[:len(line) - len(line.lstrip())]


def model(control):
    text = []
    for number, line in enumerate(lines, 1):
        if number in (39, 43):
            text.append(line)
            continue
        if number == 1032 or number == 1035:
            if number == 1035:
                text += ASSERTIONS
            text.append(line)
            continue
        text.append(line)
        if number in expected:
            copy = shadow(line)
            if control and number == 948:
                copy = copy.replace(" & p5_second_checked", "")
            text.append(copy)
        if number == 441:
            text.append(indent_of(line) + "second_found_m = 1'b1;")
    # The outputs' copies are module registers
    at = text.index("  reg        second_found;")
    text[at:at] = ["  reg        crc_event_m;", "  reg [1:0]  crc_errors_m;"]
    return "\n".join(text)


ASSERTIONS = """
`ifdef FORMAL
  // The mutant's outputs equal the original's, and the phantom second frame
  // is never checked at any stage of the pipeline
  always @* begin
    assert (crc_event_m == crc_event);
    assert (crc_errors_m == crc_errors);
    if (p2_second_m != p2_second) begin
      assert (p2_second_begin[1:0] == 2'd0 && p2_second_block == 2'd0 && p2_second_count == 3'd0);
    end
    if (p3_second_m != p3_second) begin
      assert (!p3_second_checked);
    end
    if (p4_second_m != p4_second) begin
      assert (!p4_second_checked);
    end
    if (p5_second_m != p5_second) begin
      assert (!p5_second_checked);
    end
  end
`endif
""".split("\n")

for name, control in (("survivor", False), ("control", True)):
    os.makedirs(os.path.join(out, name), exist_ok=True)
    with open(os.path.join(out, name, "frame_parser.v"), "w") as fp:
        fp.write(model(control))
print("shadow: models in %s/survivor and %s/control" % (out, out))
