Node solve attempt 3: pair solve with the reciprocal seed
=========================================================

Runs ``attempt-pair-seed`` (commit 7d058a5, ``python3 model/attempts.py --method pair-seed``,
double precision) and ``converge-pair`` (commit 3284cba, ``make converge-check``, the bit-exact
binary32 model against the converged solution), one lane, eight sweeps.

The pair solve of attempt 2 is kept, with two changes that bring the loop back to 25 cycles. The
products of det and the numerators are short products (SMUL, 12-bit significands, exact in
binary32), and the division uses the reciprocal seed of det without its refinement. Both only slow
the convergence a little, since the corrections are zero exactly where both residuals are zero. The
products and sums then take the stages of the single update's reciprocal refinement (16 to 20), the
seed of det is looked up in stage 20 and the corrections leave stage 23 as before. The second's loop
is 25 cycles and the first's, read a cycle earlier, 26.

========  ==============  =================  ======================
Case      Sweep as built  Pair, seed         Pair, seed, binary32
          (binary32)      (double)           (``converge-pair``)
========  ==============  =================  ======================
basic     0.644 m         1.4e-14 m          2.3e-5 m
cavity    5.6e-6 m        1.4e-14 m          5.6e-6 m
underrun  0.676 m         7.1e-15 m          2.3e-5 m
valves    0.464 m         7.1e-15 m          2.2e-5 m
workload  1.238 m         2.9e-12 m          3.6e-5 m
xlane     2.9e-5 m        3.6e-15 m          2.9e-5 m
limits    1.3e29 m        1.3e29 m           not judged
========  ==============  =================  ======================

Every judged case is within 1 mm of the converged solution, and the rest is the binary32 rounding
that the sweep as built shows on networks without node-to-node valves. The workload at one lane
(26 nodes) fills 320 of 320 slots with eight sweeps, since a sweep of 26 slots meets the first's
26-cycle loop. With four sweeps the workload is still within 0.05 m (double precision).

A lane of 25 nodes with a pair leaves one slot of each sweep empty and fills 312 of 320; this
touches only two to six lanes, not the built block. The limits case holds heads near 2^98 m; the
specification promises only finite heads and clear error bits there, so the check leaves it out.

The attempt is taken into the RTL. The vapor fallback and the checks that its review added leave
these figures as they are, and the cases added for the pair's special paths pass too (``pairs``
2.1e-5 m, ``pairpoints`` 4.5e-5 m, run ``converge-pair``).
