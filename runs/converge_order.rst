Node solve attempt 1: sweep order
=================================

Run ``attempt-order``, commit 7d058a5, ``python3 model/attempts.py --method order`` against
``--method sweep`` (the sweep as built), one lane, eight sweeps.

``model/attempts.py`` runs each step in double precision with the gathers, the sweeps and the
scatters in turn, each head visible 25 slots after the update that wrote it, and compares every
head with the fully converged solution of ``model/converge.py``. With the sweep as built its
figures are those of the binary32 check within 0.14 m (basic 0.50 against 0.64 m, because the
binary32 run interleaves gathers and sweeps).

A node at position p of a 26-node sweep sees a neighbour's head of the same sweep only if the
neighbour stands exactly 25 places earlier, so a sweep can give one valve-joined pair that order,
and only in one direction. The attempt moves the first pair's second node 25 places behind its
first. The first then sees its partner two sweeps old, so the pair's error shrinks by the same
factor over two sweeps as before.

========  ================  ================
Case      Sweep as built    Sweep order
========  ================  ================
basic     0.504 m           0.504 m
cavity    1.4e-14 m         1.4e-14 m
underrun  0.492 m           0.492 m
valves    0.464 m           0.464 m
workload  1.238 m           1.238 m
xlane     3.6e-15 m         3.6e-15 m
limits    1.3e29 m          1.3e29 m
========  ================  ================

The attempt fails. Cases under 26 nodes are swept with idle slots and see no change, and the
workload's largest difference lies at a pair that the order cannot reach. The loop and the slot
fill are those of the sweep as built (25 cycles, 320 of 320).
