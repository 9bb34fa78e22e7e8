Ester-DFT specification
=======================

Ester-DFT undoes DFT-s-OFDM transform precoding in the uplink accelerator. It takes
equalized subcarriers of several users, applies an inverse DFT to each user, and
returns the users' time-domain symbols in natural order with a block exponent. It is
a flat block, ``ester_dft``, clocked at 1.10592 GHz (904.2 ps), with sixteen data
banks and two twiddle banks of 256 x 64 bits (``fakeram_256x64``). The accelerator
carries four instances, and each instance serves up to six 100 MHz carriers at full
allocation.

The reference for the index maps is the paper on mixed-radix variable-point DFT for
TD-LTE uplink transform precoding, sections on the Good-Thomas algorithm and on the
address generation. This specification replaces its ROM index tables with modular
address generators.

Transform
---------

A user is one inverse DFT of length N = 12 x 2^a x 3^b x 5^c, with N at most 3,240.
There are 53 such lengths, from 12 to 3,240. The block computes

    y[n] = 2^(-E) x sum over k of X[k] exp(+j 2 pi n k / N),    n = 0 .. N-1

where X[k] is the k-th input sample of the user (in arrival order) and E is the
user's block exponent, which is sent with every output sample. There is no 1/N or
1/sqrt(N) factor: you apply the 3GPP scale 1/sqrt(N) and 2^E outside the block.
Note that the exponent is positive, so data precoded by the 3GPP formula
(a forward DFT with exp(-j 2 pi n k / N)) comes out in its original order.

In the rest of this document the input of the transform is called x[n] and the
output X[k], as in the usual DFT notation, with the positive exponent.

Factors and index maps
~~~~~~~~~~~~~~~~~~~~~~

N is split into coprime factors P2 = 2^(a+2), P3 = 3^(b+1) and P5 = 5^c. The
largest are P2 = 1,024, P3 = 729 and P5 = 125. The input map (Ruritanian map) is

    n = < (N/P2) n1 + (N/P3) n2 + (N/P5) n3 >_N

and the output map (Chinese remainder map) is k1 = <k>_P2, k2 = <k>_P3 and
k3 = <k>_P5. With these maps the transform is a three-dimensional inverse DFT of size
P2 x P3 x P5 with no twiddles between the dimensions. The linear fill therefore
already holds the three-dimensional array.

Passes
~~~~~~

Each dimension is transformed by decimation-in-frequency passes, in this order:

1. The first pass, radix 2 on the top bit of n1 (see Memory organisation).
2. The rest of n1, of size P1 = P2/2 = 2^(a+1): floor((a+1)/2) radix-4 passes,
   then one radix-2 pass if a+1 is odd.
3. b+1 radix-3 passes on n2.
4. c radix-5 passes on n3.

A 3,240-point user (a = 1, b = 3, c = 1) has seven passes: the first pass, one
radix-4 pass, four radix-3 passes and one radix-5 pass.

For a dimension of size P with radix sequence r_0, r_1, ..., stage i has the span
S_i = P / (r_0 r_1 ... r_i). Its butterflies join the elements
n = g S_i r_i + j + t S_i for t = 0 .. r_i - 1, with the offset j in [0, S_i) and
the group g in [0, P / (S_i r_i)). Output t of the butterfly replaces input t
(in place) after multiplication by the twiddle W_(S_i r_i)^(j t), where
W_M = exp(+j 2 pi / M). The last stage of a dimension has S = 1 and no twiddles.

After all passes, output index k of a dimension, written as digits
k = d_0 + r_0 d_1 + r_0 r_1 d_2 + ..., lies at position n = sum of d_i S_i
(digit reversal).

Arithmetic
----------

Samples are 16-bit two's complement I and Q. All operations below are on integers,
separately on the real and imaginary parts, and are exact unless a rounding is
named. The block is bit-exact to the reference model, which implements these rules.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

- rnd(v, m) = floor((v + 2^(m-1)) / 2^m) for m >= 1, and rnd(v, 0) = v.
  In hardware this is an add and an arithmetic shift right.
- sat16(v) limits v to [-32768, 32767].
- mag(v) = v for v >= 0 and -v-1 (the bitwise inverse) for v < 0, a 15-bit value.
- j(u + jv) = -v + ju.

Butterflies
~~~~~~~~~~~

For inputs x0 .. x(r-1), the butterfly outputs are:

Radix 2:
  X0 = x0 + x1, X1 = x0 - x1.

Radix 4:
  X0 = (x0 + x2) + (x1 + x3), X1 = (x0 - x2) + j(x1 - x3),
  X2 = (x0 + x2) - (x1 + x3), X3 = (x0 - x2) - j(x1 - x3).

