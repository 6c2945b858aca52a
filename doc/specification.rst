.. ============================================================================
.. specification.rst : Geranium-JD design specification
.. ============================================================================

=====================================
Geranium-JD Design Specification
=====================================

1 Design
========

Geranium-JD is the uplink joint detector of one TD-SCDMA carrier. It takes
the 864 chips of one timeslot from two receive branches, estimates the
channels of the own cell and two neighbor cells from the midamble, builds the
combined response of each of up to 24 codes (16 own-cell, 8 interfering), and
solves the block-Toeplitz system of all codes by a block Cholesky factor. The
own-cell soft symbols leave toward the channel decoder. The chip carries three
instances, one per carrier.

The block is one flat level, ``geranium_jd``, on IHP SG13G2. The ports,
registers and resets are given in the Geranium-JD Interface Specification.
A timeslot lasts 864 chips at 1.28 Mchip/s, which is 675 us or 81,000 cycles
of the 120 MHz core clock. The block finishes each timeslot in at most 78,000
cycles with four CMAC lanes.

2 Units
=======

A timeslot is processed in strict sequence. Processing of timeslot n starts
when its chip 863 has been written and timeslot n-1 has left the symbol port.
Meanwhile timeslot n+1 fills the other slot buffer. The units are listed in
data-flow order in the following table, with the planned cells at four
lanes and the cells of each unit synthesized alone after the first timing
pass on the RTL.

==================  ======================  ==============================================  =========  ==========
Unit                Module                  Function                                        Planned    Measured
==================  ======================  ==============================================  =========  ==========
Slot writer         slot_writer             rx handshake, framing, ping-pong buffers        600        165
Midamble estimator  midamble_estimator      32-lag sign-add correlator, two passes, tap     7,000      18,091
                                            selection, reconstruction, midamble removal
Response builder    response_builder        spreads and scrambles each window into a        1,500      4,894
                                            31-sample combined response
Solver core         solver_core             sequencer, lanes, crossbar, reciprocal root     22,200     59,442
CMAC lanes          cmac_lane x LANES       complex 16 x 16 multiply-accumulate, 40-bit     4 x 4,000  4 x 11,253
Bank crossbar       bank_crossbar           clients to the 14 SRAM ports, read capture      3,500      5,482
Reciprocal sqrt     rsqrt_unit              5-stage table and Newton pipeline               1,200      2,434
Symbol output       symbol_output           own-cell symbols from the solution buffers      400        915
APB bridge          apb_bridge              four-phase handshake between pclk and clk       300        254
Register file       register_file           configuration, per-slot copies, status          3,000      2,565
Wake controller     wake_control            stops the core clock when no slot is in flight  .          .
Clock and reset     clock_gate, sync_cell,  wrappers                                        100        .
                    reset_sync
==================  ======================  ==============================================  =========  ==========

The design is about three times the plan's first estimate. A 16 x 16
multiplier takes about 1,100 cells in SG13G2, which has no full-adder cell,
so the 16 multipliers of the lanes alone take about 18,000. The planned size
was corrected at the first synthesis to about 93,000 logic cells at four
lanes, with a size bar of twice that (186,000). The whole netlist holds
92,782 logic cells (without ABC buffers and ties). LANES stays at 4. A fifth lane would get no bank of its own, since
every memory group has four banks, and synthesis removes it.

The phases of one timeslot are listed in the following table. Each phase
owns the memories named, and the solver sequencer starts each phase when the
previous one has ended.

=====  ==================  ==============================  ===========================================
Phase  Unit                Reads                           Writes
=====  ==================  ==============================  ===========================================
EST    midamble_estimator  slot buffer, FG banks           FG banks, slot buffer (midamble removal)
RESP   response_builder    FG0, FG1 (windows)              CR banks, FG banks (response copy)
GRAM   lanes               CR banks, FG copy               FG banks (T0, T1)
MF     lanes               CR banks, slot buffer           SV banks (matched outputs)
CHOL   lanes, rsqrt_unit   FG banks                        FG banks (L, M, reciprocal roots)
SUB    lanes, rsqrt regs   FG banks, SV banks              SV banks (solution)
OUT    symbol_output       SV banks                        .
=====  ==================  ==============================  ===========================================

3 Notation
==========

All arithmetic is on two's complement integers. A complex value x has a real
part x.re and an imaginary part x.im, and every operation on a complex value
acts on both parts. The following operators are used throughout section 4.

============  =====================================================================
Operator      Definition
============  =====================================================================
a >> s        arithmetic shift right, which rounds toward minus infinity
rnd(a, s)     (a + 2^(s-1)) >> s for s > 0, and a for s = 0
sat(a, n)     a limited to the range -2^(n-1) to 2^(n-1) - 1
sat16(a)      sat(a, 16)
conj(x)       x.re - j x.im
x * y         complex product with exact integer parts
============  =====================================================================

Every sum in section 4 is exact. The hardware holds it in accumulators wide
enough that it never wraps (40 bits for the lanes), so the order of
accumulation does not change any result. Rounding and saturation happen only
where section 4 writes rnd and sat. This makes the model and the RTL agree
bit for bit whatever the schedule.

4 Arithmetic
============

4.1 Inputs
----------

r_b[n] is chip n (0 to 863) of branch b (0, 1), with 12-bit real and
imaginary parts. The per-slot configuration (Interface Specification 5.2)
gives K_own own-cell codes and K_int interfering codes, K = K_own + K_int.
Codes are numbered k = 0 to K-1, own-cell codes first in OWN_CODE order,
then interfering codes in INT_CODE order. Code k has cell c_k (0 for own
codes, 1 + INT_CODE.CELL otherwise), OVSF index o_k and window w_k.

