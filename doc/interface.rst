=====================
Sapote-HNS interface
=====================

This document specifies what is seen at the ports of ``hns``: the stream frames, the step strobe,
the model load, the register ring and its registers, and the outcome wherever two requests can meet
on one address or resource. The solver, its timing and the meaning of the loaded data are specified
in ``spec.rst``.


Ports
=====

Every port is driven by an sg13g2_buf_4 and loaded with 20 fF. Budgets are the external delays,
input and output, relative to the port's clock. Every stream port is registered in a flip-flop
beside its pin, and each tready is driven from a flip-flop with a two-entry skid buffer behind it.

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 22 23 10

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
   * - valve_tdata
     - in
     - 64
     - core_clk
     - 5.1 ns
     - east
   * - valve_tvalid, valve_tlast
     - in
     - 1
     - core_clk
     - 5.1 ns
     - east
   * - valve_tready
     - out
     - 1
     - core_clk
     - 5.1 ns
     - east
   * - sense_tdata
     - out
     - 64
     - core_clk
     - 5.1 ns
     - east
   * - sense_tvalid, sense_tlast
     - out
     - 1
     - core_clk
     - 5.1 ns
     - east
   * - sense_tready
     - in
     - 1
     - core_clk
     - 5.1 ns
     - east
   * - step_strobe
     - out
     - 1
     - core_clk
     - 5.1 ns
     - east
   * - load_tdata
     - in
     - 64
     - core_clk
     - 3.5 ns
     - north
   * - load_tvalid, load_tlast
     - in
     - 1
     - core_clk
     - 3.5 ns
     - north
   * - load_tready
     - out
     - 1
     - core_clk
     - 3.5 ns
     - north
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - 16 ns (40% of 40 ns)
     - south
   * - ring_in_data
     - in
     - 16
     - ring_clk
     - 16 ns
     - south
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - 16 ns
     - south
   * - ring_out_data
     - out
     - 16
     - ring_clk
     - 16 ns
     - south
   * - mbist_mode
     - in
     - 1
     - static, synchronized into core_clk
     -
     - south
   * - mbist_done, mbist_fail
     - out
     - 1
     - ring_clk
     - 16 ns
     - south
   * - test_mode
     - in
     - 1
     - static
     -
     - south
   * - scan_en
     - in
     - 1
     - static in func and mbist, 1 in shift
     -
     - south
   * - scan_in
     - in
     - 16
     - core_clk (chains 0 to 14), ring_clk (chain 15)
     - 16 ns in shift
     - south
   * - scan_out
     - out
     - 16
     - core_clk (chains 0 to 14), ring_clk (chain 15)
     - 16 ns in shift
     - south
   * - core_clk
     - in
     - 1
     - 7.8125 ns, 40 ns in shift
     -
     - south
   * - ring_clk
     - in
     - 1
     - 40 ns
     -
     - south
   * - core_rst_n, ring_rst_n
     - in
     - 1
     - asynchronous, active low
     -
     - south

A transfer on a stream port happens at a rising edge of core_clk at which tvalid and tready are both
high. No port accepts a transfer while the logic behind it is in reset: valve_tready and load_tready
are low during a core reset, and the register ring ignores ring_in while in ring reset. Each reset
must be held for at least 16 ring_clk periods (640 ns).


Valve and pump input
====================

A valve frame carries the 16 FP32 valve channel values u[0] to u[15] used in one step. The channels
are spool positions and pump speeds, and they serve the solver as conductance multipliers and
boundary heads.

====  ==========================  ==========================
Word  tdata[63:32]                tdata[31:0]
====  ==========================  ==========================
k     u[2k + 1]                   u[2k]
====  ==========================  ==========================

A frame has words k = 0 to 7 in order, with tlast on word 7 only. valve_tready is high whenever the
core is out of reset, in every mode, and valve frames never stall a step.

Words are collected into a receive buffer. A frame is complete when tlast comes with exactly eight
words. tlast on another word count, or a ninth word without tlast, is a frame error: FRAME_ERRORS
counts it, ERROR bit 1 is set, and the frame is discarded up to and including its next tlast. A
complete frame becomes pending and replaces any frame already pending.

