# Miter of the frame parser and a mutated copy

# Read the parser twice under two names
read_verilog -I . clock_gate.v crc32_block.v crc32_advance.v clock_gate_cell.v
read_verilog -I . frame_parser.v
rename frame_parser parser_original
read_verilog -I . mutant.v
rename frame_parser parser_mutant
proc

# Compare every output
miter -equiv -flatten -make_assert parser_original parser_mutant miter
hierarchy -top miter

# Map to gates, so that out-of-range selects show their unknown bits
techmap
opt -fast

# Read unknown bits as 0 and start both copies from zero
setundef -zero
attrmap -remove init
setundef -zero -init
