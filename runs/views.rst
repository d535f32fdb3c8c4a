Hand-off views of layout rc1
============================

Run ``views-rc1`` built the hand-off views of layout ``rc1`` (commit 2d2871d) with
``make views BUILD=build/rc1`` at commit 7e80a2d, from ``build/rc1/final.odb`` and
``build/rc1/final.gds``. The stage keys of ``rc1`` no longer match the flow scripts of that commit,
so make was given ``-o build/rc1/final.odb -o build/rc1/final.gds`` and remade no stage. The seven
sessions (abstract and netlists, three corners, three modes) took 41 s on 4 threads.

================================  =========  ==================================================
File in ``build/rc1/views/``      Size       Contents
================================  =========  ==================================================
``hns.gds``                       182 MB     hard link to ``final.gds``, the file sign-off reads
``hns.lef``                       154 kB     abstract, 279 pins, committed as ``views/hns.lef``
``hns.v``                         28 MB      netlist without the 141,662 fill cells and one antenna diode
``hns_physical.v``                40 MB      netlist with every cell and the supply connections
``hns_{slow,typical,fast}.lib``   0.9 MB     func-mode timing models, committed in ``views/``
``hns_{slow,typical,fast}.spef``  232 MB     parasitics, one nominal extraction
``sdc/{func,shift,mbist}.sdc``    136 kB     each mode's constraints resolved on the netlist
================================  =========  ==================================================

A second build from the same database gave a byte-identical LEF and Liberty. Sign-off's rebuilt
check passes with the four ``[[rebuilt]]`` entries (``signoff run signoff/hns.toml --only rebuilt
-D build=build/rc1 --out build/so-rebuilt-views``), and ``signoff validate`` reads the
configuration::

  PASS  rebuilt      4 of 4 items passed, 1 s

LEF abstract
------------

``scripts/views_lef.py`` compares every LEF pin with the routed DEF and the supply pins with the
``[power]`` sources of ``signoff/hns.toml``. All 279 pins have the layout's own shapes. The signal
pins lie on Metal3 at the east edge (135) and on Metal2 at the north (67) and south (75) edges. VDD
and VSS each have six ports of three 20 x 20 um TopMetal1 shapes. Each of the 36 tap points of the
sign-off configuration lies in exactly one shape of its net, at its centre, and each shape holds
exactly one point, so the LEF's supply pins are the three TopMetal1 points per tap that sign-off
models. The obstructions cover the die on Metal1 to TopMetal1 and on no other layer.

Liberty read back
-----------------

``scripts/views_timing.tcl`` runs one session a corner on ``final.odb`` with that corner's SPEF and
the func constraints that the model was written from (without driving cells). It reads the model's
tables itself and looks each arc up at zero input slew and at the 20 fF output load plus the pin's
own capacitance. Clock uncertainty is removed on both sides. The block's figures come from
``find_timing_paths`` and ``report_clock_latency``. Every one of the 42 figures of each corner lies
within 5 ps. The largest differences were 2.4 ps (slow), 1.1 ps (typical) and 0.9 ps (fast), all on
clock-to-output arcs, whose tables are linear between loads.

===========================  ========  ========  ========  ========  ========  ========
Figure (ns)                  slow      slow      typical   typical   fast      fast
                             block     model     block     model     block     model
===========================  ========  ========  ========  ========  ========  ========
valve_tdata[0] setup rise    -0.7151   -0.7151   -0.5543   -0.5543   -0.4338   -0.4338
valve_tdata[0] hold rise     1.0225    1.0225    0.7584    0.7584    0.5834    0.5834
load_tvalid setup rise       -0.6019   -0.6019   -0.4695   -0.4695   -0.3671   -0.3671
ring_in_data[0] setup rise   0.1742    0.1742    0.0900    0.0900    0.0531    0.0531
scan_in[0] hold rise         0.8427    0.8427    0.5724    0.5724    0.4108    0.4108
core_rst_n setup rise        0.4221    0.4221    0.1746    0.1746    0.0514    0.0514
ring_rst_n setup rise        -0.0144   -0.0144   -0.0255   -0.0255   -0.0281   -0.0281
core_clk insertion min       1.2658    1.2658    0.8318    0.8318    0.5914    0.5914
core_clk insertion max       1.6399    1.6399    1.1117    1.1117    0.8220    0.8220
ring_clk insertion max       0.3826    0.3826    0.2539    0.2539    0.1830    0.1830
sense_tdata[0] max rise      2.2197    2.2215    1.4992    1.4993    1.0783    1.0783
sense_tdata[0] min rise      2.1762    2.1745    1.4656    1.4645    1.0509    1.0500
load_tready max rise         2.9414    2.9434    1.9704    1.9705    1.3870    1.3872
ring_out_data[0] max rise    0.9185    0.9195    0.5874    0.5880    0.4030    0.4035
mbist_done max rise          0.9244    0.9254    0.5886    0.5893    0.4011    0.4017
scan_out[0] min rise         2.5413    2.5415    1.6316    1.6318    1.1115    1.1116
===========================  ========  ========  ========  ========  ========  ========

Rise and fall edges, the min arcs of every output, ring_clk's earliest register and mbist_fail
were compared too. scan_out has no max arc to compare, since the func constraints time it for hold
only.

The first comparison with the block's derates left in place put every setup and hold figure 27 to
103 ps away, and every delay within 2 ps once the derates were taken off. The writer keeps the 5%
derates in the setup and hold tables but not in the delay arcs and the clock tree paths, where the
top applies its own. The script therefore times the checks with the derates and the delays without
them.

