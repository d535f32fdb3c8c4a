Trial synthesis and the lane count
==================================

Run ``trial-synth-l1`` to ``trial-synth-l5``, commit 472c161, ``make synth LANES=N BUILD=build/syn-rec/lN``
at the slow corner and 7.8125 ns, with registers kept and clock gates inferred.

=====  ========  =========  ========  ============  =========================
Lanes  Cells     Registers  Buffers   Area (um2)    Slack by estimate (ns)
=====  ========  =========  ========  ============  =========================
1      116,262   20,863     5,078     2,477,408     +0.02
2      221,669   39,481     10,432    4,790,047     -0.20
3      324,642   56,695     13,693    7,011,601     -0.06
5      532,913   91,123     24,311    11,475,158    -0.33
=====  ========  =========  ========  ============  =========================

Area includes the SRAMs (0.548 mm2 a lane). A lane is about 96,000 cells, of which
13 multipliers and 12 adders of the FP32 pipeline are about 54,000, and 16,600 are
registers (node and line files, head file, pipeline). The plan assumed about 18,000
cells a lane, and its review about 36,600.

The sizing rule takes the lane count, within 3 to 6, whose count comes nearest
100,000 cells. Every count in that range is far above it, and three lanes
(325,000 cells) exceed what the sign-off command can run on this machine (about
150,000 cells at 130 nm), so the count goes below the range as the Statement of
Work allows: LANES = 1, at 116,262 cells. The peak workload becomes 25 or 26 nodes
in one lane (26 here), eight sweeps a step, every one of the 320 slots filled, and
the floorplan has one lane column and the hub column.

Not decided by this run: whether a smaller lane (history and coefficient words
taking the port conductances, fewer pipeline registers) would let two lanes fit.
