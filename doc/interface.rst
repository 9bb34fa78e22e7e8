Ester-DFT interface
===================

This document gives what you see at the ports and registers of ``ester_dft``,
release 2.2. The transform itself, its arithmetic and the memory organisation are in
the specification. Every release has the ports, pins and registers of release 1.0.
Release 1.1 corrects four faults of release 1.0, and release 2.2 corrects a fault of
releases 1.0 to 2.1 (see Errata). Releases 2.0 and 2.1 behave as release 1.1 but for
their ID.

Ports
-----

=======================  ====  =====  =====  ==================================================
Port                     Dir   Width  Edge   Function
=======================  ====  =====  =====  ==================================================
``clk``                  in    1      south  core clock, 1.10592 GHz
``rst_n``                in    1      south  core reset, active low, asynchronous
``pclk``                 in    1      south  APB clock, 100 MHz
``presetn``              in    1      south  APB reset, active low, asynchronous
``s_axis_tdata``         in    32     west   input sample, I in bits 15:0, Q in bits 31:16
``s_axis_tuser``         in    4      west   user tag
``s_axis_tlast``         in    1      west   last sample of a user
``s_axis_tvalid``        in    1      west   input valid
``s_axis_tready``        out   1      west   input ready, straight from a register
``m_axis_tdata``         out   32     east   output sample, I in bits 15:0, Q in bits 31:16
``m_axis_tuser``         out   9      east   block exponent in bits 4:0, user tag in bits 8:5
``m_axis_tlast``         out   1      east   last sample of a user
``m_axis_tvalid``        out   1      east   output valid
``m_axis_tready``        in    1      east   output ready
``apb_psel``             in    1      north  APB select
``apb_penable``          in    1      north  APB enable
``apb_pwrite``           in    1      north  APB write
``apb_paddr``            in    12     north  APB byte address
``apb_pwdata``           in    32     north  APB write data
``apb_prdata``           out   32     north  APB read data
``apb_pready``           out   1      north  APB ready
``apb_pslverr``          out   1      north  APB error
``trace_read_issue``     out   2      north  bit p: a read of pair p left its address register
``trace_read_bank``      out   8      north  bits 4p+3:4p: bank of that read, else 0
``trace_read_return``    out   2      north  bit p: the kernel input register of pair p held a
                                             read word
``trace_write_issue``    out   2      north  bit p: the kernel output register of pair p held a
                                             word for a bank
``trace_write_bank``     out   8      north  bits 4p+3:4p: bank of that write, else 0
``trace_bank_write``     out   16     north  bit b: the SRAM of bank Db had chip enable and
                                             write enable at its pins
``scan_en``              in    1      south  scan shift enable, 0 in functional mode
``scan_mode``            in    1      south  test mode, 0 in functional mode
``scan_in``              in    16     south  scan chain inputs
``scan_out``             out   16     south  scan chain outputs
=======================  ====  =====  =====  ==================================================

Both streams follow AXI4-Stream: a beat transfers on a rising edge of ``clk`` with
TVALID and TREADY both high. All outputs come straight from registers.

The ``trace_*`` ports let a testbench measure the bank latency at the ports. Each bit
is 1 in the cycle after the cycle in which its event took place, through one register
stage for every bit, and all of them are 0 during a core reset. A bank number is the
data bank's index (0 for D0 to 15 for D15), with the set in bit 3 and the bank within
the set in bits 2:0. ``trace_bank_write`` also shows the fill writes, on the banks of
the idle set. The specification gives the latency in these terms, in section
Pipelines. The trace pins stand on the north edge, beside the APB pins.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. ``apb_paddr[1:0]`` is
ignored. An access to an address that is not listed ends with PSLVERR, reads 0 and
changes nothing. Bits that the tables below do not list read 0 and are ignored by
writes, those of ``DESCRIPTOR`` included. A write to ``ID`` or ``STATUS`` ends OKAY
and changes nothing.

=======  ==============  ======  ================================================
Offset   Name            Access  Contents
=======  ==============  ======  ================================================
0x000    ``ID``          RO      block code 0xE5D0 in bits 31:16, LANES in bits
                                 15:8, revision in bits 7:0 (see ``ID`` below)
