Own checks of the three-lane derivative
=======================================

The sign-off command times ``hns3`` against the lane's Liberty model and counts only the top's own
registers for clock latency and skew. Four checks of the project cover what that leaves out. Each
is a make target (``tools/checks3.mk``, included by the Makefile) and each has a ``-bad`` target
that plants a fault in a copy under ``build/sta3`` and passes only when the check fails on it.

=====================  ================================  ==============================================
Target                 Script                            Judges
=====================  ================================  ==============================================
``flat-timing``        ``scripts/flat_timing.tcl``       setup and hold of the flat design, every mode,
                                                         slow and fast, against zero slack
``flat-clock``         ``scripts/flat_clock.tcl``        core_clk and ring_clk insertion and skew from
                                                         the top's root to every register of both
                                                         levels, both shares, and the top's trunks
``typical-timing3``    ``scripts/typical_timing.tcl``    each level alone at typical, then flat
``check-floorplan3``   ``scripts/check_floorplan3.tcl``  outline, lane bands, pins, SRAMs, grid pins,
                                                         utilization and scan chains of both levels
=====================  ================================  ==============================================

Method
------

Flat timing and the flat clock check read each level's last routed stage (``final``, else ``eco``,
else ``route``). The stage's database and netlist are first copied to
``build/sta3/levels/LEVEL/STAGE``, and the copy is refused when the stage changes while it is
copied or its netlist is older than its database. The first flat run on these layouts read a lane
that its flow rewrote in the middle of the run, so that the netlist no longer matched the
parasitics: 170,176 lane nets were left unannotated and the mbist setup read -7.69 ns. The
parasitics are extracted from the copy with ``extract_signoff_corners`` and ``read_wire_rc`` of
``flow/settings.tcl``, as sign-off takes them (nominal rules, capacitance 1.12 and 0.88 times); the
nominal file is kept as the typical corner. A layout with shorts is refused by the extraction, as
by sign-off. ``FLAT_ALLOW_FAULTS=1`` extracts it anyway for provisional figures, and every session
that reads such parasitics fails.

Each session holds one corner and one mode. The lane's netlist and the top's are read, ``hns3`` is
linked, the mode's constraints from ``constraints/hns3`` are read, then the top's SPEF and the
lane's SPEF once for each of the three instances with ``read_spef -path``. A driver whose net has a
load and no parasitics fails the session. The ten worst setup and hold paths are listed with start
and end points, and the worst of each class (within the hub, within lane k, from one level to
another) among the 2,000 worst endpoints of each path group.

The flat clock check takes the midpoint of early and late arrival at every register and SRAM clock
pin, with derates off and scan_en free, as ``scripts/clock_check.tcl`` does. A lane's pin arrival
is taken at the cells that its clock pin drives inside the lane, where its own tree starts. The
limits are those of the specification's clock section. The three pin arrivals count as equal
within 50 ps. The trunk part follows each path from the root buffer to a lane's clock pin in the
top's database and holds every net on it to a rule of double width and spacing and its wires to
double width, but for tapers within 2 um of its own pins.

``scripts/typical_timing.tcl`` now also reads the typical view of a hardened block named in
``MACRO_LIBS_TYPICAL`` when it is not one of the kit's SRAMs. For ``hns`` that list holds the
three SRAM views that the script reads already, so nothing changes: on ``build/pair3/final.odb``
the func mode gave 1.296 ns setup and 0.130 ns hold, the figures of ``build/pair3/logs``, and a
report identical line for line.

Layouts
-------

Two sets of layouts were checked. The second is the final run of this record.

=====  =========  ===============================  ===========================================
Run    Level      Stage                            Note
=====  =========  ===============================  ===========================================
1      hns3_lane  ``build/hns3_lane/final``        written 09:32:03, alone setup -0.331, hold
                                                   +0.095 ns (``eco.summary``)
1, 2   hns3       ``build/hns3/final``             written 09:43:09, no router markers, built
                                                   with the lane views of 09:13
2      hns3_lane  ``build/hns3_lane/final``        written 10:14:59, alone setup +0.007, hold
                                                   +0.086 ns
=====  =========  ===============================  ===========================================

The top's later route (10:19) has 123,737 router markers and its ECO stage stopped on the
extraction's refusal, so ``build/hns3/final`` of 09:43 stays the top's last clean layout. Run 2
puts the lane of 10:15 under a top built around the lane's abstract of 09:13. The lane's ports and
pin places are the same, so the top's parasitics still end on the lane's pins.

Flat timing
-----------

==========  =======  =========================================  =========================================
Mode        Corner   Worst setup (ns)                           Worst hold (ns)
==========  =======  =========================================  =========================================
func        slow     +0.0073 within lane 2 (ring receive FIFO)  -0.2076 within hub (valve_tdata[20] in)
shift       slow     -2.4147 hub to lane 0 (core_rst_n)         -0.2076 within hub
mbist       slow     +0.0073 within lane 2                      -0.2076 within hub
func        fast     +1.6039 within hub (sense_tdata out)       -0.1013 within hub
shift       fast     +3.7237 hub to lane 0                      -0.1013 within hub
mbist       fast     +1.6039 within hub                         -0.1013 within hub
func        typical  +1.0804 within hub                         -0.1199 within hub
==========  =======  =========================================  =========================================