m_c[i], i = 0 to 127, is the basic midamble of cell c (+1 or -1), and
v_c[q], q = 0 to 15, its scrambling code. The code chips of code k are
a_k[q] = c_{o_k}[q] x v_{c_k}[q].

4.2 Channel estimation, first pass
----------------------------------

The lag set of the own cell is L_0 = {0 .. 127}. The lag set of neighbor cell
c (1, 2) is the union of {16 w_k .. 16 w_k + 15} over the interfering codes k
of that cell, and is empty when the cell has none. For every cell c, branch
b and lag l in L_c::

    C1_c[b][l] = sum(i = 0..127) r_b[368 + i] x m_c[(i - l) mod 128]
    w1_c[b][l] = sat16(rnd(C1_c[b][l], 3))

A single path of gain h at lag l0 gives w1 = 16 h.

4.3 Tap selection and reconstruction
------------------------------------

The magnitude of a tap is abs(w.re) + abs(w.im) (17 bits, unsigned). For each cell
c and branch b, the selected set S_c[b] holds the lags l of L_c, in
increasing order, whose first-pass magnitude is at least THRESHOLD, up to
the first 16 such lags. Only selected taps are reconstructed and cancelled,
so the wanted cell's own energy is never rebuilt from another cell's lags.

The periodic part of each cell's midamble signal is rebuilt from its selected
first-pass taps::

    P_c[b][i] = rnd(sum(l in S_c[b]) w1_c[b][l] x m_c[(i - l) mod 128], 4)

for i = 0 to 127.

4.4 Channel estimation, second pass
-----------------------------------