0x004    ``STATUS``      RO      see below
0x008    ``ERROR``       RW1C    sticky error bits, see below
0x00C    ``DESCRIPTOR``  WO      pushes one descriptor, see below; reads 0
0x010    ``EARLY``       RW      users ended early by TLAST (16 bits, saturating);
                                 a write clears it
0x014    ``LATE``        RW      users with beats past N (16 bits, saturating);
                                 a write clears it
0x018    ``MISMATCH``    RW      beats accepted with a tag that differs from the
                                 descriptor's (16 bits, saturating); a write clears it
0x01C    ``DROPPED``     RW      beats dropped past N or after a core reset
                                 (16 bits, saturating); a write clears it
0x020    ``TW_ADDR``     RW      twiddle word address in bits 7:0, bank in bit 8
0x024    ``TW_LOW``      RW      low 32 bits of the next twiddle word
0x028    ``TW_HIGH``     WO      writes the word {TW_HIGH, TW_LOW} to the twiddle
                                 bank at TW_ADDR and increments bits 7:0 of
                                 TW_ADDR; reads 0
=======  ==============  ======  ================================================

``ID`` reads as follows at four lanes. The revision moves with every change of the
masks, so that software and production test can tell the layouts apart.

=======  ==============================================  ============  ========
Release  Layout                                          ``ID``        Revision
=======  ==============================================  ============  ========
1.0      the block                                       0xE5D0_0401   1
1.1      functional ECO on release 1.0                   0xE5D0_0401   1
2.0      the compact derivative                          0xE5D0_0401   1
2.1      metal-only ECO on release 2.0                   0xE5D0_0402   2
2.2      functional ECO on release 2.1                   0xE5D0_0403   3
=======  ==============================================  ============  ========

``STATUS``:

=====  ===============================================================
Bits   Contents
=====  ===============================================================
4:0    descriptors in the queue (0 to 16)
8      kernel busy (a transform is running)
9      fill busy (a user is open in the fill set)
10     drain busy
11     kernel set (0: D0 to D7, 1: D8 to D15)
20:16  users in the kernel table
=====  ===============================================================

``ERROR`` (each bit is set by its event and cleared by writing 1):

====  ===============================================================
Bit   Event
====  ===============================================================
0     a user ended early by TLAST and was padded with zeros
1     beats past N were dropped (late TLAST)
2     a beat's tag differed from its descriptor's
3     a descriptor push was refused because the queue was full
4     a twiddle write was refused because a transform was running
5     a descriptor push was refused because its length is not supported
6     beats were dropped after a core reset until a tag matched
====  ===============================================================

``DESCRIPTOR``:

=====  ===============================================================
Bits   Field
=====  ===============================================================
3:0    user tag
7:4    a (0 to 8)
10:8   b (0 to 5)
13:12  c (0 to 3)
16     last user of its symbol
=====  ===============================================================

The length is N = 12 x 2^a x 3^b x 5^c. A push whose N exceeds 3,240, or whose a,
b or c is out of range, ends with PSLVERR and sets ERROR bit 5. A push to a full
queue ends with PSLVERR and sets ERROR bit 3. Either way the queue is unchanged. A
push of an unsupported length to a full queue sets bit 5 alone.

Twiddle loading
~~~~~~~~~~~~~~~

Write ``TW_ADDR`` once, then ``TW_LOW`` and ``TW_HIGH`` for each word, in order. A
``TW_HIGH`` write while a transform is running ends with PSLVERR, sets ERROR bit 4
and writes nothing, and ``TW_ADDR`` does not move. The bank layout is in the
specification, section Twiddle bank layout. The twiddle banks keep their contents
through either reset.

APB timing
~~~~~~~~~~

Every access crosses into the core clock, so PREADY rises a few ``pclk`` cycles
after the access phase starts. The core carries out each access exactly once or
refuses it, and a core reset never repeats one:

- An access that starts while the core is in reset ends after one wait state with
  PSLVERR, reads 0 and changes nothing. This holds from the first ``pclk`` cycle
  after an APB reset too.
- An access that the core carried out before its reset began keeps its effect and
  ends with its own response (OKAY with the value read, or the PSLVERR of its own
  refusal), even where PREADY comes after the reset began.
