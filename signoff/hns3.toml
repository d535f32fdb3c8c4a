include = "signoff/hns3.limits.toml"
design = "designs/hns3.json"

# the build folder of the layout under judgement, and where the lane's views and layout
# stand (-D lane_views=build/NAME/lane_views for a run on provisional views)
[vars]
build = "build/hns3"
lane_build = "build/hns3_lane"
lane_views = "views"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hns3/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hns3/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hns3/mbist.sdc"]

# the hardened lane, placed three times, and the SRAMs inside it
[[macro]]
name = "hns3_lane"
lef = "$lane_views/hns3_lane.lef"
gds = "$lane_build/final.gds"
lib = { slow = "$lane_views/hns3_lane_slow.lib", typical = "$lane_views/hns3_lane_typical.lib", fast = "$lane_views/hns3_lane_fast.lib" }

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
reason = "the hub's scan flip-flops and chains are put in after placement, and each lane's chains are stitched in its own layout; the scan ports stand in the RTL with the outputs tied low, and synthesis moves the scan enable of inferred clock gates to scan_en"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test_mode the reset synchronizers are bypassed, so the reset pins drive every flip-flop directly for scan"

# A lane's reset pin leads to the lane's own two-flop reset synchronizer, which the lane's run
# judges; this run sees the lane as a macro and finds no flip-flop at its pin.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_hns.gen_hard_lane[*].u_lane.core_rst_n"]
reason = "each lane releases the reset through its own two-flop reset synchronizer inside hns3_lane, judged by the lane level's crossings check"

# The lanes' chains begin at their own scan ports, which feed only the scan inputs of the lanes'
# scan flip-flops; outside shift scan_en is held at 0 and no flip-flop selects them.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_hns.gen_hard_lane[*].u_lane.scan_in"]
modes = ["func", "mbist"]
reason = "scan data into the lanes' chains, taken only in shift, where the shift mode times it; in func and mbist scan_en is 0 and every scan flip-flop takes its functional input"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in every domain it reaches, the hub's and each lane's own"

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
from = ["u_hns.u_ring.request", "u_hns.u_ring.acknowledge", "u_hns.u_mbist_ctrl.done", "u_hns.u_mbist_ctrl.fail_any"]
reason = "register ring request and acknowledge, and the BIST done and fail flags, each a single register into a two-flop synchronizer; fail settles before done rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_hns.u_core_reset_sync.stage2", "u_hns.u_ring_reset_sync.stage2"]
reason = "each domain's synchronized reset tells the other side's crossing logic that its partner is in reset, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_hns.u_ring.cross_write", "u_hns.u_ring.cross_addr", "u_hns.u_ring.cross_wdata"]
to = ["u_hns.u_ring.access_write", "u_hns.u_ring.access_addr", "u_hns.u_ring.access_wdata"]
reason = "request payload, held stable from before the request rises until the acknowledge returns, and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_hns.u_ring.cross_rdata"]
to = ["u_hns.u_ring.reply_data"]
reason = "read data, held stable while the acknowledge is high, and taken by the ring side on the synchronized acknowledge"

# Six taps per rail from the chip grid, three on each of the north and south edges of
# the 4536.00 by 3024.00 um die, each pair centred at W/6, W/2 and 5W/6 with VSS east
# of VDD. A tap lands on its net's bar of the edge ring (VDD outer, y 1 to 20 um from
# the edge, VSS inner, y 22 to 44.5 um) and stands here as three points across its width.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 706.00, 10.50], ["TopMetal1", 726.00, 10.50], ["TopMetal1", 746.00, 10.50],
    ["TopMetal1", 2218.00, 10.50], ["TopMetal1", 2238.00, 10.50], ["TopMetal1", 2258.00, 10.50],
    ["TopMetal1", 3730.00, 10.50], ["TopMetal1", 3750.00, 10.50], ["TopMetal1", 3770.00, 10.50],
    ["TopMetal1", 706.00, 3013.50], ["TopMetal1", 726.00, 3013.50], ["TopMetal1", 746.00, 3013.50],
    ["TopMetal1", 2218.00, 3013.50], ["TopMetal1", 2238.00, 3013.50], ["TopMetal1", 2258.00, 3013.50],
    ["TopMetal1", 3730.00, 3013.50], ["TopMetal1", 3750.00, 3013.50], ["TopMetal1", 3770.00, 3013.50],
]
sources.VSS = [
    ["TopMetal1", 766.00, 33.25], ["TopMetal1", 786.00, 33.25], ["TopMetal1", 806.00, 33.25],
    ["TopMetal1", 2278.00, 33.25], ["TopMetal1", 2298.00, 33.25], ["TopMetal1", 2318.00, 33.25],
    ["TopMetal1", 3790.00, 33.25], ["TopMetal1", 3810.00, 33.25], ["TopMetal1", 3830.00, 33.25],
    ["TopMetal1", 766.00, 2990.75], ["TopMetal1", 786.00, 2990.75], ["TopMetal1", 806.00, 2990.75],
    ["TopMetal1", 2278.00, 2990.75], ["TopMetal1", 2298.00, 2990.75], ["TopMetal1", 2318.00, 2990.75],
    ["TopMetal1", 3790.00, 2990.75], ["TopMetal1", 3810.00, 2990.75], ["TopMetal1", 3830.00, 2990.75],
]