The resets differ in kind. The func constraints bound their release to 7.8 ns without clock latency
(``set_max_delay -ignore_clock_latency``), and the model turns this into a setup check against a full
period of the clock at the port. The script times the release as the model has it (bound removed,
input delay 0 on the port's clock) and prints the bound beside it::

  note: core_rst_n release path 1.5591 ns, slack 6.0279 ns against its bound
  note: ring_rst_n release path 0.1162 ns, slack 7.4669 ns against its bound

At the slow corner the model therefore allows core_rst_n to be released 1.36 ns later than the
bound, and ring_rst_n 32.5 ns later. The integration notes ask the top to keep the bound.

``make views-check-bad`` feeds both checks a bad view and passes only when both fail. One VDD shape of
the LEF moved 30 um, and every value of the slow model's sense_tdata[0] tables raised by 10 ps::

  views_lef: pin VDD: tap point (471.48, 10.0) on TopMetal1 lies in 0 pin shapes
  check views_lef: FAIL 279 pins against the layout, 12 supply ports against the sign-off taps, obstructions on 6 layers, 3 faults
  sense_tdata[0] max rise         2.2197    2.2315    0.0118 off
  check views_timing_slow: FAIL 42 figures at the slow corner, 4 off by more than 0.005 ns

Parasitics against sign-off
---------------------------

The read-back agrees by construction with the parasitics the models were written from, so the
same script was also run by hand with the SPEF files of the sign-off run ``signoff-rc2`` (same
layout) in place of the views' own. The first models were off by up to 0.39 ns. The flow's RC
settings, saved in the database, hold Via1 to TopVia2 at a tenth of the technology LEF's resistance
(2 ohm against 20 for Via1 to Via4), and the extraction takes the database's value. The sum of all
resistors in the views' SPEF was 5.1 MOhm against 24.9 MOhm in sign-off's, while the total
capacitance was 3% higher (1,090 pF against 1,057 pF). ``flow/views.tcl`` now sets the cut layers
to the LEF's resistances before extraction and no longer reads the flow's RC settings.

=====================================  ===============  ===============
Largest difference, model minus        before           after
block on sign-off parasitics (ns)
=====================================  ===============  ===============
slow                                   -0.388           -0.199
typical                                -0.219           -0.025
fast                                   not run          +0.062
=====================================  ===============  ===============

The largest differences stay on load_tready, the north output. At slow the block is later than the
model (the model is optimistic for setup at the top), and at fast it is earlier (optimistic for
hold). The remaining gap lies in the extraction itself, since sign-off's three SPEF files have the
same totals. It stays open.

Parasitics as sign-off takes them
---------------------------------

``flow/views.tcl`` now extracts with the kit's rules and scales the capacitance 1.12, 1 and 0.88
times for the slow, typical and fast models through the SPEF's unit, as sign-off does. The models
of layout ``pair3`` were read back by hand against the block timed on the SPEF files of run
``signoff-pair3`` (``VIEWS_SPEF`` set for ``scripts/views_timing.tcl``).

=====================================  ==========  ======================================
Largest difference, model minus        ns          figure
block on sign-off parasitics
=====================================  ==========  ======================================
slow                                   +0.042      scan_out[0] clock-to-output, min fall
typical                                -0.034      load_tvalid hold, rise
fast                                   -0.035      load_tvalid hold, rise
=====================================  ==========  ======================================

Against its own parasitics every model agrees within 5 ps (``make views-check``). Against sign-off's
the read-back fails at the 5 ps bar, by at most 0.042 ns, which the integration notes give as the
models' accuracy.

Not run and open
----------------

- No top-level session read the LEF, the models or the SDC. The netlists were not simulated, and
  ``hns_physical.v`` was not compared with the GDS.
- The models are of the func mode only. The SPEF is one nominal extraction for every corner, and the
  resolved SDC names a reference pin chosen at the slow corner.
- The GDS holds filler cells but no metal density fill.
- The committed views are those of ``rc1``. A new layout needs ``make copy-views``, or the rebuilt
  check fails.
- ``views-check`` is not yet among the own checks of ``make signoff`` or in CI, and the README's
  table of targets still names ``make model``.

The lane's views
----------------

The lane ``hns3_lane`` is the only other level with views. ``make views-check DESIGN=hns3_lane``
reads its LEF with the lane's own rules (every signal pin on the east edge in Metal3; each
full-height TopMetal1 supply pin holds at least one of the 104 tap points of the lane's sign-off
grid analysis, and each tap point lies in exactly one pin; TopMetal1 holds no obstruction, since
the top draws its straps over the lane) and reads each Liberty model back against the lane's own
timing: setup and hold of ld_data[0], seq_issue, ring_in[0] and valve_u[0], hold of scan_in[0],
the release of core_rst_n, core_clk's insertion delays, and the arcs of sense_valid,
sense_value[0], ring_out[0], bist_done and scan_out[0]. Until this round the check named only the
one-lane block's ports and failed on the lane. On the lane layout of ``signoff-hns3_lane``
(commit 17f140b): LEF pass (898 pins), 39 figures at each corner within 5 ps. ``views-check-bad``
failed both checks on its bad inputs (a VDD shape moved 30 um: 11 faults; sense_value[0]'s slow
arcs 10 ps late: 4 figures off) and so passed.