Every session of both runs annotated every loaded net. Flat timing fails in all six sessions of
run 2, for two causes, and run 1 had a third.

The hub's input registers lose hold flat. The port budgets count from the mean clock arrival at
the registers, which flat is 2.516 ns at slow and whose reference pin is a lane register at
2.325 ns, while the hub's registers are clocked at 2.85 to 3.06 ns behind three delay gates of the
hub's branch. The valve input at its skid register therefore gets its data 0.35 ns before its
clock and misses hold by 0.208 ns, where the top alone, with the lane's view of 09:13, reports
+0.251 ns. The flat clock figures below show the same imbalance. The hub's branch was balanced to
the insertion in the lane's view, and the lane tree has been rebuilt twice since.

The reset bound in shift counts twice. In shift the reset bypasses the synchronizers, and the top
and the lane each give core_rst_n the whole 7.8 ns of ``set_max_delay``. Flat, the reset reaches
lane 0's input buffer at 2.96 ns and arrives at its last register at 9.97 ns against 7.8 ns. The
port budget of core_rst_n needs a split between the levels, as the data ports have.

In run 1 the lane's own setup miss showed flat too (-0.255 ns within lane 2). Within the lanes
flat and alone agree closely:

=========================  ===========  ===========  ===========  ===========
Within a lane (ns)         run 1 flat   run 1 alone  run 2 flat   run 2 alone
=========================  ===========  ===========  ===========  ===========
setup, slow                -0.2553      -0.3305      +0.0073      +0.0073
hold, fast                 +0.1005      +0.0947      +0.1034      +0.0861
=========================  ===========  ===========  ===========  ===========

Hold inside the lane reads 6 to 17 ps better flat here, where the closing notes had it a few ps
worse. The lane's clock pin is driven flat by the top's trunk buffer instead of the driving cell
of the lane's constraints, which changes the slew into the lane's tree.

Classes at func, slow, run 2, among the 4,417 worst setup endpoints and 4,359 hold endpoints::

  setup  within lane 0, 1, 2     0.0073     hold  within hub       -0.2076
         within hub              0.0092           lane 2 to hub     0.0394
         hub to lane 2           0.0154           lane 1 to hub     0.1523
         hub to lane 1           0.3396           lane 0 to hub     0.1748
         hub to lane 0           3.9508           within lanes      0.3129

Flat clock
----------

================================  ==============  ==============  ==========  ==============
Figure (ns), run 2                slow            fast            Limit       slow, run 1
================================  ==============  ==============  ==========  ==============
root to lane 0 pin                0.6126          0.3010          0.7         0.6031
root to lane 1 pin                0.6732          0.3173          0.7         0.6646
root to lane 2 pin                0.6271          0.3112          0.7         0.6176
spread of the three pins          0.0607          0.0164          0.05        0.0615
lane pin to its latest register   2.0306          0.9384          2.2         1.9893
hub registers                     2.849 - 3.057   1.265 - 1.340               2.849 - 3.057
lane registers                    2.289 - 2.695   1.067 - 1.253               2.308 - 2.644
insertion, all 62,143 sinks       3.0566          1.3396          3.0         3.0566
skew                              0.7681          0.2728          0.6         0.7492
ring_clk insertion                0.459           0.195           3.0         0.459
ring_clk skew                     0.007           0.009           0.6         0.007
================================  ==============  ==============  ==========  ==============

Both shares hold at both corners. At slow the whole fails: the hub's registers come last, 0.36 ns
after the latest lane register, which sets both the insertion (3.057 ns) and the skew (0.768 ns),
and lane 1's pin, behind its padding buffer, is 61 ps later than lane 0's. The trunks have their
rule on every net, but 9.8 um of the shared trunk net, out of 2,542 um, is single width away from
any pin (a 3.65 um Metal3 jog 10 um from the root and minimum-width via landings), so the trunk
part fails as the released check would.

Typical timing
--------------

=========  ========================  ========================  ========================
Mode       hns3_lane alone           hns3 alone (lane view)    flat
=========  ========================  ========================  ========================
func       0.638 / 0.185             1.282 / 0.093             1.080 / -0.120
shift      3.457 / 0.185             3.744 / 0.093             1.569 / -0.120
mbist      0.638 / 0.185             1.282 / 0.093             1.080 / -0.120
=========  ========================  ========================  ========================

Setup and hold in ns, run 2, the top with the committed lane view of 10:36 (run 1: lane 0.283 / 0.078,
flat func 1.088 / -0.112, top with the view of 09:13 as in run 2). Each level
passes alone. Flat fails hold at the hub's input registers for the reason above.

Floorplan
---------

