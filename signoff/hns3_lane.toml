include = "signoff/hns3_lane.limits.toml"
design = "designs/hns3_lane.json"

# the build folder of the layout under judgement (-D build=build/NAME for a kept copy)
[vars]
build = "build/hns3_lane"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# hand-off views committed in views/, equal to those that make views writes
[[rebuilt]]
committed = "views/hns3_lane.lef"
built = "$build/views/hns3_lane.lef"

[[rebuilt]]
committed = "views/hns3_lane_slow.lib"
built = "$build/views/hns3_lane_slow.lib"

[[rebuilt]]
committed = "views/hns3_lane_typical.lib"
built = "$build/views/hns3_lane_typical.lib"

[[rebuilt]]
committed = "views/hns3_lane_fast.lib"
built = "$build/views/hns3_lane_fast.lib"

[[mode]]
name = "func"
sdc = ["constraints/hns3_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hns3_lane/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hns3_lane/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# lane budgets from the register to register hop across the lane's east edge
[[timing.port]]
name = ["seq_*", "ld_*", "valve_u*", "error_clear*", "ring_in*", "bist_en", "bist_start"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["sense_*", "pair_sense_*", "lane_issue", "lane_idle", "lane_error*", "ring_out*", "bist_done", "bist_fail*"]
output_ns = [0.0, 6.3]
driver = "sg13g2_buf_4"
load_ff = 20

# in shift the reset pin reaches every flip-flop past the synchronizer; the tester's 2 ns
# at the top's pin and up to 2.5 ns of the top's wire
[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# clock, reset, test and strap pins, driven and loaded like the signal ports
[[timing.port]]
name = ["core_clk", "core_rst_n", "test_mode", "scan_en", "lane_strap*"]
driver = "sg13g2_buf_4"
load_ff = 20

# scan pins at 40% of the shift clock, as the top's scan ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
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
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test_mode the lane's reset synchronizer is bypassed, so the reset pin drives every flip-flop directly for scan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the reset is asserted asynchronously and released through the lane's own two-flop reset synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, held for the whole of a mode"

[[crossing]]
scheme = "static"
from = ["lane_strap*"]
reason = "the lane's number, tied to a constant at each of its three places in the top"

# The top's TopMetal1 straps lie on the lane's straps over their whole length, and
# the top's own run counts the drop from its taps along them to the lane. The lane's
# share starts at its straps, so each strap is fed at nine points from end to end.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 20.16, 2.00], ["TopMetal1", 20.16, 123.41], ["TopMetal1", 20.16, 244.81], ["TopMetal1", 20.16, 366.22], ["TopMetal1", 20.16, 487.62], ["TopMetal1", 20.16, 609.02], ["TopMetal1", 20.16, 730.43], ["TopMetal1", 20.16, 851.84], ["TopMetal1", 20.16, 973.24],
    ["TopMetal1", 100.80, 2.00], ["TopMetal1", 100.80, 123.41], ["TopMetal1", 100.80, 244.81], ["TopMetal1", 100.80, 366.22], ["TopMetal1", 100.80, 487.62], ["TopMetal1", 100.80, 609.02], ["TopMetal1", 100.80, 730.43], ["TopMetal1", 100.80, 851.84], ["TopMetal1", 100.80, 973.24],
    ["TopMetal1", 181.44, 2.00], ["TopMetal1", 181.44, 123.41], ["TopMetal1", 181.44, 244.81], ["TopMetal1", 181.44, 366.22], ["TopMetal1", 181.44, 487.62], ["TopMetal1", 181.44, 609.02], ["TopMetal1", 181.44, 730.43], ["TopMetal1", 181.44, 851.84], ["TopMetal1", 181.44, 973.24],
    ["TopMetal1", 262.08, 2.00], ["TopMetal1", 262.08, 123.41], ["TopMetal1", 262.08, 244.81], ["TopMetal1", 262.08, 366.22], ["TopMetal1", 262.08, 487.62], ["TopMetal1", 262.08, 609.02], ["TopMetal1", 262.08, 730.43], ["TopMetal1", 262.08, 851.84], ["TopMetal1", 262.08, 973.24],
    ["TopMetal1", 342.72, 2.00], ["TopMetal1", 342.72, 123.41], ["TopMetal1", 342.72, 244.81], ["TopMetal1", 342.72, 366.22], ["TopMetal1", 342.72, 487.62], ["TopMetal1", 342.72, 609.02], ["TopMetal1", 342.72, 730.43], ["TopMetal1", 342.72, 851.84], ["TopMetal1", 342.72, 973.24],
    ["TopMetal1", 423.36, 2.00], ["TopMetal1", 423.36, 123.41], ["TopMetal1", 423.36, 244.81], ["TopMetal1", 423.36, 366.22], ["TopMetal1", 423.36, 487.62], ["TopMetal1", 423.36, 609.02], ["TopMetal1", 423.36, 730.43], ["TopMetal1", 423.36, 851.84], ["TopMetal1", 423.36, 973.24],
    ["TopMetal1", 504.00, 2.00], ["TopMetal1", 504.00, 123.41], ["TopMetal1", 504.00, 244.81], ["TopMetal1", 504.00, 366.22], ["TopMetal1", 504.00, 487.62], ["TopMetal1", 504.00, 609.02], ["TopMetal1", 504.00, 730.43], ["TopMetal1", 504.00, 851.84], ["TopMetal1", 504.00, 973.24],
    ["TopMetal1", 584.64, 2.00], ["TopMetal1", 584.64, 123.41], ["TopMetal1", 584.64, 244.81], ["TopMetal1", 584.64, 366.22], ["TopMetal1", 584.64, 487.62], ["TopMetal1", 584.64, 609.02], ["TopMetal1", 584.64, 730.43], ["TopMetal1", 584.64, 851.84], ["TopMetal1", 584.64, 973.24],
    ["TopMetal1", 665.28, 2.00], ["TopMetal1", 665.28, 123.41], ["TopMetal1", 665.28, 244.81], ["TopMetal1", 665.28, 366.22], ["TopMetal1", 665.28, 487.62], ["TopMetal1", 665.28, 609.02], ["TopMetal1", 665.28, 730.43], ["TopMetal1", 665.28, 851.84], ["TopMetal1", 665.28, 973.24],
    ["TopMetal1", 745.92, 2.00], ["TopMetal1", 745.92, 123.41], ["TopMetal1", 745.92, 244.81], ["TopMetal1", 745.92, 366.22], ["TopMetal1", 745.92, 487.62], ["TopMetal1", 745.92, 609.02], ["TopMetal1", 745.92, 730.43], ["TopMetal1", 745.92, 851.84], ["TopMetal1", 745.92, 973.24],
    ["TopMetal1", 826.56, 2.00], ["TopMetal1", 826.56, 123.41], ["TopMetal1", 826.56, 244.81], ["TopMetal1", 826.56, 366.22], ["TopMetal1", 826.56, 487.62], ["TopMetal1", 826.56, 609.02], ["TopMetal1", 826.56, 730.43], ["TopMetal1", 826.56, 851.84], ["TopMetal1", 826.56, 973.24],
    ["TopMetal1", 907.20, 2.00], ["TopMetal1", 907.20, 123.41], ["TopMetal1", 907.20, 244.81], ["TopMetal1", 907.20, 366.22], ["TopMetal1", 907.20, 487.62], ["TopMetal1", 907.20, 609.02], ["TopMetal1", 907.20, 730.43], ["TopMetal1", 907.20, 851.84], ["TopMetal1", 907.20, 973.24],
    ["TopMetal1", 987.84, 2.00], ["TopMetal1", 987.84, 123.41], ["TopMetal1", 987.84, 244.81], ["TopMetal1", 987.84, 366.22], ["TopMetal1", 987.84, 487.62], ["TopMetal1", 987.84, 609.02], ["TopMetal1", 987.84, 730.43], ["TopMetal1", 987.84, 851.84], ["TopMetal1", 987.84, 973.24],
    ["TopMetal1", 1068.48, 2.00], ["TopMetal1", 1068.48, 123.41], ["TopMetal1", 1068.48, 244.81], ["TopMetal1", 1068.48, 366.22], ["TopMetal1", 1068.48, 487.62], ["TopMetal1", 1068.48, 609.02], ["TopMetal1", 1068.48, 730.43], ["TopMetal1", 1068.48, 851.84], ["TopMetal1", 1068.48, 973.24],
    ["TopMetal1", 1149.12, 2.00], ["TopMetal1", 1149.12, 123.41], ["TopMetal1", 1149.12, 244.81], ["TopMetal1", 1149.12, 366.22], ["TopMetal1", 1149.12, 487.62], ["TopMetal1", 1149.12, 609.02], ["TopMetal1", 1149.12, 730.43], ["TopMetal1", 1149.12, 851.84], ["TopMetal1", 1149.12, 973.24],
    ["TopMetal1", 1229.76, 2.00], ["TopMetal1", 1229.76, 123.41], ["TopMetal1", 1229.76, 244.81], ["TopMetal1", 1229.76, 366.22], ["TopMetal1", 1229.76, 487.62], ["TopMetal1", 1229.76, 609.02], ["TopMetal1", 1229.76, 730.43], ["TopMetal1", 1229.76, 851.84], ["TopMetal1", 1229.76, 973.24],
    ["TopMetal1", 1310.40, 2.00], ["TopMetal1", 1310.40, 123.41], ["TopMetal1", 1310.40, 244.81], ["TopMetal1", 1310.40, 366.22], ["TopMetal1", 1310.40, 487.62], ["TopMetal1", 1310.40, 609.02], ["TopMetal1", 1310.40, 730.43], ["TopMetal1", 1310.40, 851.84], ["TopMetal1", 1310.40, 973.24],
    ["TopMetal1", 1391.04, 2.00], ["TopMetal1", 1391.04, 123.41], ["TopMetal1", 1391.04, 244.81], ["TopMetal1", 1391.04, 366.22], ["TopMetal1", 1391.04, 487.62], ["TopMetal1", 1391.04, 609.02], ["TopMetal1", 1391.04, 730.43], ["TopMetal1", 1391.04, 851.84], ["TopMetal1", 1391.04, 973.24],
    ["TopMetal1", 1471.68, 2.00], ["TopMetal1", 1471.68, 123.41], ["TopMetal1", 1471.68, 244.81], ["TopMetal1", 1471.68, 366.22], ["TopMetal1", 1471.68, 487.62], ["TopMetal1", 1471.68, 609.02], ["TopMetal1", 1471.68, 730.43], ["TopMetal1", 1471.68, 851.84], ["TopMetal1", 1471.68, 973.24],
    ["TopMetal1", 1552.32, 2.00], ["TopMetal1", 1552.32, 123.41], ["TopMetal1", 1552.32, 244.81], ["TopMetal1", 1552.32, 366.22], ["TopMetal1", 1552.32, 487.62], ["TopMetal1", 1552.32, 609.02], ["TopMetal1", 1552.32, 730.43], ["TopMetal1", 1552.32, 851.84], ["TopMetal1", 1552.32, 973.24],
    ["TopMetal1", 1632.96, 2.00], ["TopMetal1", 1632.96, 123.41], ["TopMetal1", 1632.96, 244.81], ["TopMetal1", 1632.96, 366.22], ["TopMetal1", 1632.96, 487.62], ["TopMetal1", 1632.96, 609.02], ["TopMetal1", 1632.96, 730.43], ["TopMetal1", 1632.96, 851.84], ["TopMetal1", 1632.96, 973.24],
    ["TopMetal1", 1713.60, 2.00], ["TopMetal1", 1713.60, 123.41], ["TopMetal1", 1713.60, 244.81], ["TopMetal1", 1713.60, 366.22], ["TopMetal1", 1713.60, 487.62], ["TopMetal1", 1713.60, 609.02], ["TopMetal1", 1713.60, 730.43], ["TopMetal1", 1713.60, 851.84], ["TopMetal1", 1713.60, 973.24],
    ["TopMetal1", 1794.24, 2.00], ["TopMetal1", 1794.24, 123.41], ["TopMetal1", 1794.24, 244.81], ["TopMetal1", 1794.24, 366.22], ["TopMetal1", 1794.24, 487.62], ["TopMetal1", 1794.24, 609.02], ["TopMetal1", 1794.24, 730.43], ["TopMetal1", 1794.24, 851.84], ["TopMetal1", 1794.24, 973.24],
    ["TopMetal1", 1874.88, 2.00], ["TopMetal1", 1874.88, 123.41], ["TopMetal1", 1874.88, 244.81], ["TopMetal1", 1874.88, 366.22], ["TopMetal1", 1874.88, 487.62], ["TopMetal1", 1874.88, 609.02], ["TopMetal1", 1874.88, 730.43], ["TopMetal1", 1874.88, 851.84], ["TopMetal1", 1874.88, 973.24],
    ["TopMetal1", 1955.52, 2.00], ["TopMetal1", 1955.52, 123.41], ["TopMetal1", 1955.52, 244.81], ["TopMetal1", 1955.52, 366.22], ["TopMetal1", 1955.52, 487.62], ["TopMetal1", 1955.52, 609.02], ["TopMetal1", 1955.52, 730.43], ["TopMetal1", 1955.52, 851.84], ["TopMetal1", 1955.52, 973.24],
    ["TopMetal1", 2036.16, 2.00], ["TopMetal1", 2036.16, 123.41], ["TopMetal1", 2036.16, 244.81], ["TopMetal1", 2036.16, 366.22], ["TopMetal1", 2036.16, 487.62], ["TopMetal1", 2036.16, 609.02], ["TopMetal1", 2036.16, 730.43], ["TopMetal1", 2036.16, 851.84], ["TopMetal1", 2036.16, 973.24],
    ["TopMetal1", 2116.80, 2.00], ["TopMetal1", 2116.80, 123.41], ["TopMetal1", 2116.80, 244.81], ["TopMetal1", 2116.80, 366.22], ["TopMetal1", 2116.80, 487.62], ["TopMetal1", 2116.80, 609.02], ["TopMetal1", 2116.80, 730.43], ["TopMetal1", 2116.80, 851.84], ["TopMetal1", 2116.80, 973.24],
    ["TopMetal1", 2197.44, 2.00], ["TopMetal1", 2197.44, 123.41], ["TopMetal1", 2197.44, 244.81], ["TopMetal1", 2197.44, 366.22], ["TopMetal1", 2197.44, 487.62], ["TopMetal1", 2197.44, 609.02], ["TopMetal1", 2197.44, 730.43], ["TopMetal1", 2197.44, 851.84], ["TopMetal1", 2197.44, 973.24],
    ["TopMetal1", 2278.08, 2.00], ["TopMetal1", 2278.08, 123.41], ["TopMetal1", 2278.08, 244.81], ["TopMetal1", 2278.08, 366.22], ["TopMetal1", 2278.08, 487.62], ["TopMetal1", 2278.08, 609.02], ["TopMetal1", 2278.08, 730.43], ["TopMetal1", 2278.08, 851.84], ["TopMetal1", 2278.08, 973.24],
    ["TopMetal1", 2358.72, 2.00], ["TopMetal1", 2358.72, 123.41], ["TopMetal1", 2358.72, 244.81], ["TopMetal1", 2358.72, 366.22], ["TopMetal1", 2358.72, 487.62], ["TopMetal1", 2358.72, 609.02], ["TopMetal1", 2358.72, 730.43], ["TopMetal1", 2358.72, 851.84], ["TopMetal1", 2358.72, 973.24],
    ["TopMetal1", 2439.36, 2.00], ["TopMetal1", 2439.36, 123.41], ["TopMetal1", 2439.36, 244.81], ["TopMetal1", 2439.36, 366.22], ["TopMetal1", 2439.36, 487.62], ["TopMetal1", 2439.36, 609.02], ["TopMetal1", 2439.36, 730.43], ["TopMetal1", 2439.36, 851.84], ["TopMetal1", 2439.36, 973.24],
    ["TopMetal1", 2520.00, 2.00], ["TopMetal1", 2520.00, 123.41], ["TopMetal1", 2520.00, 244.81], ["TopMetal1", 2520.00, 366.22], ["TopMetal1", 2520.00, 487.62], ["TopMetal1", 2520.00, 609.02], ["TopMetal1", 2520.00, 730.43], ["TopMetal1", 2520.00, 851.84], ["TopMetal1", 2520.00, 973.24],
    ["TopMetal1", 2600.64, 2.00], ["TopMetal1", 2600.64, 123.41], ["TopMetal1", 2600.64, 244.81], ["TopMetal1", 2600.64, 366.22], ["TopMetal1", 2600.64, 487.62], ["TopMetal1", 2600.64, 609.02], ["TopMetal1", 2600.64, 730.43], ["TopMetal1", 2600.64, 851.84], ["TopMetal1", 2600.64, 973.24],
    ["TopMetal1", 2681.28, 2.00], ["TopMetal1", 2681.28, 123.41], ["TopMetal1", 2681.28, 244.81], ["TopMetal1", 2681.28, 366.22], ["TopMetal1", 2681.28, 487.62], ["TopMetal1", 2681.28, 609.02], ["TopMetal1", 2681.28, 730.43], ["TopMetal1", 2681.28, 851.84], ["TopMetal1", 2681.28, 973.24],
    ["TopMetal1", 2761.92, 2.00], ["TopMetal1", 2761.92, 123.41], ["TopMetal1", 2761.92, 244.81], ["TopMetal1", 2761.92, 366.22], ["TopMetal1", 2761.92, 487.62], ["TopMetal1", 2761.92, 609.02], ["TopMetal1", 2761.92, 730.43], ["TopMetal1", 2761.92, 851.84], ["TopMetal1", 2761.92, 973.24],
    ["TopMetal1", 2842.56, 2.00], ["TopMetal1", 2842.56, 123.41], ["TopMetal1", 2842.56, 244.81], ["TopMetal1", 2842.56, 366.22], ["TopMetal1", 2842.56, 487.62], ["TopMetal1", 2842.56, 609.02], ["TopMetal1", 2842.56, 730.43], ["TopMetal1", 2842.56, 851.84], ["TopMetal1", 2842.56, 973.24],
    ["TopMetal1", 2923.20, 2.00], ["TopMetal1", 2923.20, 123.41], ["TopMetal1", 2923.20, 244.81], ["TopMetal1", 2923.20, 366.22], ["TopMetal1", 2923.20, 487.62], ["TopMetal1", 2923.20, 609.02], ["TopMetal1", 2923.20, 730.43], ["TopMetal1", 2923.20, 851.84], ["TopMetal1", 2923.20, 973.24],
    ["TopMetal1", 3003.84, 2.00], ["TopMetal1", 3003.84, 123.41], ["TopMetal1", 3003.84, 244.81], ["TopMetal1", 3003.84, 366.22], ["TopMetal1", 3003.84, 487.62], ["TopMetal1", 3003.84, 609.02], ["TopMetal1", 3003.84, 730.43], ["TopMetal1", 3003.84, 851.84], ["TopMetal1", 3003.84, 973.24],
    ["TopMetal1", 3084.48, 2.00], ["TopMetal1", 3084.48, 123.41], ["TopMetal1", 3084.48, 244.81], ["TopMetal1", 3084.48, 366.22], ["TopMetal1", 3084.48, 487.62], ["TopMetal1", 3084.48, 609.02], ["TopMetal1", 3084.48, 730.43], ["TopMetal1", 3084.48, 851.84], ["TopMetal1", 3084.48, 973.24],
    ["TopMetal1", 3165.12, 2.00], ["TopMetal1", 3165.12, 123.41], ["TopMetal1", 3165.12, 244.81], ["TopMetal1", 3165.12, 366.22], ["TopMetal1", 3165.12, 487.62], ["TopMetal1", 3165.12, 609.02], ["TopMetal1", 3165.12, 730.43], ["TopMetal1", 3165.12, 851.84], ["TopMetal1", 3165.12, 973.24],
    ["TopMetal1", 3245.76, 2.00], ["TopMetal1", 3245.76, 123.41], ["TopMetal1", 3245.76, 244.81], ["TopMetal1", 3245.76, 366.22], ["TopMetal1", 3245.76, 487.62], ["TopMetal1", 3245.76, 609.02], ["TopMetal1", 3245.76, 730.43], ["TopMetal1", 3245.76, 851.84], ["TopMetal1", 3245.76, 973.24],
    ["TopMetal1", 3326.40, 2.00], ["TopMetal1", 3326.40, 123.41], ["TopMetal1", 3326.40, 244.81], ["TopMetal1", 3326.40, 366.22], ["TopMetal1", 3326.40, 487.62], ["TopMetal1", 3326.40, 609.02], ["TopMetal1", 3326.40, 730.43], ["TopMetal1", 3326.40, 851.84], ["TopMetal1", 3326.40, 973.24],
    ["TopMetal1", 3407.04, 2.00], ["TopMetal1", 3407.04, 123.41], ["TopMetal1", 3407.04, 244.81], ["TopMetal1", 3407.04, 366.22], ["TopMetal1", 3407.04, 487.62], ["TopMetal1", 3407.04, 609.02], ["TopMetal1", 3407.04, 730.43], ["TopMetal1", 3407.04, 851.84], ["TopMetal1", 3407.04, 973.24],
    ["TopMetal1", 3487.68, 2.00], ["TopMetal1", 3487.68, 123.41], ["TopMetal1", 3487.68, 244.81], ["TopMetal1", 3487.68, 366.22], ["TopMetal1", 3487.68, 487.62], ["TopMetal1", 3487.68, 609.02], ["TopMetal1", 3487.68, 730.43], ["TopMetal1", 3487.68, 851.84], ["TopMetal1", 3487.68, 973.24],
    ["TopMetal1", 3568.32, 2.00], ["TopMetal1", 3568.32, 123.41], ["TopMetal1", 3568.32, 244.81], ["TopMetal1", 3568.32, 366.22], ["TopMetal1", 3568.32, 487.62], ["TopMetal1", 3568.32, 609.02], ["TopMetal1", 3568.32, 730.43], ["TopMetal1", 3568.32, 851.84], ["TopMetal1", 3568.32, 973.24],
    ["TopMetal1", 3648.96, 2.00], ["TopMetal1", 3648.96, 123.41], ["TopMetal1", 3648.96, 244.81], ["TopMetal1", 3648.96, 366.22], ["TopMetal1", 3648.96, 487.62], ["TopMetal1", 3648.96, 609.02], ["TopMetal1", 3648.96, 730.43], ["TopMetal1", 3648.96, 851.84], ["TopMetal1", 3648.96, 973.24],
    ["TopMetal1", 3729.60, 2.00], ["TopMetal1", 3729.60, 123.41], ["TopMetal1", 3729.60, 244.81], ["TopMetal1", 3729.60, 366.22], ["TopMetal1", 3729.60, 487.62], ["TopMetal1", 3729.60, 609.02], ["TopMetal1", 3729.60, 730.43], ["TopMetal1", 3729.60, 851.84], ["TopMetal1", 3729.60, 973.24],
    ["TopMetal1", 3810.24, 2.00], ["TopMetal1", 3810.24, 123.41], ["TopMetal1", 3810.24, 244.81], ["TopMetal1", 3810.24, 366.22], ["TopMetal1", 3810.24, 487.62], ["TopMetal1", 3810.24, 609.02], ["TopMetal1", 3810.24, 730.43], ["TopMetal1", 3810.24, 851.84], ["TopMetal1", 3810.24, 973.24],
    ["TopMetal1", 3890.88, 2.00], ["TopMetal1", 3890.88, 123.41], ["TopMetal1", 3890.88, 244.81], ["TopMetal1", 3890.88, 366.22], ["TopMetal1", 3890.88, 487.62], ["TopMetal1", 3890.88, 609.02], ["TopMetal1", 3890.88, 730.43], ["TopMetal1", 3890.88, 851.84], ["TopMetal1", 3890.88, 973.24],
    ["TopMetal1", 3971.52, 2.00], ["TopMetal1", 3971.52, 123.41], ["TopMetal1", 3971.52, 244.81], ["TopMetal1", 3971.52, 366.22], ["TopMetal1", 3971.52, 487.62], ["TopMetal1", 3971.52, 609.02], ["TopMetal1", 3971.52, 730.43], ["TopMetal1", 3971.52, 851.84], ["TopMetal1", 3971.52, 973.24],
    ["TopMetal1", 4052.16, 2.00], ["TopMetal1", 4052.16, 123.41], ["TopMetal1", 4052.16, 244.81], ["TopMetal1", 4052.16, 366.22], ["TopMetal1", 4052.16, 487.62], ["TopMetal1", 4052.16, 609.02], ["TopMetal1", 4052.16, 730.43], ["TopMetal1", 4052.16, 851.84], ["TopMetal1", 4052.16, 973.24],
    ["TopMetal1", 4132.80, 2.00], ["TopMetal1", 4132.80, 123.41], ["TopMetal1", 4132.80, 244.81], ["TopMetal1", 4132.80, 366.22], ["TopMetal1", 4132.80, 487.62], ["TopMetal1", 4132.80, 609.02], ["TopMetal1", 4132.80, 730.43], ["TopMetal1", 4132.80, 851.84], ["TopMetal1", 4132.80, 973.24]
]
sources.VSS = [
    ["TopMetal1", 60.48, 2.00], ["TopMetal1", 60.48, 123.41], ["TopMetal1", 60.48, 244.81], ["TopMetal1", 60.48, 366.22], ["TopMetal1", 60.48, 487.62], ["TopMetal1", 60.48, 609.02], ["TopMetal1", 60.48, 730.43], ["TopMetal1", 60.48, 851.84], ["TopMetal1", 60.48, 973.24],
    ["TopMetal1", 141.12, 2.00], ["TopMetal1", 141.12, 123.41], ["TopMetal1", 141.12, 244.81], ["TopMetal1", 141.12, 366.22], ["TopMetal1", 141.12, 487.62], ["TopMetal1", 141.12, 609.02], ["TopMetal1", 141.12, 730.43], ["TopMetal1", 141.12, 851.84], ["TopMetal1", 141.12, 973.24],
    ["TopMetal1", 221.76, 2.00], ["TopMetal1", 221.76, 123.41], ["TopMetal1", 221.76, 244.81], ["TopMetal1", 221.76, 366.22], ["TopMetal1", 221.76, 487.62], ["TopMetal1", 221.76, 609.02], ["TopMetal1", 221.76, 730.43], ["TopMetal1", 221.76, 851.84], ["TopMetal1", 221.76, 973.24],
    ["TopMetal1", 302.40, 2.00], ["TopMetal1", 302.40, 123.41], ["TopMetal1", 302.40, 244.81], ["TopMetal1", 302.40, 366.22], ["TopMetal1", 302.40, 487.62], ["TopMetal1", 302.40, 609.02], ["TopMetal1", 302.40, 730.43], ["TopMetal1", 302.40, 851.84], ["TopMetal1", 302.40, 973.24],
    ["TopMetal1", 383.04, 2.00], ["TopMetal1", 383.04, 123.41], ["TopMetal1", 383.04, 244.81], ["TopMetal1", 383.04, 366.22], ["TopMetal1", 383.04, 487.62], ["TopMetal1", 383.04, 609.02], ["TopMetal1", 383.04, 730.43], ["TopMetal1", 383.04, 851.84], ["TopMetal1", 383.04, 973.24],
    ["TopMetal1", 463.68, 2.00], ["TopMetal1", 463.68, 123.41], ["TopMetal1", 463.68, 244.81], ["TopMetal1", 463.68, 366.22], ["TopMetal1", 463.68, 487.62], ["TopMetal1", 463.68, 609.02], ["TopMetal1", 463.68, 730.43], ["TopMetal1", 463.68, 851.84], ["TopMetal1", 463.68, 973.24],
    ["TopMetal1", 544.32, 2.00], ["TopMetal1", 544.32, 123.41], ["TopMetal1", 544.32, 244.81], ["TopMetal1", 544.32, 366.22], ["TopMetal1", 544.32, 487.62], ["TopMetal1", 544.32, 609.02], ["TopMetal1", 544.32, 730.43], ["TopMetal1", 544.32, 851.84], ["TopMetal1", 544.32, 973.24],
    ["TopMetal1", 624.96, 2.00], ["TopMetal1", 624.96, 123.41], ["TopMetal1", 624.96, 244.81], ["TopMetal1", 624.96, 366.22], ["TopMetal1", 624.96, 487.62], ["TopMetal1", 624.96, 609.02], ["TopMetal1", 624.96, 730.43], ["TopMetal1", 624.96, 851.84], ["TopMetal1", 624.96, 973.24],
    ["TopMetal1", 705.60, 2.00], ["TopMetal1", 705.60, 123.41], ["TopMetal1", 705.60, 244.81], ["TopMetal1", 705.60, 366.22], ["TopMetal1", 705.60, 487.62], ["TopMetal1", 705.60, 609.02], ["TopMetal1", 705.60, 730.43], ["TopMetal1", 705.60, 851.84], ["TopMetal1", 705.60, 973.24],
    ["TopMetal1", 786.24, 2.00], ["TopMetal1", 786.24, 123.41], ["TopMetal1", 786.24, 244.81], ["TopMetal1", 786.24, 366.22], ["TopMetal1", 786.24, 487.62], ["TopMetal1", 786.24, 609.02], ["TopMetal1", 786.24, 730.43], ["TopMetal1", 786.24, 851.84], ["TopMetal1", 786.24, 973.24],
    ["TopMetal1", 866.88, 2.00], ["TopMetal1", 866.88, 123.41], ["TopMetal1", 866.88, 244.81], ["TopMetal1", 866.88, 366.22], ["TopMetal1", 866.88, 487.62], ["TopMetal1", 866.88, 609.02], ["TopMetal1", 866.88, 730.43], ["TopMetal1", 866.88, 851.84], ["TopMetal1", 866.88, 973.24],
    ["TopMetal1", 947.52, 2.00], ["TopMetal1", 947.52, 123.41], ["TopMetal1", 947.52, 244.81], ["TopMetal1", 947.52, 366.22], ["TopMetal1", 947.52, 487.62], ["TopMetal1", 947.52, 609.02], ["TopMetal1", 947.52, 730.43], ["TopMetal1", 947.52, 851.84], ["TopMetal1", 947.52, 973.24],
    ["TopMetal1", 1028.16, 2.00], ["TopMetal1", 1028.16, 123.41], ["TopMetal1", 1028.16, 244.81], ["TopMetal1", 1028.16, 366.22], ["TopMetal1", 1028.16, 487.62], ["TopMetal1", 1028.16, 609.02], ["TopMetal1", 1028.16, 730.43], ["TopMetal1", 1028.16, 851.84], ["TopMetal1", 1028.16, 973.24],
    ["TopMetal1", 1108.80, 2.00], ["TopMetal1", 1108.80, 123.41], ["TopMetal1", 1108.80, 244.81], ["TopMetal1", 1108.80, 366.22], ["TopMetal1", 1108.80, 487.62], ["TopMetal1", 1108.80, 609.02], ["TopMetal1", 1108.80, 730.43], ["TopMetal1", 1108.80, 851.84], ["TopMetal1", 1108.80, 973.24],
    ["TopMetal1", 1189.44, 2.00], ["TopMetal1", 1189.44, 123.41], ["TopMetal1", 1189.44, 244.81], ["TopMetal1", 1189.44, 366.22], ["TopMetal1", 1189.44, 487.62], ["TopMetal1", 1189.44, 609.02], ["TopMetal1", 1189.44, 730.43], ["TopMetal1", 1189.44, 851.84], ["TopMetal1", 1189.44, 973.24],
    ["TopMetal1", 1270.08, 2.00], ["TopMetal1", 1270.08, 123.41], ["TopMetal1", 1270.08, 244.81], ["TopMetal1", 1270.08, 366.22], ["TopMetal1", 1270.08, 487.62], ["TopMetal1", 1270.08, 609.02], ["TopMetal1", 1270.08, 730.43], ["TopMetal1", 1270.08, 851.84], ["TopMetal1", 1270.08, 973.24],
    ["TopMetal1", 1350.72, 2.00], ["TopMetal1", 1350.72, 123.41], ["TopMetal1", 1350.72, 244.81], ["TopMetal1", 1350.72, 366.22], ["TopMetal1", 1350.72, 487.62], ["TopMetal1", 1350.72, 609.02], ["TopMetal1", 1350.72, 730.43], ["TopMetal1", 1350.72, 851.84], ["TopMetal1", 1350.72, 973.24],
    ["TopMetal1", 1431.36, 2.00], ["TopMetal1", 1431.36, 123.41], ["TopMetal1", 1431.36, 244.81], ["TopMetal1", 1431.36, 366.22], ["TopMetal1", 1431.36, 487.62], ["TopMetal1", 1431.36, 609.02], ["TopMetal1", 1431.36, 730.43], ["TopMetal1", 1431.36, 851.84], ["TopMetal1", 1431.36, 973.24],
    ["TopMetal1", 1512.00, 2.00], ["TopMetal1", 1512.00, 123.41], ["TopMetal1", 1512.00, 244.81], ["TopMetal1", 1512.00, 366.22], ["TopMetal1", 1512.00, 487.62], ["TopMetal1", 1512.00, 609.02], ["TopMetal1", 1512.00, 730.43], ["TopMetal1", 1512.00, 851.84], ["TopMetal1", 1512.00, 973.24],
    ["TopMetal1", 1592.64, 2.00], ["TopMetal1", 1592.64, 123.41], ["TopMetal1", 1592.64, 244.81], ["TopMetal1", 1592.64, 366.22], ["TopMetal1", 1592.64, 487.62], ["TopMetal1", 1592.64, 609.02], ["TopMetal1", 1592.64, 730.43], ["TopMetal1", 1592.64, 851.84], ["TopMetal1", 1592.64, 973.24],
    ["TopMetal1", 1673.28, 2.00], ["TopMetal1", 1673.28, 123.41], ["TopMetal1", 1673.28, 244.81], ["TopMetal1", 1673.28, 366.22], ["TopMetal1", 1673.28, 487.62], ["TopMetal1", 1673.28, 609.02], ["TopMetal1", 1673.28, 730.43], ["TopMetal1", 1673.28, 851.84], ["TopMetal1", 1673.28, 973.24],
    ["TopMetal1", 1753.92, 2.00], ["TopMetal1", 1753.92, 123.41], ["TopMetal1", 1753.92, 244.81], ["TopMetal1", 1753.92, 366.22], ["TopMetal1", 1753.92, 487.62], ["TopMetal1", 1753.92, 609.02], ["TopMetal1", 1753.92, 730.43], ["TopMetal1", 1753.92, 851.84], ["TopMetal1", 1753.92, 973.24],
    ["TopMetal1", 1834.56, 2.00], ["TopMetal1", 1834.56, 123.41], ["TopMetal1", 1834.56, 244.81], ["TopMetal1", 1834.56, 366.22], ["TopMetal1", 1834.56, 487.62], ["TopMetal1", 1834.56, 609.02], ["TopMetal1", 1834.56, 730.43], ["TopMetal1", 1834.56, 851.84], ["TopMetal1", 1834.56, 973.24],
    ["TopMetal1", 1915.20, 2.00], ["TopMetal1", 1915.20, 123.41], ["TopMetal1", 1915.20, 244.81], ["TopMetal1", 1915.20, 366.22], ["TopMetal1", 1915.20, 487.62], ["TopMetal1", 1915.20, 609.02], ["TopMetal1", 1915.20, 730.43], ["TopMetal1", 1915.20, 851.84], ["TopMetal1", 1915.20, 973.24],
    ["TopMetal1", 1995.84, 2.00], ["TopMetal1", 1995.84, 123.41], ["TopMetal1", 1995.84, 244.81], ["TopMetal1", 1995.84, 366.22], ["TopMetal1", 1995.84, 487.62], ["TopMetal1", 1995.84, 609.02], ["TopMetal1", 1995.84, 730.43], ["TopMetal1", 1995.84, 851.84], ["TopMetal1", 1995.84, 973.24],
    ["TopMetal1", 2076.48, 2.00], ["TopMetal1", 2076.48, 123.41], ["TopMetal1", 2076.48, 244.81], ["TopMetal1", 2076.48, 366.22], ["TopMetal1", 2076.48, 487.62], ["TopMetal1", 2076.48, 609.02], ["TopMetal1", 2076.48, 730.43], ["TopMetal1", 2076.48, 851.84], ["TopMetal1", 2076.48, 973.24],
    ["TopMetal1", 2157.12, 2.00], ["TopMetal1", 2157.12, 123.41], ["TopMetal1", 2157.12, 244.81], ["TopMetal1", 2157.12, 366.22], ["TopMetal1", 2157.12, 487.62], ["TopMetal1", 2157.12, 609.02], ["TopMetal1", 2157.12, 730.43], ["TopMetal1", 2157.12, 851.84], ["TopMetal1", 2157.12, 973.24],
    ["TopMetal1", 2237.76, 2.00], ["TopMetal1", 2237.76, 123.41], ["TopMetal1", 2237.76, 244.81], ["TopMetal1", 2237.76, 366.22], ["TopMetal1", 2237.76, 487.62], ["TopMetal1", 2237.76, 609.02], ["TopMetal1", 2237.76, 730.43], ["TopMetal1", 2237.76, 851.84], ["TopMetal1", 2237.76, 973.24],
    ["TopMetal1", 2318.40, 2.00], ["TopMetal1", 2318.40, 123.41], ["TopMetal1", 2318.40, 244.81], ["TopMetal1", 2318.40, 366.22], ["TopMetal1", 2318.40, 487.62], ["TopMetal1", 2318.40, 609.02], ["TopMetal1", 2318.40, 730.43], ["TopMetal1", 2318.40, 851.84], ["TopMetal1", 2318.40, 973.24],
    ["TopMetal1", 2399.04, 2.00], ["TopMetal1", 2399.04, 123.41], ["TopMetal1", 2399.04, 244.81], ["TopMetal1", 2399.04, 366.22], ["TopMetal1", 2399.04, 487.62], ["TopMetal1", 2399.04, 609.02], ["TopMetal1", 2399.04, 730.43], ["TopMetal1", 2399.04, 851.84], ["TopMetal1", 2399.04, 973.24],
    ["TopMetal1", 2479.68, 2.00], ["TopMetal1", 2479.68, 123.41], ["TopMetal1", 2479.68, 244.81], ["TopMetal1", 2479.68, 366.22], ["TopMetal1", 2479.68, 487.62], ["TopMetal1", 2479.68, 609.02], ["TopMetal1", 2479.68, 730.43], ["TopMetal1", 2479.68, 851.84], ["TopMetal1", 2479.68, 973.24],
    ["TopMetal1", 2560.32, 2.00], ["TopMetal1", 2560.32, 123.41], ["TopMetal1", 2560.32, 244.81], ["TopMetal1", 2560.32, 366.22], ["TopMetal1", 2560.32, 487.62], ["TopMetal1", 2560.32, 609.02], ["TopMetal1", 2560.32, 730.43], ["TopMetal1", 2560.32, 851.84], ["TopMetal1", 2560.32, 973.24],
    ["TopMetal1", 2640.96, 2.00], ["TopMetal1", 2640.96, 123.41], ["TopMetal1", 2640.96, 244.81], ["TopMetal1", 2640.96, 366.22], ["TopMetal1", 2640.96, 487.62], ["TopMetal1", 2640.96, 609.02], ["TopMetal1", 2640.96, 730.43], ["TopMetal1", 2640.96, 851.84], ["TopMetal1", 2640.96, 973.24],
    ["TopMetal1", 2721.60, 2.00], ["TopMetal1", 2721.60, 123.41], ["TopMetal1", 2721.60, 244.81], ["TopMetal1", 2721.60, 366.22], ["TopMetal1", 2721.60, 487.62], ["TopMetal1", 2721.60, 609.02], ["TopMetal1", 2721.60, 730.43], ["TopMetal1", 2721.60, 851.84], ["TopMetal1", 2721.60, 973.24],
    ["TopMetal1", 2802.24, 2.00], ["TopMetal1", 2802.24, 123.41], ["TopMetal1", 2802.24, 244.81], ["TopMetal1", 2802.24, 366.22], ["TopMetal1", 2802.24, 487.62], ["TopMetal1", 2802.24, 609.02], ["TopMetal1", 2802.24, 730.43], ["TopMetal1", 2802.24, 851.84], ["TopMetal1", 2802.24, 973.24],
    ["TopMetal1", 2882.88, 2.00], ["TopMetal1", 2882.88, 123.41], ["TopMetal1", 2882.88, 244.81], ["TopMetal1", 2882.88, 366.22], ["TopMetal1", 2882.88, 487.62], ["TopMetal1", 2882.88, 609.02], ["TopMetal1", 2882.88, 730.43], ["TopMetal1", 2882.88, 851.84], ["TopMetal1", 2882.88, 973.24],
    ["TopMetal1", 2963.52, 2.00], ["TopMetal1", 2963.52, 123.41], ["TopMetal1", 2963.52, 244.81], ["TopMetal1", 2963.52, 366.22], ["TopMetal1", 2963.52, 487.62], ["TopMetal1", 2963.52, 609.02], ["TopMetal1", 2963.52, 730.43], ["TopMetal1", 2963.52, 851.84], ["TopMetal1", 2963.52, 973.24],
    ["TopMetal1", 3044.16, 2.00], ["TopMetal1", 3044.16, 123.41], ["TopMetal1", 3044.16, 244.81], ["TopMetal1", 3044.16, 366.22], ["TopMetal1", 3044.16, 487.62], ["TopMetal1", 3044.16, 609.02], ["TopMetal1", 3044.16, 730.43], ["TopMetal1", 3044.16, 851.84], ["TopMetal1", 3044.16, 973.24],
    ["TopMetal1", 3124.80, 2.00], ["TopMetal1", 3124.80, 123.41], ["TopMetal1", 3124.80, 244.81], ["TopMetal1", 3124.80, 366.22], ["TopMetal1", 3124.80, 487.62], ["TopMetal1", 3124.80, 609.02], ["TopMetal1", 3124.80, 730.43], ["TopMetal1", 3124.80, 851.84], ["TopMetal1", 3124.80, 973.24],
    ["TopMetal1", 3205.44, 2.00], ["TopMetal1", 3205.44, 123.41], ["TopMetal1", 3205.44, 244.81], ["TopMetal1", 3205.44, 366.22], ["TopMetal1", 3205.44, 487.62], ["TopMetal1", 3205.44, 609.02], ["TopMetal1", 3205.44, 730.43], ["TopMetal1", 3205.44, 851.84], ["TopMetal1", 3205.44, 973.24],
    ["TopMetal1", 3286.08, 2.00], ["TopMetal1", 3286.08, 123.41], ["TopMetal1", 3286.08, 244.81], ["TopMetal1", 3286.08, 366.22], ["TopMetal1", 3286.08, 487.62], ["TopMetal1", 3286.08, 609.02], ["TopMetal1", 3286.08, 730.43], ["TopMetal1", 3286.08, 851.84], ["TopMetal1", 3286.08, 973.24],
    ["TopMetal1", 3366.72, 2.00], ["TopMetal1", 3366.72, 123.41], ["TopMetal1", 3366.72, 244.81], ["TopMetal1", 3366.72, 366.22], ["TopMetal1", 3366.72, 487.62], ["TopMetal1", 3366.72, 609.02], ["TopMetal1", 3366.72, 730.43], ["TopMetal1", 3366.72, 851.84], ["TopMetal1", 3366.72, 973.24],
    ["TopMetal1", 3447.36, 2.00], ["TopMetal1", 3447.36, 123.41], ["TopMetal1", 3447.36, 244.81], ["TopMetal1", 3447.36, 366.22], ["TopMetal1", 3447.36, 487.62], ["TopMetal1", 3447.36, 609.02], ["TopMetal1", 3447.36, 730.43], ["TopMetal1", 3447.36, 851.84], ["TopMetal1", 3447.36, 973.24],
    ["TopMetal1", 3528.00, 2.00], ["TopMetal1", 3528.00, 123.41], ["TopMetal1", 3528.00, 244.81], ["TopMetal1", 3528.00, 366.22], ["TopMetal1", 3528.00, 487.62], ["TopMetal1", 3528.00, 609.02], ["TopMetal1", 3528.00, 730.43], ["TopMetal1", 3528.00, 851.84], ["TopMetal1", 3528.00, 973.24],
    ["TopMetal1", 3608.64, 2.00], ["TopMetal1", 3608.64, 123.41], ["TopMetal1", 3608.64, 244.81], ["TopMetal1", 3608.64, 366.22], ["TopMetal1", 3608.64, 487.62], ["TopMetal1", 3608.64, 609.02], ["TopMetal1", 3608.64, 730.43], ["TopMetal1", 3608.64, 851.84], ["TopMetal1", 3608.64, 973.24],
    ["TopMetal1", 3689.28, 2.00], ["TopMetal1", 3689.28, 123.41], ["TopMetal1", 3689.28, 244.81], ["TopMetal1", 3689.28, 366.22], ["TopMetal1", 3689.28, 487.62], ["TopMetal1", 3689.28, 609.02], ["TopMetal1", 3689.28, 730.43], ["TopMetal1", 3689.28, 851.84], ["TopMetal1", 3689.28, 973.24],
    ["TopMetal1", 3769.92, 2.00], ["TopMetal1", 3769.92, 123.41], ["TopMetal1", 3769.92, 244.81], ["TopMetal1", 3769.92, 366.22], ["TopMetal1", 3769.92, 487.62], ["TopMetal1", 3769.92, 609.02], ["TopMetal1", 3769.92, 730.43], ["TopMetal1", 3769.92, 851.84], ["TopMetal1", 3769.92, 973.24],
    ["TopMetal1", 3850.56, 2.00], ["TopMetal1", 3850.56, 123.41], ["TopMetal1", 3850.56, 244.81], ["TopMetal1", 3850.56, 366.22], ["TopMetal1", 3850.56, 487.62], ["TopMetal1", 3850.56, 609.02], ["TopMetal1", 3850.56, 730.43], ["TopMetal1", 3850.56, 851.84], ["TopMetal1", 3850.56, 973.24],
    ["TopMetal1", 3931.20, 2.00], ["TopMetal1", 3931.20, 123.41], ["TopMetal1", 3931.20, 244.81], ["TopMetal1", 3931.20, 366.22], ["TopMetal1", 3931.20, 487.62], ["TopMetal1", 3931.20, 609.02], ["TopMetal1", 3931.20, 730.43], ["TopMetal1", 3931.20, 851.84], ["TopMetal1", 3931.20, 973.24],
    ["TopMetal1", 4011.84, 2.00], ["TopMetal1", 4011.84, 123.41], ["TopMetal1", 4011.84, 244.81], ["TopMetal1", 4011.84, 366.22], ["TopMetal1", 4011.84, 487.62], ["TopMetal1", 4011.84, 609.02], ["TopMetal1", 4011.84, 730.43], ["TopMetal1", 4011.84, 851.84], ["TopMetal1", 4011.84, 973.24],
    ["TopMetal1", 4092.48, 2.00], ["TopMetal1", 4092.48, 123.41], ["TopMetal1", 4092.48, 244.81], ["TopMetal1", 4092.48, 366.22], ["TopMetal1", 4092.48, 487.62], ["TopMetal1", 4092.48, 609.02], ["TopMetal1", 4092.48, 730.43], ["TopMetal1", 4092.48, 851.84], ["TopMetal1", 4092.48, 973.24],
    ["TopMetal1", 4173.12, 2.00], ["TopMetal1", 4173.12, 123.41], ["TopMetal1", 4173.12, 244.81], ["TopMetal1", 4173.12, 366.22], ["TopMetal1", 4173.12, 487.62], ["TopMetal1", 4173.12, 609.02], ["TopMetal1", 4173.12, 730.43], ["TopMetal1", 4173.12, 851.84], ["TopMetal1", 4173.12, 973.24]
]

# The register comparison pairs registers by name. It finds no partner for the
# per-entry clock-gated head and node files and pairs the Newton stage's node-index
# pipeline with the wrong bits; the equivalence check proves the placed netlist
# equal to the RTL with registers unpaired (make equivalence).
[[retimed]]
registers = ["u_lane.u_head_file.gen_entry*", "u_lane.u_node_file.cavity*", "u_lane.u_newton.node*", "u_lane.u_newton.waits*", "u_lane.u_newton.pair*", "u_lane.u_newton.index*"]
reason = "registers that the name-based comparison cannot pair: the per-entry clock-gated registers of the head and node files, and the Newton stage's control pipeline (node, waits, pair and index over stages 3 to 26), which the comparison's reading of the RTL numbers from 0; make equivalence-final proves the final netlist equal to the RTL"

# a block of over 10,000 cells is judged by the main rules, as the released block was
[decks]
extra_rules = false

# The views check, fed one bad input in the copy. Its command reads the saved views as they
# stand, so that no stage is remade there.
[[fault]]
name = "views_vdd_shape"
build = "make fault-views-lef DESIGN=hns3_lane BUILD=$build"
command = "make views-check-built DESIGN=hns3_lane BUILD=$build"
says = "check views_lef: FAIL"
needs = ["$build/final.def", "$build/final.odb", "$build/views/hns3_lane.lef", "$build/views/hns3_lane_*.lib", "$build/views/hns3_lane_*.spef"]
