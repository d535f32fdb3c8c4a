=========================
Sapote-HNS specification
=========================

Sapote-HNS solves the hydraulic circuit of a transmission for a hardware-in-the-loop simulator. It
advances the network by one model step of 2.5 us every 320 cycles of the core clock, so the core
clock runs at 128 MHz (7.8125 ns). Pipes are modeled by the method of characteristics. Node heads,
where pipe ends meet valve and orifice ports, are found by Newton sweeps on the square-root flow law.
Heads are clamped at vapor head while a cavity volume is integrated.

The work is spread over LANES solver lanes, a parameter of the top module ``hns`` that lies between
3 and 6 and is set by trial synthesis. Each lane retires one update per cycle, which gives 320 update
slots per lane and step. The network is partitioned offline. Every node, with the pipe ends and
ports that meet at it, belongs to one lane, which owns at most 32 nodes and 64 pipe ends. The
reference model compiles a static schedule of 320 slots per lane, and the schedule is loaded with
the coefficients. Nothing in the schedule depends on data, so a step always takes 320 cycles.

A lane holds four kit SRAMs and a set of flip-flop files.

================  ===============================  ==================================================
Instance          Macro                            Contents
================  ===============================  ==================================================
``u_hist_char``   RM_IHPSG13_2P_512x32_c2_bm_bist  Characteristic word W of every delay line
``u_hist_flow``   RM_IHPSG13_2P_512x32_c2_bm_bist  Flow word q of every delay line, at W's address
``u_coef``        RM_IHPSG13_1P_512x64_c2_bm_bist  Slot words 0 to 319, read once in every slot
``u_node``        RM_IHPSG13_2P_256x32_c2_bm_bist  End records 0 to 63
================  ===============================  ==================================================

The hub holds the sequencer, the stream ports, the register ring node and the memory BIST
controller. The ports and registers are specified in the interface specification (``interface.rst``).


The step
========

A step in one lane has three phases.

1. Gather. For each pipe end the lane reads the partner end's characteristic and flow word, written
   tau steps earlier, from both history SRAMs in one cycle. It applies the pipe's friction, keeps the
   end's incoming characteristic as the end record and adds it into the node's step sum.
2. Newton sweeps. Up to eight sweeps run over the lane's nodes. A node update reads the node's head
   and the heads at the far side of its ports, evaluates the flow law, forms the residual and its
   slope and writes the corrected head back.
3. Scatter. Each pipe end computes its flow from the converged head and writes its outgoing words
   into the partner end's delay line, in its own lane or through the exchange ring.

The three phases need not be separate in time. The schedule may interleave them as long as the
compiler rules below hold.


Hydraulics
==========

Pipes
-----

A pipe has an admittance Y (the inverse of its characteristic impedance), a friction coefficient R
and a travel time of tau steps. Its two ends may lie in one lane or in two. Every quantity is scaled
by Y, so the solver never divides by the impedance.

For an end p at node n, let q_p be the flow from the pipe into the node. Once a step, the end writes
two history words into the delay line that its partner end e reads::

    W = Y * H_n - q_p        (characteristic word)
    q = q_p                  (flow word)

The partner reads them tau steps later and applies the whole pipe's friction at its own, reading
end, with the coefficient K = Y * R::

    YC = W + K * (q * |q|)

YC is the end's incoming characteristic. The flow from the pipe into the reading node is then
YC - Y * H, where H is the reading node's head.

Nodes
-----