The second pass correlates the received midamble less the other cells'
reconstruction::

    r2_c[b][i] = sat(r_b[368 + i] - sum(c' != c) P_c'[b][i], 13)
    C2_c[b][l] = sum(i = 0..127) r2_c[b][i] x m_c[(i - l) mod 128]
    w2_c[b][l] = sat16(rnd(C2_c[b][l], 3))

for every l in L_c. The 13-bit limit on r2 keeps the exact second-pass sum
within 21 bits. It is reached only when a neighbor is far stronger than the
received signal. The channel window of code k on branch b is
h_k[b][t] = w2_{c_k}[b][16 w_k + t], t = 0 to 15.

4.5 Midamble removal
--------------------

The last 15 chips reached by field 1 (352 to 366) and the first 15 chips of
field 2 (496 to 510) carry midamble energy. It is rebuilt from the selected
second-pass taps and removed before the matched filter. For i = 0 to 14::

    Q_b[352 + i] = rnd(sum(c) sum(l in S_c[b], l mod 16 <= i)
                       w2_c[b][l] x m_c[(i - 16 - l) mod 128], 4)
    Q_b[496 + i] = rnd(sum(c) sum(l in S_c[b], l mod 16 >= i + 1)
                       w2_c[b][l] x m_c[(i - l) mod 128], 4)
    e_b[n]       = sat(r_b[n] - Q_b[n], 12)

For every other chip e_b[n] = r_b[n]. The selected sets are those of
section 4.3.

4.6 Combined responses
----------------------

The combined response of code k on branch b, for n = 0 to 30, is::

    B_k[b][n] = sum(q + t = n) a_k[q] x h_k[b][t]
    b_k[b][n] = sat16(rnd(B_k[b][n], RESP_SHIFT))

4.7 Gram blocks and matched outputs
-----------------------------------

For k, l = 0 to K-1::

    G0[k][l] = sum(b) sum(n = 0..30)  conj(b_k[b][n]) x b_l[b][n]
    G1[k][l] = sum(b) sum(n = 16..30) conj(b_k[b][n]) x b_l[b][n - 16]
    T0[k][l] = sat16(rnd(G0[k][l], GRAM_SHIFT))          for k != l
    T0[k][k] = sat16(rnd(G0[k][k].re, GRAM_SHIFT) + LOADING)
    T1[k][l] = sat16(rnd(G1[k][l], GRAM_SHIFT))

LOADING is unsigned, and the imaginary part of T0[k][k] is 0.

T0 is the diagonal block and T1 the block above it, so that the system
matrix R has R[s][s] = T0, R[s][s+1] = T1 and R[s+1][s] = T1^H, for block
rows s = 0 to 21.

The matched output of code k for symbol s (0 to 21) of field f (base chip
F_1 = 0, F_2 = 496) is::

    Y_f[s][k] = sum(b) sum(n = 0..30) conj(b_k[b][n]) x e_b[F_f + 16 s + n]
    y_f[s][k] = sat16(rnd(Y_f[s][k], MF_SHIFT))

4.8 Reciprocal square root
--------------------------

For a pivot p (16-bit, after the clamp of section 4.9, so 64 <= p <= 32767)
the reciprocal square root is the pair (y, e) with y/2^14 x 2^e approximating
1/sqrt(p / 2^15)::

    e   = smallest integer >= 0 with (p << 2e) >= 8192      (0 to 4)
    x   = p << 2e                                         (8192 to 32767)
    y0  = SEED[(x >> 8) - 32]
    t1  = (y0 x y0) >> 13
    t2  = (x x t1) >> 15
    t3  = 98304 - t2
    y1  = (y0 x t3) >> 16
    y   = y1 limited to 16384 .. 32767

SEED[j], j = 0 to 95, is floor(2^14 x sqrt(2^15 / (256 (j + 32) + 128)) + 0.5).
The model prints the table, and rtl/rsqrt_seed.sv holds the same values.

Scaling a complex value v by the pair (y, e) is::

    scale(v, y, e) = sat16(rnd(v x y, 14 - e))

4.9 Block Cholesky factor
-------------------------

Block rows s = 0, 1 and 2 are factored. Block row s has a lower triangular
factor L_s with an implicit real diagonal, reciprocal roots (y_s[j], e_s[j]),
and for s >= 1 an off-diagonal block M_s. Columns j = 0 to K-1 are taken in
order. For each i >= j::

    A[i][j] = (T0[i][j] << 15)
              - sum(k = 0..K-1) M_s[i][k] x conj(M_s[j][k])      (s >= 1 only)
              - sum(k = 0..j-1) L_s[i][k] x conj(L_s[j][k])
    V[i][j] = sat16(rnd(A[i][j], 15))

The pivot is p = V[j][j].re. A pivot below 64 is replaced by 64, and
STATUS.PIVOT is set. Then (y_s[j], e_s[j]) = rsqrt(p) and, for i > j,
L_s[i][j] = scale(V[i][j], y_s[j], e_s[j]).

The off-diagonal block of the next row, for s = 0 and 1, is found column by
column from X = M_{s+1}^H. For i, c = 0 to K-1::

    D[i][c]       = (T1[i][c] << 15) - sum(k = 0..i-1) L_s[i][k] x X[k][c]
    X[i][c]       = scale(sat16(rnd(D[i][c], 15)), y_s[i], e_s[i])
    M_{s+1}[c][i] = conj(X[i][c])

Block rows 3 to 21 reuse the factor of block row 2: L_s = L_2, M_s = M_2 and
the roots of row 2 for s >= 3. Below, q(s) = min(s, 2).

4.10 Substitution
-----------------

Each field f is solved alone with the same factor. Forward substitution,
for s = 0 to 21 and i = 0 to K-1 in order::

    U[i] = (y_f[s][i] << 15)
           - sum(k = 0..K-1) M_q(s)[i][k] x z[s-1][k]            (s >= 1 only)
           - sum(k = 0..i-1) L_q(s)[i][k] x z[s][k]
    z[s][i] = scale(sat16(rnd(U[i], 15)), y_q(s)[i], e_q(s)[i])

Back substitution, for s = 21 down to 0 and i = K-1 down to 0::

    W[i] = (z[s][i] << 15)
           - sum(k = 0..K-1) conj(M_q(s+1)[k][i]) x d[s+1][k]    (s <= 20 only)
           - sum(k = i+1..K-1) conj(L_q(s)[k][i]) x d[s][k]
    d[s][i] = scale(sat16(rnd(W[i], 15)), y_q(s)[i], e_q(s)[i])

The soft symbol of own-cell code k (k < K_own), symbol s, field f is
d[s][k] of that field.

5 Memories
==========

5.1 Macros
----------

Every memory is an IHP single-port macro behind a wrapper that ties A_DLY to
1 and the BIST inputs off. Read data appears on A_DOUT after the clock edge
that takes the address, and is captured in a register next to the macro
before any logic, so a read takes two cycles from the address register. The
kit has no 512x48 macro, so the slot buffers use the 512x64 macro with 48
bits written under the bit mask. The macros are listed in the following
table.

=================  =====  ================================  ================  =============================
Memory             Count  Macro                             Instances         Word
=================  =====  ================================  ================  =============================
Slot buffer        4      RM_IHPSG13_1P_512x64_c2_bm_bist   SB0-SB3           2 chips of one branch
Combined response  4      RM_IHPSG13_1P_512x32_c2_bm_bist   CR0-CR3           1 complex, 16-bit parts
Factor and Gram    4      RM_IHPSG13_1P_512x64_c2_bm_bist   FG0-FG3           2 complex, 16-bit parts
Solution vector    2      RM_IHPSG13_1P_512x64_c2_bm_bist   SV0, SV1          2 complex, 16-bit parts
=================  =====  ================================  ================  =============================

5.2 Layouts between units
-------------------------

A complex value is stored as {im[15:0], re[15:0]}. In a 64-bit word the
lower half holds the even index and the upper half the odd one. The layouts
that pass data from one unit to the next are fixed as follows. Layouts used
inside one unit are that unit's own.

============================  ====  ======================================  ==========================================
Data                          Bank  Word address                            Word contents
============================  ====  ======================================  ==========================================
chips of branch b, buffer p   SB    SB(2b + p), n >> 1                      [23:0] chip 2a {q, i}, [47:24] chip 2a+1
w2_c[b][l]                    FG    FG(b), 64 c + (l >> 1)                  lags l (even) and l + 1
b_k[b][n]                     CR    CR(k mod 4), 64 (k >> 2) + 32 b + n     one sample, n = 0 to 30
b_k[b][n] copy                FG    FG(k mod 4), 256 + 32 (k >> 2)          samples n (even) and n + 1, n = 30 alone
                                    + 16 b + (n >> 1)
d[s][k] of field f            SV    SV(f-1), 12 s + (k >> 1)                codes k (even) and k + 1
============================  ====  ======================================  ==========================================

6 Throughput
============

The work of one timeslot at 24 codes and four lanes is given in the
following table. The Cholesky column loop waits once per column of each
factored block.

==================  =============================================  =======
Phase               Work                                           Cycles
==================  =============================================  =======
EST                 two passes, reconstruction, midamble removal   7,000
RESP                1,488 samples                                  1,600
GRAM                35,900 CMAC                                    9,000
MF                  65,500 CMAC                                    16,400
CHOL                41,500 CMAC and 72 column loops                11,300
SUB                 77,100 CMAC                                    19,300
OUT                 704 symbols                                    880
Total                                                              65,480
==================  =============================================  =======

The Cholesky column loop runs from the cycle in which the updated diagonal
element V[j][j] leaves the lane accumulator (cycle 0) to the cycle in which
the last element of its scaled column is written (cycle 12), as in the
following table.

=====  ===================================================================
Cycle  Step
=====  ===================================================================
0      pivot from the lane accumulator, clamp
1-5    reciprocal square root
6      broadcast register, one copy per lane
7-9    scaling, eight elements a cycle, two-stage multipliers
10-12  write registers and bank writes
=====  ===================================================================

7 Clocks, resets and modes
==========================

The clocks of each mode are listed in the following table. Setup
uncertainty is 250 ps and hold uncertainty 50 ps for every clock in both
modes. Timing is signed off at slow_1p08V_125C and fast_1p32V_m40C with 5%
derates on cells and nets, and power at typ_1p20V_25C.

=====  =========  ========  =========================  =====================
Mode   clk        pclk      Case analysis              Purpose
=====  =========  ========  =========================  =====================
func   8.333 ns   20 ns     test_mode 0, scan_en 0     operation
shift  40 ns      40 ns     test_mode 1, scan_en 1     scan shift at 25 MHz
=====  =========  ========  =========================  =====================

clk and pclk are asynchronous. Only the APB bridge crosses between them. The
request, the acknowledge and the core reset state cross through two-stage
synchronizers. The address, data and direction cross in holding registers
that are stable while the request is high, and the read data crosses in a
holding register that is stable while the acknowledge is high. The crossings
are bounded in the constraints by one period of the receiving clock.

rst_n and presetn assert asynchronously and are released through a
two-stage reset synchronizer in their own domain. In test_mode both
synchronizers are bypassed so that scan controls every reset. The behaviour
of each reset alone and of both together is given in the Interface
Specification, section 6.

8 Timing at the slow corner
===========================

The macro read path binds. Clock to A_DOUT is 6.42 ns, so with 5% derate and
250 ps uncertainty about 1.1 ns is left for the wire to the capture
register. The capture register sits next to the macro pin with no logic
before it. The macro clock pins are clocked at most 0.25 ns ahead of the
registers, which leaves the read path about 1.35 ns and keeps the skew within
its limit. The macro inputs have a hold of 1.11 ns (A_DIN) and 1.02 ns
(A_ADDR) at the slow corner at a clock slew of 0.19 ns. The rest of that hold
is met by delay cells at the macro inputs, about 0.45 ns on some 870 pins,
budgeted at 1,300 cells. Address and write paths have over 4 ns to spare.

The multipliers take two stages and the accumulator loop one. Port inputs
are registered in the first stage and outputs leave from registers, so the
interface budgets of 3.3 ns (slot port), 3.0 ns (symbol port) and 9 ns (APB)
leave at least 4.5 ns for the path between the pin and its register.

9 Clock, power and scan
=======================

9.1 Clock tree
--------------

clk enters on the north edge. A hand-placed trunk of sg13g2_buf_16 takes it
from a buffer next to the pin down the access gap to the root in the middle
of the clock gates' spread. Two clock gates stand at the root. The root gate
stops the core clock when no timeslot is in flight (Interface
Specification, section 7), and drives the root buffer of a four-level H to
16 taps: three levels split the spread east-west and the fourth north-south,
so every tap has the same path. The awake gate, whose enable is tied high,
drives a tap of its own for the always-on units (the slot writer, the
register file, the core side of the APB bridge, the core reset synchronizer
and the wake controller), so that both halves of the tree start with the
same cell and track each other over the corners. The trunk buffers and both
gates are fixed in the gaps between the Metal5 and TopMetal1 supply straps,
and clock nets that drive no register are routed on Metal5 and TopMetal1.
The trunk nets carry double width and spacing on Metal5 (0.40 um wide,
0.42 um apart), and TopMetal1 keeps its own width of 1.64 um. The rule on
every layer was tried on run r13's tree: after 25 minutes 541 gcells were
over capacity, 449 of them on trunk nets, the worst at a vertical usage of
303 against 20. The trunk's vertical runs can only use TopMetal1, where
double width and spacing take 3.28 um each against a track pitch of
2.28 um. With the rule on Metal5 alone the same tree routed with no
overflow and 23.55% usage (23.53% without the rule).

The rule does not survive the ECO stage on every trunk net. The routed
database extracts whole, but in run r16 the detailed router, run again on
the block, left trunk nets under the rule in pieces with no violation of
its own, among them nets that no change touched: the root, the feed, four
H-level nets and two tap nets after the first antenna rounds, and seven
more tap nets in later rounds. The stage finds such nets on its
extraction and routes them again without the rule, after which they stay
whole. In run r16 18 of the 33 trunk nets kept the rule, and the clock
met its insertion and skew limits (2.772 ns and 0.468 ns at the slow
corner).

Integrated clock gates (sg13g2_slgcp_1 behind clock_gate) sit at the head of
each unit's subtree: one per lane, the reciprocal square root, the
estimator, the response builder, each memory's read capture, each slot-writer
branch, the output, and the register file (by write enable). The APB side is
gated by apb_psel. The free-running registers of each unit (the sequencer
state, the handshakes and the synchronizers among them) sit behind a gate
whose enable is tied high, and each SRAM with its read flag has such a gate
of its own at the macro, so that every register and macro passes exactly one
unit gate below the root gates. No gate clocks more than 300 registers. A
branch of N registers takes about log8(N / 8) + 1 buffer levels below its
gate, at about 0.2 ns a level at the slow corner, and in run r13 the
estimator's gate (2,741 registers) had five levels and each lane's (1,183)
four. The estimator, each lane, the response builder and the sequencer's
free branch therefore have several gates in parallel on one enable. The sequencer's SB and SV request registers
stand at their macros on the west and east sides, so each group has a free
gate of its own: in run r12 one free branch spanned 2.5 mm and set the
insertion delay at 3.333 ns.

Each unit gate hangs on its nearest tap that has room, at most six gates a
tap, and the tap drives its gates directly. In run r13 the tree builder put a
level of its own between tap and gates (0.16 ns), and a tap with seven gates
gave the lane gates a slew of 0.19 ns and 0.3 ns of gate delay. The tree
builder builds only below the awake tap and below each gate, with leaves of at most 8 sinks, since
the Liberty fanout limit is 8. The tree is built against Metal5's wire
resistance, with one tree for each memory's branch. A tap then drives the
first level of its tree directly where that level holds at most 8
buffers, every clock net with more than 8 loads is split by location under
new buffers, and the clock tree is held while timing is repaired. The tree
builder's wire repair is taken off the trunk, where in run r13 it split the
feed with a buffer (0.24 ns). After the tree is built, a unit gate whose
sinks arrive more than 0.1 ns ahead of the latest gate's mean, on the
placement estimate, gets buffers ahead of it, which brings the gated, free,
always-on and macro branches together. After routing, the ECO stage delays
only a branch more than 0.2 ns ahead of the latest of its clock, by one
sg13g2_buf_2 for each 0.18 ns beyond that, so that the branches stay within
the skew limit while the mean stays below the latest branch. In run r13 the
stage aligned every branch to the latest at 0.1 ns a buffer: two buffers
took 0.42 ns, an early branch became the latest (3.507 ns), and a memory
clock came 0.2 ns later than its read path allowed. The ECO stage puts these
buffers below the gate, between its output and its branch, and holds every
cell on a trunk net in place, so that no trunk net is rerouted for them: in
run r14 the buffers stood ahead of the gates on the taps' nets, and 8 trunk
nets left the stage in two pieces. Where a clock net that reaches registers
or memories still has a slew over 170 ps at the slow corner on the stage's
first extraction (at most about 143 ps at the typical corner, from the
ratio of 0.66 to 0.84 between the two on r14's routed block), or a clock
net below the taps has over 0.20 ns at a buffer or gate input, its driver
is sized up, or, at sg13g2_buf_16 already, split in two beside itself.

The balance reads a branch by its mean, so the spread inside a branch
stays. In run r21 the stage ended with every branch mean within 0.2 ns,
yet four registers of the correlator's first branch, hung on the branch's
upper buffers beside its leaves, arrived at 2.299 ns at the slow corner,
and lane 0's latest leaf at 2.927 ns: a skew of 0.628 ns on sign-off's
parasitics. After the ECO stage, and ahead of the notch filler, each
flip-flop that arrives more than 0.55 ns ahead of its clock's latest
flip-flop, on the stage's own extraction, gets an sg13g2_buf_2 of its own
ahead of its clock pin, beside it (flow/skew.tcl). A register is left as
it is where its hold slack is under 0.08 ns or the setup slack after it
under 0.13 ns, since the buffer takes about 0.05 ns at the fast corner
and 0.1 ns at the slow one; the latest register, and so the insertion
delay, do not move. The 0.05 ns kept under the 0.6 ns limit covers the
new wires and any difference between the stage's extraction and
sign-off's, which read the same 2.927 and 2.299 ns on r21. The step
checks its extraction for nets in pieces and routes an open net again
without the trunk rule, as the ECO stage does. On r21 (run r21s) it held
back 14 flip-flops, rerouted three trunk taps that the router had left in
pieces, and read the latest flip-flop at 2.939 ns, the earliest at 2.373
ns and the skew at 0.566 ns on its last extraction.

The clock slew limits of the SDC hold every pin of the clock network, the
trunk's loads among them. The ECO stage leaves the trunk nets as the tree
stage built them, and their drivers are sg13g2_buf_16 already, so a tap's
loads, the gates of its field and the balance buffers ahead of them, see
the slew of the tap's whole wire. On the skew step's own extraction, a
tap with a load over 0.27 ns at the slow corner gets a second
sg13g2_buf_16 beside it, fed from the tap's input, which drives the half
of the tap's loads farther from the tap on a trunk net of its own; the
0.02 ns kept under the 0.29 ns limit covers the difference between the
step's extraction and sign-off's. The step counts as trunk nets every
clock net that a trunk cell drives, with or without the rule, since a tap
net that the ECO stage or the step found in pieces is routed again
without it and the ECO stage's slew repair leaves it alone; the copy's
net takes the rule of the tap's net. The copy stands at the tap's level, so
each load keeps its number of cells from the root. The nets above the
taps each run to two loads at one place, where a second driver would add
a second wire of the same length, so they are not split; the step prints
the worst trunk slew before and after. Since no later step repairs
antennas, the step then places diodes on the nets that the router's
antenna check names after its own routing, three rounds at most, as the
ECO stage's antenna rounds do.

The buffers below the taps are sized by their loads. In release 1.0 the
tree builder chose sg13g2_buf_16 for almost every buffer, and the clock
network took 40.94 mW of the block's 101.66 mW at the typical corner over
the workload's busy window (run v1), 38.28 mW of it in 3,013 sg13g2_buf_16.
A leaf drives at most 8 flip-flops and a short wire (36.6 fF on average,
79 fF at most, on run v1's slow extraction), which sg13g2_buf_4 drives
within the leaf target. The cells differ as follows at the typical corner,
per rising transition, and at the slow corner for a light load.

==============  ===========  ===========  ===============  ================
Cell            Internal     Input        Intrinsic delay  Slew per fF
                energy (pJ)  capacitance  slow (ns)        slow (ps)
                             (fF)
==============  ===========  ===========  ===============  ================
sg13g2_buf_2    0.0095       2.6          0.128            2.9
sg13g2_buf_4    0.018        3.7          0.155            1.4
sg13g2_buf_8    0.037        8.6          0.128            0.73
sg13g2_buf_16   0.073        17.0         0.127            0.37
==============  ===========  ===========  ===============  ================

Each level takes the cell in the following table. The tree builder is
given sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16, with sg13g2_buf_8 at
each branch root and sg13g2_buf_4 at the leaves, and inserts no dummy
loads. Once the tree is built and corrected, every buffer below the taps
is set to the starting cell of its level and goes up one size a round, up
to sg13g2_buf_16, while a pin on its net is over the sizing target at the
slow corner on the placement estimate. Every level is sized on the
platform's clock wire (2.49 ohm and 0.145 fF per um) with the capacitance
of the slow corner's extraction (1.12), since leaf nets route on Metal2 and
Metal3, and in run r20 21 branch roots sized on Metal5 read 0.20 to
0.35 ns on the ECO stage's first extraction. The leaves are sized first,
then the levels above them. The
first buffer of each branch stands beside its gate, since a gate can't be
sized: in run n19d a register file gate 300 um from its first buffer drove
64 fF and gave that buffer a slew of 0.41 ns.

=================  =======================================  ==============  ===============
Level              Loads                                    Starting cell   Sizing target
=================  =======================================  ==============  ===============
Tap                up to six gates on the trunk             sg13g2_buf_16   trunk plan
Branch root        up to 8 buffers, beside its gate         sg13g2_buf_8    0.12 ns
Middle level       up to 8 buffers                          sg13g2_buf_8    0.12 ns
Leaf               up to 8 registers or a memory            sg13g2_buf_4    0.15 ns
Split buffer       a share of a net over 8 loads            by its loads    by its loads
Balance buffer     one gate's clock pin                     sg13g2_buf_2    none
Dummy load         none                                     none            none
=================  =======================================  ==============  ===============

The target above the leaves holds each level's delay as well as its slew.
In run r20, sized to 0.20 ns there, the lane branches' middle levels drove
about 150 fF at sg13g2_buf_8 with 0.14 to 0.15 ns of slew but took 0.236
to 0.240 ns a level, against 0.161 to 0.182 ns at sg13g2_buf_16 in run
v1, and the skew at the slow corner came to 0.699 ns against its limit of
0.6 ns. At 0.12 ns such a level goes to sg13g2_buf_16, while a level with
a short wire stays at sg13g2_buf_8. The ECO stage sizes clock drivers up
before it balances the branches, so that the balance reads the sized
tree's arrivals.

Capture, free and memory branches are built and sized by the same rule.
sg13g2_buf_4 stays at the leaves, where each path meets it once, and
sg13g2_buf_8 serves every level above, since it switches sooner than
sg13g2_buf_4 at the loads of those levels (0.047 ns sooner at 30 fF, slow
corner, 0.1 ns input slew). With sg13g2_buf_4 on every level (run c1)
each level above the leaves took 0.07 ns more than in run v1, and the
latest branch came 0.5 ns later. sg13g2_buf_2 is not used in the tree,
since its delay changes twice as fast with load as sg13g2_buf_4's, which
would spend skew between the leaves of one branch. Sign-off holds the clock
pins of registers to 150 ps at the typical corner, which is 0.66 to 0.84 of
the slow slew on run r14's routed block, so the leaf target of 0.15 ns
leaves room for the routed wire.

Every pin of the clock network is held to a transition limit in the
constraints (set_max_transition -clock_path) at each corner: 0.29 ns slow,
0.25 ns typical and 0.20 ns fast. The slow limit stands 10% above run v1's
worst routed pin (0.263 ns, on a trunk tap that drives seven gates). The
targets hold the pins below the taps to 0.15 ns (registers and memories)
and 0.12 ns (the tree's own inputs) at the slow corner on the estimate,
and the ECO stage holds them to 0.17 and 0.20 ns on the extraction. A
trunk pin, whose slew its buffer sets, comes to at most 0.84 of its slow
slew at the typical corner and 0.64 at the fast corner, which is 0.244 and
0.186 ns at the slow limit, so the tree built to the slow corner meets the
typical and fast limits. The clock check reads
the slew at every pin of the clock network (buffers, gates and clock pins
of registers and memories) on sign-off's parasitics, at each corner and
in each mode, and fails where a pin is over its corner's limit.

Insertion delay is at most 3.0 ns and skew at most 0.6 ns over every clock
pin of a clock, registers and macros alike, at every corner. A macro's clock
reaches it at most 0.25 ns ahead of the registers' mean arrival. The
insertion delay is budgeted by level in the following table, at the slow
corner from the clock paths of run r12 with the root gate added, and at the
fast corner at the ratio that r12 measured (0.46). The last column gives the
latest path of run r13 after routing (a lane register, slow corner, the
kit's extraction with capacitance times 1.12). The unit gate is budgeted
at its delay with a slew of 0.19 ns at its clock pin, driving its first
buffer beside it (9.9 fF).

=============================  ==========  ==========  ==========  ====================================
Level                          Slow (ns)   Fast (ns)   r13 slow    Contents
=============================  ==========  ==========  ==========  ====================================
Pin to root                    0.45        0.21        0.43        port, pin buffer, feed wire
Root gate                      0.25        0.12        0.26        root or awake gate
Trunk                          1.10        0.51        0.98        root buffer and four H levels
Tap to unit gate               0.35        0.16        0.19        tap level, balance buffers
Unit gate                      0.23        0.11        0.36        sg13g2_slgcp_1
Gate subtree                   0.55        0.25        0.89        lane: four buffer levels
Total                          2.93        1.36        3.11        limit 3.0 ns
=============================  ==========  ==========  ==========  ====================================

In run r13 the lanes broke the budget: a lane gate clocked 1,183
registers four buffer levels deep, and its tap drove seven gates over
0.46 pF, so the gate saw a slew of 0.19 ns. With gate branches of at most
300 registers (three levels) and taps that drive at most six gates
directly, run r14's routed branches reached 2.757 ns at the latest
register on the ECO stage's first extraction, against 3.434 ns in run r13
on the same extraction.

9.2 Power
---------

Standard-cell power with no slot in flight must be at most 15% of the power
at full load. The plan estimated about 6%, from the trunk up to the gates
and leakage. Run r12, without a root gate, measured 20.0% (17.6 mW against
87.8 mW), since the trunk, every free-running branch (the sequencer state
alone took 3.2 mW of flip-flop clock power), the always-enabled gates of the
14 memories and their subtrees kept toggling. With the root gate closed only
the always-on units, the feed, the awake tap and its subtree and leakage
remain. From the r12 idle window these take about 1.5 mW (the register file
0.7 mW, the slot writer 0.1 mW, the feed and awake subtree about 0.5 mW),
about 2% of full load. The second revision must hold the same ratio.

Busy power, at the typical corner over the workload's busy window, must be
at most 85 mW on each revision. In release 1.0 it was 101.66 mW on the full
outline (run v1): 40.94 mW in the clock network, 33.25 mW sequential,
20.36 mW combinational and 7.11 mW in the memories. The sizing rule of
section 9.1 is expected to save about 20 mW, all of it in the clock
network, as derived in the following table from run v1's power by
instance. Internal power scales with the new cell's energy, and switching
power with the driven net's capacitance once the loads' input capacitance
is that of the new cells.

==========================  ======  =============  ============  ================
Buffers (run v1)            Count   v1 (mW)        New cell      Expected (mW)
==========================  ======  =============  ============  ================
Leaves                      1,626   18.92          sg13g2_buf_4  8.46
Middle levels               970     12.69          sg13g2_buf_8  6.10 to 7.11
Branch roots                130     1.98           sg13g2_buf_8  1.16 to 1.30
Split buffers               46      1.15           sg13g2_buf_8  0.96
Trunk and others            35      1.62           unchanged     1.62
Dummy loads                 1,270   3.03           none          0
Sum                                 39.39                        18.30 to 19.45
==========================  ======  =============  ============  ================

The clock network then takes about 21 mW and the block about 81 mW. More
balance buffers ahead of the gates, which the slower leaves may need, add
about 1 mW.

The grid has Metal1 rails, Metal5 straps east-west and TopMetal1 straps
north-south. The block's supply pins are its TopMetal1 straps, and no shape
is drawn on TopMetal2. The macros' Metal4 supply pins are crossed by Metal5
and TopMetal1 straps. The static IR-drop limit is 2% per rail, with feed
points where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
The chip straps run east-west, each rail's 150 um apart and VSS 75 um north
of VDD, which gives 736 VDD and 705 VSS feed points on the trial outline.

9.3 Scan
--------

Full scan uses sg13g2_sdfrbpq_1 flip-flops in eight core chains on clk and
one chain on pclk, stitched by location to lengths within 10%. No chain ends
on a synchronizer's first stage. The clock gates' test enable is scan_en.

10 Floorplan
============

The macros stand as vertical strips in two tiers. A north tier hangs from the
north edge and a south tier stands on the south edge, each strip 191 um wide
and 784 um (512x64) or 417 um (512x32) tall. Strips face each other in pairs
across a pocket, and all pockets open onto a horizontal spine between the
tiers. The logic sits in the spine and the pockets, and the data flows west
to east.

The plan's trial core of 2,990 x 1,995 um assumed 0.74 mm2 of standard
cells. The placed design took 1.73 mm2 (runs record r04), for which the
trial netlist used a core of 3,510.72 x 2,339.82 um. The tiers keep their
784.5 um strips, so the spine grew from 430 to 771 um, and the extra width
went to the FG pocket, so that the west columns, the access gap and every
north pin keep the plan's positions.

The full outline is derived at RTL freeze from the final standard-cell area
of the routed block after its ECO stage, without fill and antenna diodes,
which is 1.855 mm2 (runs record r11). With the macros' 1.820 mm2, 43% gives
(1.855 + 1.820) / 0.43 = 8.545 mm2, which at 1.5:1 is 3,580.2 x 2,386.8 um.
On the site grid (0.48 x 3.78 um) the core is 3,580.32 x 2,385.18 um
(8.540 mm2, 43.0%). The spine grows to 816 um and the east zone by 70 um.

The sized clock tree of section 9.1 frees about 100,000 um2, so release
1.0's core would hold the block at 41.88%, 42% in whole percent, and the
outline is derived again in the same way (scripts/full_outline.py) from
the final layout of run r20, the sized tree routed through its ECO stage
on release 1.0's core::

    standard cells   1,752,521.7 um2
    antenna diodes       3,881.0 um2
    macros           1,819,903.6 um2
    sum              3,576,306.3 um2   (41.88% of 3,580.32 x 2,385.18 um)
    core at 43%      3,576,306.3 / 0.43 = 8,316,991.4 um2
    at 1.5:1         3,532.07 x 2,354.71 um
    site grid        7,358 sites x 0.48 = 3,531.84 um,
                     623 rows x 3.78 = 2,354.94 um (42.999%)
    die              3,552.00 x 2,377.62 um = 8,445,306 um2

The die stays within the locked maximum of 8,669,500 um2. The tiers keep
their strips, so the spine shrinks to 786 um, and the narrower core takes
its 48 um from the east zone, which narrows to 584.3 um. The west columns,
the access gap and every pin keep their positions from the core's
south-west corner, as they did when release 1.0's outline grew.

Utilization is measured on the final layout as the area of the standard
cells, antenna diodes and macros over the core area, without fill, decap
and tap cells. The requirement gives it in whole percent, and the outline
is frozen, so the clock tree, repair and hold buffers that later runs add
move the figure while the core stays. The figure, rounded to a whole
percent, must not exceed its target (43% for the full outline, 48% for the
second revision), so the full outline stays below 43.5%. Tie cells are
shared after global placement, at most 8 pins to a tie within 30 um, and
macro pins keep a tie of their own. In run r13, with a tie for every pin,
11,539 ties took 0.98% of the core, since every flip-flop of the kit has a
reset pin and each one without a reset ties it high.

The columns are listed in the following table, with positions from the
core's west edge.

===============  ============  ============  ==========================
x (um)           North tier    South tier    Pocket logic
===============  ============  ============  ==========================
0-562            SB0, SB1      SB2, SB3      slot writer, captures
622-1,224        CR0, CR1      CR2, CR3      response builder
1,224-1,404      access gap    access gap    APB bridge, clock trunk
1,404-2,366      FG0, FG1      FG2, FG3      crossbar, lanes at the mouth
2,756-2,947      SV0           SV1           captures
2,947-3,532      east zone     east zone     symbol output
===============  ============  ============  ==========================

The spine, 786 um tall at the full outline, holds the estimator in the west,
the register file and sequencer at the access gap, the lanes with the
reciprocal square root at their centre in front of the FG pockets, and the
symbol output in the east. The rx pins sit on the west edge and the sym pins
on the east edge, both within the spine. Every north pin lies west of x =
1,404 um. Each pocket keeps a placement blockage along its strips' pin edges
for capture registers only.

The memories' input pins carry the memory's own wire (its LEF's
ANTENNAPARTIALMETALAREA) besides the route, and on the wafer a driver or
diode protects a gate only from the metal that joins it. The router's
antenna check does not see the gates and metal inside the macros. Ahead
of global routing, every input pin of a memory and every cell input that
a memory output drives gets an antenna diode (sg13g2_antennanp) in the
nearest free sites beside it (flow/hooks/macro_diodes.tcl), so that the
router joins it near its pin and a later route of the net keeps it. The
legalizer takes the rows of the pin edges' blockages as blocked, so a
pin's diode stands just outside its blockage, about 28 to 35 um from the
pin. The check antenna-gds measures the cumulative ratios on each final
GDS with the macros' gates and metal, a diffusion counting only from the
layer that joins it (scripts/antenna_gds.py).

11 Second revision
==================

The second revision keeps the frozen netlist and removes a strip from the
east edge so that utilization is 48%. The width is taken from a final
area (standard cells, antenna diodes and macros, as the utilization is
measured) by scripts/narrow_outline.py, with the full outline's core
height kept, and rounded up to the 0.48 um site grid so that the revision
stays at or below 48%. Release 1.0's width came from the final layout of
run r18, its full outline's own. Release 1.1's comes from run r20's final
area, from which the full outline is derived too (section 10), so that
both revisions are built side by side rather than one after the other.
make narrow-width derives the width again from that area and fails when
the flow's width differs, and it fails unless the width puts the full
outline's own final area at 48% in whole percent. The second revision's
own utilization is measured on its final layout like every other figure::

    standard cells   1,752,521.7 um2   (run r20)
    antenna diodes       3,881.0 um2
    macros           1,819,903.6 um2
    sum              3,576,306.3 um2
    core at 48%      3,576,306.3 / 0.48 = 7,450,638.1 um2
    width            7,450,638.1 / 2,354.94 = 3,163.834 um
    site grid        6,592 sites x 0.48 = 3,164.16 um (47.995%)
    strip            3,531.84 - 3,164.16 = 367.68 um
    die              3,184.32 x 2,377.62 um = 7,571,102.9 um2

Release 1.0's, from run r18::

    sum              3,675,651.9 um2   (43.04% of 3,580.32 x 2,385.18 um)
    width            3,675,651.9 / 0.48 / 2,385.18 = 3,210.495 um
    site grid        6,689 sites x 0.48 = 3,210.72 um (47.997%)
    strip            3,580.32 - 3,210.72 = 369.60 um
    die              3,230.88 x 2,407.86 um

The strip comes from the east zone alone, which narrows from 584.3 to
216.6 um (release 1.0: 632.82 to 263.22 um), so every macro column and
supply strap west of it stays where it is. Moving the SV strips with the
east edge would leave a slot of 34 um against FG1 and FG3 that no VSS strap
crosses. A floorplan that leaves the east zone under 150 um stops. West
and north pins keep their exact positions, and east pins keep their order
on the new edge. Only buffering and sizing may change the netlist, proved
equivalent. Every target holds.

12 Verification
===============

A bit-true Python model implements section 4 and a floating-point reference
of the same detector. It writes the test cases and expected soft symbols and
reports the error of the fixed-point chain against floating point. The
self-checking testbench drives the ports only. Its runs include a sustained
workload of three slots at the real chip rate followed by an idle window,
backpressure, minimum and maximum code lists, and each reset alone and both
together in mid-traffic. The workload prints ``FIGURE slot_cycles N``, the
largest count over its slots from the acceptance of chip 863 to the last
soft symbol with sym_ready high.
