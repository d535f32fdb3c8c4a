========================
Sapote-HNS design review
========================

Before design work the plan was reviewed by reviewers who had no part in it and had only the
Statement of Work and the plan. They worked concrete cases through it in three classes (ordinary
operation, limits, errors and mode changes, and budgets) and reported only faults they could show
with a failing case (R1 to R12). Later changes to the numerics, the node state, the register ring
crossing and the exchange ring had the same kind of review (S1 to S5), and so did the pair solve
added after the RTL freeze (S6 to S24, one reviewer with only the Statement of Work, the
specification and the change) and the plan of the three-lane derivative (D1 to D8, one reviewer
with the Statement of Work, the plans, the released specification and interface, and the released
figures). Each row gives the failing
case, its severity, the fix now in the specification, and the testbench run (``+test=NAME``), model
check or flow run that covers it. The flow runs marked as to come have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a Newton loop of 30 cycles a node can be updated only every 30 slots, and gathers and
       scatters cannot fill the gaps between sweeps. A lane of 25 or 26 nodes loses 5 to 11 slots,
       so a step retires 1,411 to 1,563 updates instead of 1,600.
     - serious
     - Loop fixed at 25 cycles, so sweeps over 25 or 26 nodes fill every slot.
     - ``model/compiler.py`` fill report for the workload. ``+test=workload`` prints 320 updates
       per lane and step.
   * - R2
     - Node 5 with a valve to node 9 in the same lane must read both heads in the cycle in which an
       earlier update writes its head back: three accesses on the two-port node SRAM, before the
       step sums are counted.
     - serious
     - Flip-flop head file of 32 entries with three reads at decode and one write at write-back.
       Every SRAM port is used at one fixed stage, listed in the specification's port table.
     - ``model/compiler.py`` rule checks. ``+test=valves``, bit-exact against the model.
   * - R3
     - A scatter needs the end's incoming characteristic from about 240 cycles earlier, friction at
       the reading end needs the partner's flow as well, and a gather needs about 93 bits of fields
       against a 64-bit slot word.
     - serious
     - Characteristic and flow words in two history SRAMs at one address, read together. End
       records in the node SRAM. Constants that do not fit the slot word in loaded files.
     - ``+test=basic`` and ``+test=xlane``, bit-exact against the model.
   * - R4
     - After a load of the coefficients alone, a cross-lane pipe with tau = 40 is gathered in steps
       0 to 39 from words nothing has written, and the first sweep reads unwritten heads, which on
       silicon may be NaN.
     - serious
     - The load port writes every slot word, head, record and delay-line word while the solver is
       stopped, and a run starts at step 0.
     - ``+test=basic``. ``+test=resets`` from a random start state.
   * - R5
     - Equal heads or a closed valve give a head difference of zero, whose seeded reciprocal square
       root is infinity, and 0 times infinity puts NaN into the head. A node that leaves the vapor
       clamp as soon as its head rises never collapses its cavity.
     - serious
     - Linear region of the flow law below delta. Stated results for zero, infinity and NaN. A
       non-finite result keeps the old head and sets a sticky error. The clamp is left only when the
       cavity volume returns to zero.
     - ``+test=valves`` (closed valve, equal heads), ``+test=cavity``, ``+test=errors``.
   * - R6
     - The register ring has no back-pressure, so a core register write during core reset would be
       accepted. A core reset between acknowledge and request release replays the write. A ring
       reset alone would stop the solver mid-step.
     - serious
     - The ring node answers core registers itself during core reset. Each reset clears both sides
       of the crossing. Run control lives in the core domain. Minimum reset length 16 ring_clk
       periods.
     - ``+test=resets`` (each reset alone in mid-traffic, both together, an access in the first
       cycle after each, every cycle of a crossing transfer), ``+test=ring``.
   * - R7
     - mbist_mode rising mid-step puts a coefficient read in the cycle beside the BIST_EN change,
       which the datasheet forbids and timing cannot check. In shift the flops driving MEN take
       random data and access the SRAMs.
     - serious
     - mbist_mode synchronized, the solver stopped at a step boundary, BIST_EN from a flop with MEN
       and BIST_MEN low on both sides of every change, MEN and BIST_MEN forced low in test_mode.
       The BIST_EN flop is in a scan chain, so it shifts like every other flop, with no SRAM
       enabled.
     - ``+test=mbist`` with the wrappers' guard assertion. The scan shift simulation
       (``make scan-check``) holds MEN and BIST_MEN of every SRAM port low at every edge of shift.
   * - R8
     - One node update per cycle needs about 9 multipliers and 4 adders, about 36,600 cells per
       lane in a kit without a full-adder cell, so about 190,000 cells at five lanes against the
       100,000 planned.
     - serious
     - LANES chosen from the first synthesis, likely 3, with the floorplan and peak workload
       following it.
     - Synthesis count at LANES = 5 and at the chosen LANES, recorded in ``runs/``.
   * - R9
     - With Metal5 straps over the logic only, each tap's 52 mA runs about 800 um down TopMetal1
       before it spreads, and a sheet model gives 34 mV, 2.8% at 1.25 times peak power.
     - serious
     - Metal5 straps across the full width, over the SRAM strips too (14 to 21 mV in the same
       model).
     - First full pass: IR drop and electromigration (to come).
   * - R10
     - Hold at the SRAM data inputs is about 1.0 ns at slow against about 0.36 ns from a register
       beside the pin, some 4,000 delay cells that no budget held. The read path assumed 0.2 ns of
       setup where the scan flop needs 0.29 ns.
     - serious
     - Delay cells budgeted in the lanes, or falling-edge launch. Early SRAM clock tap of up to
       0.3 ns. Read margin recomputed.
     - Placement: read margin in the slack check. First full pass: routed hold at slow and fast
       (to come).
   * - R11
     - A 32-bit step count wraps every 2.98 hours, and since 2^32 is not a multiple of tau + 1 the
       delay lines then read stale words.
     - minor
     - Per-line phase counters. The step count register has 48 bits.
     - ``+test=basic``, whose ten steps pass the phase wrap of every line.
   * - R12
     - At five lanes a packet for lane 5 to 7 circles the exchange ring forever and blocks a slot.
     - minor
     - Such a scatter is dropped at the sender, and a packet that returns to its sender is removed.
       Both set the lane's routing error.
     - ``+test=errors``.
   * - S1
     - Undamped Newton on the square-root law oscillates. Starting from a head of 1 with one open
       valve the iterates run -0.83, 0.70 and so on, and still stand at 0.32 after eight sweeps.
     - serious
     - A correction that would carry the head past a port's head difference is halved, once per
       update. This stops the oscillation, but valve-joined node pairs still converge only by
       about s / (A + s) a sweep, since each node sees its neighbour's head of the sweep before.
       Open: up to 1.24 m from the converged solution on the one-lane workload.
     - ``model/converge.py`` against a converged double-precision solution (fails, listed as
       open). ``+test=valves``.
   * - S2
     - With the step sums, cavity volumes, clamp flags and heads in the node SRAM, an update needs
       three accesses per cycle on its two ports.
     - serious
     - Step sums, cavity volumes, clamp flags and heads in per-node flip-flop files. The node SRAM
       keeps only the end records, one write at the gather and one read at the scatter.
     - ``model/compiler.py`` rule checks. ``+test=cavity`` and ``+test=valves``, bit-exact against
       the model.
   * - S3
     - The crossing's payload was reset one cycle before the synchronized request was acted on, so
       a ring reset during a register write could write cleared data into a core register.
     - serious
     - Payload registers without reset, held from the request until it is acknowledged or cleared,
       for the write data and for the read data.
     - ``+test=resets`` with a ring reset in each cycle of a write, ``+test=crossing``.
   * - S4
     - While local scatters hold history port B, packets from the exchange ring cannot all be
       written before a full step ends.
     - serious
     - The receive FIFO drains in the free port B cycles of the next step's gathers, the step
       parity selects the issuing step's write address, remote lines have tau >= 2, and the
       compiler checks that every remote write precedes its first read.
     - ``model/compiler.py`` rule checks and its cycle-by-cycle ring replay, run on every case at
       one to six lanes, on a fan-in network whose scatters in sweep order overflow the receive
       FIFO, and on hand-made overflows and a late write in ``model/test_compiler.py``. At one
       lane there is no remote line, so the drain is not exercised by a bench run.
   * - S5
     - A read pending when core reset began never got a reply, and the ring master waited for
       ever.
     - serious
     - Exactly one core-in-reset reply for every access the reset cleared. For a write that reply
       means it may or may not have taken effect.
     - ``+test=resets``, ``+test=ring``.
   * - S6
     - A pair's first has a 26-cycle loop and its second 25. With a sweep period of 26, eight sweeps of
       26 nodes and 56 ends fill 320 of 320 slots, and C1 and C3 hold with the distances counted from
       the second.
     - confirmed
     - None needed.
     - ``model/test_compiler.py`` fill test at one lane, ``+test=workload`` (320 updates a step, no
       hazard bit).
   * - S7
     - A lane of 25 nodes with a pair cannot sweep with a period of 25: 8 x 25 + 7 + 120 = 327 slots.
     - minor
     - The specification gives 312 of 320 slots for such lanes (two to six lanes only), and C8 says so.
       The built block has 26 nodes.
     - ``model/test_compiler.py`` fill test at one to six lanes.
   * - S8
     - A single update of a pair's second 24 slots before the pair would be seen by the second but not
       by the first, so the pair would solve a mixed state, possibly on a clamped node.
     - serious
     - C7: every NODE update of a paired node is an update of its pair. The compiler rejects a schedule
       that breaks it.
     - ``model/test_compiler.py``, hand-made schedule with a single update of a paired node.
   * - S9
     - A first with no second, a second naming another first, and a pair across slot 319 were
       undefined.
     - serious
     - An orphan first writes nothing and sets the loop hazard bit, a second runs alone unless both
       pair ports name each other, and C7 forbids a first in slot 319.
     - ``+test=pairfirst``, ``+test=pairsecond``, ``+test=pairmatch``; compiler rule checks.
   * - S10
     - In the clamp fallback the first's write and sense capture times were not stated.
     - minor
     - The fallback first writes and captures at its own write-back, one cycle before the second; in
       pair mode both at the second's.
     - ``+test=pairs``, bit-exact sense frames through the clamp fallback.
   * - S11
     - The head file text still named one write port and the accuracy paragraph the old figures.
     - minor
     - Text corrected; the figures come from run ``converge-pair``.
     - Text only.
   * - S12
     - With a closed pair valve the pair does not give each node F / D once the relative damping halves
       both corrections (37% of random cases); accuracy 2.5e-3, not the seed's.
     - minor
     - The sentence states both.
     - Text only; no model test of the closed-valve pair.
   * - S13
     - Exactly equal heads in a pair: linear region, equal slopes bit for bit, no damping.
     - confirmed
     - None needed.
     - ``+test=valves`` (twin nodes at equal heads joined by a valve), bit-exact.
   * - S14
     - The joint step can take both heads below vapor head where the solution keeps one above it (t at
       0.99 m ended the step at vapor head), and the clamp then holds for the step. Single updates
       never did so in 1,477 random cases.
     - serious
     - A pair step that would take either head below vapor head falls back to both nodes' single-update
       corrections under the single rules. The reviewer's example run through the model leaves t
       unclamped at 0.976 m after one step (by hand, not a committed test).
     - ``+test=pairfirst``, ``+test=pairsecond`` and ``+test=pairmatch``, whose frames differ with
       and without the fallback; ``+test=pairs`` takes it twice with the same frames either way.
   * - S15
     - Clamped-at-issue fallback and the cavity volume rules, with no port conflicts.
     - confirmed
     - None needed.
     - ``+test=pairs``.
   * - S16
     - The pair's non-finite check covered only c and Hc, so det = inf froze both heads without an
       error bit.
     - serious
     - F, D and det join the check of each node.
     - ``+test=pairnan`` runs NaN on a pair valve and an other port and an overflowing correction,
       but gives the same frames without the F, D and det terms of the check, so no bench case
       covers them.
   * - S17
     - det is positive only with g, u and A_n non-negative, which was not stated; a negative valve
       value steps the wrong way silently.
     - minor
     - The ranges are stated. Nothing clamps a negative valve value.
     - Text only.
   * - S18
     - A chain of three stiff valves is not fixed by pairing and can converge worse than single updates
       (median 8.8 m against 6.7 m over 300 random chains).
     - serious
     - Stated as a limit of the pair solve. No network of the project's cases has a stiff chain;
       ``pairs`` has a chain with a soft middle valve.
     - ``make converge-check`` on every judged case (``pairs`` 2.1e-5 m). Not covered for stiff chains.
   * - S19
     - The relative damping rule stops the square-root oscillation of the pair valve (within 1e-6 by
       sweep 4).
     - confirmed
     - None needed.
     - ``make converge-check``.
   * - S20
     - A node halved at its other port alone can still cross equal heads with its partner (118 of
       32,000 random updates).
     - minor
     - The order of the rules is stated; the next sweep's pair rule damps the crossing.
     - Text only.
   * - S21
     - The fixed point with SMUL and the seed equals that of single updates, to the last bit rather
       than exactly.
     - confirmed
     - Wording corrected.
     - ``make converge-check``.
   * - S22
     - The fixed point needs equal g and gchan on both pair ports; with 10 against 11 the pair stops
       0.29 m away.
     - serious
     - C7 requires one valve on both pair ports, and the compiler checks it.
     - ``model/test_compiler.py``, hand-made schedule with different valve channels.
   * - S23
     - The added arithmetic was not costed against the frozen outline.
     - serious
     - Measured: 142,879 cells after synthesis against 115,528, 71.7% utilization at the floorplan of
       the frozen outline against 61.9%.
     - Runs ``pair-synth`` and ``pair2``, ``runs/closure.rst``.
   * - S24
     - Gathers first in node order would put two gathers of a node 1 slot apart, against C2's 3.
     - minor
     - Text corrected: the gathers are taken in rounds, as the compiler does.
     - Compiler rule C2 on every compiled case.
   * - D1
     - A 128-node network scaled to three lanes is 77 nodes, split 26, 26 and 25. A 25-node lane
       that holds a valve-joined pair sweeps with a period of 26 and issues 312 updates, so a step
       gives 952, not 960.
     - serious
     - The peak workload at three lanes is 78 nodes, 26 in every lane, which fills 320 of 320
       slots with or without a pair; power, IR and electromigration come from that run.
     - The compiler's fill report at three lanes and ``+test=workload`` at three lanes printing
       960 updates a step (``runs/bench3.rst``).
   * - D2
     - The lane holds about 19,000 flip-flops with its ring stage. Chains of at most about 1,600
       need about 13 a lane and about 42 core chains, while ``hns`` has 15 core chains on 16 ports.
     - serious
     - 13 chains a lane on the lane's own ports, five hub core chains and the ring clock chain, one
       bit of scan_in and scan_out each (45 bits).
     - Scan shift through every chain of the routed top with the lanes' netlists, and the
       floorplan check's chain count and lengths (``runs/sim3.rst``, ``runs/checks3.rst``).
   * - D3
     - A lane grid that ends at east-west Metal5 straps, with TopMetal1 given to the top, reaches
       only the rails under a strap, and about nine rails in ten float.
     - serious
     - The lane keeps Metal5 and TopMetal1 straps with via stacks; its full-height TopMetal1
       straps are its supply pins, and the top draws coincident straps on the same pitch and
       offset over the whole die.
     - The sign-off grid check at both levels and the flat IR and electromigration check
       (``runs/em3.rst``).
   * - D4
     - At one lane the worst supply wire stood at 0.521 of the limit with about 29 mA a tap. Three
       lanes draw about 80 mA a tap at 1.25 times peak, which takes that wire to about 1.44, in
       metal that neither level's own run sees at the flat current.
     - serious
     - A top-owned ring in the north and south edge strips spreads each tap over every strap;
       straps and ring are sized from the three-lane current, the ring's bars (27 and 27.5 um,
       Metal5 under the VDD bar) also from the top's drop.
     - The flat electromigration check with every level's supply metal at 1.25 times the
       three-lane peak, seen to fail on a grid without the ring's width (``runs/em3.rst``).
   * - D5
     - A south-edge root is about 2.6 mm from the north lane's clock pin, and a lane's tree spans a
       band about 4.3 mm wide, so the flat insertion can pass 3.0 ns.
     - serious
     - core_clk on the east edge beside the middle band; the limit split into 0.7 ns from the root
       to each lane's pin and 2.2 ns inside the lane; trunks at double width and spacing.
     - The flat clock check at every corner against both shares (``runs/checks3.rst``).
   * - D6
     - One ring hop on three stacked bands passes the middle band, about 2.1 mm through the hub
       column.
     - minor
     - The lane's ring port budgets are derived from that hop (specification, Lane ports). The
       ring order makes it the hop from lane 0 to lane 2.
     - Flat timing at slow and fast in every mode (``runs/checks3.rst``).
   * - D7
     - A register added at the lane boundary would move the sense capture by a slot.
     - minor
     - No register was added: the lane's ports are registered inside it as in ``hns``, and the
       slot timing is unchanged.
     - The bench's bit-exact frames at three lanes (``runs/bench3.rst``).
   * - D8
     - Dividing the SRAM area by 0.62 overstates the die; by the one-lane block's definition the
       estimate is about 14 to 15 mm2.
     - minor
     - The outline comes from the released definition: 4,536.00 x 3,024.00 um, 13.72 mm2, 62.4%
       at the freeze, and the layout keeps it. The top's grid fits its share of the drop inside
       the 39.06 um edge strips (specification, Grid at the frozen outline).
     - ``runs/trial_synthesis3.rst``, the floorplan check at 3:2 and the die area goal of the
       top's sign-off run.