Radix 3 (Winograd), with t1 = x1 + x2, t2 = x1 - x2:
  X0 = x0 + t1, m1 = rnd(K3a t1, 14), m2 = rnd(K3b t2, 14), s = X0 + m1,
  X1 = s + j m2, X2 = s - j m2.

Radix 5 (Winograd), with t1 = x1 + x4, t2 = x2 + x3, t3 = x1 - x4, t4 = x2 - x3,
t5 = t1 + t2:
  X0 = x0 + t5, m1 = rnd(K5a t5, 14), m2 = rnd(K5b (t1 - t2), 14),
  m3 = rnd(K5c (t3 + t4), 14), m4 = rnd(K5d t3, 14), m5 = rnd(K5e t4, 14),
  s = X0 + m1, A1 = s + m2, A2 = s - m2, B1 = m3 + m4, B2 = m3 + m5,
  X1 = A1 + j B1, X4 = A1 - j B1, X2 = A2 + j B2, X3 = A2 - j B2.

The constants are round(value x 2^14), rounded half up:

========  ==================================  ========
Constant  Value                               Integer
========  ==================================  ========
K3a       cos(2 pi/3) - 1                     -24576
K3b       sin(2 pi/3)                         14189
K5a       (cos(2 pi/5) + cos(4 pi/5))/2 - 1   -20480
K5b       (cos(2 pi/5) - cos(4 pi/5))/2       9159
K5c       sin(4 pi/5)                         9630
K5d       sin(2 pi/5) - sin(4 pi/5)           5952
K5e       -(sin(2 pi/5) + sin(4 pi/5))        -25212
========  ==================================  ========

Twiddle and scaling
~~~~~~~~~~~~~~~~~~~

Each butterfly output X is then twiddled and scaled with the pass's scale s
(0 to 3):

- twiddle exponent 0: y = sat16(rnd(X, s)), so a unit twiddle is exact;
- otherwise: Z = X W, with W = (C, S) from the twiddle table as 16-bit integers
  (Zr = Xr C - Xi S, Zi = Xr S + Xi C), and y = sat16(rnd(Z, 15 + s)).

Block-floating-point scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each user keeps a headroom word, the bitwise OR of mag() of the I and Q parts of
every sample at the start of a pass. For the first pass the fill forms it from the
user's input samples, and for every later pass the kernel forms it from the previous
pass's outputs. The headroom h is the number of leading zeros of this 15-bit word
(15 when it is zero). The pass scale is s = max(0, k_r - h), with k_2 = 2 and
k_3 = k_4 = k_5 = 3, which is the least shift for which no output can overflow. The
block exponent E is the sum of the pass scales, at most 31. It is sent as five bits.

Twiddle tables
~~~~~~~~~~~~~~

Table entries are (C, S) = (q15(cos theta), q15(sin theta)) with
q15(v) = min(32767, floor(32768 v + 0.5)). An entry is stored as one 32-bit half
word, C in bits 15:0 and S in bits 31:16. W_M^e = exp(+j 2 pi e / M) is taken from
three tables:

- W_1024, one-eighth wave, entries 0 to 128 (theta = 2 pi k / 1024). For
  e in [0, 1024), the octant is o = e >> 7 and p = e & 127. The entry is k = p for
  even o and k = 128 - p for odd o. With (C, S) = T[k], the twiddle is
  (C, S), (S, C), (-S, C), (-C, S), (-C, -S), (-S, -C), (S, -C) and (C, -S)
  for o = 0 to 7.
- W_125, half wave, entries 0 to 62. For e <= 62 the twiddle is T[e], else
  (C, -S) of T[125 - e].
- W_729, half wave, entries 0 to 364. For e <= 364 the twiddle is T[e], else
  (C, -S) of T[729 - e].

The twiddle W_(S r)^(j t) of a stage is W_M^(j t M / (S r)), with M = 1024, 729
or 125 for a stage on n1', n2 or n3. The first pass uses
W_P2^(n1(b)) = W_1024^(n1(b) 1024 / P2). Only exponent 0 is exact: W_1024^512, for
example, reads (-32767, 0).

Twiddle bank layout
~~~~~~~~~~~~~~~~~~~

Both twiddle banks T0 and T1 hold the W_1024 and W_125 tables. The W_729 table is
split by entry parity: T0 holds the even entries and T1 the odd ones.

