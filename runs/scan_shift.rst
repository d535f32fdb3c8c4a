Scan shift simulation
=====================

``make scan-check SCAN_NETLIST=build/pdnfix/final.v`` was run on the final netlist of layout
``pdnfix`` (133,304 instances, 20,864 scan flip-flops, 7 SRAM ports) at commit 904d07b. The chains
are traced back from each scan_out[k] through buffers and scan flip-flops (SCD to Q) to
scan_in[k]. Every scan flip-flop of the netlist is in exactly one chain, no chain inverts, and
each is clocked by its own port alone.

=====  ======  =======  ========
Chain  Length  Buffers  Clock
=====  ======  =======  ========
0      1,379   93       core_clk
1      1,379   57       core_clk
2      1,380   79       core_clk
3      1,379   66       core_clk
4      1,380   64       core_clk
5      1,379   79       core_clk
6      1,380   59       core_clk
7      1,379   78       core_clk
8      1,380   65       core_clk
9      1,379   50       core_clk
10     1,380   158      core_clk
11     1,379   289      core_clk
12     1,380   217      core_clk
13     1,379   28       core_clk
14     1,380   26       core_clk
15     172     5        ring_clk
=====  ======  =======  ========

The simulation runs the netlist in four states with the kit's cell models (no specify blocks) and
the SRAMs' functional models. Both clocks run at 25 MHz, test_mode and scan_en are high from the
start, and both resets are held low for 800 ns and then released, as the specification's scan
mode requires. For 2,824 cycles a 31-bit LFSR pattern, different for each chain, is driven into
every scan_in, so each scan_out is compared over 1,444 to 2,652 cycles, more than the longest
chain. Every comparison matched, with no unknown value::

  scan chain 5 length 1379 compared 1445 mismatches 0 unknown 0
  scan chain 15 length 172 compared 2652 mismatches 0 unknown 0
  scan srams ports 7 of 7 edges 19901 accesses 0
  scan shift passed: 16 chains

MEN and BIST_MEN stayed low at all 19,901 SRAM clock edges, which covers the shift part of design
review R7. The whole target takes about 4 s, and scan-check-broken about 8 s. The trace takes 2.3 s in 0.19 GB, and the simulation
1.3 to 2.0 s in 0.35 GB with 4 threads. The netlist in ``build/hns`` at the same time (134,753
instances) gave the same chain lengths and passed as well.

Broken chain
------------

``make scan-check-broken`` moves the SCD pin of the flip-flop in the middle of chain 5
(``gen_lane[0].u_lane.u_delay_addr.gen_line[22].line_base[6]``) to the SCD net of the
flip-flop before it, so that one flip-flop leaves the chain. The target passes only if both checks
fail for that reason. They did::

  scan check FAILED: 1 scan flip-flops are in no chain, first \gen_lane[0].u_lane.u_delay_addr.gen_line[28].line_phase[4]$_DFF_P_; chains hold 20863 flip-flops, the netlist 20864
  scan chain 5 length 1379 compared 1445 mismatches 719 unknown 0
  FATAL: tb/hns_scan_tb.sv:168: scan shift failed in 1 of 16 chains

The simulation used the good netlist's chain table, so the shorter chain shows as 719 mismatches
on chain 5, and no other chain changed. A chain table with every length one too long failed on
all 16 chains. An unknown value driven into scan_in[3] for one cycle came out of scan_out[3]
exactly 1,379 cycles later and failed the run. A copy in which one SRAM's MEN followed a scan
input failed on 1,432 SRAM clock edges.

Not checked
-----------

- Capture. scan_en never falls, so the functional D paths, launch and capture are not simulated.
- Shift timing. The cells run without delays, so setup and hold in shift are left to the timing
  sign-off in the shift mode. A race between clock tree levels in this zero-delay simulation
  would appear as a chain one stage short and fail the check, and none did.
- The contents of the chains after reset. Flip-flops without a reset start unknown and reach
  scan_out in the first cycles, before the pattern arrives, which the check does not compare.
- The balance of the chains. The core chains differ by 0.1%, which the script prints but does not
  judge.
- The BIST_EN flip-flop (``u_mbist_ctrl.bist_en``) is in chain 10, so it changes during shift.
  This is harmless, since MEN and BIST_MEN stay low, but the flip-flop does not hold its value
  as the specification says.
