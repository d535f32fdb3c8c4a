include = "signoff/hns.limits.toml"
design = "design.json"

[files]
synth = "build/hns/synth.v"
def = "build/hns/final.def"
gds = "build/hns/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# clock and reset pins, driven and loaded like the signal ports
[[timing.port]]
name = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n"]
driver = "sg13g2_buf_4"
load_ff = 20

# scan pins outside shift keep the shift budget; only the shift mode times them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in after placement; the scan ports stand in the RTL with the outputs tied low, and synthesis moves the scan enable of inferred clock gates to scan_en"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test_mode the reset synchronizers are bypassed, so the reset pins drive every flip-flop directly for scan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in every domain it reaches"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, held for the whole of a mode"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_mode"]
reason = "static pin, synchronized into core_clk before the sequencer reads it"

# six taps per rail from the chip grid, three on each of the north and south edges at
# W/6, W/2 and 5W/6 of the planned 2980 by 1990 um outline, VSS beside VDD
[power]
mode = "func"
sources.VDD = [["TopMetal1", 496.7, 1985.0], ["TopMetal1", 1490.0, 1985.0], ["TopMetal1", 2483.3, 1985.0],
               ["TopMetal1", 496.7, 5.0], ["TopMetal1", 1490.0, 5.0], ["TopMetal1", 2483.3, 5.0]]
sources.VSS = [["TopMetal1", 516.7, 1985.0], ["TopMetal1", 1510.0, 1985.0], ["TopMetal1", 2503.3, 1985.0],
               ["TopMetal1", 516.7, 5.0], ["TopMetal1", 1510.0, 5.0], ["TopMetal1", 2503.3, 5.0]]
