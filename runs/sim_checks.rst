Four-state reset check and gate-level memory BIST
=================================================

Both checks ran on the RTL of commit 9e55349 and on the final netlist of layout ``pdnfix`` (the same
commit, scan chains stitched), with ``NETLIST=/var/cache/hns/build/pdnfix/final.v``. The simulator
ran in four states with the kit's cell models in their functional view without timing and the kit's
functional SRAM models. Every register of the netlist starts unknown. Tool commands and options
stand in ``tools/sim_checks.mk``.

Reset check
-----------

``make x-check`` runs ``tb/hns_xcheck_tb.sv``. Every input is driven to a known value from time zero
(``test_mode``, ``scan_en`` and ``mbist_mode`` low, ``sense_tready`` high, all stream and ring inputs
idle). Both resets are asserted at time zero and held for the specification's minimum of 640 ns
(16 ring_clk periods) while both clocks run. They are released together, and in two more runs one of
them is held 333 ns longer, since the release order is free. From the first release until 300
ring_clk cycles after the later one (12 us, about 1,540 core cycles) every control output is sampled
at every rising and falling edge of both clocks. Any X or Z fails the run, and so does a
``valve_tready`` or ``load_tready`` that has not risen by the end.

====================  ==========  ===============================================================
Output                Clock       Checked
====================  ==========  ===============================================================
valve_tready          core_clk    yes
load_tready           core_clk    yes
sense_tvalid          core_clk    yes
sense_tlast           core_clk    yes
step_strobe           core_clk    yes
ring_out_valid        ring_clk    yes
mbist_done            ring_clk    yes
mbist_fail            ring_clk    yes
scan_out[15:0]        both        no, counted only
sense_tdata           core_clk    no, data bus
ring_out_data         ring_clk    no, data bus
====================  ==========  ===============================================================

scan_out is left out because in func mode it shows the last flip-flop of each chain, and the
interface gives it no value outside shift. In the netlist 14 of the 16 chain ends are data registers
without reset (the BIST read capture registers among them), so 14 bits are still unknown at the end
of the run. In the RTL scan_out is tied low.

=======  ==================  ========  ========  =======  ======
Run      Release             Samples   Unknown   Result   Time
=======  ==================  ========  ========  =======  ======
RTL      together            3,665     0         pass     0.1 s
RTL      core 333 ns late    3,763     0         pass     0.1 s
RTL      ring 333 ns late    3,763     0         pass     0.1 s
Netlist  together            3,665     0         pass     0.9 s
Netlist  core 333 ns late    3,763     0         pass     1.0 s
Netlist  ring 333 ns late    3,763     0         pass     1.2 s
=======  ==================  ========  ========  =======  ======

``make x-check-bad`` runs the same bench with ``+no_core_reset``, so core_rst_n stays high
throughout. It passes only if the check fails with unknown samples, and it did on both designs::

  resets released: core_rst_n never asserted, ring_rst_n at 640.000 ns
  640.584 ns, core_clk edge: unknown: valve_tready=x load_tready=x sense_tvalid=x sense_tlast=x step_strobe=x
  ERROR: tb/hns_xcheck_tb.sv:177: x-check FAIL: 3665 samples with an unknown control output

The ring_clk outputs stayed known in that run, as they should, since the ring reset was applied.
A first version of the bench let the clocks run for 100 ns before asserting the resets. The ring
node's assertion ``one_reply_at_a_time`` then failed on the unknown state at the first ring_clk
edge, so the resets are now asserted from time zero, as at power-up.

Memory BIST with a stuck bit
----------------------------

``make bist-fault`` runs ``tb/hns_bist_fault_tb.sv`` on the netlist. After both resets, mbist_mode
rises 32 core cycles after the release. The bench waits for mbist_done, lets the pins settle for four
ring_clk cycles, compares mbist_fail with the expected outcome and reads MBIST_FAIL over the register
ring, which must name the faulty macro alone. mbist_fail high while mbist_done is low, or either pin
unknown after the ring reset, also fails the run. The stuck bit is written into the SRAM model's
storage array at every falling edge of core_clk, after the rising edge's writes and before the next
reads, because a bit of a memory word cannot be forced.

==============  ========  ===  =====  ===============  ==========  ==========  =======  ======
Macro           Word      Bit  Stuck  mbist_done       mbist_fail  MBIST_FAIL  Result   Time
==============  ========  ===  =====  ===============  ==========  ==========  =======  ======
none                                  10,277 cycles    0           0x0         pass     1.9 s
u_hist_char     300       17   1      10,277 cycles    1           0x1         pass     2.2 s
u_hist_flow     5         31   0      10,277 cycles    1           0x2         pass     2.1 s
u_coef          511       63   0      10,277 cycles    1           0x4         pass     1.9 s
u_node          128       0    1      10,277 cycles    1           0x8         pass     2.0 s
==============  ========  ===  =====  ===============  ==========  ==========  =======  ======

mbist_done rises 10,277 core cycles after mbist_mode, which is the two ports of a 512-word macro
one after the other (about 80 us of simulated time). ``make bist-fault-bad`` runs the ``u_coef``
fault with the fault-free expectation and passes only if the bench fails on it, which it did::

  81334.377 ns, core cycle 10411: error: mbist_fail is 1, 0 expected
  81953.377 ns, core cycle 10491: error: MBIST_FAIL is 00000004, 00000000 expected
  ERROR: tb/hns_bist_fault_tb.sv:252: bist-fault FAIL: 2 errors

Run times
---------

Times are wall clock on four threads. Reading and elaborating the netlist with the cell and SRAM
models takes 0.74 s and 360 MB, and a whole-netlist BIST run of 82 us takes about 2 s, so the
gate-level run is not slow. The four targets together take about 19 s.

Not checked
-----------

- Timing. The netlist runs without delays, and setup and hold are left to the timing sign-off. The
  clock tree puts 3 to 10 buffers between a clock port and its flip-flops, and a two-flop case with
  12 buffers in the capturing clock showed that the simulator does not let such a flip-flop capture
  the new value of its launching flip-flop.
- The reset check covers the idle block after reset. Unknown values in traffic or after a run
  start are left to the top-level testbench.
- BIST was tried with one stuck-at bit per macro. Coupling, transition and address decoder faults
  were not injected, and the SRAM models ran in their functional view without timing.
- The netlist in ``build/hns`` was being rebuilt during these runs and was not checked.