==========  ============================================================
Words       Contents (low half, then high half)
==========  ============================================================
0 to 64     W_1024 entries 2w and 2w+1 (the high half of word 64 is 0)
65 to 96    W_125 entries 2(w-65) and 2(w-65)+1 (entry 63 is 0)
97 to 188   W_729 entries of this bank's parity: local index i = e >> 1,
            word 97 + (i >> 1), half i & 1 (unused halves are 0)
189 to 255  unused
==========  ============================================================

The host loads these 378 words over APB at boot (see Registers). The reference
model writes them for the testbench.

Memory organisation
-------------------

The sixteen data banks D0 to D15 form two sets of eight: set 0 (D0 to D7) and set 1
(D8 to D15). A set holds 4,096 samples in 2,048 words of two samples. While the
kernel transforms one set in place, the other set drains the previous symbol and
fills with the next. The banks have no write mask, so every write is a whole word.

Set addresses
~~~~~~~~~~~~~

A set is a circular buffer of 4,096 sample addresses. A user occupies N consecutive
sample addresses from an even base, modulo 4,096, so a user may wrap. The set word
address W of a user's local word lw is (base/2 + lw) mod 2,048. The bank within the
set is W mod 8 and the row is W >> 3.

Word layout
~~~~~~~~~~~

Before the first pass, local word lw holds samples 2 lw (bits 31:0) and 2 lw + 1
(bits 63:32), as filled.

The first pass joins addresses b and b + N/2 for each even b below N/2. It reads the
local words b/2 (samples b, b+1) and b/2 + N/4 (samples b + N/2, b + N/2 + 1) and
writes, in place:

- word b/2: low half x_b + x_(b+N/2), high half (x_b - x_(b+N/2)) W_P2^(n1(b));
- word b/2 + N/4: low half x_(b+1) + x_(b+1+N/2), high half
  (x_(b+1) - x_(b+1+N/2)) W_P2^(n1(b+1)).

Here n1(b) = <b u>_P2, with u the inverse of N/P2 modulo P2, is the element's n1
index, taken in [0, P2) without reduction. When x_b is the element whose top bit of
n1 is 1, the twiddle's sign corrects the difference.