A node n has a storage admittance Cs_n (its capacitance over the step time) and
A_n = Cs_n + (sum of Y over its ends). In each step its step sum collects the previous head and the
incoming characteristics::

    S_n = Cs_n * H_n + (sum over the node's ends of YC)

Cs_n * H_n is taken at the node's first gather, so H_n there is the head that the previous step
converged to.

A node has at most two ports, each a valve or orifice with conductance g. A port leads either to
another node of the same lane or to a boundary head, which is a valve channel value u[i] (a tank or
a pump delivery). The port's conductance is multiplied by a valve channel value u[j], the spool
opening, or by 1.0 for a fixed orifice. With G = g * u[j] and the head difference d = H_k - H,
the port's flow into the node follows the square-root law::

    Q = G * d / sqrt(max(|d|, delta))

Below the threshold delta (a loaded constant, greater than zero) the law is linear, so equal heads
and a closed valve give a finite flow and slope. The two forms meet at abs(d) = delta.

The residual of node n at head H is F = S_n - A_n * H + Q_0 + Q_1, its net inflow. Newton's
method corrects the head by F / D with the slope

::

    D = A_n + s_0 + s_1,    s_k = G_k / sqrt(|d_k|) / 2   (square-root region)
                            s_k = G_k / sqrt(delta)       (linear region)

Undamped, Newton's method on the square-root law oscillates about the solution. A correction that
would carry the head past the far side of an active port (d_k greater than zero and the correction
greater than d_k, or d_k below zero and the correction below d_k) is therefore halved, once per
update.

A node whose corrected head falls below the vapor head Hvap is clamped. Its head is set to Hvap and
its clamp flag c_n is set. While clamped, the last node update of the step subtracts the residual F
at Hvap from the cavity volume V_n (a net outflow grows the cavity). The node leaves the clamp only
when its cavity volume has integrated back to zero or below, and V_n is then set to +0.

Valve-joined pairs
~~~~~~~~~~~~~~~~~~

A valve between two nodes of a lane is usually much stiffer than the nodes' own admittances, and a
node update sees its neighbour's head only as it was one sweep earlier. Updated one at a time, two
such nodes move towards each other by only about A / (A + s) of their difference in a sweep. The
compiler therefore pairs nodes that are joined by a valve, and the second update of a pair solves
both heads from the 2 x 2 Newton system of the two nodes.

The compiler pairs nodes in node order. A node that has no partner yet takes the first node named
by one of its kind-1 ports, in port order, that has none either. The first of a pair is the one that
comes earlier in the compiler's sweep order. Each node has at most one partner, and the pair
port is the port of kind 1 that names the partner. For
each node of a pair, with o its other port (flow and slope zero when the port is unused), the update
forms its rest slope and rest residual, which leave the pair valve out::

    a = A_n + s_o
    R = S_n - A_n * H + Q_o

With f the first node of the pair, t the second, and s the pair valve's slope as the second reads
it, the corrections are::

    det = a_f * a_t + s * (a_f + a_t)
    c_f = (F_f * a_t + s * (R_f + R_t)) / det
    c_t = (F_t * a_f + s * (R_f + R_t)) / det

This form has no cancellation. With the loaded admittances positive and every conductance g and
valve value u at zero or above, det is a sum of positive terms, and the pair valve's flow, which
enters F_f and F_t with opposite signs, drops out of R_f + R_t. Every product of the pair solve is
a short product (SMUL, see Arithmetic) and the division uses the reciprocal seed alone, without
its refinement. An error in these factors changes only the rate at which the sweeps converge, not
the solution, since the corrections vanish where F_f and F_t do (to the last bit in binary32,
where a pair can also end in a one-bit two-cycle). This needs both pair ports to carry one valve,
with equal g and gchan (C7). The seed alone keeps the pair solve inside the loop of a single
update.

Only two nodes are solved together. In a chain of three or more valve-joined nodes the compiler
pairs two of them, and a valve from the pair to the rest is an ordinary port read a sweep late.
Where that valve is stiff, the pair moves as one unit against a stale neighbour and can converge
no better than single updates, or worse. The test networks have isolated pairs and one chain with a
soft middle valve (``pairs``), and the convergence check judges them all.

The damping rule applies to the pair valve in relative terms. The relative correction
r = c_t - c_f, formed before any halving, is compared with the second's head difference
d = H_f - H_t across the pair valve as a single update compares its correction. If it would carry
the pair past equal heads, both corrections are halved. Each node also applies the rule at its
other port to its own unhalved correction, and a correction is halved once at most. A node halved
at its other port alone can still cross equal heads with its partner, which the next sweep's pair
rule then damps.

The joint step can overshoot below vapor head where the solution does not cavitate, and a clamp,
once set, holds for the rest of the step. A pair step that would take either head below vapor head
(c < Hvap - H after damping) is therefore not used. Both nodes then take the corrections of their
own single updates, which their passes have formed anyway, and the single update's rules apply to
their write-back, the vapor clamp included. Otherwise both heads are formed, clamped at vapor head
and written back at the second update's write-back. In both cases both heads are written at the
second's write-back.

A non-finite F, D, det, correction or corrected head of a node keeps that node's old head and
sets the error bit, as in a single update. A non-finite value in one node's terms reaches det and
so both nodes' corrections, and both keep their heads. When the vapor fallback is taken, det plays
no part, and the single update's check applies. A det of +0 gives an infinite seed and a
correction of -inf or +inf, so the fallback may be taken and the nodes written with their finite
single corrections and no error bit.

If either node of the pair is clamped when the first update is issued, the two updates run as
single updates, each writing its own head and capturing its own sense point at its own
write-back, the first one cycle before the second. A clamped node keeps its head at vapor head
and a solve that moved it would be wrong. A valve whose conductance is zero gives s = 0, and the
pair solve then gives each node its single-update correction F / D to the accuracy of the seed and
the short products (2.5e-3), except where the pair's relative damping halves both corrections and
a single update's damping would not.

A second whose slot does not directly follow a first naming it as partner runs as a single update
and sets the loop hazard error bit.

Every head, flow and constant is an FP32 value. Heads are in metres throughout the model.


Numerics
========

Arithmetic
----------

Every operation is IEEE-754 binary32 with round to nearest even and the following rules.

* A subnormal input is taken as zero of the same sign.
* A result whose exact value is nonzero and smaller in magnitude than 2^-126, tested before
  rounding, becomes zero of the exact result's sign.
* Overflow after rounding gives an infinity of the result's sign.
* Every NaN result is the canonical NaN 0x7FC00000.
* An exact zero sum is +0, except (-0) + (-0) = -0. The sign of a product is the XOR of the
  operands' signs, for zeros too.

SMUL is a short product for the pair solve. Its operands' fraction bits [11:0] are cleared, and
the product of the shortened operands, which is exact in binary32, follows the rules of MUL:
SMUL(a, b) = MUL(a & 0xFFFFF000, b & 0xFFFFF000). Its operands are results of other operations,
whose only NaN is the canonical one, which the mask keeps a NaN.

MUL, SMUL, ADD and SUB (a + (-b)) are pipelined units of two cycles. HALF and TWICE adjust the exponent
field, ABS clears the sign and LESS is the IEEE comparison a < b. The reference model forms a product
or sum in double precision from the flushed inputs, applies the tininess test to that value and
rounds it to binary32, which gives the same results, since a product is exact and the double
rounding of a sum is harmless.

Seeds
-----

Both seed tables have 256 entries and are generated by the model. The reciprocal square root seed
of x has the pair (T1, T3) with T1 = 1.5 y0 and T3 = y0^3, y0 being close to 1/sqrt(x). For a
positive normal x with unbiased exponent E:

::

    k = E mod 2,  j = (E - k) / 2,  index = {k, fraction[22:16]}
    m  = 2^k * (1 + (fraction[22:16] + 0.5) / 128)
    Y  = round(1024 / sqrt(m))                     integer, 512 to 1024
    T1 = (1.5 * Y / 1024) * 2^-j                   table value exact in FP32
    T3 = round_FP32(Y^3 / 2^30) * 2^(-3j)

The reciprocal seed of x has the pair (T, T2) with T = 2 y0 and T2 = y0^2, y0 close to 1/x:

::

    index = fraction[22:15]
    m  = 1 + (index + 0.5) / 256
    Y  = round(2048 / m)                           integer, 1024 to 2048
    T  = sign(x) * (2 * Y / 2048) * 2^-E           exact in FP32
    T2 = (Y^2 / 2^22) * 2^(-2E)                    exact in FP32

The scaling by a power of two is an exponent adjust. A result exponent field above 254 gives
infinity and one below 1 gives zero. Each seed is refined by one Newton-Raphson step::

    rsqrt(a) = T1 - HALF(a) * T3
    recip(d) = T  - d * T2

Accuracy
--------

Over every binary32 significand the seeds and the refined values have these largest relative
errors.

==============================  ================  ===================================
Function                        Seed              One Newton-Raphson step
==============================  ================  ===================================
Reciprocal square root          2.44e-3 (2^-8.7)  9.01e-6 (2^-16.8), 2^-85 <= x < 2^84
Reciprocal                      2.11e-3 (2^-8.9)  4.49e-6 (2^-17.8), 2^-64 <= abs(x) < 2^63
==============================  ================  ===================================

Outside those ranges the refinement term underflows or overflows (see the table below), so delta
must be at least 2^-85 and the slope D should stay within 2^-64 to 2^63, which a physical network
meets by many orders of magnitude.

The eight sweeps of a step agree with the same sweeps computed in double precision within 0.2 mm, so
the binary32 arithmetic and the seeds cost nothing that matters. Against a fully converged
double-precision solution every judged case agrees within 0.05 mm at one lane (``workload`` 0.036
mm, ``pairpoints`` 0.045 mm, ``basic`` 0.023 mm, run ``converge-pair``). A node update reads its
neighbours' heads as they were a sweep earlier, which alone leaves valve-joined nodes up to 1.24 m
apart from the solution after eight sweeps, and the pair solve removes that. ``model/converge.py``
reports both comparisons and fails on the second. It judges every case except those with injected
faults (``errors``, ``pairnan``, ``pairfirst``, ``pairsecond``, ``pairmatch``), whose results are
flagged rather than converged, and ``limits`` (see Zero, infinity and NaN).

Zero, infinity and NaN
----------------------

The table gives the result for every operator and seed. A NaN operand always gives the canonical
NaN, and so does a negative operand of the reciprocal square root.

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Operator
     - Zero operand
     - Infinite operand
     - Other limits
   * - MUL
     - 0 * finite is a signed zero, 0 * inf is NaN
     - inf * nonzero is a signed infinity
     - overflow gives a signed infinity
   * - ADD
     - x + 0 = x, (+0) + (-0) = +0, (-0) + (-0) = -0
     - inf + finite = inf, (+inf) + (-inf) is NaN
     - x + (-x) = +0
   * - SUB
     - as ADD of a and -b, so (-0) - (+0) = -0
     - (+inf) - (+inf) is NaN
     -
   * - HALF
     - unchanged
     - unchanged
     - exponent field 1 gives zero of the same sign
   * - TWICE
     - unchanged
     - unchanged
     - exponent field 254 gives infinity of the same sign
   * - ABS
     - +0
     - +inf
     -
   * - LESS
     - -0 and +0 are equal
     - -inf is below and +inf above every number
     - false if either operand is NaN
   * - rsqrt seed
     - (+inf, +inf)
     - +inf gives (+0, +0), -inf gives NaN
     - a negative operand gives NaN
   * - recip seed
     - (inf of the operand's sign, +inf)
     - (zero of the operand's sign, +0)
     -
   * - rsqrt
     - NaN (0 * inf)
     - NaN (inf * 0)
     - 2^-125 <= x < 2^-85 gives -inf, smaller x gives NaN, x >= 2^84 gives the seed's 1.5 y0
   * - recip
     - NaN (0 * inf)
     - NaN (inf * 0)
     - abs(x) < 2^-64 gives infinity of the opposite sign, abs(x) >= 2^63 gives the seed's 2 y0

The linear region keeps the reciprocal square root away from zero, so a non-finite value reaches a
node update only from bad loaded data or a runaway solution. The node update then keeps the old head
(see below), so a non-finite value never enters the head file.

For heads far outside the physical range (the ``limits`` case holds nodes near 2^98 m and pipes with
Y * H near 2^64), the solver promises a bounded result, not a converged one. Every head it writes
is finite, the update follows the operations above bit for bit, and the error bits stay clear
unless an operation gives a non-finite value. The testbench asserts exactly this for ``limits``,
and the convergence check leaves the case out.


The update set
==============

Each slot issues one of four updates: NOP, GATHER, NODE or SCATTER. Every operation below is one
FP32 operation, evaluated in the order the parentheses give, and the model reproduces it bit for
bit. Every update uses the delay-line addresses, step parity and valve channel values of the step
in which it was issued, even where its last stages fall into the next step.

GATHER of end e at node n, with the flag ``first`` and the constant K::

    W   = u_hist_char[read address of line e]
    q   = u_hist_flow[read address of line e]
    YC  = ADD(W, MUL(K, MUL(q, ABS(q))))
    S_n = ADD(first ? MUL(Cs_n, H_n) : S_n, YC)
    end record e = YC

NODE update of node n, with the flag ``last`` and ports 0 and 1. H is the node's head as read.

::

    for each port k of kind 1 or 2:
        H_k  = kind 1 ? head[other_k] : u[other_k[3:0]]
        d_k  = SUB(H_k, H)
        a_k  = ABS(d_k)
        lin  = LESS(a_k, delta)
        p_k  = lin ? delta : a_k                   a NaN d_k leaves p_k NaN
        y_k  = rsqrt(p_k)
        G_k  = MUL(g_k, gchan_k < 16 ? u[gchan_k] : 1.0)
        Q_k  = MUL(MUL(G_k, d_k), y_k)
        s_k  = lin ? MUL(G_k, y_k) : HALF(MUL(G_k, y_k))
    a port of kind 0 gives Q_k = s_k = +0 and takes no part in damping
    F    = ADD(SUB(S_n, MUL(A_n, H)), ADD(Q_0, Q_1))
    D    = ADD(A_n, ADD(s_0, s_1))
    c    = MUL(F, recip(D))
    c    = HALF(c) if an active port with d_k != 0 has (d_k > 0 and c > d_k) or (d_k < 0 and c < d_k)
    Hc   = ADD(H, c)

    if F, D, c or Hc is not finite: head, V_n and c_n unchanged, nonfinite error set
    else if c_n = 1:
        head = Hvap
        if last:
            V = SUB(V_n, F)
            if V is not finite: V_n and c_n unchanged, nonfinite error set
            else if 0 < V: V_n = V
            else: V_n = +0, c_n = 0
    else if Hc < Hvap: head = Hvap, c_n = 1       (no integration in this update)
    else: head = Hc

NODE pair update. The first f, issued at slot time x, and the second t, issued at x + 1, each form
the values of a single update from their own reads (above, up to F and D), and with o the port that
is not the pair port::

    B    = SUB(S_n, MUL(A_n, H))                   shared with F
    a    = ADD(A_n, s_o)                           an unused port gives s_o = Q_o = +0
    R    = ADD(B, Q_o)

The second's pass then forms, with s the slope of its own pair port and d its head difference
across the pair valve (d = SUB(H_f, H_t), both heads as the second read them)::

    P    = SMUL(a_f, a_t)      Sa  = ADD(a_f, a_t)      Sr  = ADD(R_f, R_t)
    sA   = SMUL(s, Sa)         sR  = SMUL(s, Sr)
    Pf   = SMUL(F_f, a_t)      Pt  = SMUL(F_t, a_f)
    det  = ADD(P, sA)          N_f = ADD(Pf, sR)        N_t = ADD(Pt, sR)     E = SUB(Pt, Pf)
    y    = HALF(T), (T, T2) the reciprocal seed of det
    c_f  = SMUL(N_f, y)        c_t = SMUL(N_t, y)       r   = SMUL(E, y)
    both c halved if (d > 0 and r > d) or (d < 0 and r < d)
    each c halved if its node's other port, active with d_o != 0, has (d_o > 0 and c > d_o) or
        (d_o < 0 and c < d_o), on the unhalved c; a c is halved once at most
    vapor = (c_f < SUB(Hvap, H_f)) or (c_t < SUB(Hvap, H_t)), on the damped corrections
    if vapor: each c is that node's single-update correction (refined reciprocal, own damping)
    Hc   = ADD(H, c) for each node

    for each node: if F, D, c or Hc (and det unless vapor) is not finite:
        head and c_n unchanged, nonfinite error set
    else if Hc < Hvap: head = Hvap, c_n = 1
    else: head = Hc

Both nodes were unclamped when the first was issued, so the pair update never integrates a cavity
volume. Both heads and clamp flags are written as by an update issued at x + 1. The first reads
both clamp flags in stage 2, as written by updates issued at x - 25 or earlier. If either is set,
the first and the second each run as a complete single update at their own slots, and the second
takes the first's decision without reading the flags again.

A second runs as a pair's second only if the slot word at x is a NODE word of role 1 whose pair port
names it, and its own pair port names that node. Otherwise it runs as a complete single update and
sets the loop hazard bit. A first that is not directly followed by its second writes nothing (no
head, flag or sense capture) and sets the loop hazard bit. A word of pair role 3 runs as a single
update.

SCATTER of end e at node n to line p of lane L, with the constant Y::

    YC   = end record e
    YH   = MUL(Y, H_n)
    Wout = SUB(TWICE(YH), YC)
    qout = SUB(YC, YH)
    write (Wout, qout) to line p of lane L

A NODE update with a valid sense field captures the head it wrote, or the head it kept. A pair's
first captures at its second's write-back. A SCATTER with a valid sense field captures qout.

Ports and files per update
--------------------------

Every SRAM port and every file port is used at one fixed stage, counted in cycles from the slot
word's read in ``u_coef`` (stage 0). The slot word is decoded in stage 2. Where several update kinds
use one port they use it at the same stage, so one issue per cycle never puts two accesses on a
port in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 18 12 10

   * - Resource
     - GATHER
     - NODE
     - SCATTER
     - Ring receive
     - Stage
   * - ``u_coef`` port A
     - read slot word
     - read slot word
     - read slot word
     -
     - 0
   * - ``u_hist_flow`` port A
     - read q of line e
     -
     -
     -
     - 3
   * - ``u_hist_char`` port A
     - read W of line e
     -
     -
     -
     - 7
   * - ``u_hist_char`` port B
     -
     -
     - write Wout (local)
     - write W
     - 11
   * - ``u_hist_flow`` port B
     -
     -
     - write qout (local)
     - write q
     - 11
   * - ``u_node`` port A
     -
     -
     - read record e
     -
     - 5
   * - ``u_node`` port B
     - write record e
     -
     -
     -
     - 12
   * - Head file, own read
     - read H_n (first)
     - read H_n
     - read H_n
     -
     - 2
   * - Head file, port reads
     -
     - read up to two heads (kind 1)
     -
     -
     - 2
   * - Head file, write
     -
     - write H_n
     -
     -
     - 26
   * - Head file, pair write
     -
     - a pair's second writes the first's head
     -
     -
     - 26
   * - Step sum file
     - read S_n, write S_n
     - read S_n
     -
     -
     - 11 and 14, 8
   * - Cavity volume file
     -
     - read V_n, write V_n
     -
     -
     - 20, 26
   * - Clamp flag file
     -
     - read c_n, write c_n
     -
     -
     - 26
   * - Clamp flag file, pair ports
     -
     - a pair's first reads both flags, its second writes the first's flag
     -
     -
     - 2, 26
   * - Node constants
     - read Cs_n
     - read A_n, g0_n, g1_n
     -
     -
     - 5, 2
   * - Line file, issue port
     - read address of e
     -
     - write address of p (local)
     -
     - 2
   * - Line file, receive port
     -
     -
     -
     - write address
     - arrival + 1
   * - Valve channels
     -
     - read u
     -
     -
     - 2
   * - Global constants
     -
     - read delta, Hvap (Hvap also for the pair's vapor test)
     -
     -
     - 2, 21 and 26
   * - Injection FIFO
     -
     -
     - push (remote)
     -
     - 10
   * - Sense capture
     -
     - head
     - qout
     -
     - 26
   * - Sense capture, pair
     -
     - a pair's second captures the first's head
     -
     -
     - 26

The load port writes the SRAMs and files only while the solver is stopped, and the BIST engines use
the macros' BIST ports only in memory BIST, so neither appears in the table.

The stage figures must keep these relations, which the compiler rules below rely on:

* The head write (stage 26) lies 24 cycles after the head reads (stage 2) and the file does not
  forward a write to a read in the same cycle, which gives the visibility rule of 25 cycles. A
  pair's heads are written at its second's stage 26, one cycle after the first's.
* A GATHER reads the step sum in stage 11 and writes it in stage 14, with a bypass from the write to
  the read in one cycle, so two gathers of one node can follow three slots apart (C2).
* A NODE update reads the step sum in stage 8, well inside the 16 slots of C2.
* A local history write (stage 11) lands before any read that C4 allows (stage 3 of a GATHER issued
  at least 16 slots later).

The two-port macros have no collision handling. Under the rules a word is never read and written in
one cycle, and the lane flags any such collision as an error.


Schedule
========

Slot words
----------

Slot s of a step is the 64-bit word at address s of ``u_coef``. Words 320 to 511 are not used by the
schedule. Bits that no field names are zero.

=======  ==========================================================================================
Bits     NOP (op 0)
=======  ==========================================================================================
[63:62]  0
[61:0]   0
=======  ==========================================================================================

=======  ==========================================================================================
Bits     GATHER (op 1)
=======  ==========================================================================================
[63:62]  1
[61:57]  node n
[56:51]  line e (the end's incoming line)
[50]     first: the node's first GATHER in the step
[49:32]  0
[31:0]   K = Y * R (FP32)
=======  ==========================================================================================

=======  ==========================================================================================
Bits     NODE (op 2)
=======  ==========================================================================================
[63:62]  2
[61:57]  node n
[56]     last: the node's last NODE update in the step
[55]     sense valid
[54:50]  sense point
[49:48]  port 0 kind: 0 none, 1 to node ``other`` of this lane, 2 to boundary head u[other[3:0]]
[47:43]  port 0 other
[42:38]  port 0 gchan: 0 to 15 multiply g0 by u[gchan], 16 to 31 by 1.0
[37:36]  port 1 kind
[35:31]  port 1 other
[30:26]  port 1 gchan
[25:24]  pair role: 0 single, 1 first of a pair, 2 second of a pair
[23]     pair port: the port (0 or 1) of kind 1 that names the partner
[22:0]   0
=======  ==========================================================================================

=======  ==========================================================================================
Bits     SCATTER (op 3)
=======  ==========================================================================================
[63:62]  3
[61:57]  node n
[56:51]  own end e (the line it gathered)
[50:48]  destination lane
[47:42]  destination line p
[41]     sense valid
[40:36]  sense point
[35:32]  0
[31:0]   Y (FP32)
=======  ==========================================================================================

Port kind 3 is reserved. The constants that do not fit the slot word (Cs_n, A_n, g0_n, g1_n, and
each line's base, tau and phase) are held in files loaded with the model.

Head visibility and the Newton loop
-----------------------------------

The head file has three read ports at decode (the node's own head and two port heads) and two write
ports at the loop's write-back, the second for a pair's first. The head read at decode is carried down the pipeline to the corrected
head's adder, so the whole update uses one value of H. Slot time t = 320 * step + slot runs on through a run.

  A NODE update issued at slot time t sees, in the head file, the write of every NODE update issued
  at t - 25 or earlier, and of none issued later. Both heads of a pair are written as by an update
  issued at the pair's second slot.

The loop from a head's read to its corrected head's write is therefore 25 cycles, inside the
Statement of Work's bound of 30. The longest chain of the update holds ten two-cycle operations
(d, the two of the square root's refinement, Q, the two sums of F, the two of the reciprocal's
refinement, the correction and Hc),
with the seed lookups, the damping and clamp selects and the operand registers around them.

The pair solve takes the same ten operations on its longest chain. Its products and sums
replace the reciprocal's refinement, and the seed of det is looked up in stage 20 instead of the
derivative's in stage 16. Every NODE update forms a and R in stages 12 to 14. In the second's
pass the first's values are one stage ahead and are taken from the pipeline registers.

================  ====================================================================
Stages            Pair solve, in the second's pass
================  ====================================================================
12 to 14          a = A_n + s_o and R = (S_n - A_n * H) + Q_o, in every NODE update
14 to 16          SMUL(a_f, a_t), a_f + a_t, R_f + R_t
16 to 18          SMUL of s with both sums, SMUL(F_f, a_t), SMUL(F_t, a_f)
18 to 20          det, both numerators, and E = SMUL(F_t, a_f) - SMUL(F_f, a_t)
20                reciprocal seed of det, y = HALF(T)
21 to 23          c_f = SMUL(N_f, y), c_t = SMUL(N_t, y), r = SMUL(E, y)
23                damping of both corrections
24 to 26          both corrected heads, vapor clamp, both writes
================  ====================================================================

The loop of the pair's second is therefore 25 cycles, and that of its first, whose head is read one
cycle earlier, 26 cycles, inside the bound of 30. The compiler places a pair's two updates in
adjacent slots and sweeps with a period of at least 26 slots in a lane that has a pair.

A node can be updated again only after its write-back, so a sweep fills its slots only if the lane
owns at least as many nodes as the loop has cycles. At the peak workload a lane owns 25 or 26
nodes. A lane of N nodes that sweeps them in a fixed order meets each node again after exactly N
slots, so with N = 25 or 26 every slot of the sweeps is used and C1 holds. Eight sweeps take 200 or
208 slots, which leaves 120 or 112 slots, one GATHER and one SCATTER for each of 60 or 56 pipe ends.
With the gathers first, taken in rounds (every node's first end, then every node's second end and
so on, which keeps two gathers of one node at least 3 slots apart for C2), then the sweeps in node
order, then the scatters, the last node's first NODE update comes N slots after its last gather
(C2 asks 16) and the first node's first scatter N slots after its last NODE update (C3 asks 25). A 30-cycle loop would leave five to eleven
slots of every lane empty (design review R1).

A pair's first is read again only 26 slots after its last read, so a lane with a pair sweeps with a
period of 26. With 26 nodes that changes nothing, and the built block's peak workload (one lane of
26 nodes) fills 320 of 320 slots. A lane of 25 nodes with a pair leaves one slot of each sweep empty,
which no GATHER or SCATTER may take, so at two to six lanes the workload gives such lanes 56 pipe
ends and they fill 312 of 320 slots.

Compiler rules
--------------

The schedule compiler (``model/compiler.py``) checks every schedule against these rules before it is
loaded. Slot distances are in slot time, across step boundaries.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Rule
     - Requirement
     - Reason
   * - C1
     - Two NODE updates of one node are at least 25 slots apart. After a pair's first, the distance is counted from the pair's second.
     - The second must see the first one's head. The lane flags a loop hazard if this is broken, and the update still follows the visibility rule, so the lane and the model agree.
   * - C2
     - A GATHER of node n is at least 3 slots after the previous GATHER of n. A NODE update of n is at least 16 slots after n's last GATHER.
     - The step sum is read, added to and written back over three cycles, and a NODE update must see the complete sum.
   * - C3
     - A SCATTER of n, and the first GATHER of n in the next step, are at least 25 slots after n's last NODE update, counted from the pair's second for a pair's first.
     - Both read H_n, which must be the head of the last sweep.
   * - C4
     - A local history word is read at least 16 slots after it is written.
     - The write stage lies after the read stage, and a two-port macro must never read and write one word in one cycle.
   * - C5
     - A line written from another lane has tau of at least 2. Each lane issues at most one remote SCATTER in any 4 consecutive slots, and none in slots 304 to 319.
     - A remote word may arrive after the step boundary and must not meet the word read in the next step. The rate keeps the ring within its capacity (see Exchange ring).
   * - C6
     - Each sense point is written by at most one update per step. ``first`` is set on exactly the first GATHER and ``last`` on exactly the last NODE update of each node. Every node has at least one GATHER and one NODE update.
     - The sense frame must be unambiguous. The step sum is started once per step, and a node without a GATHER would carry the previous step's sum.
   * - C7
     - Lines do not overlap and base + tau <= 511. A port of kind 1 names another node of the same lane. A node has at most two ports. Every line that is read has exactly one writer. Reserved bits and port kind 3 are not used. A pair's second directly follows its first in the same step (no first in slot 319), the pair ports of both name each other with equal gchan and g, both carry the same last flag, a node belongs to one pair at most, and every NODE update of a paired node is an update of its pair.
     - Each line owns its tau + 1 words. A lane reads only its own head file. Fields outside their range have no defined meaning.
   * - C8
     - The compiler reports the number of non-NOP slots of each lane.
     - The workload must give 320 in every lane of 26 nodes, the throughput target, and 312 in a lane of 25 nodes with a pair.

Since the ring's timing does not depend on data, the compiler replays the exchange ring and the
receive FIFOs of every schedule cycle by cycle. The replay starts from an empty ring at the start of
a run and repeats the step's slot words until the ring's state at a step boundary repeats. The update
issued at slot time t is in stage k in cycle t + k. The schedule is rejected with the rule error
``ring`` when:

* a push finds its injection FIFO or receive FIFO holding eight entries,
* a remote word reaches its line file two or more step boundaries after its issue, where the parity
  no longer names its step, or
* a remote word is written through port B no earlier than the flow read (stage 3) of the GATHER that
  first reads it, tau steps after its issue.

A replay whose state has not repeated after 64 steps also rejects the schedule. At one lane there is
no ring, and the replay reports that it has nothing to judge. At five and six lanes C5 alone does not
bound the injection FIFO (see Exchange ring), so the replay is what keeps a schedule within it.

These details of the ring's timing, which the sections below leave open, are taken from its RTL:

* The injection FIFO has no bypass. A packet pushed in stage 10 enters the ring in stage 11 at the
  earliest and reaches the next stop one cycle later.
* A FIFO that holds eight entries refuses a push even in a cycle in which it is popped, and the push
  counts as an overflow.
* A removed packet enters the receive FIFO with its write address in the cycle after its arrival,
  and leaves it one cycle later at the earliest. It cannot leave in a cycle in which a local SCATTER
  is in stage 10, and it is written through port B in the cycle after it leaves.
* The line file changes to the next step's phases and parity when slot 0 of that step reaches
  decode (stage 2).

A remote word for the next stop is therefore written 15 cycles after its issue at the earliest.

Scatter placement
-----------------

The list schedule places the GATHERs, the sweeps and the SCATTERs of each lane by itself, in the
order given under Head visibility and the Newton loop. The compiler then places the SCATTERs of all
lanes again, together and slot by slot, while it runs a model of the ring and its FIFOs alongside.
GATHER and NODE updates keep their slots, and a SCATTER may take any slot that they leave free within
its window. The window opens 25 slots after the node's last NODE update (C3). It closes at slot 303
for a remote word (C5). For a local word it closes at slot 319, or earlier when the line is read
less than 16 slots after that in a later step (C4).

In each free slot a lane takes the first of these that applies:

1. A ready remote word, if its injection FIFO is empty and fewer than two words are bound for the
   destination lane, counting those waiting for injection, on the ring and in its receive FIFO.
   Of several, the word whose destination has the fewest words bound for it goes first.
2. A ready local word, if no word is bound for the lane itself, so that its receive FIFO can drain
   through port B.
3. No SCATTER.

A choice stands only if the SCATTERs still to be placed fit their windows in the free slots that
remain, taken earliest deadline first. Otherwise the lane takes the SCATTER that keeps them
placeable. At one lane there are no remote words, and the placement is that of the list schedule,
with the SCATTERs in sweep order. The replay then judges the placed schedule.

A lane whose 320 slots are all used has no free slot besides those of its SCATTERs, so only their
order can change. At the workload these are the slots after the last sweep. Words that reach such a
lane while it writes its local words wait in its receive FIFO, which drains in the cycles of the
lane's own remote sends and then in the next step's gathers.

Every test case passes the replay at every lane count from 1 to 6, as compiled and as loaded, so the
compiler serves LANES 1 to 6. Any other network is still judged by the replay. At every lane count
the largest figures over all cases are those of the workload:

=====  ===============  ===============  =====================
Lanes  Injection FIFO,  Receive FIFO,    Remote word written,
       most entries     most entries     cycles after issue
=====  ===============  ===============  =====================
2      1                2                55
3      1                2                57
4      1                2                57
5      1                2                57
6      1                3                59
=====  ===============  ===============  =====================

The figures come from run ``compiler_lanes`` (``python3 model/test_compiler.py``).


Delay lines
===========

A line of tau steps (1 to 511) occupies tau + 1 words from its base in both history SRAMs, so the
word written and the word read in one step always differ. Each line has a phase counter of 9 bits in
the line file, loaded with the model. In a step the line is read at
``base + (phase == tau ? 0 : phase + 1)`` and written at ``base + phase``. At every step boundary
inside a run every phase advances, ``phase = (phase == tau) ? 0 : phase + 1``. The first step of a
run uses the phases as they stand: the loaded ones after a load, otherwise those of the previous
run's last step, not advanced. A word written in step s is read in step s + tau.

The counters wrap at each line's own length and no step count enters an address. A global count of
32 bits would wrap after 2^32 x 2.5 us = 2.98 hours, and since 2^32 is not a multiple of tau + 1 the
lines would then read stale words (design review R11). The step count register has 48 bits and lasts
2^48 x 2.5 us = 22.3 years, against the 15 years of running the simulator is built for.

Every history write carries the parity of the step in which its SCATTER was issued. A write that
reaches the line file in a later step than its issue, which happens to remote words arriving after
the boundary, takes the previous write address, ``base + (phase == 0 ? tau : phase - 1)``. With
tau >= 2 that word differs from the one the line reads in the new step
(``phase + 1`` modulo tau + 1). One bit of parity is enough because every remote word is written
in its issuing step or the next, as shown below.


Exchange ring
=============

A SCATTER whose destination is another lane sends a packet over the exchange ring. The ring is
unidirectional with one register per hop and visits the lanes in the order even lanes ascending,
then odd lanes descending (0, 2, 4, 3, 1 at five lanes), so that no hop spans more than two lane
columns. A packet carries a valid bit, the destination and source lanes, the destination line, the
step parity and the 64 bits of characteristic and flow.

Each lane pushes its remote scatters into an injection FIFO of eight entries in stage 10. A stop
passes on every packet in flight that is not addressed to it, and injects the head of its FIFO into
any cycle in which its outgoing register is free, including a cycle in which it removes a packet
addressed to itself. A removed packet takes its write address from the line file in the next cycle
and waits in a receive FIFO of eight entries. The receive FIFO writes both history SRAMs through
port B in every cycle in which port B has no local scatter write, so local scatters keep port B at
their stage and received words take the free cycles. A SCATTER to a lane number of LANES or above is
dropped at the sender, and a packet that comes back to its sender is removed. Both set the lane's
routing error, and an overflow of either FIFO sets its overflow error.

Ring capacity and the injection FIFO
------------------------------------

A link is crossed by the packets of at most LANES - 1 senders, since the stop just past it never
sends over it. Under C5 each sender injects at most one packet in four cycles, so a link carries at
most (LANES - 1) / 4 of its capacity. The largest occupancy, latency and drain time follow from
every periodic send pattern that C5 allows (every phase and destination of one send in four slots)
and from 10^6 random patterns that keep C5:

=====  ============  ==================  ======================  =======================
Lanes  Largest link  Injection FIFO,     Latency from injection  Ring empty after the
       load          most entries        FIFO to arrival         last send, cycles
=====  ============  ==================  ======================  =======================
3      1/2           1                   4                       4
4      3/4           2                   8                       7
5      1             11                  47                      18
6      5/4           not bounded         not bounded             not bounded
=====  ============  ==================  ======================  =======================

At three and four lanes the injection FIFO never holds more than two packets. At five lanes a link
can be fully loaded, and a pattern in which lost slots accumulate reaches eleven entries. At six
lanes the load exceeds the capacity (every lane sending to its predecessor at the full rate queues
18 packets). At five and six lanes the compiler's replay is therefore what guarantees a schedule,
and the workload's schedule must pass it.

Receive FIFO
------------

Let the receive FIFO of a lane be non-empty from some cycle through cycle t, an interval of T
cycles with a local scatter writes and r arrivals. The FIFO drains a word in each of the T - a cycles
without a local write, and the ring delivers at most one word per cycle, so at t it holds
r - (T - a) words, which is at most a and at most r, and it stays non-empty only while a + r > T.
Each of the lane's 64 lines is written once per step, locally or from the ring, at slots that repeat
from step to step apart from the ring latency, so any window shorter than 320 - 47 cycles holds at
most 64 write events. A non-empty interval is therefore shorter than 64 cycles and holds at most
min(a, r) <= 32 words. The receive FIFO has eight entries, so the compiler's replay checks each
schedule's actual figure against them.

Every remote word is written before its first read:

* A remote SCATTER is issued by slot 303 and pushed in stage 10, by slot 313.
* It arrives within the latency of the table above, 47 cycles at the most under C5 alone, which is
  slot 40 of the next step.
* It waits in the receive FIFO for less than 64 cycles, so it is written by slot 104 of the step
  after its issue, and the parity names its step without ambiguity.
* With tau >= 2 its first read is in step s + 2 or later.

At three lanes every remote word reaches its line file by slot 318 of its own step, so the previous
write address is used only from four lanes on.


Loading
=======

A run reads nothing that it has not written itself or that the load port has not written first
(design review R4). While the solver is stopped the load port writes, lane by lane:

* every slot word 0 to 319 of ``u_coef``,
* every word of every line, base to base + tau, in both history SRAMs,
* the end records 0 to 63 of ``u_node``,
* every head, cavity volume and clamp flag, the node constants, and the line file with its phases,
* the global constants Hvap and delta, and the valve channel values used until the first valve
  frame.

The step sums are started by each node's first GATHER (C6), and the FIFOs, the ring and the
pipelines are empty after reset and after every stop, so none of them is loaded. A core reset or a
memory BIST run leaves the loaded state undefined, and a run started without a new load takes the
phases of the previous run's last step, so the model is loaded before every run.


Run control
===========

The sequencer starts a run when CTRL.run is 1, the solver is stopped, memory BIST is not active and
no load word is in flight, and at least 16 cycles after its core reset synchronizer released. Every
lane has its own reset synchronizer, so lanes may leave reset a cycle apart. The 16 cycles make sure
all of them are out of reset when the start reaches them, through pipelines of equal length, and
all lanes issue slot 0 of step 0 in the same cycle. The step count is set to zero at the start.

At the end of every step the sequencer continues if CTRL.run is still 1. When it is 0, the current
step completes, the pipelines, FIFOs and ring drain, the sense frame of the last step is taken into
the send buffer or dropped, and STATUS.running falls, while that frame may still wait at the port.


Clocks
======

============  ============  ==================================  ==================================
Clock         Port          Period                              Domain
============  ============  ==================================  ==================================
``core_clk``  core_clk      7.8125 ns in func and mbist,        Lanes, hub, streams, BIST
                            40 ns in shift
``ring_clk``  ring_clk      40 ns in every mode                 Register ring node, BIST result
                                                                pins, scan chain 15
============  ============  ==================================  ==================================

The two clocks are asynchronous. Every crossing goes through ``hns_sync``, as a two-flop
synchronizer or as payload registers held stable under a synchronized request and acknowledge.
Setup is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, hold at the slow and fast
corners, with uncertainty of 0.23 ns for setup and 0.05 ns for hold. Clock gates are the kit's
sg13g2_slgcp_1, enabled in shift by scan_en.


Resets
======

core_rst_n and ring_rst_n are asserted asynchronously and released through reset synchronizers of
two flops. The hub and every lane have their own core reset synchronizer. Each reset is also
synchronized into the other domain, where it clears that side of the register ring crossing. In
test_mode the synchronizers are bypassed, so the reset pins control every flip-flop during scan.

Each reset must be held for at least 16 ring_clk periods (640 ns). The crossing must be clean before
the reset ends, or a request held on one side could be replayed. At the slower clock this takes:

========================================================  ===============
Event                                                     ring_clk periods
========================================================  ===============
Reset seen in the other domain (two stages and phase)     3
Other side of the crossing cleared                        1
Cleared request or acknowledge back through two stages    3
Total                                                     7 (280 ns)
========================================================  ===============

16 periods cover this more than twice over, for either reset alone and for both together in any
overlap. The release order is free.

A core reset alone stops the solver at once, clears the lanes' pipelines, the ring, the FIFOs, the
sequencer, the stream ports and every core register, and leaves the loaded state undefined. The
register ring keeps working. While the ring side sees the core in reset, the ring node answers every
access to a core register itself with status 1 (core in reset), and an access already in the
crossing when the reset begins also gets exactly one such reply. No stream port accepts a transfer
until the core is out of reset.

A ring reset alone clears the ring node, its packet state and the BIST result pins. Run control and
every register that governs the solver live in the core domain, so a ring reset never stops a running
solver. The payload registers of the crossing have no reset and hold from a request until it is
acknowledged or cleared, so a ring reset during a register write lets the write take effect with
its data or not at all, and never writes cleared data.


Modes
=====

=========  =========  =======  ==========  ===============================================
Mode       test_mode  scan_en  mbist_mode  Use
=========  =========  =======  ==========  ===============================================
``func``   0          0        0           Solver, streams and register ring
``shift``  1          1        0           Scan shift at 25 MHz on both clock ports
``mbist``  0          0        1           Memory BIST at 128 MHz through the BIST ports
=========  =========  =======  ==========  ===============================================

Every flip-flop is a scan flip-flop. Chains 0 to 14 hold the core_clk flip-flops, stitched by
placement and balanced within 10% of each other's length. Chain 15 holds every ring_clk flip-flop.
No chain ends on a synchronizer's first stage.

The BIST_EN guard rule applies to every SRAM. MEN and BIST_MEN are low in the two cycles before and
the two cycles after every change of BIST_EN. The datasheet forbids an access in the cycle on either
side of a change, and the Liberty has no arc that would let timing check it, so the wrappers hold an
assertion of the rule. BIST_EN is driven from a flop in the core domain. A core reset may come in
the middle of a March run. It clears the engines' enables at once, and BIST_EN only after it has
been seen low at three core_clk edges, so the rule holds whatever the moment of the reset.

Scan shift. test_mode is changed only while both resets are asserted. In test_mode MEN and BIST_MEN
are forced low, so shift never accesses an SRAM. The BIST_EN flop is a scan flip-flop like every
other and takes the chain's values during shift, which no SRAM sees while both enables are low. It
is reset before test_mode falls. The BIST
engines do not start while test_mode is high, so a BIST requested then never completes. After
test_mode falls, both resets are held for their minimum length and the model is loaded again.

Memory BIST entry. mbist_mode rises and is synchronized into core_clk. The controller clears
CTRL.run and holds it clear, closes the load port, and waits until the sequencer has stopped at a
step boundary, the lanes are idle and no load word is in flight. It then keeps MEN low for four
cycles, raises BIST_EN, waits four more cycles and starts the March C- engines on both ports of
every SRAM. Four cycles leave room for one register stage inside the lanes on top of the rule's two.

Memory BIST exit. mbist_mode may fall at any time. A BIST run in progress completes first, and a
stop still in progress is abandoned with CTRL.run left clear. The controller keeps BIST_MEN low for
four cycles, lowers BIST_EN and waits four more cycles before the port and the sequencer are opened
again. The SRAMs hold March patterns, so the model is loaded before the next run.


Floorplan
=========

The outline is a 3:2 rectangle. Its core gives 62% utilization at the floorplan, taken as the
standard-cell area of the scan-inserted netlist over the core area less the SRAM footprints and
their halos. The outline is computed from the first synthesis and fixed at RTL freeze, and LANES
follows trial synthesis (see Sizing below).

::

                              north edge                          load_*
     +----------+----------+----------+----------+----------+------+
     | Hc ch  C | C  ch Hc | Hc ch  C | C  ch Hc | Hc ch  C |      |
     |----- middle band: pipelines, ring, clock trunk ------|  hub |  valve_*
     | Hf ch  N | N  ch Hf | Hf ch  N | N  ch Hf | Hf ch  N |      |  sense_*
     +----------+----------+----------+----------+----------+------+  step_strobe
       lane 0     lane 1     lane 2     lane 3     lane 4
                              south edge

     Hc u_hist_char, Hf u_hist_flow, C u_coef, N u_node, ch the lane's logic channel

The south edge carries the scan pins below the columns whose flip-flops they stitch, core_clk and
core_rst_n near the centre, and the ring, BIST, test and ring clock and reset pins towards the hub.

Each lane is a column, lane 0 at the west edge. Within a column the SRAMs are rotated into two
vertical strips with their pin edges facing the lane's logic channel between them: the history
SRAMs in one strip (characteristic north, flow south), the coefficient SRAM (north) and node SRAM
(south) in the other. Even lanes have the history strip to the west. Odd lanes are mirrored, so the
strips of neighbouring lanes stand back to back and no pin edge faces another macro. Each DOUT
capture flop and each SRAM input register sits in the channel beside its pin. Placement blockages
keep cells out of the halos.

The middle band runs the full width between the north and south SRAMs. It holds each lane's FP32
pipeline, the exchange ring, the clock trunk and the stream distribution to the hub. The hub column
lies along the east edge and holds the east and north port registers, the sequencer, the ring node,
the BIST controller and the frame buffers. Signal routing uses Metal1 to TopMetal1, and over the
SRAM strips only Metal5 and TopMetal1 are free.

Sizes at five lanes
-------------------

The rotated macros measure 219.77 um (history), 191.34 um (coefficient) and 136.97 um (node) across
the column. The two strips of a column take 219.77 + 191.34 = 411.11 um of a column about 560 um
wide, which leaves about 150 um for the channel and the halos. The height stacks the taller north
macro, the band and the taller south macro, 784.48 + 460 + 702.83 = 1,947.3 um, plus halos and the
edge, about 1,990 um. The width is 5 x 560 + 150 (hub) = 2,950 um plus the edges, about 2,980 um,
so the outline is about 2,980 x 1,990 um (5.9 mm2). The kit's macros take 0.548 mm2 per lane,
2.74 mm2 at five lanes. What remains, less the halos, holds about 1.75 mm2 of cells at 62%, about 97,000 cells at the
Statement of Work's ratio of 1.8 mm2 for 100,000.

At three lanes the SRAM stack still sets the minimum height, the band shrinks with the logic, and
the columns widen to about 870 um, with the outline derived the same way from the cell area.

RTL freeze and outline
----------------------

RTL freeze is declared at commit 1cae6fc, the last change to ``rtl/``. Later RTL changes need a
reason from a sign-off report, a review row or a failing test, and each one names it. The outline is
fixed with the frozen netlist as follows.

============================================  ======================
Quantity                                      Value
============================================  ======================
Standard-cell area after synthesis            1,923,973 um2
Area added by the scan flip-flops             302,845 um2
Cell area at the floorplan (A)                2,226,818 um2
Cell area at 62% utilization (A / 0.62)       3,591,642 um2
SRAM footprints with their halos              651,175 um2
Core area needed                              4,242,817 um2
Core on the row and site grid                 2,531.52 x 1,678.32 um, 4,248,701 um2
Core margin on every side                     10.08 um
Die (outline, 3:2)                            2,551.68 x 1,701.00 um
Die area                                      4,340,408 um2 (4.34 mm2)
Utilization at the floorplan                  61.90%
============================================  ======================

The die is the 3:2 rectangle whose core, inside an edge margin of 10.08 um, holds the needed area
once rounded to whole rows and sites. The figures come from the floorplan stage of run
``rc1``, which rebuilt the frozen RTL from synthesis (``build/hns/logs/floorplan.log``).

Change after freeze
-------------------

The RTL changed after freeze for one reason, the failing convergence check: valve-joined node pairs
stood up to 1.24 m from the converged solution after eight sweeps. The pair solve (see Valve-joined
pairs), the changes from its review (design review S6 to S24) and a register for the root adders'
operand selects, which the larger netlist needed to meet the clock, are the only RTL changes since
1cae6fc. The outline stays as frozen. The floorplan takes it from the flow settings, and the
utilization at the floorplan rises from 61.90% to 72.33% (``runs/closure.rst``).

Final figures
-------------

The figures below come from layout ``pair3`` (``runs/closure.rst``), on the RTL with the pair solve.

============================  ==========================================
Figure                        Value
============================  ==========================================
LANES                         1 (trial synthesis, see below)
Cells after synthesis         144,858
Instances after routing       166,336 without fill (scan, trees, repair)
Standard-cell area            2.27 mm2, 2.60 mm2 with scan flip-flops
Outline (um)                  2,551.68 x 1,701.00 (4.34 mm2)
Utilization at floorplan      72.33% (architecture's definition)
Lane column width (um)        2,043.4, channel 1,572.3
Hub column width (um)         488.2
Middle band height (um)       146.6
============================  ==========================================

Sizing
------

The first synthesis counts cells at LANES = 5. LANES is then set within 3 to 6 to the value whose
count comes nearest 100,000 cells, and the floorplan and the peak workload follow it (design review
R8). The peak workload keeps 25 or 26 nodes per lane at any lane count.

A lane synthesizes to about 96,000 cells, of which the 13 multipliers and 12 adders of its FP32
pipeline are about 54,000, so every count in the range is far above the plan (324,642 cells at three
lanes, 532,913 at five). Three lanes would also exceed what the sign-off command can run on the
block's machine, about 150,000 cells at 130 nm. The count therefore goes below the range, to LANES =
1 at 116,266 cells (``runs/trial_synthesis.rst``). With one lane the exchange ring has no other
stop: its queues and hop registers are not built, and a SCATTER to any other lane sets the ring
error bit. The synthesized netlist keeps two registers of the ring at one lane, the route error bit
and the idle flag, and no other cell (runs ``rc1`` and ``pair3``). Both stay because the lane's
error word and its idle flag read them at every lane count. The peak workload is 26 nodes in the one
lane, eight sweeps a step, all 320 slots filled. The 1.8 mm2 of cells and 2.3 mm2 of SRAMs of the
Statement of Work's estimate become 2.23 mm2 of cells with scan at freeze (2.60 mm2 with the pair
solve) and 0.55 mm2 of SRAMs.


Power grid
==========

VDD and VSS are each fed from the chip grid at six taps, three on the north edge and three on the
south edge at x = W/6, W/2 and 5W/6, with VSS beside VDD. TopMetal1 straps run north to south over
the whole die and carry the taps' current. Metal5 straps run east to west across the full width,
over the SRAM strips as well as the logic, and spread it. The standard-cell rails join TopMetal1
through via stacks, and each SRAM's Metal4 supply pins join the TopMetal1 straps that cross them.
TopMetal2 belongs to the chip grid and is not used.

Current
-------

The grid was sized for an estimated peak of 300 mW at the typical corner. At 1.25 times peak on
1.2 V that is 1.25 x 300 / 1.2 = 312.5 mA, about 310 mA per rail, and 52 mA per tap. The sign-off
run's workload gives 140.3 mW at one lane (run ``signoff-rc2``), so 146 mA per rail and 24 mA per
tap at 1.25 times, under half the sizing current.

Electromigration
----------------

The kit's DC limits are derated to 50%, and every supply wire and via stays under 70% of the derated
limit at 1.25 times peak, which is 35% of the kit's limit.

===================  =============  ===================
Layer                Kit DC limit   Allowed (35%)
===================  =============  ===================
TopMetal1            15 mA/um       5.25 mA/um
Metal2 to Metal5     2 mA/um        0.70 mA/um
Metal1               1 mA/um        0.35 mA/um
TopVia1              1.4 mA/cut     0.49 mA/cut
Via1 to Via4         0.4 mA/cut     0.14 mA/cut
===================  =============  ===================

Each tap's 52 mA therefore needs at least 52 / 5.25 = 9.9 um of TopMetal1 per rail where it enters,
and the whole rail needs at least 310 / 0.49 = 633 TopVia1 cuts between TopMetal1 and Metal5. An
SRAM pin needs its macro's supply current over 0.14 mA in Via4 cuts.

IR drop
-------

Static drop must stay within 2% of 1.2 V (24 mV) at 1.25 times peak power. Drop scales with current,
so at the measured peak workload the limit is 1.6%. The block is hardened flat as one level, so the
whole limit is its own.

With Metal5 straps over the logic only, each tap's current would run about 800 um down TopMetal1 to
the middle band before it could spread, and a sheet model of one tap's share gives 34 mV (2.8%).
With TopMetal1 at about 35% density per rail and full-width Metal5 at about 10% per rail, the same
model gives 14 to 21 mV. Metal5 density trades directly against the signals that cross the lanes.


Clock tree
==========

core_clk enters at the south edge near the centre line. Its root lies in the middle band, and
trunks of double width and double spacing run along the band to each lane's branch point and to the
hub. Insertion delay must stay within 3.0 ns and skew within 0.6 ns. The SRAM clock pins may be
tapped up to 0.3 ns ahead of their capture flops, within that skew, to relieve the read path and the
input hold (see below). The east port registers need a short branch of their own (see below).
ring_clk has a small tree of its own in the hub.


Timing budgets
==============

========================================  ========================================  ==========
Path                                      Derivation                                Budget
========================================  ========================================  ==========
East port to or from its register         7.8125 - 5.1 - 0.23                       2.48 ns
North port                                7.8125 - 3.5 - 0.23                       4.08 ns
Register ring and scan ports              40 - 0.4 x 40 - 0.23                      23.8 ns
SRAM DOUT to capture flop, 512x32         7.8125 - 1.05 x 6.70 - 0.23 - 0.29        0.26 ns
SRAM DOUT to capture flop, 512x64         7.8125 - 1.05 x 6.56 - 0.23 - 0.29        0.40 ns
SRAM DOUT to capture flop, 256x32         7.8125 - 1.05 x 5.39 - 0.23 - 0.29        1.63 ns
Exchange ring hop (about 1.1 mm)          7.8125 - 0.23                             7.58 ns
Newton loop, head read to head written    visibility rule                           25 cycles
========================================  ========================================  ==========

East ports. The neighbor's ports are unregistered, so only 2.48 ns remain inside the block, less
setup and derate. Each east port is registered in a flop beside its pin. For an output the budget
holds the clock insertion delay to that flop, its clock-to-output delay (0.28 ns at slow) and the
pin buffer (0.16 ns), with 5% derate, so the insertion delay to the east port registers must stay
below about (2.48 / 1.05) - 0.44 = 1.9 ns. Their inputs have a minimum external delay of zero, so
each needs hold delay of about the insertion delay at the fast corner.

SRAM read. Clock to DOUT at the slow corner is up to 6.70 ns for the 512x32, 6.56 ns for the 512x64
and 5.39 ns for the 256x32 macro, before the 5% derate. The capture flop's setup is 0.29 ns. Every
DOUT bit is captured by a flop at the macro pin with no logic in between. The early SRAM clock tap
adds its lead to these margins, and derate on the clock path that the macro and its capture flop do
not share takes from them.

SRAM input hold. Hold at the data inputs is about 1.0 ns at the slow corner (0.85 ns at the address),
against about 0.36 ns from a register beside the pin. With the 0.05 ns uncertainty a data pin lacks
0.69 ns and an address pin 0.54 ns. A lane has 676 timed SRAM inputs (functional and BIST address,
data and enables, the masks being tied), which would need about 1,200 delay cells
(sg13g2_dlygate4sd3_1 gives about 0.58 ns at slow). The early SRAM clock tap of 0.3 ns cuts the lack
to 0.39 ns and 0.24 ns, one delay cell per pin, about 680 per lane, 3,400 at five lanes. Launching
the SRAM inputs from the falling edge is the alternative, if the shift and hold checks stay clean.
These figures rest on the kit's SRAM Liberty models, and routed hold at both corners decides.

Newton loop. The loop cannot be deepened, so long paths are removed in the RTL before the first full
pass.


Derivative with three hardened lanes
====================================

The derivative ``hns3`` carries three lanes, 960 updates a step and 12 SRAMs, inside the Statement
of Work's range of 3 to 6. One level of the sign-off flow holds about 150,000 cells, and the lane
alone synthesizes to about 128,000, so the lane is hardened once as a level of its own
(``hns3_lane``) and placed three times under a new top. The one-lane block ``hns`` stays as
released and builds from the same sources.

Levels
------

=============  ==========================================================================  =====================
Level          Contents                                                                    Design file
=============  ==========================================================================  =====================
``hns3``       hub (sequencer, stream ports, register ring, BIST controller), lane          ``designs/hns3.json``
               wiring and repeaters, three copies of ``hns3_lane``
``hns3_lane``  one lane: FPU, Newton and cavitation update, delay-line addressing, head    ``designs/hns3_lane.json``
               and node files, exchange ring stage, lane BIST, its four SRAMs
=============  ==========================================================================  =====================

The lane is one master for all three copies and is instantiated with no parameter override. Its
index comes in on ``lane_strap``, tied to the lane number at the top, and the lane count is fixed
at three inside ``hns3_lane``. In ``hns`` the same ``hns_lane`` takes its index from a constant, and
its synthesis gives the release netlist bit for bit. ``hns3`` instantiates the hub of ``hns`` with
``HARDENED`` set, which places the hardened lanes as ``u_hns.gen_hard_lane[k].u_lane``. Clocks,
modes and top ports keep the names of ``hns``.

The exchange ring runs lane 0, lane 2, lane 1 and back to lane 0 (even lanes ascending, then odd
lanes descending). Lane 0 is the north band and lane 2 the south one, so the longest hop is the one
from lane 0 to lane 2, which passes the middle band through the hub column (about 2.1 mm).

Lane ports
----------

Every lane port lies on the lane's east edge and faces the hub column. The lane registers its
inputs on entry (load bus, sequencer issue, valve channels) or in its first stage (ring, error
clear), and every output leaves a register. No register was added at the boundary for the
derivative, so the sense capture latency and the slot timing are those of ``hns`` in every copy.
Each signal input has an antenna diode in the row beside its pin, which the lane's abstract states
as diffusion area, so that the top's wires into the pin stay within the antenna ratio.

=====================================================  =====  =====  ====================
Group                                                  Dir.   Bits   Budget after clock
=====================================================  =====  =====  ====================
lane_strap                                             in     3      4.0 ns (static)
seq_issue, seq_slot, seq_step_start                    in     11     4.0 ns
ld_valid, ld_space, ld_lane, ld_addr, ld_data          in     89     4.0 ns
valve_u                                                in     512    4.0 ns
error_clear                                            in     5      4.0 ns
ring_in                                                in     78     4.0 ns
bist_en, bist_start                                    in     2      4.0 ns
sense_*, pair_sense_*                                  out    76     6.3 ns
lane_issue, lane_idle, lane_error                      out    7      6.3 ns
ring_out                                               out    78     6.3 ns
bist_done, bist_fail                                   out    5      6.3 ns
scan_in, scan_out                                      both   13+13  16 ns in shift
core_clk, core_rst_n, test_mode, scan_en               in     4
=====================================================  =====  =====  ====================

A hop across the boundary has the core period less the setup uncertainty, 7.8125 - 0.23 = 7.58 ns.
It is split into at most 1.5 ns from the launching register to its port, at most 2.5 ns of wire
and repeaters in the top, and 3.58 ns from the receiving port to its register. An input therefore
arrives 1.5 + 2.5 = 4.0 ns after the clock, and an output is needed 7.8125 - 1.5 = 6.3 ns after it.
The longest wire is the ring hop from lane 0 to lane 2, about 2.1 mm, which takes about 1 ns with
repeaters at the slow corner and fits the 2.5 ns. Budgets count from the mean clock arrival at the
lane's registers, as at the top.

The reset pins are bounded like crossings, from the top's port to every flip-flop, by one core
period (7.8 ns, the locked limit of a max delay) at the top, and the lane's own constraints hold
core_rst_n to 7.8 ns from its pin. In func and mbist each lane releases the reset through its own
synchronizer, so the two bounds meet at the synchronizer. In shift the resets bypass the
synchronizers and drive every flip-flop directly, so flat the path takes both shares (about 9 ns).
In shift the top therefore times core_rst_n as an input of the shift clock: the tester drives it
within 2 ns of the clock's edge, and recovery and removal are checked at every flip-flop against
the 40 ns period. Into the ring clock's synchronizer it stays a crossing, bounded at 7.8 ns from
the clock's edge. ring_rst_n stays in the hub and keeps its bound in every mode.

Outline
-------

The outline is a 3:2 rectangle at 62% starting utilization, by the definition of ``hns``: the
cell area with scan flip-flops over the core less the SRAMs and their halos. Trial synthesis of
both levels gives the areas below (``runs/trial_synthesis3.rst``).

==================================================  ==========================
Quantity                                            Value
==================================================  ==========================
Lane, cells after synthesis                         127,637 (18,961 flip-flops)
Lane, cell area with scan flip-flops                2,238,761 um2
Hub at three lanes, cells after synthesis           26,323 (5,411 flip-flops)
Hub, cell area with scan flip-flops                 534,243 um2
Cell area, three lanes and hub (A)                  7,250,526 um2
SRAM footprints with halos, 12 macros               1,953,636 um2
Die, 3:2                                            4,536.00 x 3,024.00 um (13.72 mm2)
Core, inside a margin of 10.08 um                   4,515.84 x 3,003.84 um
Utilization at the floorplan                        62.4%
Lane band (lane die)                                4,193.28 x 975.24 um, 65.1% inside it
Hub column                                          322.56 um wide, 55% inside it
North and south edge strips                         39.06 um each
==================================================  ==========================

This is far above the Statement of Work's estimate of under 6 mm2, which rests on 1.8 mm2 of cells
for the whole block and about 18,000 cells a lane (``runs/trial_synthesis.rst``). The lane is about
seven times that, and the cells of three lanes and the hub alone need 11.7 mm2 of core at 62%,
before the SRAMs.

Floorplan
---------

::

                                  north edge: taps, edge strip            load_*
     +--------------------------------------------------------------+------+
     | Hc                                                   C       |      |
     |      lane 0 (north band)                                 <-> |      |
     | Hf                                                   N       |      |
     +--------------------------------------------------------------+  hub |  valve_*
     | Hc                                                   C       |      |  sense_*
     |      lane 1 (middle band)                                <-> |      |  core_clk
     | Hf                                                   N       |      |  step_strobe
     +--------------------------------------------------------------+      |
     | Hc                                                   C       |      |
     |      lane 2 (south band)                                 <-> |      |
     | Hf                                                   N       |      |
     +--------------------------------------------------------------+------+
                                  south edge: taps, edge strip, ring, scan, test pins

     Hc u_hist_char, Hf u_hist_flow, C u_coef, N u_node, <-> the lane's pins on its east edge

The three lanes are bands stacked north to south, lane 0 north, each as wide as the die less the
hub column, with their east edges on the hub column. Every hub-to-lane bus runs inside the hub
column, and the ring hops between bands through it. Inside a band the data flow of ``hns`` is kept:
the history SRAMs at the west end, the coefficient and node SRAMs near the east end, the lane logic
between and the port registers along the east edge. The top's ports stay at the hub column's end of
their edges, except core_clk, which stands on the east edge beside the middle band.

Power grid
----------

Each rail is tapped six times from the chip grid, three times on each of the north and south edges
at W/6, W/2 and 5W/6, VSS beside VDD, as in ``hns``. TopMetal2 belongs to the chip grid.

The lane keeps the grid of ``hns`` inside its outline: Metal5 straps east to west, TopMetal1 straps
north to south and via stacks from both to the Metal1 rails and the SRAM supply pins. Its TopMetal1
straps (10 um wide, 80.64 um pitch a rail, VDD 20.16 um from the lane's west edge and VSS 40.32 um
beyond it) run the full height of the band and are its supply pins. The top draws TopMetal1 straps
on the same pitch and offset over the whole die, coincident with the lanes' pins, and the lanes
stand at the same x, so every lane's pins fall on the top's straps. A ring on TopMetal1 and Metal5
in the north and south edge strips spreads each tap's current over every strap, so that the lanes'
Metal5 carries only their own cells' current. TopMetal1 carries no signal over a lane.

Each edge strip holds two TopMetal1 bars along the core's width: VDD outside, 1 to 20 um from the
die edge, and VSS inside, 22 to 44.5 um. Metal5 runs under the whole VDD bar and under the VSS bar
between the VDD bridges, each joined to its bar by TopVia1 arrays. The VSS straps run into their
bar. Each VDD strap ends 2 um short of the VSS bar in a 30 um stub and drops to a 30 um Metal5
bridge under the VSS bar into the VDD bar. No grid metal is wider than 30 um, above which the kit's
rules ask for slits.

The hub column's straps reach the taps only through the edge rings, from the 5W/6 taps about
440 um west of it, and the ring carries the lanes' current along the strip as well, so the ring
takes the largest share of the top's drop. The hub column's TopMetal1 straps are 28 um wide, on the
same pitch and centres as the lanes' (the lanes' straps stay 10 um), and the via stacks to the hub's
rails lie under them. The grid script stops if a strap of the hub lies off the drawn straps, or
stands wider than its stub: a strap that only partly overlaps its twin is one conductor in the
metal, but the sign-off run's drop analysis joined such twins at one end only and read 2.2 to 2.6%
(``runs/top.rst``, third and fourth rounds).

The static IR limit, 2% at 1.25 times peak power and therefore 1.6% at the workload, is shared
between the levels, whose drops add: 1.2% in the top, from the taps along the straps to the lanes'
pins and the hub's rails, and 0.4% in the lane, from its pins to its cells. The shares follow the
measured figures: on the flat grid at the sign-off powers the lane's own share stood at 0.28% at
most, while the top's share binds inside the edge strips. Three lanes draw about three times the
current of ``hns`` through the same six taps, about 80 mA a tap at 1.25 times peak.
Electromigration therefore binds at the taps, the edge ring and the straps next to them, which are
sized from that current and judged on the flat grid with every level's supply metal.

Clock
-----

core_clk enters on the east edge beside the middle band, no more than about 1.1 mm from any lane's
clock pin. Trunks at double width and spacing run from the root inside the hub column to each
lane's clock pin at the middle of its east edge, where the lane's own tree starts. The insertion
limit of 3.0 ns at the slow corner is split: at most 0.7 ns from the root to each lane's clock pin,
equal for the three lanes, and at most 2.2 ns from the lane's pin to its farthest register, with
0.1 ns left. The hub's registers are balanced to the lanes' registers, with the lane's insertion
delay taken from its timing view at each corner. Insertion and skew (at most 0.6 ns) are measured
flat, from the root to every register of both levels.

Scan
----

Each lane carries 13 chains of at most 1,459 flip-flops, which begin and end at its own ports, and
the hub keeps five core chains and the ring_clk chain. Every chain has its own bit of scan_in and
scan_out on the south edge.

==========  =============  ==========================
Bits        Clock          Chains
==========  =============  ==========================
0 to 38     core_clk       lane k on bits 13k to 13k + 12
39 to 43    core_clk       the hub's core chains
44          ring_clk       the hub's ring clock chain
==========  =============  ==========================

RTL freeze and outline of the derivative
----------------------------------------

The derivative's RTL freeze is declared at commit 2395a48, the last change to ``rtl/``, and its
outline is fixed with it: 4,536.00 x 3,024.00 um (13.72 mm2), 62.4% utilization at the floorplan
by the definition of ``hns``, with the lane bands at 4,193.28 x 975.24 um and the hub column
322.56 um wide (``flow/derivative.tcl``). Later RTL changes need a reason from a sign-off report, a
review row or a failing test, and each one names it. After placement, scan, the trees and repair,
the first full layouts stand at 71.6% inside a lane band and 67.65% over the top's core
(``runs/checks3.rst``).

Grid at the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's first grid at this outline failed its share of the drop, then 1.1%, at 1.163% VDD and
1.283% VSS (``signoff-hns3-3``), most of it in the edge rings. The grid now fits the frozen outline
without a wider die. The bars fill the 49.14 um between the die edge and the lane bands, Metal5
runs under both bars (under the VSS bar between the VDD bridges) and the hub's straps are 28 um
wide. The drop with each lane at the 128.7 mW of its own run, from the sign-off runs
``signoff-hns3-3`` (before) and ``signoff-hns3-7`` (after):

==============================================  ==============  ==============
Grid at 4,536.00 x 3,024.00 um                  VDD             VSS
==============================================  ==============  ==============
Bars 22 and 17.5 um, no Metal5, hub straps 20   1.163%          1.283%
Bars 19 and 22.5 um, Metal5 under both, 28      0.877%          0.888%
==============================================  ==============  ==============

Both worst points lie at the hub's clock root by the east edge at mid-height (``runs/top.rst``,
fifth round). The flat grid of every level, in which each cell meets its rail at one point, reads
that point at 1.244% VDD, over the top's share, while all levels together stay under 1.6%
(``runs/release_1_1.rst``). For a while the strips were widened to 54.18 um instead, which read 0.691% and
0.901% on a die 30.24 um taller; that outline is no longer used.
