Flat timing against the lane's sign-off
=======================================

Flat timing of ``hns3`` (``make DESIGN=hns3 flat-timing``) read +0.0156 ns of setup at the slow
corner inside lane 0, where the lane's own sign-off reads +0.2552 ns on the same layout. Both
figures are for the func mode. The gap was traced on the layouts of ``signoff-hns3_lane-4`` (lane,
final of 16:06) and ``signoff-hns3-6`` (top, final of 17:25), which the fourth round of the own
checks used, and the worst flat path was timed again in single steps between the two setups. It
comes from two differences between the flat script and sign-off, and none from the top.

Runs
----

Every scratch run wrote to ``build/sta3-gap``, and the sign-off run to its own folder.

=============================  ===================================================================
Run                            What it times
=============================  ===================================================================
``gap-lane``                   ``signoff run signoff/hns3_lane.toml -D build=build/hns3_lane --only
                               slack``, on the lane's rebuilt final of 21:12, whose DEF is byte for
                               byte the DEF of 16:06. Setup +0.2552 ns, hold +0.0891 ns, as
                               ``signoff-hns3_lane-4``.
``flat_before``                the flat script as it stood, on the copies in ``build/sta3``
``lane_*``                     the lane alone in the router with the lane's own constraints, each
                               combination of Liberty (kit or platform) and parasitics (the router's or
                               sign-off's own OpenRCX file)
``flat_lib``, ``flat_after``   the flat script with the platform's Liberty, then also with OpenRCX
                               parasitics of both levels
``old/*``                      all six flat sessions before and after the change, on the same copies
``make flat-*``                the changed targets on the builds of 21:12 (lane) and 21:19 (top),
                               with ``STA3=build/sta3-gap/sta3``
=============================  ===================================================================

Decomposition
-------------

The flat worst path (slot_word[62] to fetch_address[3][8], lane 0) and the lane's worst path in
sign-off (issue[2] to u_fpu.factor0_3[6]) are split below into launch clock, data, capture clock,
common-path credit and the library setup time. The clock column is capture less launch plus the
credit, which is all that the clock adds to a path inside the lane.

========================  =======  =======  =======  =======  =======  =======  =======
slot_word[62] path        launch   data     capture  CRPR     setup    clock    slack
========================  =======  =======  =======  =======  =======  =======  =======
sign-off                  2.0438   6.7944   1.8336   0.0630   0.3607   -0.1472  0.2802
flat, before              2.5829   7.0219   2.2729   0.1275   0.3625   -0.1825  0.0156
lane, kit, router         2.0737   7.0219   1.8170   0.0742   0.3625   -0.1825  0.0156
lane, kit, OpenRCX        2.0654   6.9872   1.8107   0.0734   0.3621   -0.1813  0.0519
lane, platform, router    2.0528   6.8286   1.8399   0.0638   0.3611   -0.1491  0.2438
lane, platform, RCX       2.0445   6.7956   1.8336   0.0630   0.3607   -0.1479  0.2783
flat, after               2.5498   6.7956   2.2908   0.1111   0.3607   -0.1479  0.2783
========================  =======  =======  =======  =======  =======  =======  =======

========================  =======  =======  =======  =======  =======  =======  =======
issue[2] path             launch   data     capture  CRPR     setup    clock    slack
========================  =======  =======  =======  =======  =======  =======  =======
sign-off                  2.0484   6.8476   1.8543   0.1036   0.3890   -0.0905  0.2552
flat, before              2.5907   6.9650   2.2946   0.1753   0.3907   -0.1208  0.1060
lane, kit, router         2.0815   6.9649   1.8387   0.1220   0.3907   -0.1208  0.1060
flat, after               2.5543   6.8482   2.3120   0.1517   0.3890   -0.0906  0.2547
========================  =======  =======  =======  =======  =======  =======  =======

Stage delays of the slot_word[62] path, each from the last output pin, side by side (lane 0 flat):

=================================  ================  ========  ===========  ==========
Stage                              Cell              Sign-off  Flat before  Flat after
=================================  ================  ========  ===========  ==========
core_clk (in) to clock_root/X                        0.2367    0.7550       0.7426
clock_root/X to slot_word CLK                        1.8071    1.8279       1.8072
slot_word[62]/Q                    sg13g2_sdfrbpq_1  0.3285    0.3337       0.3285
rebuffer41327/Y                    sg13g2_inv_2      0.0552    0.0598       0.0552
rebuffer34464/Y                    sg13g2_inv_1      0.0866    0.0961       0.0865
rebuffer40500/X                    sg13g2_buf_1      0.2473    0.2614       0.2474
rebuffer26073/X                    sg13g2_buf_1      0.3237    0.3396       0.3237
u_lane._162412_/Y                  sg13g2_nor4_1     1.2196    1.2255       1.2196
u_lane._162413_/Y                  sg13g2_nand2_1    0.8050    0.8218       0.8051
u_lane._191166_/Y                  sg13g2_xnor2_1    0.3486    0.3649       0.3485
data path, 31 stages                                 6.7944    7.0219       6.7956
=================================  ================  ========  ===========  ==========

The top's tree puts 0.51 ns in front of the lane's clock pin, but launch and capture share it and
the common-path credit takes it back. The clock column is the same flat and alone (-0.1825 ns)
whenever the Liberty and parasitics are the same. The slew at the lane's clock pin, its latency,
the port constraints of the lane and the derates (5% early and late on cells and nets at both
levels) therefore cost nothing inside the lane. Common-path pessimism removal was on in both
tools, and every flat session loads one corner.

The 0.2646 ns on the slot_word[62] path splits as follows.

==============================================  ==========  ======================================
Cause                                           Slack (ns)  Where
==============================================  ==========  ======================================
Liberty: kit revision 0.1.4 against the         0.2282      data 0.1933, clock branches 0.0334,
platform's 0.1.3 that sign-off reads                        setup time 0.0014
Extraction: the router's extractor against OpenRCX     0.0345      data 0.0330, clock 0.0012,
                                                            setup time 0.0004
Timer: the router's against sign-off's OpenSTA        0.0019      data 0.0012, launch 0.0007
The top's clock into the lane                   0.0000
==============================================  ==========  ======================================

On the issue[2] path the same causes give 0.1284, 0.0203 and 0.0005 ns.

Liberty
-------

Sign-off reads the standard cells from ``$FLOW_HOME/platforms/ihp-sg13g2/lib`` (revision 0.1.3 of
June 2025). The flow settings, and the flat script with them, read the kit's
``libs.ref/sg13g2_stdcell/lib`` (revision 0.1.4 of November 2025). Their delay and slew tables
agree within 0.05% in 99% of the entries and within 0.7% in all. They differ in the input pins of
75 of the 84 cells, which 0.1.4 gives a capacitance range in place of one value, and the late
analysis takes the top of the range. For
sg13g2_inv_2 pin A the range is 4.60 to 6.08 fF in 0.1.4 and 5.45 fF flat in 0.1.3. Every gate on a
path therefore drives about 11% more pin load, which the same SPEF shows at the first stage:

==========================================  ==========  ==========  ==========
slot_word[62]/Q, same SPEF (sign-off's)     Load (fF)   Slew (ns)   Delay (ns)
==========================================  ==========  ==========  ==========
sign-off (0.1.3)                               5.64        0.0675      0.3285
router, platform 0.1.3                      5.6         0.0675      0.3286
router, kit 0.1.4                           6.3         0.0708      0.3327
==========================================  ==========  ==========  ==========

Extraction
----------

The flat parasitics came from the router's own extraction with the kit's rules file. Sign-off extracts
with OpenROAD's OpenRCX and the same rules. On the lane's layout the router gave 2.8% more capacitance
in total, a median net 6.0% more and a tenth of the nets 15.7% more or above. No option of
the router's extraction changed its output, and its older engine versions gave a median 3.0%. OpenRCX
run on the DEF and macro LEFs that the router writes from the copied database, with sign-off's
technology and cell LEFs, gives every net of both levels exactly the capacitance of sign-off's SPEF.

Port budgets
------------

The flat script read the constraints before the parasitics, so ``at_mean_arrival`` picked its
reference register from clock arrivals without wires. On these layouts that register reached
2.4408 ns against a mean of 2.4193 ns, which moved every budget of the top's core_clk ports by
21.5 ps (ring_clk by 2.5 ps). Sign-off reads the parasitics first and again after the constraints.
The flat script now does the same, and its reference register arrives at the mean to 0.1 ps. This
touches only paths through the top's ports.

Fix
---

``scripts/flat_timing.tcl`` reads the standard cells from the platform's Liberty at every corner,
reads the parasitics before and after the constraints, and splits the extraction in two: the router
reads the copy, finds its shorts and opens as before, and writes it as DEF and LEF, and OpenROAD
extracts those with OpenRCX into one SPEF a corner. ``tools/checks3.mk`` runs both steps in
``flat-parasitics`` and extracts again where a folder holds no ``rcx.log``, so earlier router
parasitics are not reused. ``scripts/flat_clock.tcl`` reads the same Liberty. The lane's
constraints need no change, because the top's clock costs nothing inside the lane.

Results
-------

Inside a lane the flat check now equals the lane's sign-off to 0.5 ps in setup and 0.1 ps in hold.

=====================================  ==========  ============  ==========
Inside lane 0, func (ns)               sign-off    flat before   flat after
=====================================  ==========  ============  ==========
setup, slow                            0.2552      0.0156        0.2547
setup, fast                            4.7014      4.5148        4.7009
hold, slow                             0.3449      0.3329        0.3449
hold, fast                             0.1130      0.1007        0.1131
=====================================  ==========  ============  ==========

Worst of each session on the layouts of ``signoff-hns3-6`` and ``signoff-hns3_lane-4`` (mbist reads
as func):

======  =======  =========================  =========================
Mode    Corner   Setup before / after       Hold before / after
======  =======  =========================  =========================
func    slow     +0.0156 / +0.2547 (lane)   +0.3220 / +0.3449 (lane)
func    fast     +1.7055 / +1.7469 (hub)    +0.0420 / +0.0583 (hub)
shift   slow     +2.1928 / +2.2710 (hub)    +0.2123 / +0.3284 (hub)
shift   fast     +4.2395 / +4.2556 (hub)    +0.0103 / +0.0582 (hub)
======  =======  =========================  =========================

On the builds of 21:12 (lane) and 21:19 (top), ``make DESIGN=hns3 flat-timing`` passes in every
session: setup +0.2547 ns inside lane 1 (func and mbist, slow), +2.1143 ns in shift, hold +0.0375 ns
at the hub's scan_out[42] (fast). The extraction took 1.5 minutes for the lane and half a minute for
the top, and the whole target 4.2 minutes. ``flat-timing-bad`` still fails its planted lane 2
(-912.19 ns), and ``flat-clock`` and ``flat-clock-bad`` pass and fail as before. The lane clock pins
read 0.5937, 0.5954 and 0.6139 ns at slow. ``typical-timing3`` passes, flat func +1.3254 ns setup and
+0.1371 ns hold.

Open
----

- Synthesis, placement, repair, the ECO's own extraction and the lane's timing views all use the
  kit's 0.1.4 Liberty and the router's extraction, so the flow reads the lane about 0.15 to 0.26 ns
  worse in setup than sign-off does. The effect of the 0.1.4 load ranges on the hold arcs of the
  lane's views, which the top's sign-off reads, was not checked.
- ``typical-timing3`` still times each level alone with the kit's Liberty and the router's
  extraction. Only its flat sessions follow this change.

The two thin flat holds of the fourth round (+0.0103 ns at core_rst_n into the core reset
synchronizer in shift at fast, and +0.010 ns at sense_tdata[46] at typical) came from the same two
causes: with the platform's Liberty, the OpenRCX parasitics and the port budgets taken after the
parasitics they read +0.0582 ns and more. The ECO stage of the re-laid top therefore needed no
change for them; its worst flat hold is the hub's scan_out[42] at +0.0375 ns (fast).
