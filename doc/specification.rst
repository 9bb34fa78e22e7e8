Ester-DFT specification
=======================

Ester-DFT undoes DFT-s-OFDM transform precoding in the uplink accelerator. It takes
equalized subcarriers of several users, applies an inverse DFT to each user, and
returns the users' time-domain symbols in natural order with a block exponent. It is
a flat block, ``ester_dft``, clocked at 1.10592 GHz (904.2 ps), with sixteen data
banks and two twiddle banks of 256 x 64 bits (``fakeram_256x64``). The accelerator
carries four instances, and each instance serves up to six 100 MHz carriers at full
allocation.

This specification describes release 1.1, which corrects four faults of release 1.0
in the input buffer and the APB crossing (the interface description, section Errata,
Release 1.0). Release 1.1 is an ECO on the routed block of release 1.0, so the
floorplan and the figures of the layout sections below are those of release 1.0
unless a section says otherwise. The specification also describes release 2.0, the
compact derivative, in the section Compact derivative (release 2.0). Release 2.0 lays
out the release 1.1 RTL afresh in a smaller outline, and that section gives its
layout. Release 2.1 is an ECO on release 2.0's layout and release 2.2 one on release
2.1's, each with a section of its own. Release 2.2 carries the slot choice that
section Pass schedule gives, which the earlier releases lack (the interface
description, section Errata).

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

The first pass is the exception. It multiplies x_b - x_(b+N/2) by W_P2^(n1(b)) (see
Word layout), so where the top bit of x_b's n1 is 1, the twiddle's exponent is
j + P2/2, with j the rest of n1. At j = 0 the pass then reads entry 0 of W_1024, and
the difference is not exact. For example, a 12-point user whose only nonzero sample
is x[8] = 16386 gives X[3] = 2048, where the stage rule would give 2049.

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

Radix 5 (Winograd), with t1 = x1 + x4, t2 = x2 + x3, t3 = x1 - x4, t4 = x2 - x3, t5 = t1 + t2:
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

These rules hold for any entry that you load, because ``TW_LOW`` and ``TW_HIGH``
take any 32-bit value. C and S are the halves of the entry as 16-bit two's
complement numbers, and a symmetry of the table (see Twiddle tables) negates them in
16 bits, so a negated -32768 stays -32768. Z is formed exactly. An entry of more
than unit magnitude, such as 0x7FFF7FFF (C = S = 32767, magnitude 1.414), can carry
Z past the range that the pass scale allows for, and sat16 then holds y at -32768
or 32767. The block flags nothing in that case. Exponent 0 reads no entry, so its
outputs stay exact.

Block-floating-point scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each user keeps a headroom word, the bitwise OR of mag() of the I and Q parts of
every sample at the start of a pass. For the first pass the fill forms it from the
user's input samples, and for every later pass the kernel forms it from the previous
pass's outputs. The headroom h is the number of leading zeros of this 15-bit word
(15 when it is zero). The pass scale is s = max(0, k_r - h), with k_2 = 2 and
k_3 = k_4 = k_5 = 3, which is the least shift for which no output can overflow
while every twiddle entry has at most unit magnitude. The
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

Throughput
----------

A carrier-symbol of the shared carrier must leave the block within 6,583 clk cycles
of the one before it, which is the real-time budget. A lone 3,240-point user must
give its first output at most 6,000 cycles after its TLAST beat at four lanes, and
the goal scales with the lane count (6,000 x 4 / LANES).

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
that holds a pass end issues last. A built slot is a candidate only while every
older slot among the three belongs to the same pass. A slot carries one bit of pass
tag, which tells a pass from its neighbours alone, so a pass of a single slot (the
radix-3 pass of a 12-point user) would otherwise let a slot of the pass after it
issue first, with the wrong scale and before its own pass is released.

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

The latency is the same for all sixteen banks by construction. The read latency is
counted from the cycle in which a read leaves the address register to the cycle in
which the kernel input register holds its word. The write latency is counted from the
edge that loads a word into the kernel output register to the edge at which the bank's
SRAM takes it, which is the edge that ends a cycle with chip enable and write enable
at the SRAM's pins.

The bank trace ports (see the Ester-DFT interface, section Ports) show each event one cycle
late, all through the same register stage. Counted in cycles of the trace, the read
latency is the return cycle less the issue cycle. A take is shown in the cycle that
starts at the edge where the SRAM takes the word, so the write latency is the take
cycle less the issue cycle, plus one. Every read must give 4 and every write 3, on
every bank.

A lane emits output t of a butterfly a fixed number of cycles after its last input,
in the order t = 0 .. r-1, to the word of input t. A butterfly's last input must come at least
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
moves the descriptor at the head of the queue into the fill table of the idle set
when it takes the user's first beat. Each set's users are held in one of three
16-entry tables (fill, kernel and drain), so the queue has room again as soon as
that beat is taken.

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
  starts the next user even where it carries TLAST. The Nth beat's tag is used, and
  not the descriptor's, so that a user sent with a wrong tag does not end its own
  dropping.
- A beat whose tag differs from the descriptor's is accepted as data.
- After a core reset, beats are dropped until one carries the tag of the descriptor
  at the head of the queue. The host must not reuse the tag of a user that a reset
  interrupted. A beat taken on the edge at which the logic enters reset is lost
  with the rest of its user.

Each of these cases sets a sticky error bit and counts in a status counter, so a
malformed user never shifts the users after it.

The input port registers every input and holds up to two beats in a buffer behind
those registers, so the fill can stop taking beats at any cycle. Because
``s_axis_tready`` comes from a register, two more beats can arrive after the fill
stops: one on the edge that ends the current cycle and one on the next. Ready stays
high only while the buffer, the port register and the first of those beats, less
the beat that the fill takes in this cycle, come to at most one, so the buffer never
holds more than its two entries. A fill that takes a beat in every cycle keeps that
count at one and the input at one beat per cycle.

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

The handshake runs through a reset of either side, so that each access has exactly
one outcome:

- The core's side of the handshake (the request's synchronizer, the acknowledge and
  the response) is not cleared by the core reset. The core carries an access out in
  its executing cycle only while its port reset is low. The logic reset then comes
  two cycles later at the earliest, so the effect lands in full (a twiddle word
  reaches the SRAM's pins, a descriptor reaches the queue), and the response stays
  until the APB side has taken it.
- While the core's port reset is high, the core refuses every access that reaches it
  with PSLVERR and read data 0, and carries none out.
- ``TW_ADDR`` and ``TW_LOW`` are cleared by the APB reset, as seen through its
  synchronizer in the core, and kept through a core reset. A ``TW_HIGH`` write that
  reaches the core after a short core reset then still writes the word addressed.
- The APB side's copy of the core reset state is not cleared by the APB reset, so an
  access right after an APB reset sees a core in reset and ends as the interface
  description, section APB timing, states.
- The APB request is cleared by the APB reset state (the second or third stage of
  its synchronizer), one ``pclk`` cycle before the core's copy of that state is
  released, so the core never carries out after an APB reset an access that the
  reset ended.
- Each domain's reset state reaches the other domain from its synchronizer's second
  and third stages alone, without the scan bypass, gated off while ``scan_mode``
  is 1. So no raw reset port reaches a register of the other clock.

Each reset (``rst_n`` for the core, ``presetn`` for APB) is synchronized on both
edges to its clock by three flip-flops. The port handshake registers are reset from
the second stage and the rest of the domain from the third, so the port stops one
cycle before the logic behind it enters reset and is released with it. No port
therefore accepts or offers a transfer while the logic behind it is in reset. All
flip-flops behind the synchronizers use synchronous resets, and every clock gate is
enabled while its domain is in reset.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``scan_mode`` are
1, both clocks run at 100 MHz and the reset synchronizers are bypassed by
``scan_mode``. Each domain passes its reset state to the other only while
``scan_mode`` is 0, so in shift the reset ports reach no synchronizer of the other
clock. Every flip-flop but the synchronizers' is a scan flip-flop, in sixteen
chains that never mix clock domains. Clock gates are the kit's ICG cells behind a
wrapper, with the test enable tied to ``scan_en``.

Timing budgets
--------------

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at both the slow and
the fast corner (FF). The constraints in ``flow/constraints/ester_dft.sdc`` take their
mode from ``SDC_MODE``. Besides ``func`` and ``shift`` they have two modes for internal
use. The layout runs in ``flow``, which is ``func`` with ``scan_en`` left free, so that
its repair also meets setup and hold on the shift paths at the core period. The
hand-off timing models are written in ``view``, which is ``func`` without the port
drivers.

Margins
~~~~~~~

==========================  =======================  ==================
Margin                      Value                    Applies to
==========================  =======================  ==================
Setup uncertainty           27 ps                    every clock
Hold uncertainty            8 ps                     every clock
Cell and net delays         0.95 early, 1.05 late    every path
SRAM delays                 0.90 early, 1.10 late    ``fakeram_256x64``
SRAM setup and hold checks  1.10                     ``fakeram_256x64``
==========================  =======================  ==================

The SRAM takes the wider derate because its Liberty view is typical only. Every figure
in this document that contains an SRAM delay or check rests on that view and is an
estimate.

Port budgets
~~~~~~~~~~~~

External delays count from the mean arrival of the clock at the block's registers.
What is left inside the block is the period less the external delay and the setup
uncertainty. Minimum delays are 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 32

   * - Ports
     - External delay
     - Left in the block
     - Consequence
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - 590 ps
     - 287 ps
     - straight into registers at the west edge
   * - ``s_axis_tready``
     - 590 ps
     - 287 ps
     - straight from a register
   * - ``m_axis_*``
     - 400 ps
     - 477 ps
     - registered at the east edge
   * - ``apb_*``
     - 5 ns
     - 4,973 ps
     - none
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - half of ``clk``, 452.1 ps
     - 425 ps
     - none
   * - ``presetn``, ``scan_in[15]``, ``scan_out[15]``
     - half of ``pclk``, 5 ns
     - 4,973 ps
     - none
   * - ``trace_*``
     - half of ``clk``, 452.1 ps
     - 425 ps
     - straight from a register, for the testbench

In ``shift`` every port is budgeted at half of its clock's 10 ns. Inputs are driven by
BUFx2_ASAP7_75t_L, the clocks by BUFx4_ASAP7_75t_L, and outputs carry 10 fF.

A port register whose clock comes early loses the difference from its budget. The
port registers must therefore lie within 30 ps of the mean arrival, which leaves the
equalizer input 257 ps at worst.

Every path between ``clk`` and ``pclk`` ends on a two-flop synchronizer or on data that
the request and acknowledge handshake holds stable. These paths are bounded at one
core period in both directions, without clock latency, and hold is not checked on
them.

Bank stages
~~~~~~~~~~~

Each stage of the read and write paths must be captured exactly one clk cycle after
its launch, on every bank, so that the latency stays the same for all sixteen banks.

=====  ==============================================
Stage  From and to
=====  ==============================================
R1     address register to bank request register
R2     bank request register to SRAM
R3     SRAM to lane read register
R4     lane read register to kernel input register
W1     kernel output register to pair write register
W2     pair write register to bank request register
W3     bank request register to SRAM
=====  ==============================================

The SRAM cycle of the read path (R3) carries the SRAM access, the wire from the bank
to the lanes and the bank multiplexer. Nothing can move out of it, because the read
latency is fixed at four cycles. The budget places the lane read register at the mean
clock arrival and the SRAM clock 60 ps earlier (see Clock tree).

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Part of the SRAM cycle
     - Budget
     - Measured, bank D0
   * - SRAM clock ahead of the lane read register's clock
     - 60 ps
     - 0.0 ps
   * - SRAM access, 218 ps in the Liberty view, with the 10% derate
     - 240 ps
     - 239.8 ps
   * - Wire across the band and bank multiplexer
     - 90 + 100 ps over about 160 um
     - 323.5 ps over 211.5 um
   * - Flip-flop setup and setup uncertainty
     - 47 ps
     - 52.4 ps
   * - Clock reconvergence credit
     - not counted
     - 15.8 ps
   * - Slack
     - 487 ps, about 460 ps after the 5% derates
     - 304.3 ps

``scripts/farthest_bank.tcl`` (``make own-check-farthest_bank_SS`` and
``own-check-farthest_bank_FF``) times every stage of every data bank on the routed
layout with sign-off's own parasitics, setup at SS and hold at FF, and fails on a stage
that is not met or not found. It marks the bank farthest from the centroid of the lane
read registers (Manhattan distance). R4 and W1 use the same registers for every bank.
In the release run the lane read registers were centred at (176.8, 88.4) um, and the
farthest bank was D0 at 211.5 um. The figures rest on the SRAM's typical-only view and
are estimates.

=====================================  ====================  ====================
Figure, release run                    Setup at SS           Hold at FF
=====================================  ====================  ====================
Worst stage of any bank                +118.9 ps (D2, W2)    +12.9 ps (W1)
Worst stage of D0, the farthest bank   +228.3 ps (R1)        +12.9 ps (W1)
Worst SRAM stage (R3)                  +264.7 ps (D8)        +202.8 ps (D4)
=====================================  ====================  ====================

The measured column of the budget table comes from the D0 path of R3 in the same run.
The SRAM clock leads its own request registers by about 60 ps, but the lane read
registers lie on an early part of the tree, so the read cycle does not gain the
offset. It still meets with 304 ps.

Hold into the SRAMs
~~~~~~~~~~~~~~~~~~~

The SRAM inputs need 50 ps of hold in the Liberty view, 55 ps with the derate, and the
hold uncertainty adds 8 ps. Because the SRAM is clocked about 60 ps before its bank
request registers, the registers' own clock-to-output covers the remaining 3 ps at SS
without delay cells on the 74 inputs of each macro. At FF the offset shrinks with the
delays of the tree, and the hold repair takes up what is left. In the latest layout
run the repair after the clock tree inserted 2,288 hold buffers over the whole block,
and the routed block's worst hold slack at FF is +8.7 ps over all endpoints
(``build/layout/real/reports/asap7/ester_dft/base/6_finish.rpt``, ``flow`` mode). The
hold slack at the SRAM inputs alone has not been reported.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle of about 1.5:1 with the wide side horizontal, sized from a
starting utilization of 46% that counts standard cells and macros. The figure is low
because the crossbar is wire-bound. Until RTL freeze, ``flow/config.mk`` runs
``flow/floorplan_size.py`` on the synthesized netlist whenever the layout starts. At
RTL freeze you write its ``DIE_AREA`` and ``CORE_AREA`` into ``flow/config.mk`` as
numbers, and the outline stays fixed from then on. The script works as follows:

1. It sums the LEF areas of the standard cells and of the eighteen macros
   (16.72 x 42 um each, 12,640 um2).
2. It adds the growth of every flip-flop into its scan twin.
3. It adds 15% for the clock tree, hold buffers and repair.
4. It divides by 0.46 and takes the height for 1.5:1, rounded up to whole 0.27 um
   rows and then to a row count of 4 more than a multiple of 8. A macro flipped about
   X and flush with the top edge then has its pins on M4 tracks.
5. It takes the width from the area, on the 0.054 um site grid, so the aspect ratio
   comes out slightly under 1.5.
6. It adds a die margin of 2.16 um (eight rows) on every side.

The outline was fixed at RTL freeze from the synthesis of the frozen RTL:

=========================  ============================
Figure                     Synthesis at RTL freeze
=========================  ============================
Standard cells             74,724
Cell area                  10,568.6 um2
Scan flip-flop growth      1,007.6 um2
Tree and repair            1,736.4 um2
Core                       288.630 x 195.480 um
Die                        292.950 x 199.800 um (58,531.4 um2)
Band between macro rows    111.5 um
=========================  ============================

Size
~~~~

The requirements estimate about 50,000 standard cells. The block synthesizes to about
73,000 to 75,000 at LANES = 4, because the lane pairs (about 18,800 cells each
against a budget of 16,000) and the sequencer (about 13,400 against 4,500, half of it
the slot store that keeps bank stalls low) came out larger. LANES must be even, so
4 is the smallest count that the requirements admit, and it meets the real-time
budget with 5,852 of 6,583 cycles per carrier-symbol. Nothing is padded or cut to
approach the estimate. The specification's limit of 100,000 cells holds.

Macro rows
~~~~~~~~~~

``flow/macro_place.tcl`` finds the banks by master and instance name and places them in
two rows, flush with the north and south core edges and centred on the site grid.
Each set is one row, so the kernel reads one row at a time.

=====  ===========================================  ===============================================
Row    Banks, west to east                          Orientations
=====  ===========================================  ===============================================
North  D0, D1, D2, D3, T0, D4, D5, D6, D7           R180, MX, R180, MX, MX, R180, MX, R180, MX
South  D8, D9, D10, D11, T1, D12, D13, D14, D15     MY, R0, MY, R0, R0, MY, R0, MY, R0
=====  ===========================================  ===============================================

A macro in R0 has its pins on the west side, on M4. In each pair of data banks the
western macro (MY, or R180 in the north row) faces its neighbour (R0, or MX) across an
8 um pin channel, and neighbouring pairs stand 2 um apart, back to back. The twiddle
bank faces west into a 14 um gap. The gaps from west to east are 8, 2, 8, 14, 2, 8, 2
and 8 um, so a row is 202.48 um wide. The north
row is the south row mirrored about X, so that every macro's pins face the band. The
rows' y origins lie on the M4 track grid (0.048 um pitch), so the macro pins are on
tracks.

Every macro has a 2 um halo in which no cell is placed. In each 8 um channel this
leaves two 2 um strips, and each strip is a region that holds the 74 request
registers of the bank beside it. A twiddle bank's request registers have a 3 um strip
in the gap. Nothing else in the band is fenced. The lanes, the bank read
multiplexers, the fill and drain paths and the sequencer are placed by global
placement from the netlist and the pins, at a target density of 0.45. The sequencer
is left unfenced because its worst paths lie inside it. A fence in the middle of the
band made the placed worst slack 20 ps worse and the global route's overflow
thirtyfold (see the run record Port registers, bump feed and trace port layout).

Pins
~~~~

``flow/pins.tcl`` sorts the ports by name onto their edges and orders bus bits by
index. The table gives the spans of the latest layout run.

=====  ==================================================  =====  ========  =========================
Edge   Ports                                               Layer  Pitch     Span in the latest run
=====  ==================================================  =====  ========  =========================
West   ``s_axis_*`` (39 pins)                              M4     0.192 um  y 96.252 to 103.548 um
East   ``m_axis_*`` (44 pins)                              M4     0.192 um  y 95.772 to 104.028 um
North  ``apb_*`` (81 pins)                                 M5     0.144 um  x 131.436 to 142.956 um
North  ``trace_*`` (38 pins)                               M5     0.144 um  x 149.868 to 155.196 um
South  ``scan_in``, then ``scan_en``, ``rst_n``, ``clk``,  M5     0.144 um  x 134.508 to 139.836 um
       ``pclk``, ``presetn``, ``scan_mode``, then
       ``scan_out`` (38 pins)
=====  ==================================================  =====  ========  =========================

The streams are centred on the core's mid-height. The APB pins pass through the gap
west of T0, and the clock, reset and scan pins through the gap west of T1, with the
clocks in the middle. The bank trace pins are centred over T0, clear of the stream
edges, and their wires cross the macro on M5, above its obstructions. The supply pins are the M9 straps (see Power grid).

Rows, taps and layers
~~~~~~~~~~~~~~~~~~~~~

The rows are cut around each macro and its halo, and a tap is placed every 25 um. The
end caps are the tap cell too, so every row piece, down to the 4 um rows in the pin
channels, starts and ends on a tap. ``flow/tapcell.tcl`` stops the flow if a row holds
no tap. In the latest run the 708 rows were cut into 2,664 pieces with 7,768 taps.

The router uses M2 to M7 for signals and M5 to M7 for clocks. M1 carries only the cell
pins and the rails. M8 and M9 carry the power grid alone. In the latest run no signal
wire lies above M7.

``flow/check_floorplan.py`` holds a placed or routed DEF to this floorplan: row order,
orientations, flush edges and gaps, aspect ratio (1.45 to 1.55), utilization (40% to
52%), halos, pin edges and layers, supply pins on M9, the top routing layer and the
scan chains. CI runs it on the placed design.

Clock tree
----------

Each clock has one tree, built by clock tree synthesis on the registers alone. The
tree is routed on M5 to M7, and its wires are estimated with M5's resistance and
capacitance before routing. The layout settings give the tree no skew bound, so the
tree builder's default applies.

Clock gates
~~~~~~~~~~~

There are three clock gates, each an ICGx1_ASAP7_75t_L cell behind the
``clock_gate`` wrapper: one for each lane pair (``u_pair_clock_gate_0`` and ``_1``) and
one for the twiddle units (``u_twiddle_clock_gate``). Each is enabled by its unit's
activity or by the core reset, and its test enable is ``scan_en``. Everything else,
the port registers included, is clocked from ungated branches.

SRAM clocks
~~~~~~~~~~~

Each SRAM clock pin is clocked about 60 ps before the mean of its bank's request
registers at SS. The read cycle gains those 60 ps, and hold into the SRAM is met
without delay cells. The flow does this in two steps:

1. Before the tree is built, ``flow/cts_pre.tcl`` takes the SRAM clock pins off the
   clock net. The tree builder would otherwise balance the macros with the registers.
2. After the tree, ``flow/cts_post.tcl`` feeds each SRAM through a buffer of its own
   in the channel, 2.5 um from the clock pin. The buffer is fed from one of the four
   tree nets above the leaf net of most of the bank's request registers, among those
   whose driver lies within 100 um. Each net is tried with three buffer sizes
   (BUFx4, BUFx6f and BUFx8), and the try nearest 60 ps at the slow corner is kept.
   SRAMs still more than 10 ps off are tried again one at a time.

Where no such net clocks an SRAM early enough, the script delays the bank's request
registers instead, by one buffer on each of their leaf nets, or two for a shortfall
over 45 ps. This moves them about 40 ps later, and the SRAM buffer of each delayed bank
is then tried again, with the registers' old leaf net among the feeds. The buffers are
then held fixed. The step aims within 10 ps of the offset, because the check allows
15 ps and the routed offset has come out up to 5 ps from the placement estimate.

``flow/cts_post.tcl`` then reorders the scan chains by clock leaf, takes the port
registers off the request delay buffers (see Port registers), reads the constraints
again with propagated clocks, reports the port registers against the mean arrival and
repairs setup and hold at both corners with a hold margin of 15 ps. The flow's own
repair after the tree is turned off, so that the repair sees the SRAM branches.

Port registers
~~~~~~~~~~~~~~

A port register is the first flip-flop behind an input port or the last one before
an output port, with only logic between. The ``clk`` port registers are the stream
registers, the first and last flip-flop of each of the fifteen ``clk`` scan chains
and the bank trace registers. The chain ends count because the scan ports are timed
in every mode. The resets and the test controls are left out, since the constraints
hold the reset bypass and the scan multiplexers that they reach. Every port register
must be clocked within 30 ps of its clock's mean arrival at SS and at FF.

The chains start and end beside the scan pins in the gap west of T1, so their ends are
often request registers of D11 or T1, the banks whose request registers are most often
delayed. After the scan reorder ``flow/cts_post.tcl`` therefore hangs every port
register that sits behind a request delay buffer back on the leaf net above the
buffer. The SRAM then leads that one register by only about 20 ps, and the hold repair
pads its paths into the SRAM.

A chain end can also be a request register on a late leaf of the tree, because the
leaf suits the bank's other registers. After the constraints are read again, every
port register that is more than 15 ps from the mean arrival at either corner is moved
to the leaf net of a register within about 20 um whose clock comes at least 5 ps
nearer the mean at both corners. Only ungated leaf nets that are not request delay
nets are taken.

``scripts/clock_tree.tcl`` lists the port registers in the same way, prints the
farthest of each clock and every one outside the window, and fails if there is one.

Measured tree
~~~~~~~~~~~~~

The figures come from ``scripts/clock_tree.tcl`` (``make own-check-clock_tree_SS`` and
``own-check-clock_tree_FF``) on the routed layout of the release run, with the flow's
extracted parasitics and without OCV derates. The insertion delays and skews leave out
the SRAM clock pins. The ``clk`` skew includes the request registers that the step
delayed.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - Figure
     - Target
     - SS
     - FF
   * - ``clk`` mean insertion delay over its 13,774 sinks
     - none
     - 245.8 ps
     - 150.8 ps
   * - ``clk`` skew
     - none
     - 84.0 ps
     - 62.0 ps
   * - ``pclk`` mean insertion delay and skew
     - none
     - 140.6 ps, 2.3 ps
     - 86.6 ps, 3.0 ps
   * - SRAM clock ahead of its request registers
     - 60 ps within 15 ps at SS, positive at FF
     - 47.7 to 65.0 ps
     - 33.5 to 43.7 ps
   * - Farthest of the 194 ``clk`` port registers from the mean
     - 30 ps
     - +23.2 ps
     - +20.1 ps
   * - Farthest of the 78 ``pclk`` port registers from the mean
     - 30 ps
     - +1.2 ps
     - +1.3 ps

Power grid
----------

``flow/pdn.tcl`` builds one grid over the whole core, the macros included. The SRAMs
take power on M4 stripes, which are joined to the M5 straps above them. Each pitch
holds one VDD and one VSS strap.

=====  ==========  ==========  =========  =========  =================================
Layer  Width (um)  Spacing     Pitch      Offset     Use
=====  ==========  ==========  =========  =========  =================================
M1     0.018       none        0.54 um    0          rails along the rows
M2     0.018       none        0.54 um    0          rails along the rows
M5     0.12        0.072 um    2.7 um     0.3 um     vertical straps
M6     0.288       0.096 um    5.4 um     0.513 um   horizontal straps
M7     0.544       0.544 um    10.8 um    2.7 um     vertical straps
M8     1.6         1.6 um      10.0 um    2.5 um     horizontal straps
M9     1.6         1.6 um      10.0 um    2.5 um     vertical straps, the supply pins
=====  ==========  ==========  =========  =========  =================================

The levels are joined M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9.
The V6 and V8 arrays use cut pitches of 0.078 um and 0.114 um, wider than the
defaults, because the default arrays break the V6 spacing rule and the layout's via
check.

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is 3% per rail, 21 mV at the 0.7 V typical supply at which the drop is analysed. The block is expected to
draw about 150 mW. That figure was set for a core of 0.047 mm2, and the routed core is
0.054 mm2. Each SRAM is assumed to draw 4 mW at full access on top of its model's power,
because the model carries only its clock and pin energies (about 3.1 mW in the
workload). The grid was sized from the drop that the flow reports after routing, at
the slow corner, with the flow's default activity and with the SRAMs drawing nothing.

=============================================  ====================  =======  ==================  ==================
Grid                                           Run                   Power    VDD worst drop      VSS worst drop
=============================================  ====================  =======  ==================  ==================
M5 and M6 at 5.4 um, M7 at 21.6 um, M8 and     first routed run      309 mW   58.6 mV (9.30%)     56.8 mV (9.01%)
M9 at 20 um
The grid above                                 latest run            299 mW   22.5 mV (3.57%)     21.6 mV (3.42%)
=============================================  ====================  =======  ==================  ==================

The figures are from the router's drop analysis after routing in those runs, with
its default feed points, not the chip grid's connections.

Bump feed
~~~~~~~~~

Sign-off feeds each rail at the chip's bumps instead of over the block's whole M9
pins. A bump array feeds both rails with the same count and spacing, so each rail is
assumed to have bumps 50 um apart in both directions over the block. The rails share
six columns, and the four VSS rows lie 25 um above the four VDD rows. This gives 24
bumps for each rail on the 292.95 x 199.80 um die, centred, with every pad inside it.
Each bump is a 16 um pad on the M9 straps. A column stands midway between a VDD strap
and the VSS strap beyond it, so every pad covers two straps of its rail and gives six
feed points, three along each strap. ``flow/ir_sources.py`` (``make ir-sources``)
writes the points from the routed DEF into ``signoff/ir_sources.toml``.

=====  ==========  ===========  ==========================  ==========================
Rail   Bumps       Feed points  Worst drop, sign-off        Place
=====  ==========  ===========  ==========================  ==========================
VDD    24 (6 x 4)  144          12.1 mV (1.73%)             SRAM pins of D5, north row
VSS    24 (6 x 4)  144          12.8 mV (1.83%)             SRAM pins of D13, south row
=====  ==========  ===========  ==========================  ==========================

The drops of the block and of the chip grid above it add, so the 3% per rail is split
between them. The block takes 2.0%, its worst rail with this feed (1.83%) rounded up.
The chip grid, from the supply to the bumps, may then drop 1.0% on each rail. The
power (171.7 mW over the shared-carrier traffic of sign-off's workload) rests on the SRAM's typical-only model with
4 mW in each SRAM, so the block's figures are estimates. The worst points lie at the
SRAMs, where each SRAM's assumed power enters the grid.

Scan
----

Every flip-flop except the synchronizers' is a scan flip-flop, in sixteen chains.
Chain 15 holds the ``pclk`` flip-flops and chains 0 to 14 the ``clk`` flip-flops, so no
chain mixes clock domains. The fourteen synchronizer flip-flops (the three stages of
each reset synchronizer and the two stages of each two-flop synchronizer) keep their
plain masters and stay out of the chains, so no chain ends on a synchronizer's first
stage.

The chains are built by the layout in three steps:

1. After the floorplan, ``flow/scan_replace.tcl`` swaps each DFFHQNx1 to x3 for the
   SDFHx1 to x3 of the same flavour. SDFH has QN only, so every stage inverts. The
   script warns where a kept flip-flop is not a synchronizer stage, or where a scan
   flip-flop samples another clock with no logic between.
2. After global placement, ``flow/scan_stitch.tcl`` sorts each domain from west to east
   into strips, one a chain. A chain runs north along the west half of its strip and
   back south along the east half, so it starts and ends near the scan pins. Each
   ``scan_out`` is driven through a buffer of its own. The chain list goes to
   ``scan_chains.txt`` in the flow's results, one line for each flip-flop (chain,
   position from ``scan_in``, clock, instance).
3. After the clock tree, the chains are reordered so that the flip-flops of one clock
   leaf follow each other. Only the order within a chain changes.

In the release 1.0 layout the ``clk`` chains hold 917 or 918 flip-flops each and the
``pclk`` chain 78. The reorder left 630 leaf changes along the chains, as many as before.

In ``shift`` the block is timed with ``scan_en`` and ``scan_mode`` at 1, and the
layout also times the shift paths at the core period (the ``flow`` mode).
``scripts/scan_shift.py`` (``make own-check-scan_shift``) traces every chain in the
routed netlist from ``scan_in[i]`` through buffers and inverters to ``scan_out[i]``,
compares it with the chain list, and then shifts 128 bits through every chain in the
simulator and compares them at each scan output. On the first routed run's netlist all
sixteen chains matched the list and shifted with no wrong or unknown bit
(``build/checks/run_final/scan_shift.log``). The latest run's netlist has not been
checked yet.

Compact derivative (release 2.0)
--------------------------------

Release 2.0 is a smaller layout of release 1.1 for the accelerator's top level. It has
the function, clocks, modes, ports, pin edges and limits of release 1.1, except that
the specification's limit on the die area is 45,107 um2. It is not an ECO. The release
1.1 RTL and testbench (``rtl/`` with ``eco/rtl.patch``, ``tb/`` with ``eco/tb.patch``)
are laid out afresh, starting from the release 1.1 synthesized netlist. Releases 1.0
and 1.1 stay buildable and signed off as they are.

Release 2.0 is built in ``build/compact``. ``make compact-NAME`` runs the release's
target NAME on the derivative, for example ``make compact-place``,
``make compact-final`` or ``make compact-views``. Sign-off judges it with
``signoff/ester_dft_compact.toml``, whose limits are in
``signoff/ester_dft_compact.limits.toml``. Its layout settings are in
``flow/compact.mk``, which includes ``flow/config.mk`` and overrides only what differs
(see Settings below). No layout script is copied. The floorplan, macro, pin, grid and
clock scripts find their objects by query and take the outline from the settings.

The rest of this specification holds for release 2.0 as written. The measured figures
of the other layout sections come from releases 1.0 and 1.1, and this section gives
those of release 2.0 where they are known.

Outline
~~~~~~~

The outline was derived before the first layout of release 2.0 and is fixed from then
on. ``flow/floorplan_size.py --utilization 0.60`` sized it from the synthesized
netlist at RTL freeze by the steps of Floorplan, Outline, with 60% in place of 46%.

==============================  ==================================  ==================================
Figure                          Release 1.0                         Release 2.0
==============================  ==================================  ==================================
Cell area                       10,568.6 um2                        10,564.7 um2
Scan flip-flop growth           1,007.6 um2                         1,010.3 um2
Tree and repair (15%)           1,736.4 um2                         1,736.3 um2
Macros (18 ``fakeram_256x64``)  12,640.3 um2                        12,640.3 um2
Starting utilization            46%                                 60%
Core                            288.630 x 195.480 um (724 rows)     251.910 x 171.720 um (636 rows)
Core aspect ratio               1.48                                1.47
Die                             292.950 x 199.800 um (58,531 um2)   256.230 x 176.040 um (45,107 um2)
Band between macro rows         111.5 um                            87.72 um
==============================  ==================================  ==================================

The cells, flip-flop growth, repair and macros come to 25,951.6 um2. The die of
release 2.0 is 45,106.7 um2, 23% less than that of release 1.0.

Macro rows and density
~~~~~~~~~~~~~~~~~~~~~~

The macro rows keep the order, orientations, gaps (8, 2, 8, 14, 2, 8, 2 and 8 um) and
2 um halos of release 1.0 (see Floorplan, Macro rows). They stand flush with the north
and south core edges and are centred, so each row of 202.48 um leaves 24.7 um of core
at each end. The read path of the farthest bank shortens only from about 211 um to
about 200 um, so the bank stages should keep about the margins of the release run (see
Timing budgets, Bank stages).

The routed standard cells, about 12,400 um2, must fit into about 25,000 um2 of free
core in the band, the row ends and the channels. That is about 50% of the free core,
against about 32% in release 1.0, or about 58% of the core with the macros counted.
In the released layout the placement reported 24,855 um2 of design area, 57% of the
core. The floorplan check counts 57.5% of the core in cells, taps and macros after
placement, and the outline check 58.8% after routing.

============================================  ===========  ===========
Figure                                        Release 1.0  Release 2.0
============================================  ===========  ===========
Routed standard cells in the free core        about 32%    about 50%
Target density of global placement            0.45         0.60
Utilization window of the floorplan check     40% to 52%   54% to 66%
============================================  ===========  ===========

The floorplan check counts cells, taps and macros against the core and takes its
window from the settings file of the layout that it checks.

Pins
~~~~

The pins keep the edges, layers, pitches and order of release 1.0 (see Floorplan,
Pins). The table gives the spans in release 2.0.

=====  ==================================================  =====  ========  =======================
Edge   Ports                                               Layer  Pitch     Span
=====  ==================================================  =====  ========  =======================
West   ``s_axis_*`` (39 pins)                              M4     0.192 um  y 84.396 to 91.692 um
East   ``m_axis_*`` (44 pins)                              M4     0.192 um  y 83.868 to 92.124 um
North  ``apb_*`` (81 pins)                                 M5     0.144 um  x 113.052 to 124.572 um
North  ``trace_*`` (38 pins)                               M5     0.144 um  x 131.532 to 136.860 um
South  ``scan_in``, then ``scan_en``, ``rst_n``, ``clk``,  M5     0.144 um  x 116.172 to 121.500 um
       ``pclk``, ``presetn``, ``scan_mode``, then
       ``scan_out`` (38 pins)
=====  ==================================================  =====  ========  =======================

The streams are centred on the core's mid-height, 88.0 um. The APB pins pass through
the 14 um gap west of T0, and the clock, reset and scan pins through the gap west of
T1. The 81 APB pins and the 38 trace pins would need 17.0 um together at 0.144 um,
more than the gap, so the trace pins stand over T0 as in release 1.0 and their wires
cross it on M5 (the design review, row C5).

Bump feed and power grid
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's bumps keep their 50 um pitch, their 16 um pads and the VSS rows 25 um above
the VDD rows, centred on the die (see Power grid, Bump feed). The 176.04 um height of
the die holds (176.04 - 16 - 25) // 50 + 1 = 3 rows of each rail, and its 256.23 um
width holds (256.23 - 16) // 50 + 1 = 5 columns. Each rail therefore has 15 bumps,
against 24 in release 1.0 (the design review, row C1).

=====  ==========  ==================================  ===========
Rail   Bumps       Rows (pad centres)                  Release 1.0
=====  ==========  ==================================  ===========
VDD    15 (5 x 3)  y 25.5, 75.5 and 125.5 um           24 (6 x 4)
VSS    15 (5 x 3)  y 50.5, 100.5 and 150.5 um          24 (6 x 4)
=====  ==========  ==================================  ===========

``flow/ir_sources.py`` (``make compact-ir-sources``) takes the bumps from the routed
DEF and snaps the columns to the straps, so that every pad covers at least two straps
of its rail. It writes the feed to ``signoff/ester_dft_compact.ir_sources.toml``. No
VDD row lies over the north SRAM row (y 131.9 to 173.9 um) and no VSS row over the
south one (y 2.2 to 44.2 um), although the SRAMs draw about 128 mW of the block's
171.7 mW.

The block keeps its 2.0% share of the specification's 3% limit on each rail, so the
chip grid keeps its 1.0%. Because the release grid exceeds that share with 15 bumps,
the grid was planned again before the routed layout. A drop study at global route of
the first layout in the new outline compared the grids below. It ran at the typical
corner with the workload's activity of the routed netlist of release 1.1, and with
4 mW added to each SRAM. The SRAM has a typical-only model without power, so the
figures are estimates. All the worst drops lie at SRAM supply pins, in the north row
for VDD and in the south row for VSS.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Grid (M5 to M7 as in release 1.0 unless named)
     - VDD worst drop
     - VSS worst drop
   * - Release 1.0 grid with 24 bumps, on the routed block of release 1.1 (its
       sign-off gave 1.73% and 1.83%)
     - 1.89%
     - 1.69%
   * - Release 1.0 grid with 15 bumps, release 2.0 layout
     - 2.78%
     - 2.66%
   * - M8 and M9 1.6 um wide, 1.0 um apart, at 5.2 um pitch
     - 1.70%
     - 1.60%
   * - The same, with M7 at 7.2 um pitch
     - 1.54%
     - 1.47%
   * - M8 and M9 2.0 um wide at 6.0 um pitch
     - 1.57%
     - 1.52%
   * - Sign-off of the released layout of release 2.0, with the grid chosen below
       and the feed above (release run on the clean build of commit cc6f26b, at
       170.9 mW)
     - 1.74%
     - 1.30%

The drop comes from the current that each SRAM row draws along the M9 straps from the
nearest bump row of its rail, 25 to 48 um away. M8 and M9 carry no signals, so
doubling their strap density costs no routing track in the denser band, which denser
M7 straps would. Release 2.0 therefore keeps M5 to M7 of release 1.0 and sets the M8
and M9 straps at 5.2 um pitch instead of 10.0 um. Denser or wider M5 to M7 straps had
been expected, but the study showed that the top straps set the drop. The straps stay
1.6 um wide, the width that has passed the layout checks in release 1.0. Straps of
2.0 um were not taken because no release has passed the rule deck with them.

=====  ==========  ==========  =========  =========  ============================
Layer  Width (um)  Spacing     Pitch      Offset     Release 1.0
=====  ==========  ==========  =========  =========  ============================
M5     0.12        0.072 um    2.7 um     0.3 um     the same
M6     0.288       0.096 um    5.4 um     0.513 um   the same
M7     0.544       0.544 um    10.8 um    2.7 um     the same
M8     1.6         1.0 um      5.2 um     2.5 um     1.6 um apart, 10.0 um pitch
M9     1.6         1.0 um      5.2 um     2.5 um     1.6 um apart, 10.0 um pitch
=====  ==========  ==========  =========  =========  ============================

The M1 and M2 rails, the vias and the SRAM connections are those of Power grid.
Sign-off's ``ir`` check on the routed release 2.0, fed at its own bumps, decides
whether the grid meets the block's 2.0% (the design review, row C2).

Spare cells
~~~~~~~~~~~

Release 2.0 carries groups of spare cells for metal-only changes.
``flow/spare_cells.tcl`` places them right after the power grid, fixed and marked
don't-touch, so placement, repair and the clock tree go round them. A group stands at
each point of a 20 um grid centred on the core (12 columns by 8 lines) that falls in
the band or in a row end, and never in a pin channel or a halo. This gives 56 groups,
48 in the band and 8 in the row ends, and any point of the band lies within about
14 um of a group.

===========  =====
Cell (LVT)   Count
===========  =====
TIELOx1      1
INVx2        2
NAND2x1      2
NOR2x1       2
AOI22x1      1
OAI22x1      1
XOR2x1       1
BUFx4        1
===========  =====

A group is 4.0 um wide in one row. Its tie cell holds every input of the group low,
and every output is left unconnected. The 56 groups take 60.4 um2, about 0.5% of the
standard-cell area. Spare cells may take at most 1%. They are not part of the
function, and the run record of release 2.0 gives the placed cell count with and
without them.

There is no spare flip-flop. It would be a register that the RTL lacks, which
equivalence would have to except and the scan stitch would have to chain or leave out.
A metal-only change that needs new state must therefore be reworked into spare gates
without a storage element, or wait for a new layout.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 28

   * - Setting
     - Release 1.0
     - Release 2.0
     - Reason
   * - ``DIE_AREA``
     - 0 0 292.950 199.800
     - 0 0 256.230 176.040
     - outline
   * - ``CORE_AREA``
     - 2.160 2.160 290.790 197.640
     - 2.160 2.160 254.070 173.880
     - outline
   * - ``FLOORPLAN_UTILIZATION_TARGET``, ``FLOORPLAN_UTILIZATION_WINDOW``
     - 46, 40 52
     - 60, 54 66
     - sizing and the floorplan check's window
   * - ``PLACE_DENSITY``
     - 0.45
     - 0.60
     - density of the smaller band
   * - ``PDN_M8_STRAPS``, ``PDN_M9_STRAPS`` (width, spacing, pitch, offset)
     - 1.6 1.6 10.0 2.5
     - 1.6 1.0 5.2 2.5
     - bump feed
   * - ``POST_PDN_TCL``, ``SPARE_CELL_PITCH``, ``SPARE_CELL_GROUP``
     - not set
     - ``flow/spare_cells.tcl``, 20, the ten cells of a group besides its tie cell
     - spare cells
   * - ``PORT_REGISTER_SEARCH_RINGS``
     - 1
     - 2
     - the pin channels reach 42 um from the band, so a chain-head request register
       at a channel's foot can have no earlier leaf within one 20 um bin

Everything else is set as in release 1.0: the halos, the signal layers M2 to M7 with
M8 and M9 for power, the clock tree, scan, the hold margin and the thread count. The
clock tree is built as described in Clock tree, so each SRAM clock pin leads its
bank's request registers by about 60 ps and every port register must lie within 30 ps
of its clock's mean arrival. The tree step looks for a nearer leaf for a port register
in the bins next to it first, and goes out to the second ring of bins only where it
finds none, so release 1.0's tree is the same with either setting. The scan chains are
stitched as in release 1.0, and in release 2.0 the ``clk`` chains again hold 917 or
918 flip-flops and the ``pclk`` chain 78.

Build and checks
~~~~~~~~~~~~~~~~

``make signoff`` builds the layouts of releases 2.0, 2.1 and 2.2, each from the one
before, and judges release 2.2. ``make signoff-compact`` and ``make signoff-metal``
judge releases 2.0 and 2.1 on the same layouts. At most two sign-off runs go at once,
because one run peaks at about 21 GB on the 47 GB build machine (the design review,
row C3). Releases 1.0 and 1.1 are judged by ``make signoff`` at commit e8e5ead (tag
``v2.1``), which judges all four releases up to 2.1.

CI runs the function checks of the release 2.2 RTL and testbench. It runs the flow of
release 2.0 through placement, equivalence, the early sign-off and the floorplan
check (the design review, row C4).

Metal-only ECO (release 2.1)
----------------------------

Release 2.1 is a metal-only change on the routed database of release 2.0. Every cell
keeps its master and its place, fill included, and only wires and vias change.
Release 2.0 stays as released: make rebuilds its database exactly, and the ECO starts
from it. The block's ports, pins, clocks, modes and timing budgets are those of
release 2.0.

The change consists of two parts, each built from spare gates of one group:

- The core port reset. Release 2.0's netlist builds the port reset with a term that
  lets ``rst_n`` reach 270 port registers in ``func`` mode, which its sign-off lists
  as a crossing exception (the design review, row C11). Release 2.1 drives the
  existing port reset net from an explicit multiplexer, ``scan_mode ? ~rst_n :
  stage_2 | stage_3``, in which ``scan_mode`` at 0 blocks ``rst_n`` at a gate input.
  The RTL already has this form, so this part has no RTL patch, and release 2.1's
  sign-off has no ``func`` crossing exception for ``rst_n``.
- The ID revision. Bits 7:0 of ``ID`` move from 1 to 2, so that release 2.1 reads
  0xE5D0_0402 at four lanes (see the interface description, section Registers). The
  RTL and testbench patches of this constant are kept in ``eco/`` beside those of
  release 1.1 and applied to a copy. In the netlist the change touches the
  next-state cones of ``response_data[1:0]`` at the ID address, and keeps the
  response's existing qualifiers.

No cell is added, removed, moved or resized, so timing must close with the spare
gates where they stand and with the existing buffer trees. Only the ECO's own nets
are routed. Every other net keeps its wiring, the clock nets above all, because no
cell may mend a moved trunk. M8 and M9 do not change, the change aims at M1 to M4
and their vias, and every changed layer is listed in the run record of release 2.1.

Release 2.1 is signed off with its own configuration, which holds release 2.0's
routed DEF as its frozen start, with goals of zero added, removed, moved and resized
cells and of no rerouted net beyond the ECO's own. Its own logic check proves its
routed netlist equal to its own synthesis, in place of release 2.0's routed-netlist
proof, which must fail on the new ID.

Slot order mend (release 2.2)
-----------------------------

Release 2.2 is a functional ECO on the routed database of release 2.1. It mends the
choice of the next slot (erratum S1 in the interface description) as section Pass
schedule gives it, and raises the ID revision to 3. The RTL and testbench patches are
kept in ``eco/`` beside those of releases 1.1 and 2.1 and applied to a copy. Release
2.1 stays as released: make rebuilds its database exactly, and the ECO starts from it.
The block's ports, pins, clocks, modes and timing budgets are those of release 2.0.

The ECO copies the next-state cones that the patches change from release 2.2's
synthesis into release 2.1's routed database, as release 1.1 did on release 1.0. Five
register inputs change: the planned slot's entry (``plan_entry[2:0]``) and window
position (``plan_position[1]``) in the slot buffer, and bit 0 of the register
response at the ID address, which takes again the net that drove it in release 2.0
(revision 1 and revision 3 share that bit). The new cells are placed beside their pins with every
start cell locked, and only the changed nets and their new cells are routed again.
Cells of the old cones that drive nothing afterwards are removed, except spare gates,
which stay in place. Release 2.2 is signed off with its own configuration, which
holds release 2.1's routed DEF as its frozen start and bounds the added, removed,
moved and resized cells and the rerouted nets.
