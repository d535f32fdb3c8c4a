Release 1.1
===========

Release 1.1 is the three-lane derivative ``hns3`` at its frozen outline of 4,536.00 x 3,024.00 um,
with its hand-off views. Its layout and views are those of commit c497802; later commits change
only a fault entry of the top's configuration, the Makefile's check targets and the records.
The top was recorded again at 50dd8e4 on the same build. The
one-lane block ``hns`` stays as released in 1.0.

Runs
----

Every run started from a clean clone with an empty HOME and an empty build folder.

=========================  =========  ========================================================
Run                        Commit     What ran
=========================  =========  ========================================================
``rel11-all``              c497802    ``make signoff HNS3_SIGNOFF_FLAGS="--record --release"``:
                                      ``hns`` rebuilt and judged whole with its own checks; the
                                      derivative's runs stopped at once, since the command
                                      refuses ``--record`` and ``--release`` together
``rel11-hns3``             c497802    ``make signoff-hns3`` with the same flags in a second clone:
                                      both levels rebuilt from synthesis, views, and every own
                                      check of both levels (the sign-off runs refused as above)
``signoff-hns3_lane-5``    c497802    ``signoff run signoff/hns3_lane.toml --record`` on that
                                      build
``signoff-hns3-7``         c497802    ``signoff run signoff/hns3.toml --record`` on that build
``rel11-flat-em``          c497802    ``make DESIGN=hns3 flat-em flat-em-bad`` on the powers of
                                      the two runs above
``signoff-hns3_lane-rel``  c497802    ``signoff run signoff/hns3_lane.toml --release``
``signoff-hns3-8``         50dd8e4    ``signoff run signoff/hns3.toml --record``, same build
``signoff-hns3-rel``       50dd8e4    ``signoff run signoff/hns3.toml --release``, same build
``ci-13``                  c497802    ``.ci/run``, passed in 3,888 s beside ``rel11-all``
=========================  =========  ========================================================

The rebuilt lane's DEF and views are byte for byte those of ``signoff-hns3_lane-4``, and the
rebuilt top's DEF equals that of the layout judged while the grid was designed (``runs/top.rst``,
fifth round).

The released block
------------------

``rel11-all`` rebuilt ``hns`` and its whole run gave::

  PASS  faults       5 of 5 items passed, 51 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS hns: 32 passed; not applicable: frozen, levels

Every own check passed but ``em-check-signoff`` (2.720), the tool item in ``signoff/pending``; its
stand-in ``em-check`` passed at 0.521.

The lane
--------

``signoff-hns3_lane-5``::

  PASS  lvs          12 of 12 items passed, 2028 s
  PASS  drc          3 of 3 items passed, 2352 s
  PASS  ir           2 of 2 items passed, 3184 s
  PASS  faults       1 of 1 items passed, 29 s
  SIGNOFF PASS hns3_lane: 30 passed; not applicable: frozen, levels, goals, record

Setup +0.2552 ns (slow), hold +0.0891 ns (fast), 128.72 mW, drop 0.108% VDD and 0.118% VSS
against the lane's new share of 0.4%. The record wrote the same figures as before.

The top
-------

``signoff-hns3-7`` passed every check but one::

  PASS  drc          3 of 3 items passed, 1782 s
  PASS  lvs          10 of 10 items passed, 1796 s
  PASS  ir           2 of 2 items passed, 2012 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  ERROR faults       8 of 9 items passed, 920 s
        error views_vdd_shape: the command fails without the fault
  SIGNOFF FAIL hns3 (not signed off): 31 passed; failed: faults; not applicable: frozen, record

The fault check runs each fault's command in a copy of the build that leaves out files over 1 MB
unless the entry names them. The views fault's command was the whole read-back of the views, whose
timing part needs the flat parasitics, so it failed in the copy before anything was planted. Its
command is now the abstract's check alone (``make views-check-lef``), which the planted VDD shape
fails; the plant and the check were seen to pass and fail by hand. The top was judged again on the
same build at 50dd8e4 (``signoff-hns3-8``, ``signoff-hns3-rel``).

Figures of ``signoff-hns3-7``:

==================================  ===========================================================
Figure                              Value
==================================  ===========================================================
Die                                 4,536.00 x 3,024.00 um, 13,716,864 um2 (goal 13,716,500 to
                                    13,717,300)