At the start of every step of a run, a pending frame becomes the current values. Without one, the
current values stay in use and UNDERRUNS counts the step, from step 0 on. A frame whose last word is
transferred at least 8 cycles before step_strobe rises is used in that step. A frame whose last word
is transferred in the cycle step_strobe is high, or later, is used from the next step on. In
between, either can happen. Before the first frame, the current values are those of load space 8,
or zero after reset.


Step strobe
===========

step_strobe is a one-cycle pulse, registered, high in the cycle after the sequencer issues slot 0 of
a step. There is exactly one pulse per step and none while the solver is stopped. Consecutive
pulses of a run are 320 cycles apart.


Pressure and flow output
========================

The hub keeps 32 FP32 sense points, reset to zero. An update with a valid sense field writes its
point (a head from a NODE update, a flow from a SCATTER), and a point keeps its value until it is
written again. The sense frame of step s holds the points after every update issued in step s and
none issued in step s + 1.

====  ==================================================================
Word  tdata[63:0]
====  ==================================================================
0     {8'hA5, LANES[7:0], s[47:0]}, s being the step's number in its run
k+1   {point[2k + 1], point[2k]}, k = 0 to 15, point[2k] in bits 31:0
====  ==================================================================

tlast is high on word 16 only. The frame of step s is taken at slot 31 of step s + 1, or 31 cycles
after the last step of a run ends, when every capture of step s has landed and none of step s + 1.
It is copied into the send buffer if the buffer is empty, and otherwise dropped whole while OVERRUNS
counts it. The send buffer presents its 17 words in order, holding each until sense_tready takes it,
and is empty again once word 16 has entered the port's two-entry output register, so up to two words
of the previous frame may still wait at the port when the next frame is copied in.


Model load
==========

The load stream writes the model into the lanes and the hub while the solver is stopped. It is a
sequence of commands, each a header word followed by N data words.

=======  ==========================================
Bits     Header word
=======  ==========================================
[63:60]  space
[59:56]  lane
[55:48]  0
[47:32]  start address
[31:0]   N, the number of data words that follow
=======  ==========================================

Data word i of a command goes to address start + i of its space. Targets of 32 bits take
tdata[31:0]. tlast is ignored, and a command with N = 0 is a header alone.

=====  ================================  ========================================  ==================
Space  Target                            Address                                   Data
=====  ================================  ========================================  ==================
0      ``u_coef`` of the lane            0 to 511                                  [63:0]
1      ``u_hist_char`` of the lane       0 to 511                                  [31:0]
2      ``u_hist_flow`` of the lane       0 to 511                                  [31:0]
3      ``u_node`` of the lane            0 to 255                                  [31:0]
4      node state of the lane            n head, 32 + n cavity volume,             [31:0], clamp
                                         64 + n clamp flag, n = 0 to 31            flag in bit 0
5      node constants of the lane        4n A_n, 4n + 1 Cs_n, 4n + 2 g0_n,         [31:0]
                                         4n + 3 g1_n
6      line file of the lane             line 0 to 63                              [8:0] base,
                                                                                   [24:16] tau,
                                                                                   [40:32] phase
7      global constants, every lane      0 Hvap, 1 delta                           [31:0]
8      valve channel values (hub)        0 to 15, u[i]                             [31:0]
=====  ================================  ========================================  ==================

Bits of a data word outside its target's fields are ignored. The lane field is ignored for spaces
7 and 8. A data word for an unknown space, a lane number of
LANES or above, or an address outside its space is consumed and ignored, and sets ERROR bit 0.

load_tready is high only while the core is out of reset, the solver is stopped, CTRL.run is 0,
memory BIST is not active, and 16 cycles have passed since the core reset ended. A command cut off
by load_tready falling continues with its next data word when load_tready rises again.


Register ring
=============

The register ring is a daisy chain of 16-bit words on ring_clk without back-pressure. This block is
node NODE_ID, a parameter of ``hns`` (1 by default). A word is valid in a ring_clk cycle in which
ring_in_valid is high. The ring master keeps at most one transaction outstanding, and every request
gets exactly one response, except one cut off by a ring reset.

Packets
-------

A packet is three consecutive valid words. A cycle without ring_in_valid ends a partial packet, and
the next valid word starts a new one.

====  ==============================================  ==============================================
Word  Request                                         Response
====  ==============================================  ==============================================
0     {node[15:12], write[11], 3'b000, addr[7:0]}     {NODE_ID[15:12], write[11], 1'b0,
                                                      status[9:8], addr[7:0]}
1     write data [31:16], ignored for a read          read data [31:16], 0 for a write
2     write data [15:0], ignored for a read           read data [15:0], 0 for a write
====  ==============================================  ==============================================

Every word of a packet whose word 0 names another node, a partial packet too, is forwarded
unchanged. Each of its words leaves on
ring_out three ring_clk cycles after it was sampled on ring_in. The input passes two stages
without reset before the packet parser, so that a word sent in the first cycle after ring_rst_n
rises is still taken. A request to this node is answered
with a response packet of three consecutive words, the first of which leaves within 16 ring_clk
cycles after the request's last word was sampled.

======  ==================================================================================
Status  Meaning
======  ==================================================================================
0       ok
1       core in reset: read data is 0 and a write had no effect, except a write already in
        the crossing when the core reset began, which may or may not have taken effect
2       no such register: read data is 0 and a write has no effect
======  ==================================================================================

A write to a read-only register has no effect and is answered with status 0.

Register map
------------

Registers in the ring domain are answered by the ring node. Registers in the core domain are
reached through the crossing, and while the ring side sees the core in reset they are answered with
status 1. Every register is 32 bits. Bits not listed read as 0 and ignore writes. Other addresses
answer status 2.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 8 10 42

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Content
   * - 0x00
     - ID
     - read only
     - ring
     - 0x484E5301
     - block identifier
   * - 0x01
     - LANES
     - read only
     - ring
     - LANES
     - lane count
   * - 0x02
     - CTRL
     - read and write
     - core
     - 0
     - bit 0 run: 1 runs the solver, 0 stops it at the end of the current step
   * - 0x03
     - STATUS
     - read only
     - core
     - 0
     - bit 0 running, bit 1 memory BIST active, bit 2 memory BIST done, bit 3 memory BIST failed
       (done and any SRAM failed), bit 4 any bit of ERROR or of any LANE_ERROR set
   * - 0x04
     - ERROR
     - read, write 1 to clear
     - core
     - 0
     - bit 0 load error, bit 1 valve frame error
   * - 0x05
     - STEP_LO
     - read only
     - core
     - 0
     - step count [31:0]
   * - 0x06
     - STEP_HI
     - read only
     - core
     - 0
     - bits [15:0] step count [47:32]
   * - 0x07
     - UNDERRUNS
     - read, any write clears
     - core
     - 0
     - steps that started without a pending valve frame
   * - 0x08
     - OVERRUNS
     - read, any write clears
     - core
     - 0
     - sense frames dropped
   * - 0x09
     - FRAME_ERRORS
     - read, any write clears
     - core
     - 0
     - malformed valve frames
   * - 0x0A
     - UPDATES
     - read only
     - core
     - 0
     - bits [15:0] non-NOP slots issued by all lanes in the last completed step
   * - 0x0B
     - MBIST_FAIL
     - read only
     - core
     - 0
     - bit 4l + k set when SRAM k of lane l failed (k: 0 ``u_hist_char``, 1 ``u_hist_flow``,
       2 ``u_coef``, 3 ``u_node``)
   * - 0x10 + l, l = 0 to LANES - 1
     - LANE_ERROR[l]
     - read, write 1 to clear
     - core
     - 0
     - bit 0 non-finite node result, bit 1 SRAM read and write of one word in one cycle, bit 2
       ring packet to no lane or returned to its sender, bit 3 ring FIFO overflow, bit 4 Newton
       loop hazard

CTRL.run takes effect at step boundaries. Setting it while the solver is stopped starts a run at
step 0. Clearing it lets the current step complete, after which the pipelines and the exchange ring
drain, the sense frame of the last step is taken into the send buffer or dropped, and
STATUS.running falls, while that frame may still wait at the port. Setting it again before the current
step ends lets the run go on without a stop, and setting it during the drain starts a new run at
step 0 once the solver has stopped. Memory BIST clears CTRL.run and holds it clear from the
moment mbist_mode is seen until the exit sequence is complete.

The step count is the number of steps completed since the run started, so it reads s during step s.
It is 48 bits wide and read in two accesses. Since the halves can belong to different counts when
the low half wraps, software reads STEP_HI, STEP_LO and STEP_HI again, and repeats if the two high
halves differ.

UNDERRUNS, OVERRUNS and FRAME_ERRORS saturate at 0xFFFFFFFF. STATUS bits 2 and 3 are cleared when
memory BIST is entered, and MBIST_FAIL keeps the previous result until the new test ends. All three
keep their values after BIST is left, until the next entry or a core reset.


Memory BIST pins
================

mbist_mode requests memory BIST. It is synchronized into core_clk, and the entry and exit sequences
are specified in ``spec.rst``. mbist_done follows STATUS bit 2 and mbist_fail follows STATUS bit 3,
each through a synchronizer into ring_clk, so they settle within four ring_clk cycles of the core
status. mbist_fail never shows a failed test before mbist_done does. A ring reset drives both low
until the synchronizers have passed the core status again, within seven ring_clk cycles after
ring_rst_n rises.


Scan pins
=========

In shift mode scan_in[i] and scan_out[i] are the ends of chain i. Chains 0 to 14 are clocked by
core_clk and chain 15 by ring_clk, both at 25 MHz. In the RTL scan_out is tied low, and the chains
are stitched in layout.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A register access during a step
     - Allowed. A read returns the value in the core cycle in which the request is taken. A write
       to CTRL takes effect at the next step boundary, as described above.
   * - A counter event and a write that clears the counter in the same cycle
     - The clear wins, and the event is not counted.
   * - An error event and a write of 1 to its sticky bit in the same cycle
     - The event wins, and the bit stays set.
   * - An access to a core register while the core is in reset
     - Answered by the ring node with status 1, read data 0, no effect.
   * - An access already in the crossing when a core reset begins
     - Exactly one reply. It has status 0 and valid data if the core's acknowledge was seen
       first, and status 1 otherwise. A write answered with status 1 may or may not have taken
       effect.
   * - A ring reset during a register write
     - The crossing's payload registers have no reset and hold their value, so the write takes
       effect with its own data or not at all, and never with cleared data. No reply is sent.
   * - A request whose first word arrives in the first ring_clk cycle after ring_rst_n rises
     - Accepted and answered.
   * - A request while another is outstanding
     - Outside the ring master's rule. The outcome is not specified.
   * - CTRL.run set within 16 cycles after a core reset ends
     - The run starts when the 16 cycles have passed.
   * - CTRL.run set during memory BIST
     - Ignored, CTRL.run stays 0.
   * - A load while the solver runs
     - load_tready stays low until the solver has stopped and CTRL.run is 0.
   * - A load command cut off by a run start or by memory BIST entry
     - The command continues with its next data word when load_tready rises again. The model is
       loaded again after BIST, so such a command is normally sent again whole.
   * - A received ring word and a local scatter write to one history macro in one cycle
     - The local scatter has port B at its stage, and the receive FIFO writes in the cycles port B
       leaves free. Neither word is lost.
   * - mbist_mode rising during a run
     - The current step completes, and BIST starts once the solver has stopped and no load word
       is in flight.
   * - mbist_mode falling while the solver is being stopped or while BIST runs
     - A stop in progress is abandoned with CTRL.run clear. A BIST run in progress completes, and
       the exit sequence follows.
   * - A sense frame due while the send buffer still holds the previous frame
     - The new frame is dropped whole and OVERRUNS counts it. The frame being sent is not
       disturbed. The buffer is empty once word 16 has entered the port's two-entry output
       register, so a frame due while only words 15 and 16 wait at the port is copied in and
       follows them.
   * - No complete valve frame when a step starts
     - The step runs with the previous values and UNDERRUNS counts it. A step never waits for a
       frame.
   * - Two complete valve frames before one step start
     - The newer replaces the pending one, and only the newer is used.
   * - A valve frame completing close to a step start
     - See the timing window under Valve and pump input. Inside the window the order is free.
   * - A load of space 8 while a valve frame is pending
     - The loaded values are current until the next step start, at which the pending frame
       replaces them.
   * - Two lanes writing one sense point in one cycle
     - Excluded by the schedule rules. The lower-numbered lane's value is kept.
   * - A core reset while a sense frame is sent
     - sense_tvalid falls and the frame is abandoned. The sense points return to zero, and the
       next frame starts with word 0.
   * - A core reset while a valve frame is received
     - The partial frame and any pending frame are discarded, and the current values return to
       zero.