Both levels pass on their final databases in both runs (100 items). The lane: outline 4,193.28 x
975.24 um, 896 signal pins on Metal3 at the east edge, core_clk at the middle of it, 52 VDD and 52
VSS TopMetal1 pins over the full height from x = 20.16 and 60.48 um on the 80.64 um pitch, the
history pair west of the coefficient and node pair, each north over south with pins facing the
logic and its keep-out blocked, and 13 chains of 1,458 or 1,459 flip-flops covering all 18,961.
The top: outline 4,536.00 x 3,024.00 um, the three lanes at x = 10.08 um and y = 1,999.62,
1,024.38 and 49.14 um, abutting, on the pitch and against the hub column at 4,203.36 um, all 312
lane supply pins under a top strap of their net, no signal on TopMetal1 over a lane, 335 ports on
their edges, core_clk at y = 1,514.94 um beside the middle band, taps at the sixths, the lanes'
39 chains through their own pins, and the hub's five chains of 1,047 or 1,048 flip-flops and the
ring chain of all 172 ring_clk flip-flops.

By the one-lane block's definition the routed cells of run 2 give 71.61% in the lane band and
67.65% in the core, against 62.4% at the floorplan by the specification; the hub's rows are at
62.50%. Fill, decap and antenna cells are not counted.

The top's route of 09:28 had 223 signal shapes on TopMetal1 over the lanes, which the check failed;
its layout of 09:43 has none.

Failing copies
--------------

========================  ===========================================  ===========================================
Target                    Planted                                      Seen
========================  ===========================================  ===========================================
``flat-timing-bad``       lane 2's slow SPEF alone: the ring_out[0]    func slow setup -1,010 ns (run 1: -67.4 ns)
                          wire at 1,000 times its resistance, 1 pF     lane 2 to lane 1 (ring_out_flow[0]) only
``flat-clock-bad``        top's slow SPEF with 1 pF at lane 2's pin;   lane 2 pin 0.963 ns (limit 0.7), spread
                          the top's database without lane 1's rule     0.351; trunk_lane1 "has no rule"
``check-floorplan3-bad``  lane: valve_u[0] on the west edge, chain 1   pin_sides, chain_0 2,917 flip-flops to
                          fed from chain 0's end; top: lane 1 moved    scan_out[0] and [1], chain_1 empty;
                          40.32 um east and 120 um north, load_tvalid  lane_1, lane_stack, 104 lane pins off the
                          on the south edge                            straps, load_tvalid on the south edge
``typical-timing3-bad``   lane func constraints at 2 ns                typical_func_setup -5.175 ns
========================  ===========================================  ===========================================

Open
----

- Flat timing and the flat clock check fail on the current layouts: the hub's branch is balanced
  to an old lane tree (hold at the hub's inputs, insertion and skew), the reset bound is given in
  full at both levels in shift, and the shared trunk has 9.8 um of single-width wire. They are for
  ``signoff/pending`` until the top is rebuilt on the lane's current views.
- The top's newest route (10:19) is not extracted: it has router markers and no final stage.
- The typical check names its items alike at both levels; the level is in the log's name
  (``build/sta3/logs/typical_hns3_lane_MODE.log``, ``typical_hns3_MODE.log``).
- The lane pin spread of 50 ps is the project's reading of "equal"; the specification gives no
  figure.

Fourth round
------------

The own checks of the derivative ran again on the layouts of ``signoff-hns3-5`` (top) and
``signoff-hns3_lane-3`` (lane), after the top's edge strips grew (``runs/top.rst``, fourth round).
Every check passed and every ``-bad`` (or ``-broken``) target failed on its planted input, as it
must. The items of the list above under Open are closed by these runs: flat timing and the flat
clock check pass on the current layouts.

======================  ==========================================================================
Check                   Result
======================  ==========================================================================
check-floorplan3        pass at both levels; top 4,536.00 x 3,054.24 um, ratio 1.4851, taps at
                        0.160, 0.493, 0.827 (VDD) and 0.173, 0.507, 0.840 (VSS) of the width,
                        66.89% of the core less SRAMs and halos
flat-timing             func and mbist setup +0.0156 ns (inside lane 0), hold +0.0420 ns fast
                        (sense_tdata[46]); shift setup +2.193 ns, hold +0.0103 ns fast (core_rst_n
                        into the core reset synchronizer)
flat-clock              lane pins 0.5849, 0.5929, 0.5683 ns (spread 0.0246); insertion 2.6415 ns,
                        skew 0.3814 ns at slow
typical-timing3         lane func +0.553 / +0.126 ns, top func +1.316 / +0.238 ns, flat func
                        +1.214 / +0.0102 ns (setup / hold)
flat-em                 see ``runs/em3.rst``, fourth round
scan-check3             45 chains, none failing; the broken copy fails on chain 41 alone
x-check3                no unknown control output in 9,444 lane samples; the bad copy has 9,180
bist-fault3             a stuck bit in each SRAM flagged; the bad copy reports 2 errors
converge-check          4.808e-05 m on the derivative's workload at three lanes
======================  ==========================================================================