- An access whose crossing had started, but which the core had not yet carried out
  when its reset began, is refused: it ends with PSLVERR, reads 0 and changes
  nothing. It ends while the core is still in reset.

A core reset keeps ``TW_ADDR`` and ``TW_LOW``, so a ``TW_HIGH`` write that a core reset
meets writes the word that you addressed, before or after the reset, or nothing. The
APB side learns of the end of a core reset through its own two-flop
synchronizer, so an access in the first two ``pclk`` cycles after the core's release
can still end with PSLVERR.

Operation
---------

To start, release both resets, load the twiddle banks and push descriptors. Then
send each user's N samples on the input stream, in the order of the descriptors. The
block answers each user with N samples on the output stream, in the same order, with
the user's tag and block exponent in TUSER on every beat and TLAST on the last.

``s_axis_tready`` is high only while a descriptor is at the head of the queue or a
user is open, the set has room and the block is out of reset. While beats past N
are dropped, it stays high whatever the queue and the room. The fill takes no beat
in the cycle after a user's last sample, so ``s_axis_tready`` can fall for one cycle
early in the next user. TREADY comes from a register behind a two-beat input buffer,
so it falls up to two cycles after the last beat that the block can use (the end of
the last queued user, or an early TLAST). The beats taken in those two cycles wait in
the buffer and are handled by the rules below as the start of the next user. A
symbol closes at its
sixteenth user, at a user that does not fit in the 4,096 samples of a set, or at a
user whose descriptor is marked last. You should mark the last user of every symbol,
because a set that is not closed is not transformed until a user that does not fit
arrives.

Where requests meet
-------------------

================================  ===============================================================
Requests                          Outcome
================================  ===============================================================
Fill and drain on one set         The fill never writes a sample address that the drain has not
                                  yet read. It waits, with ``s_axis_tready`` low once its buffer is
                                  full. On one bank in one cycle, the fill write goes first and the
                                  drain read waits a cycle.
Kernel reads and kernel writes    Writes go first. A read on the bank of a write waits a cycle. The
                                  two lane pairs never read one bank in one cycle. A word is never
                                  read and written in one cycle. A pass never reads a word before
                                  the previous pass of its user has written it.
Kernel and ports                  Never share a set.
APB twiddle write and transform   The write is refused with PSLVERR (ERROR bit 4).
Descriptor push, queue full       Refused with PSLVERR (ERROR bit 3, or bit 5 alone where the
                                  length is not supported).
Input beat, queue empty           Not accepted, because ``s_axis_tready`` is low, except while
                                  beats past N are dropped.
Early TLAST                       The user is padded with zeros to N samples while
                                  ``s_axis_tready`` is low (ERROR bit 0, ``EARLY``).
Late TLAST                        Beats past N are dropped up to TLAST, or up to a beat with
                                  another tag, which starts the next user even where it carries
                                  TLAST (ERROR bit 1, ``LATE``, ``DROPPED``). Where that beat
                                  comes right after the Nth beat, nothing is dropped and no error
                                  is counted.
Tag mismatch                      The beat is accepted as data of the open user (ERROR bit 2,
                                  ``MISMATCH``).
Clear and event in one cycle      Where a write to ``ERROR`` or to a counter falls in the cycle
                                  of an event that it would clear, the event is kept. The bit
                                  stays set, and the counter reads 1.
Two APB accesses                  APB admits one at a time; the order is the bus order.
================================  ===============================================================

Resets
------

A core reset (``rst_n`` low) alone:

- ends every transfer on both streams: ``s_axis_tready`` and ``m_axis_tvalid`` fall one
  ``clk`` cycle before the logic behind them enters reset, so no beat is accepted or
  offered while that logic is in reset;
- empties the descriptor queue and the three tables and stops the kernel, the fill and
  the drain, so every user in the block is lost;
- clears ERROR and the counters, and keeps ``TW_ADDR``, ``TW_LOW`` and the SRAM
  contents, so the twiddle tables need no reload and a load in progress can go on;
- leaves the APB side running. Every access that the reset meets, or that starts
  during it, ends as section APB timing states.