After the first pass, element (n1', n2, n3) with n1' in [0, P2/2) of the remaining
array lies at b = < (N/P2) n1' + (N/P3) n2 + (N/P5) n3 >_(N/2), in local word
lw = (b >> 1) + (b & 1) N/4. The low half holds the sub-problem of even k1 and the
high half that of odd k1. Every later pass treats both halves alike, with the same
twiddles, so a lane pair processes a butterfly in its low halves (lane 0) and its
partner in the high halves (lane 1) in lock-step.

Output order
~~~~~~~~~~~~

The drain sends k = 0 .. N-1 in order. For each k it forms k1 = <k>_P2, k2 = <k>_P3
and k3 = <k>_P5. The half is k1 & 1. The element is n1' = digit reversal of k1 >> 1
over the radix sequence of n1', n2 = digit reversal of k2 in base 3 over b+1 digits
and n3 = digit reversal of k3 in base 5 over c digits. Its local word then follows
from b as above.

Kernel
------

The kernel has LANES = 4 lanes, arranged as two lane pairs, which run in lock-step.
Each lane takes one sample per cycle, so a radix-r butterfly occupies a lane pair for
r cycles. A pass of B butterflies takes ceil(B/2) r cycles plus its pipeline latency,
which is about N/4. When B is odd, pair 1 idles for the last butterfly.

Pass schedule
~~~~~~~~~~~~~

The kernel table holds the users of the kernel set. The sequencer runs one pass at a
time and moves to the next user's next pass as soon as the current pass is issued, in
round-robin order over the users with passes left. A user's next pass starts only
after the last write of its previous pass, because the passes are in place. Other
users' passes fill that gap, so a shared carrier keeps the kernel busy.

Within a pass, butterflies are issued with the offset j outermost, then the group,
then the other two dimensions, so that butterflies with the same twiddles run back
to back. They are issued in slots of two, one for each lane pair. The second
butterfly of a slot, the partner, is the first one moved by an offset that the
sequencer picks when it sets up the pass. A pass on n1' takes offset j+1, else
j+S/2, else group g+1. A pass on n2 or n3 takes n1'+1, else n1'+3, and may also
move the outer index or the group by one. It keeps j, so both pairs use the same
twiddles, and one W_729 lookup serves both. The sequencer takes the first choice
whose word distance is not a multiple of eight, so the two pairs never read one
bank in the same cycle. Where no choice qualifies, a slot whose two butterflies
meet on a bank is issued one pair at a time. Of up to three built slots of the
pass, the one whose reads meet the fewest predicted writes issues first, and a slot
that holds a pass end issues last.

Pipelines
~~~~~~~~~

=====================  ==============================================================
Path                   Stages
=====================  ==============================================================
Read (4 cycles)        address register, bank request register, SRAM, lane read
                       register, kernel input register
Write (3 cycles)       kernel output register, pair write register, bank request
                       register, SRAM
Twiddle (4 cycles)     exponent in the address register stage, twiddle request
                       register, SRAM, twiddle read register, kernel input register
=====================  ==============================================================

The latency is the same for all sixteen banks by construction. A lane emits output t
of a butterfly a fixed number of cycles after its last input, in the order
t = 0 .. r-1, to the word of input t. A butterfly's last input must come at least
r_prev cycles after the previous butterfly's last input, so the sequencer waits
r_prev - r cycles when the radix falls between passes. Two butterflies therefore
never need the same lane output cycle.

Bank conflicts
~~~~~~~~~~~~~~

Each cycle the kernel set sees up to two word reads and two word writes. Writes are
granted first, so that the write latency stays at three cycles. A read that meets a
write on its bank holds both pairs' address registers for a cycle (a stall). The two
pairs never read one bank in the same cycle, and their writes never meet, because
they follow reads that were issued together.

In the idle set, a fill write meets at most one drain read. The fill write is
granted, and the drain read waits for a cycle.

Descriptors, sets and the swap
------------------------------

Descriptors are pushed over APB ahead of their data into a 16-entry queue. The fill
takes the descriptor at the head of the queue when it starts a user and moves it
into the fill table of the idle set. Each set's users are held in one of three
16-entry tables (fill, kernel and drain), so the queue is free again as soon as a
user starts.

A set closes when its sixteenth user has been filled, when the user at the head of
the queue does not fit (the set's total would pass 4,096 samples), or when a user
whose descriptor is marked last of its symbol has been filled.

The sets swap when the kernel has finished, the drain has finished, and the fill set
is either closed or has accepted no beat. At the swap the drain table takes the
kernel table, the kernel table takes the fill table and the fill table is cleared.
An empty fill set does not hold back the results of the last symbol of a burst.

Fill and drain
~~~~~~~~~~~~~~

Each set keeps a fill pointer and a drained pointer of 13 bits (a lap bit over 4,096
addresses). The fill writes sample address f only while f - drained is below 4,096
modulo 8,192, so a full set and an empty one differ. The drained pointer moves past a
user once every one of its samples has been read.

The fill writes exactly N samples for every user:

- A TLAST before the Nth beat ends the user early. The rest is written as zeros while
  ``s_axis_tready`` is low.
- After the Nth beat without TLAST, beats are dropped up to and including TLAST, or
  up to a beat whose tag differs from the tag of the user's Nth beat, which then
  starts the next user. The Nth beat's tag is used, and not the descriptor's, so
  that a user sent with a wrong tag does not end its own dropping.
- A beat whose tag differs from the descriptor's is accepted as data.
- After a core reset, beats are dropped until one carries the tag of the descriptor
  at the head of the queue. The host must not reuse the tag of a user that a reset
  interrupted. A beat taken on the edge at which the logic enters reset is lost
  with the rest of its user.

Each of these cases sets a sticky error bit and counts in a status counter, so a
malformed user never shifts the users after it.

Clocks, resets and modes
------------------------

=========  ==========================  ============  ==============================
Clock      Period                      Source        Use
=========  ==========================  ============  ==============================
``clk``    904.2 ps (func), 10 ns      port, south   everything but the APB slave
           (shift)
``pclk``   10 ns                       port, south   APB slave
=========  ==========================  ============  ==============================

The clocks are asynchronous. An APB access crosses into the core through one
four-phase request and acknowledge handshake with two-flop synchronizers. The APB
slave holds PREADY low until the core acknowledges.

Each reset (``rst_n`` for the core, ``presetn`` for APB) is synchronized on both
edges to its clock by three flip-flops. The port handshake registers are reset from
the second stage and the rest of the domain from the third, so the port stops one
cycle before the logic behind it enters reset and is released with it. No port
therefore accepts or offers a transfer while the logic behind it is in reset. All
flip-flops behind the synchronizers use synchronous resets, and every clock gate is
enabled while its domain is in reset.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``scan_mode`` are
1, both clocks run at 100 MHz and the reset synchronizers are bypassed by
``scan_mode``. Every flip-flop but the synchronizers' is a scan flip-flop, in sixteen
chains that never mix clock domains. Clock gates are the kit's ICG cells behind a
wrapper, with the test enable tied to ``scan_en``.
