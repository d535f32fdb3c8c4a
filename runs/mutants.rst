Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the bench
must catch 26 and 14 of them. Run ``signoff-rc1`` (commit 2d2871d, whose bench is that of commit 32ba9d3)
caught 25 of 30 and 18 of 20. The bench of commit 30169be catches 26 of 30 and 18 of 20 (run
``build/tbm/mutants``, ``signoff run signoff/hns.toml --only mutants``), and coverage stays at 96.66%
of lines and 96.86% of branches.

=================================  ================  ================
Figure                             bench 32ba9d3     bench 30169be
=================================  ================  ================
Mutants caught, all modules        25 of 30          26 of 30
Mutants caught, control logic      18 of 20          18 of 20
Bench runtime, twelve runs         3.3 s             4.6 s
=================================  ================  ================

Mutant 8 (``u_ring.ring_alive`` stuck at 1 in the core-side acknowledge) left the acknowledge high
after a ring reset that cut a read. The old ring-reset sweep stepped in ring_clk periods from a
random phase, so the one-cycle window in which the acknowledge stands could fall between two steps.
The crossing run now starts the sweep at one phase to core_clk, cuts a FRAME_ERRORS read at each
core cycle of the transfer, and then reads UNDERRUNS through a core reset that lands just after the
request enters the crossing. A reply with status 0 must then carry UNDERRUNS (0); under the mutant it
carries the stale 1. The bench also checks mbist_fail in every ring cycle, where it must stay low.

The four survivors change nothing that the specification lets a port see:

- 12, the node SRAM's port B BIST enable without its ``test_mode`` gate. The BIST engines never
  start with ``test_mode`` high, and ``test_mode`` changes only while both resets clear them, so
  BIST_MEN is low whenever ``test_mode`` is high.
- 13, bit 7 of the coefficient BIST address inverted at every access. This reorders the 512 words.
  March C- writes and reads all-zeros and all-ones, so reads, verdict, timing and final contents are
  unchanged for a fault-free macro; only a coupling fault inside the SRAM could show the order.
- 27, the second stage of the ``mbist_mode`` synchronizer without reset. The first stage is reset
  by the same hub reset, and the hub reset is released two core_clk edges later, so the second
  stage is already 0 at every release.
- 29, ``done_settled`` inverted in the mbist_fail pin. The fail flag rises only after a BIST that
  found a faulty SRAM, and the bench may not plant a fault inside the design. The gate-level BIST
  test with stuck SRAM bits (``runs/sim_checks.rst``) shows mbist_fail rising with a fault.

The three older reset sweeps (core write, core read, ring write) drew their offset from 1,000 values
within a nanosecond, and for 2 of them a zero-delay reset edge fell on the instant of a ring_clk
edge, which left the outcome to the simulator's event order. A gap monitor run on that bench found
further ties. The release of core_rst_n in the test_mode part of the resets run fell on a ring_clk
falling edge with every seed, and the crossing run with seed 13 put a core reset edge on a core_clk
edge.

Every sweep now starts from ``ring_align`` and places each reset at a random phase in the high half
of the core cycle that follows its offset, so its distance to core_clk edges is fixed. A reset pulse
whose start or release would come within 250 ps of a ring_clk edge is moved later by at most 0.5 ns,
which keeps it in its core cycle. The resets run and the start-up place their edges by the same
rule. The bench fails on any reset edge nearer than 250 ps to a clock edge, and on a sweep offset
that does not land one core cycle after the one before. The crossing and resets runs pass with seeds
1, 2, 3, 5, 7, 11 and 13, each with its nearest reset edge 250 ps from a clock edge, and mutant 8 is
caught with seeds 3, 7 and 11 as with seed 2. Mutants stay at 26 of 30 and 18 of 20 (run
``build/tbr/mutants``), coverage at 96.66% of lines and 96.86% of branches, and the twelve runs take
4.5 s.