After a core reset the input drops beats until one carries the tag of the descriptor at
the head of the queue (ERROR bit 6, ``DROPPED``), so the rest of an interrupted user is
never taken as the next user.

An APB reset (``presetn`` low) alone ends the access in progress on the APB side,
clears ``TW_ADDR`` and ``TW_LOW``, and leaves the core running. That access may have been carried out before the reset, or
not at all, but never after it: the request to the core falls one ``pclk`` cycle
before the core takes requests again. The core ignores requests while the APB side
is in reset, so no access is carried out twice. Descriptors already pushed stay
queued.

The reset synchronizers take three ``clk`` (or ``pclk``) cycles to assert and to
release. The first access after a reset ends can come in the first cycle after the
synchronized reset is released.

Errata
------

Each erratum names the releases that have it. Its workaround holds for those
releases, and you can read the release from the revision in ``ID``.

Release 1.0
~~~~~~~~~~~

Release 1.0 has the faults below. Release 1.1 corrects each of them by an ECO on the
routed block of release 1.0, with the same ports, pins, outline and registers. To
correct E3 in full, ``TW_ADDR`` and ``TW_LOW`` moved from the core reset to the APB
reset, so a twiddle load in progress survives a core reset, and a ``TW_HIGH`` write
that meets one never lands on T0 word 0. No other behaviour changed, and the input
rate of well-formed traffic is the same.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Erratum
     - Condition
     - Effect in release 1.0
     - Workaround in release 1.0
   * - E1
     - A user sends beats past N without TLAST while the next user cannot open (its
       set is closed, or no descriptor is queued), and the next beats follow back to
       back.
     - ``s_axis_tready`` falls a cycle late, and a beat overwrites the oldest one in
       the input buffer. The next user's first samples are wrong, so are all its
       outputs, and a user of the next symbol can be wrong too.
     - Never send more than N beats for a user.
   * - E2
     - An access starts in the first ``pclk`` cycles after an APB reset while the core
       is still in reset.
     - The access waits for the end of the core reset instead of ending with PSLVERR
       after one wait state, so the bus hangs as long as the core reset lasts.
     - Wait at least three ``pclk`` cycles after the APB reset ends.
   * - E3
     - A core reset begins while an access that the core has carried out waits for its
       PREADY, or ends just before the access's request reaches the core.
     - The core carries the access out again after its reset: a ``TW_HIGH`` write is
       repeated to T0 word 0 with ``TW_LOW`` cleared, and a read can end OKAY with 0.
       A ``TW_HIGH`` write that reaches the core only after a short reset also lands
       on T0 word 0. The access ends OKAY in every case.
     - Make no APB access while the core may be reset, and after a core reset write
       ``TW_ADDR`` again and reload the words from the one in progress.
   * - E4
     - A one-cycle APB reset cuts an access whose request has reached the core but
       not yet been carried out.
     - The request and the APB reset state are released on one ``pclk`` edge, so the
       core can carry the access out after the APB reset ends. Simulation does not
       show it, since it rests on the two synchronizers resolving a cycle apart.
     - Hold ``presetn`` low for at least two ``pclk`` cycles.

Releases 1.0 to 2.1
~~~~~~~~~~~~~~~~~~~

Releases 1.0, 1.1, 2.0 and 2.1 have the fault below. Release 2.2 corrects it by an ECO
on the routed block of release 2.1, with the same ports, pins, outline and registers
and the same throughput.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Erratum
     - Condition
     - Effect in releases 1.0 to 2.1
     - Workaround in releases 1.0 to 2.1
   * - S1
     - A 12-point user shares its symbol's set with other users, and the kernel runs
       its single-slot radix-3 pass between passes of other users (for example the
       symbols of 108, 12 and 192 points or of 36, 108 and 12 points).
     - A slot of the pass after the 12-point user's issues ahead of its own pass,
       with the scale of the pass before it, and can read words that its user's
       previous pass has not yet written. That user's output is wrong in some or all
       of its beats, and its block exponent can be one too high, with no error
       flagged. Where the two passes' scales are equal the output can still be right.
     - Give every 12-point user a set of its own: mark the user before it as the last
       of its symbol, and mark the 12-point user as last too. Each such set costs a
       swap, so the symbol rate falls.
