Node solve attempt 2: pair solve with the refined reciprocal
============================================================

Run ``attempt-pair-refined``, commit 7d058a5, ``python3 model/attempts.py --method pair
--pair-loop 30``, one lane, eight sweeps, double precision against the converged solution.

The second update of a valve-joined pair solves both heads from the pair's 2 x 2 Newton system,
written with the rest slopes a and rest residuals R that leave the pair valve out::

    det = a_f * a_t + s * (a_f + a_t)
    c_f = (F_f * a_t + s * (R_f + R_t)) / det

The division uses the refined reciprocal of a single update. The products and sums of det and the
numerators take two operations (four cycles) that can start only when both derivatives exist, and
the refinement of 1 / det two more, so the second's loop grows from 25 to 29 cycles and the first's,
read a cycle earlier, to 30.

========  ================  ==========================
Case      Sweep as built    Pair, refined reciprocal
========  ================  ==========================
basic     0.504 m           1.4e-14 m
cavity    1.4e-14 m         1.4e-14 m
underrun  0.492 m           1.4e-14 m
valves    0.464 m           3.6e-15 m
workload  1.238 m           1.4e-14 m
xlane     3.6e-15 m         3.6e-15 m
limits    1.3e29 m          1.3e29 m
========  ================  ==========================

The numerics pass by far, but the attempt fails on the slot fill. A pair's first can be read again
only 30 slots after its last read, so each sweep of the peak workload's 26 nodes takes 30 slots.
Eight sweeps then take 240 slots, and with the 112 gathers and scatters the step would need 352 of
its 320 slots. The loop stays within the bound of 30, but at its limit, and 32 slots of the step's
updates are lost.
