include = "signoff/hns.limits.toml"
design = "design.json"

# the build folder of the layout under judgement (-D build=build/NAME for a kept copy)
[vars]
build = "build/hns"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# hand-off views committed in views/, equal to those that make views writes
[[rebuilt]]
committed = "views/hns.lef"
built = "$build/views/hns.lef"

[[rebuilt]]
committed = "views/hns_slow.lib"
built = "$build/views/hns_slow.lib"

[[rebuilt]]
committed = "views/hns_typical.lib"
built = "$build/views/hns_typical.lib"

[[rebuilt]]
committed = "views/hns_fast.lib"
built = "$build/views/hns_fast.lib"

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

# in shift, each reset pin reaches the flip-flops of its own clock past the synchronizers;
# the tester drives it within 2 ns of that clock's edge
[[timing.port]]
name = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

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
scheme = "static"
from = ["mbist_mode"]
reason = "held for the whole of a mode, and synchronized into core_clk before the sequencer reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_mbist_ctrl.done", "u_mbist_ctrl.fail_any"]
reason = "register ring request and acknowledge, and the BIST done and fail flags, each a single register into a two-flop synchronizer; fail settles before done rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2", "u_ring_reset_sync.stage2"]
reason = "each domain's synchronized reset tells the other side's crossing logic that its partner is in reset, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_write", "u_ring.cross_addr", "u_ring.cross_wdata"]
to = ["u_ring.access_write", "u_ring.access_addr", "u_ring.access_wdata"]
reason = "request payload, held stable from before the request rises until the acknowledge returns, and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_rdata"]
to = ["u_ring.reply_data"]
reason = "read data, held stable while the acknowledge is high, and taken by the ring side on the synchronized acknowledge"

# Six taps per rail from the chip grid, three on each of the north and south edges at
# W/6, W/2 and 5W/6 of the 2551.68 by 1701.00 um outline, VSS beside VDD. Each tap feeds
# the three TopMetal1 straps of its group, so it stands here as three points.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 348.28, 1691.00], ["TopMetal1", 409.88, 1691.00], ["TopMetal1", 471.48, 1691.00],
    ["TopMetal1", 1198.84, 1691.00], ["TopMetal1", 1260.44, 1691.00], ["TopMetal1", 1322.04, 1691.00],
    ["TopMetal1", 2049.40, 1691.00], ["TopMetal1", 2111.00, 1691.00], ["TopMetal1", 2172.60, 1691.00],
    ["TopMetal1", 348.28, 10.00], ["TopMetal1", 409.88, 10.00], ["TopMetal1", 471.48, 10.00],
    ["TopMetal1", 1198.84, 10.00], ["TopMetal1", 1260.44, 10.00], ["TopMetal1", 1322.04, 10.00],
    ["TopMetal1", 2049.40, 10.00], ["TopMetal1", 2111.00, 10.00], ["TopMetal1", 2172.60, 10.00],
]
sources.VSS = [
    ["TopMetal1", 379.08, 1691.00], ["TopMetal1", 440.68, 1691.00], ["TopMetal1", 502.28, 1691.00],
    ["TopMetal1", 1229.64, 1691.00], ["TopMetal1", 1291.24, 1691.00], ["TopMetal1", 1352.84, 1691.00],
    ["TopMetal1", 2080.20, 1691.00], ["TopMetal1", 2141.80, 1691.00], ["TopMetal1", 2203.40, 1691.00],
    ["TopMetal1", 379.08, 10.00], ["TopMetal1", 440.68, 10.00], ["TopMetal1", 502.28, 10.00],
    ["TopMetal1", 1229.64, 10.00], ["TopMetal1", 1291.24, 10.00], ["TopMetal1", 1352.84, 10.00],
    ["TopMetal1", 2080.20, 10.00], ["TopMetal1", 2141.80, 10.00], ["TopMetal1", 2203.40, 10.00],
]

# the load stream's headers carry their own word counts
[[allow]]
what = "unread_input"
names = ["load_tlast"]
reason = "a load command gives its word count in its header, so the load port ignores tlast, as the interface specification states"

# The register comparison pairs registers by name. It finds no partner for the
# per-entry clock-gated head and node files and pairs the Newton stage's node-index
# pipeline with the wrong bits; the equivalence check proves the placed netlist
# equal to the RTL with registers unpaired (make equivalence).
[[retimed]]
registers = ["gen_lane[0].u_lane.u_head_file.gen_entry*", "gen_lane[0].u_lane.u_node_file.cavity*", "gen_lane[0].u_lane.u_newton.node*", "gen_lane[0].u_lane.u_newton.waits*", "gen_lane[0].u_lane.u_newton.pair*", "gen_lane[0].u_lane.u_newton.index*"]
reason = "registers that the name-based comparison cannot pair: the per-entry clock-gated registers of the head and node files, and the Newton stage's control pipeline (node, waits, pair and index over stages 3 to 26), which the comparison's reading of the RTL numbers from 0; make equivalence-final proves the final netlist equal to the RTL"

# a block of over 10,000 cells is judged by the main rules, as at a release; the
# extra rules took over 16 GB and half an hour on this die and were stopped
[decks]
extra_rules = false

# Own checks, each fed one bad input in the copy. Their commands read the saved files as
# they stand, so that no stage is remade there.
[[fault]]
name = "scan_chain_skip"
build = "make fault-scan-chain BUILD=$build"
command = "make scan-check BUILD=$build SCAN_NETLIST=$build/final.v"
says = "scan check FAILED: 1 scan flip-flops are in no chain"
needs = ["$build/final.v"]

[[fault]]
name = "skid_count_reset"
patch = "tests/faults/skid_count_reset.patch"
command = "make x-check BUILD=$build NETLIST=$build/final.v"
says = "x-check FAIL"
needs = ["$build/final.v"]

[[fault]]
name = "bist_compare"
build = "make fault-bist-compare BUILD=$build"
command = "make bist-fault BUILD=$build NETLIST=$build/final.v"
says = "bist-fault FAIL"
needs = ["$build/final.v"]

[[fault]]
name = "macro_halo"
build = "make fault-macro-halo BUILD=$build"
command = "make check-floorplan-built BUILD=$build CHECK_STAGE=floorplan"
says = "u_hist_flow.u_macro: FAIL halo"
needs = ["$build/floorplan.odb"]

[[fault]]
name = "converge_no_pairs"
patch = "tests/faults/converge_no_pairs.patch"
command = "make converge-check"
says = "FAIL workload"

# The grid currents are those that make em-check solves from a sign-off run's instance
# powers, after that run, so this fault waits for a release run.
[[fault]]
name = "em_current"
build = "make fault-em-current BUILD=$build"
command = "make em-check-built BUILD=$build"
says = "segments over the limit"
needs = ["$build/final.def", "$build/grid/VDD.current.csv", "$build/grid/VSS.current.csv"]
release = true