Setup, slow                         +0.263 ns (func and mbist), shift +2.101 ns
Hold, fast                          +0.037 ns
Static IR, lanes at 128.7 mW each   0.877% VDD, 0.888% VSS at clock_root5456 (limit 1.2%)
Power at the workload               425.48 mW
Cells after synthesis               26,370
Coverage, mutants                   97.64% lines, 97.56% branches; 26 of 30, control 19 of 20
==================================  ===========================================================

Own checks
----------

``rel11-hns3`` ran every own check of both levels. All passed, and every ``-bad`` or ``-broken``
target failed on its planted input, except ``flat-em`` and ``flat-em-bad``, which need the
sign-off runs' instance powers that the refused runs had not written. ``rel11-flat-em`` ran them
again on the powers of ``signoff-hns3_lane-5`` and ``signoff-hns3-7``.

==================  =========================================================================
Check               Result
==================  =========================================================================
views-check         lane 39 and top 50 figures a corner within 5 ps; LEF, taps and GDS pass;
                    each bad view fails
check-floorplan3    top 4,536.00 x 3,024.00 um, ratio 1.5000, lanes on their bands, taps at
                    0.160, 0.493, 0.827 (VDD) and 0.173, 0.507, 0.840 (VSS) of the width,
                    67.66% of the core less SRAMs and halos
flat-timing         setup +0.2547 ns (inside lane 1, func and mbist, slow), shift +2.1143 ns;
                    hold +0.0375 ns (scan_out[42], fast); the bad lane wire fails
flat-clock          lane pins 0.5937, 0.5954 and 0.6139 ns at slow (spread 20 ps); insertion and
                    skew pass; the planted clock wire fails
typical-timing3     every level and mode passes; func lane +0.553 / +0.126 ns, top +1.253 /
                    +0.229 ns (setup / hold)
scan-check3         45 chains; a broken copy of each level fails
x-check3            no unknown control output; the bad copy has 9,180
bist-fault3         a stuck bit in each SRAM flagged; the bad copy reports 2 errors
converge-check      4.808e-05 m on the derivative's workload
flat-em             electromigration passes at 0.723 (TopVia1 under a VDD stub in the south
                    strip); IR FAILS: the top's share to the hub's rails reads 1.244% VDD
                    against 1.2% at clock_root5456; every other share passes, lanes 0.286% at
                    most, and all levels together 1.244% against 1.6%
flat-em-bad         the narrowed ring fails electromigration at 1.613, as it must
==================  =========================================================================

The flat grid joins each cell to its rail at one point, and reads the hub's clock root 0.37% above
the sign-off solver, which shorts each cell's supply pins. The root buffer stands at the core's
east edge, about 40 um east of the hub's last VDD strap. The miss stands in ``signoff/pending``
(``flat-ir3``); closing it needs a VDD strap at the hub's east edge, or the root under a strap,
and a new layout of the top.

Release bars
------------

``signoff-hns3-8`` (``--record``, 50dd8e4, same build) passed every check, the mended fault
included, with the figures of ``signoff-hns3-7``::

  PASS  drc          3 of 3 items passed, 1843 s
  PASS  ir           2 of 2 items passed, 2044 s
  PASS  mutants      2 of 2 items passed, 2922 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       9 of 9 items passed, 925 s
  SIGNOFF PASS hns3: 32 passed; not applicable: frozen, record

``signoff-hns3_lane-rel`` (``--release``)::

  PASS  faults       1 of 1 items passed, 33 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hns3_lane: 31 passed; not applicable: frozen, levels, goals

``signoff-hns3-rel`` (``--release``, 50dd8e4) failed one item::

  ERROR faults       9 of 10 items passed, 900 s
        error flat_em_power: the command fails without the fault: make: *** [tools/em3.mk:53: flat-em] Error 1
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL hns3 (not signed off): 32 passed; failed: faults; not applicable: frozen

The fault planted only at a release is the flat electromigration check's, and its command,
``make flat-em``, already fails on the clean layout for the flat IR miss above. The release bars of
the top therefore stand or fall with ``flat-ir3``; every other check and figure passes them,
the record check included (21 of 21 within 2%).

Summary: the lane is signed off at 1.1 by its recorded and its release runs. The top is signed off
by its whole recorded run at the frozen outline (``signoff-hns3-8``), with the die area goal, the
new IR limit and every planted fault caught, but its release run fails, and with it the own flat
IR check, until the hub's clock root gets a strap (``signoff/pending``: flat-ir3).
