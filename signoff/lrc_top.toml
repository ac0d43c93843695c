# Kecskemet-LRC top level

include = "signoff/lrc_top.limits.toml"
design = "design.json"

[files]
synth = "build/lrc_top/synth/lrc_top.v"
def = "build/lrc_top/layout/6_final.def"
gds = "build/lrc_top/layout/6_final.gds"

# SLVT-free views that scripts/kit_setup.sh writes
[platform]
lef = ["build/kit/lef/asap7_tech_1x_201209.lef", "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/kit/gds/asap7sc7p5t_28_R_220121a.gds", "build/kit/gds/asap7sc7p5t_28_L_220121a.gds"]

[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib"]

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib"]

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib"]

# The hardened partition, eight times, with a view of each corner
[[macro]]
name = "lrc_dir"
lef = "build/lrc_dir/views/lrc_dir.lef"
gds = "build/lrc_dir/layout/6_final.gds"
lib = { slow = "build/lrc_dir/views/lrc_dir_SS.lib", typical = "build/lrc_dir/views/lrc_dir_TT.lib", fast = "build/lrc_dir/views/lrc_dir_FF.lib" }
# the partition's own whole run, as make signoff-dir writes it
report = "build/signoff/dir_full/report.json"

# Memories inside the partition
[[macro]]
name = "fakeram_256x64"
lef = "build/kit/lef/fakeram_256x64.lef"
lib = { typical = "build/kit/lib/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/lef/fakeregfile_128x64.lef"
lib = { typical = "build/kit/lib/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/lrc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_*_in*", "scan_*_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement"

# Resets assert at the pins and are released through reset_sync.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets that assert asynchronously and are released through reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive while the chains shift"

# Four-phase register port between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "request and acknowledge of the register port, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_port.core_rdata"]
reason = "words held still until the other side has seen the synchronized request or acknowledge"

# Flip-chip bumps on M9, each rail's 50 um apart and those of VSS halfway
# between those of VDD, as listed by scripts/bumps.tcl from the placed top
[power]
sources.VDD = [
    ["M9", 29.160, 25.000],
    ["M9", 29.160, 75.000],
    ["M9", 29.160, 125.000],
    ["M9", 29.160, 175.000],
    ["M9", 29.160, 225.000],
    ["M9", 29.160, 275.000],
    ["M9", 79.160, 25.000],
    ["M9", 79.160, 75.000],
    ["M9", 79.160, 125.000],
    ["M9", 79.160, 175.000],
    ["M9", 79.160, 225.000],
    ["M9", 79.160, 275.000],
    ["M9", 129.160, 25.000],
    ["M9", 129.160, 75.000],
    ["M9", 129.160, 125.000],
    ["M9", 129.160, 175.000],
    ["M9", 129.160, 225.000],
    ["M9", 129.160, 275.000],
    ["M9", 179.160, 25.000],
    ["M9", 179.160, 75.000],
    ["M9", 179.160, 125.000],
    ["M9", 179.160, 175.000],
    ["M9", 179.160, 225.000],
    ["M9", 179.160, 275.000],
    ["M9", 229.160, 25.000],
    ["M9", 229.160, 75.000],
    ["M9", 229.160, 125.000],
    ["M9", 229.160, 175.000],
    ["M9", 229.160, 225.000],
    ["M9", 229.160, 275.000],
    ["M9", 279.160, 25.000],
    ["M9", 279.160, 75.000],
    ["M9", 279.160, 125.000],
    ["M9", 279.160, 175.000],
    ["M9", 279.160, 225.000],
    ["M9", 279.160, 275.000],
    ["M9", 329.160, 25.000],
    ["M9", 329.160, 75.000],
    ["M9", 329.160, 125.000],
    ["M9", 329.160, 175.000],
    ["M9", 329.160, 225.000],
    ["M9", 329.160, 275.000],
    ["M9", 379.160, 25.000],
    ["M9", 379.160, 75.000],
    ["M9", 379.160, 125.000],
    ["M9", 379.160, 175.000],
    ["M9", 379.160, 225.000],
    ["M9", 379.160, 275.000],
    ["M9", 429.160, 25.000],
    ["M9", 429.160, 75.000],
    ["M9", 429.160, 125.000],
    ["M9", 429.160, 175.000],
    ["M9", 429.160, 225.000],
    ["M9", 429.160, 275.000],
    ["M9", 479.160, 25.000],
    ["M9", 479.160, 75.000],
    ["M9", 479.160, 125.000],
    ["M9", 479.160, 175.000],
    ["M9", 479.160, 225.000],
    ["M9", 479.160, 275.000],
    ["M9", 529.160, 25.000],
    ["M9", 529.160, 75.000],
    ["M9", 529.160, 125.000],
    ["M9", 529.160, 175.000],
    ["M9", 529.160, 225.000],
    ["M9", 529.160, 275.000],
    ["M9", 579.160, 25.000],
    ["M9", 579.160, 75.000],
    ["M9", 579.160, 125.000],
    ["M9", 579.160, 175.000],
    ["M9", 579.160, 225.000],
    ["M9", 579.160, 275.000],
    ["M9", 629.160, 25.000],
    ["M9", 629.160, 75.000],
    ["M9", 629.160, 125.000],
    ["M9", 629.160, 175.000],
    ["M9", 629.160, 225.000],
    ["M9", 629.160, 275.000],
    ["M9", 679.160, 25.000],
    ["M9", 679.160, 75.000],
    ["M9", 679.160, 125.000],
    ["M9", 679.160, 175.000],
    ["M9", 679.160, 225.000],
    ["M9", 679.160, 275.000],
    ["M9", 729.160, 25.000],
    ["M9", 729.160, 75.000],
    ["M9", 729.160, 125.000],
    ["M9", 729.160, 175.000],
    ["M9", 729.160, 225.000],
    ["M9", 729.160, 275.000],
    ["M9", 779.160, 25.000],
    ["M9", 779.160, 75.000],
    ["M9", 779.160, 125.000],
    ["M9", 779.160, 175.000],
    ["M9", 779.160, 225.000],
    ["M9", 779.160, 275.000],
    ["M9", 829.160, 25.000],
    ["M9", 829.160, 75.000],
    ["M9", 829.160, 125.000],
    ["M9", 829.160, 175.000],
    ["M9", 829.160, 225.000],
    ["M9", 829.160, 275.000],
    ["M9", 879.160, 25.000],
    ["M9", 879.160, 75.000],
    ["M9", 879.160, 125.000],
    ["M9", 879.160, 175.000],
    ["M9", 879.160, 225.000],
    ["M9", 879.160, 275.000],
    ["M9", 929.160, 25.000],
    ["M9", 929.160, 75.000],
    ["M9", 929.160, 125.000],
    ["M9", 929.160, 175.000],
    ["M9", 929.160, 225.000],
    ["M9", 929.160, 275.000],
]
sources.VSS = [
    ["M9", 4.160, 50.000],
    ["M9", 4.160, 100.000],
    ["M9", 4.160, 150.000],
    ["M9", 4.160, 200.000],
    ["M9", 4.160, 250.000],
    ["M9", 4.160, 300.000],
    ["M9", 54.160, 50.000],
    ["M9", 54.160, 100.000],
    ["M9", 54.160, 150.000],
    ["M9", 54.160, 200.000],
    ["M9", 54.160, 250.000],
    ["M9", 54.160, 300.000],
    ["M9", 104.160, 50.000],
    ["M9", 104.160, 100.000],
    ["M9", 104.160, 150.000],
    ["M9", 104.160, 200.000],
    ["M9", 104.160, 250.000],
    ["M9", 104.160, 300.000],
    ["M9", 154.160, 50.000],
    ["M9", 154.160, 100.000],
    ["M9", 154.160, 150.000],
    ["M9", 154.160, 200.000],
    ["M9", 154.160, 250.000],
    ["M9", 154.160, 300.000],
    ["M9", 204.160, 50.000],
    ["M9", 204.160, 100.000],
    ["M9", 204.160, 150.000],
    ["M9", 204.160, 200.000],
    ["M9", 204.160, 250.000],
    ["M9", 204.160, 300.000],
    ["M9", 254.160, 50.000],
    ["M9", 254.160, 100.000],
    ["M9", 254.160, 150.000],
    ["M9", 254.160, 200.000],
    ["M9", 254.160, 250.000],
    ["M9", 254.160, 300.000],
    ["M9", 304.160, 50.000],
    ["M9", 304.160, 100.000],
    ["M9", 304.160, 150.000],
    ["M9", 304.160, 200.000],
    ["M9", 304.160, 250.000],
    ["M9", 304.160, 300.000],
    ["M9", 354.160, 50.000],
    ["M9", 354.160, 100.000],
    ["M9", 354.160, 150.000],
    ["M9", 354.160, 200.000],
    ["M9", 354.160, 250.000],
    ["M9", 354.160, 300.000],
    ["M9", 404.160, 50.000],
    ["M9", 404.160, 100.000],
    ["M9", 404.160, 150.000],
    ["M9", 404.160, 200.000],
    ["M9", 404.160, 250.000],
    ["M9", 404.160, 300.000],
    ["M9", 454.160, 50.000],
    ["M9", 454.160, 100.000],
    ["M9", 454.160, 150.000],
    ["M9", 454.160, 200.000],
    ["M9", 454.160, 250.000],
    ["M9", 454.160, 300.000],
    ["M9", 504.160, 50.000],
    ["M9", 504.160, 100.000],
    ["M9", 504.160, 150.000],
    ["M9", 504.160, 200.000],
    ["M9", 504.160, 250.000],
    ["M9", 504.160, 300.000],
    ["M9", 554.160, 50.000],
    ["M9", 554.160, 100.000],
    ["M9", 554.160, 150.000],
    ["M9", 554.160, 200.000],
    ["M9", 554.160, 250.000],
    ["M9", 554.160, 300.000],
    ["M9", 604.160, 50.000],
    ["M9", 604.160, 100.000],
    ["M9", 604.160, 150.000],
    ["M9", 604.160, 200.000],
    ["M9", 604.160, 250.000],
    ["M9", 604.160, 300.000],
    ["M9", 654.160, 50.000],
    ["M9", 654.160, 100.000],
    ["M9", 654.160, 150.000],
    ["M9", 654.160, 200.000],
    ["M9", 654.160, 250.000],
    ["M9", 654.160, 300.000],
    ["M9", 704.160, 50.000],
    ["M9", 704.160, 100.000],
    ["M9", 704.160, 150.000],
    ["M9", 704.160, 200.000],
    ["M9", 704.160, 250.000],
    ["M9", 704.160, 300.000],
    ["M9", 754.160, 50.000],
    ["M9", 754.160, 100.000],
    ["M9", 754.160, 150.000],
    ["M9", 754.160, 200.000],
    ["M9", 754.160, 250.000],
    ["M9", 754.160, 300.000],
    ["M9", 804.160, 50.000],
    ["M9", 804.160, 100.000],
    ["M9", 804.160, 150.000],
    ["M9", 804.160, 200.000],
    ["M9", 804.160, 250.000],
    ["M9", 804.160, 300.000],
    ["M9", 854.160, 50.000],
    ["M9", 854.160, 100.000],
    ["M9", 854.160, 150.000],
    ["M9", 854.160, 200.000],
    ["M9", 854.160, 250.000],
    ["M9", 854.160, 300.000],
    ["M9", 904.160, 50.000],
    ["M9", 904.160, 100.000],
    ["M9", 904.160, 150.000],
    ["M9", 904.160, 200.000],
    ["M9", 904.160, 250.000],
    ["M9", 904.160, 300.000],
]