# the load stream's headers carry their own word counts
[[allow]]
what = "unread_input"
names = ["load_tlast"]
reason = "a load command gives its word count in its header, so the load port ignores tlast, as the interface specification states"

# a block of over 10,000 cells is judged by the main rules, as at a release; the extra
# rules took over 16 GB and half an hour on the one-lane die, a fifth of this one
[decks]
extra_rules = false

# hand-off views committed in views/, equal to those that make views writes
[[rebuilt]]
committed = "views/hns3.lef"
built = "$build/views/hns3.lef"

[[rebuilt]]
committed = "views/hns3_slow.lib"
built = "$build/views/hns3_slow.lib"

[[rebuilt]]
committed = "views/hns3_typical.lib"
built = "$build/views/hns3_typical.lib"

[[rebuilt]]
committed = "views/hns3_fast.lib"
built = "$build/views/hns3_fast.lib"

# Own checks of the derivative, each fed one bad input in the copy. Their commands read the
# saved files of both levels as they stand, so that no stage is remade there.
[[fault]]
name = "views_vdd_shape"
build = "make fault-views-lef DESIGN=hns3 BUILD=$build"
command = "make views-check-lef DESIGN=hns3 BUILD=$build"
says = "check views_lef: FAIL"
needs = ["$build/final.def", "$build/views/hns3.lef"]

[[fault]]
name = "lane_off_band"
build = "make fault-lane-band DESIGN=hns3 BUILD=$build TOP3=$build LANE3=$lane_build"
command = "make check-floorplan3 DESIGN=hns3 TOP3=$build LANE3=$lane_build"
says = "check lane_1: FAIL"
needs = ["$build/final.odb", "$lane_build/final.odb"]

[[fault]]
name = "flat_lane_wire"
build = "make fault-flat-spef DESIGN=hns3 TOP3=$build LANE3=$lane_build"
command = "make flat-timing DESIGN=hns3 TOP3=$build LANE3=$lane_build"
says = "check func_slow_setup: FAIL"
needs = ["$build/final.odb", "$build/final.v", "$lane_build/final.odb", "$lane_build/final.v"]

[[fault]]
name = "flat_lane_clock_pin"
build = "make fault-flat-clock DESIGN=hns3 TOP3=$build LANE3=$lane_build"
command = "make flat-clock DESIGN=hns3 TOP3=$build LANE3=$lane_build"
says = "check core_clk_slow_lane2_to_pin: FAIL"
needs = ["$build/final.odb", "$build/final.v", "$lane_build/final.odb", "$lane_build/final.v"]

[[fault]]
name = "typical_lane_period"
build = "make fault-typical-period DESIGN=hns3 BUILD=$build"
command = "make typical-timing3 DESIGN=hns3 TOP3=$build LANE3=$lane_build"
says = "check typical_func_setup: FAIL"
needs = ["$build/final.odb", "$build/final.v", "$lane_build/final.odb", "$lane_build/final.v"]

[[fault]]
name = "skid_count_reset3"
build = "make fault-skid-count DESIGN=hns3 BUILD=$build"
command = "make x-check3 DESIGN=hns3 BUILD=$build LANE3_BUILD=$lane_build"
says = "x-check FAIL"
needs = ["$build/final.v", "$lane_build/final.v"]

[[fault]]
name = "lane_bist_compare"
build = "make fault-lane-bist DESIGN=hns3 BUILD=$build LANE3_BUILD=$lane_build"
command = "make bist-fault3 DESIGN=hns3 BUILD=$build LANE3_BUILD=$lane_build"
says = "bist-fault FAIL"
needs = ["$build/final.v", "$lane_build/final.v"]

[[fault]]
name = "lane_scan_chain_skip"
build = "make fault-lane-scan DESIGN=hns3 BUILD=$build LANE3_BUILD=$lane_build"
command = "make scan-check3 DESIGN=hns3 BUILD=$build LANE3_BUILD=$lane_build"
says = "scan check FAILED: 1 lane scan flip-flops are in no lane chain"
needs = ["$build/final.v", "$lane_build/final.v"]

[[fault]]
name = "converge_no_pairs3"
patch = "tests/faults/converge_no_pairs.patch"
command = "make converge-check DESIGN=hns3"
says = "FAIL workload"

# The flat grid takes each level's instance powers from the copy that make signoff keeps in the
# level's build after a whole run, so this fault waits for a release run.
[[fault]]
name = "flat_em_power"
build = "make fault-em-power3 DESIGN=hns3 EM3_TOP_POWER=$build/power/instances.tsv EM3_LANE_POWER=$lane_build/power/instances.tsv"
command = "make flat-em DESIGN=hns3 EM3_TOP_DEF=$build/final.def EM3_LANE_DEF=$lane_build/final.def EM3_TOP_POWER=$build/power/instances.tsv EM3_LANE_POWER=$lane_build/power/instances.tsv"
says = "segments over the limit"
needs = ["$build/final.def", "$lane_build/final.def", "$build/power/instances.tsv", "$lane_build/power/instances.tsv"]
release = true
