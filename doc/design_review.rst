Design review
=============

The plan was reviewed before design work, apart from its writing, by working concrete
cases through it. A second review of the plan and the requirements
added R13 to R18, and a review of the first clean-checkout sign-off run added R19 to
R23. A reading of the released RTL of release 1.0 against the interface and the
specification added E1 to E5, which release 1.1 corrects by an ECO. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Runs of the testbench are named
by their plusargs (``test=lengths`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - SRAM clock pins clocked 60 ps after their bank request registers need 123 ps of
       hold at FF against about 32 ps of arrival on 74 inputs of each of 18 macros
       (about 9,000 delay cells).
     - serious
     - The SRAM clock pins are clocked about 60 ps before the request registers, so
       hold is met without delay cells and the read path gains 60 ps.
     - hold slack at FF in both modes after the clock tree and at sign-off, with the
       count of hold buffers in the run record (first sign-off run: +6.4 ps in both
       modes, 1,173 hold buffers)
   * - R2
     - At N = 12 with the Ruritanian map, address 1 has n1 = 3 and address 7 has n1 = 1,
       so (x1 - x7) W4 takes the wrong sign, and half of the first-pass butterflies of
       every length are reversed.
     - serious
     - The first pass writes the sum to the low half and (x_b - x_(b+N/2)) W^n1(b), with
       n1(b) unreduced, to the high half. The drain takes the half from k1 modulo 2.
     - the reference model against a floating-point inverse DFT for all 53 lengths;
       ``test=lengths`` for P2 = 4, 8 and 1,024
   * - R3
     - In the first pass a lane produced the two halves of a word on two cycles, and a
       write meeting a read waited in a queue, so writes took four cycles or more.
     - serious
     - Writes are granted first and a conflicting read stalls before its address
       register. In the first pass lane 0 forms the sums and lane 1 the differences, so
       one whole word leaves each cycle.
     - bank-latency assertions in the bank path, which fire in every testbench run
   * - R4
     - With synchronous resets, ``s_axis_tready`` was still 1 at the edge after
       ``rst_n`` fell, so the equalizer counted a beat that the reset discarded. Clock
       gates shut in reset left the flip-flops behind them unreset.
     - serious
     - Superseded by R16: both reset edges are synchronized and the port registers
       are reset one cycle before the logic behind them. Every clock gate is enabled
       while its domain is in reset.
     - ``test=core_reset``, ``test=apb_reset`` and the four-state check after reset
   * - R5
     - Fill and drained pointers modulo 4,096 cannot tell a full set from an empty one.
       A lone 3,240-point user at 0 to 3,239 and a fill from 3,240 meet at 0 after 856
       samples.
     - serious
     - The pointers carry a lap bit (13 bits), and the fill writes while F - D modulo
       8,192 is below 4,096.
     - ``test=backpressure`` with back-to-back 3,240-point users and long output
       back-pressure
   * - R6
     - A push raised before ``rst_n`` fell ended with PSLVERR, was retried, and the core
       served the old request too, so the descriptor was queued twice.
     - serious
     - PSLVERR for a core in reset is decided only before the request is raised. A
       raised request always completes its handshake after the core reset.
     - ``test=reset_sweep``: a core reset of 1 to 40 cycles across a push, one
       descriptor per OKAY and none per PSLVERR
   * - R7
     - An early TLAST on beat 3,239 of a 3,240-point user left an odd base or shifted
       every later user by one sample. Late TLAST, tag mismatch and an empty queue had
       no outcome.
     - serious
     - The fill writes exactly N samples, pads an early end with zeros, drops beats
       past N, takes a mismatched tag as data and counts each case. A push to a full
       queue ends with PSLVERR.
     - ``test=errors``, each error followed by good users
   * - R8
     - At six lanes a lone 3,240-point user needs 3,990 cycles against the scaled 4,000,
       with nothing left for the swap.
     - serious if six lanes were chosen
     - LANES stays 4 unless the first synthesis is far from 50,000 cells.
     - the first synthesis and the LANES decision in the run records
   * - R9
     - Ten users of 324 with a 30-cycle gap after every pass take 6,660 cycles against
       6,583 per carrier-symbol.
     - moderate
     - The sequencer fills one user's gap with another user's pass.
     - the cycle model's report and ``test=workload``
   * - R10
     - A W_729 table split by halves put entries 9n and 18n in T0, about 110 stall
       cycles in one pass.
     - moderate
     - The table is split by entry parity, both lane pairs use the same offset in
       radix-3 passes, and one lookup serves both, so the twiddle unit never stalls.
     - the twiddle unit's conflict assertion in every run
   * - R11
     - A set of nine users took nine queue entries, the other set waited for a tenth,
       and the swap waited for the fill (deadlock).
     - moderate
     - Superseded by R14: users move from the queue into per-set tables at fill time.
     - ``test=multi_user`` with symbols of 9 and 16 users
   * - R12
     - ``s_axis_tready``'s 287 ps assumed its register at the mean clock arrival. A
       register behind a port-path clock gate misses it.
     - moderate
     - Port registers are clocked from ungated branches within 30 ps of the mean
       arrival.
     - sign-off's port budgets and clocks checks in ``func`` (first sign-off run:
       29.3 ps; clean-checkout run: 44.6 ps, over the 30 ps of this fix; release
       run, after R21: 22.7 ps) and ``scripts/clock_tree.tcl``, which fails outside
       30 ps
   * - R13
     - A single symbol of value 1 at position 1, precoded by the 3GPP formula, came out
       at position 11 with a forward DFT, and every output but 0 and N/2 was reversed.
     - serious
     - The transform is the inverse DFT, with a positive exponent in every butterfly
       and twiddle, and no scale but the block exponent.
     - the model's check on 3GPP-precoded QPSK users and the ``qpsk`` vectors in
       ``test=lengths``
   * - R14
     - A carrier of one 2,700-point and eight 72-point users needed two sets, about
       10,200 cycles per carrier-symbol against 6,583.
     - serious
     - Descriptors move from the queue into separate 16-user fill, kernel and drain
       tables, and a set closes at its sixteenth user.
     - the cycle model's swap period and ``test=workload``
   * - R15
     - The last symbol of a burst waited for the next burst's data, over a million
       cycles, because the fill set was not closed.
     - serious
     - The sets also swap when the fill set has accepted no beat.
     - ``test=workload``: the next burst's descriptor is pushed ahead of the lone
       3,240-point user's results and its data is held back until they have left
   * - R16
     - The asynchronous AND gate on ``s_axis_tready`` could fall close to a clock edge
       and split the equalizer's flip-flops, and the raw reset edge reached synchronous
       logic and SRAM writes.
     - serious
     - Both reset edges are synchronized. The port registers are reset from the second
       stage and the rest from the third. There is no AND gate and no exception.
     - ``test=core_reset`` and the crossing check at sign-off
   * - R17
     - After a core reset in mid-user, the rest of the interrupted user was taken as the
       next user, and every later user shifted by one.
     - serious
     - After a core reset the input drops beats until one carries the head
       descriptor's tag, and a tag change also ends the dropping of excess beats.
     - ``test=core_reset`` and ``test=errors``
   * - R18
     - A radix-5 butterfly followed by a radix-2 butterfly of another user needed the
       same lane output cycles, and a bank stall inside a butterfly broke the fixed
       delay.
     - serious
     - A lane emits its outputs a fixed time after a butterfly's last input, and the
       sequencer spaces the last inputs by the previous radix.
     - the lane timing assertions and ``test=multi_user``
   * - R19
     - The bank latency was checked only by assertions inside the crossbar, written
       with the RTL. The testbench could not see a bank access, so a bank one cycle
       late in every access would have passed it.
     - moderate
     - The block shows every kernel read issue, read return, write issue and SRAM
       write on the bank trace ports, one register stage late. The testbench times
       every access of every bank from them.
     - the bank latency monitor in every run, and the latency figures and the
       per-bank table of ``test=workload``
   * - R20
     - While idle, the drain FIFO and the slot buffer read past their array ends.
       The gate netlist and the RTL then differ in those cycles, and a four-state
       simulation shows X.
     - moderate
     - The slot buffer's indices are reset and an out-of-range read returns the last
       entry. The drain FIFO uses one-hot pointers. An assertion checks every array
       index in every cycle.
     - the four-state check on the RTL and the netlist, and equivalence with
       unknowns free
   * - R21
     - The head and tail flip-flops of the scan chains are port registers too,
       because the scan ports are timed in every mode. Two chain heads sat behind
       request delay buffers, 43.0 ps from the mean clock arrival.
     - moderate
     - After the scan reorder the clock-tree step takes every port register off the
       request delay buffers. The clock-tree check lists every port register and
       fails outside 30 ps.
     - ``scripts/clock_tree.tcl`` at SS and FF, and sign-off's clocks check
   * - R22
     - The bump feed put the VSS array half a pitch off the VDD array, and the
       outline clipped it to 15 bumps against 24. VSS then dropped 2.30%.
     - moderate
     - Both rails have 24 bumps on the same 50 um array, the VSS rows 25 um above
       the VDD rows.
     - sign-off's static IR drop
   * - R23
     - A host can load a twiddle entry of more than unit magnitude, such as
       0x7FFF7FFF. The pass scale then no longer rules out overflow, and the output
       was neither specified nor tested.
     - minor
     - The rounding and saturation rules hold for any entry, so such outputs
       saturate. The model takes any table.
     - ``test=errors``, with large entries in both twiddle banks for one user
   * - E1
     - A 3,240-point user keeps the kernel busy, and a 60-point user sends 65 beats
       without TLAST while the next user follows back to back and cannot open. The
       input port counted the beat in its port register and the one arriving on the
       next edge, but not the one after, against the two-entry buffer, so the third
       overwrote the oldest held beat. The next user's samples 0 to 2 became X2, X1,
       X1, all its outputs were wrong, and so was a user of the next symbol. The same
       happened with no descriptor behind the late user.
     - serious
     - Ready stays high only while the buffer, the port register and the beat arriving
       on the next edge, less the beat taken, come to at most one, so both beats that
       can still arrive after ready falls find room. A fill that takes a beat every
       cycle keeps the count at one, so the input rate is unchanged.
     - ``test=late_tlast``, both routes, with the 3,240-point user taken at one beat a
       cycle, and the workload's symbol and 3,240-point cycle counts
   * - E2
     - An ID read in the first ``pclk`` cycle after an APB reset, with the core still in
       reset, waited for the end of the core reset and ended OKAY, because the APB
       reset cleared the APB side's copy of the core reset state.
     - moderate
     - That synchronizer takes no reset, so it follows the core's reset state through
       an APB reset and the access ends with PSLVERR after one wait state.
     - ``test=access_reset``
   * - E3
     - A core reset during an access's acknowledge phase cleared the acknowledge and
       the request's synchronizer, so the core carried the access out again after the
       reset: a ``TW_HIGH`` write was repeated to T0 word 0 with ``TW_LOW`` cleared, and
       an ID read could end OKAY with PRDATA 0. A ``TW_HIGH`` write whose request
       reached the core just after a short reset landed on T0 word 0 as well.
     - serious
     - The core's side of the handshake runs through its reset. An access is carried
       out only in a cycle in which the port reset is low, so its effect lands in full,
       and one that the core has not carried out when the port reset rises is refused
       with PSLVERR. ``TW_ADDR`` and ``TW_LOW`` are cleared by the APB reset and kept
       through a core reset.
     - ``test=access_reset``: a core reset of eight cycles swept over a ``TW_HIGH``
       write, a descriptor push and an ID read, 120 offsets each, with the twiddle
       tables checked through two transforms at the end
   * - E4
     - An access cut by a one-cycle APB reset pulse: the request and the APB reset
       state were released on one ``pclk`` edge and reach the core through two
       synchronizers, so the core could carry the access out after the release if the
       request's synchronizer resolved a cycle later.
     - moderate
     - The request falls with the APB reset state, one ``pclk`` cycle before the
       core's copy of that state is released.
     - ``test=apb_reset_sweep``, which passes on release 1.0 too, because simulation
       resolves both synchronizers alike. The fix rests on the timing argument.
   * - E5
     - 25 of the 53 supported lengths, b = 4 among them, had no case file, so no run
       tested them.
     - test gap
     - The vector generator writes a case for every supported length.
     - ``test=every_length``, all 53 lengths bit-exact

Compact derivative
------------------

A review of the plan of release 2.0, the compact derivative, added C1 to C5. A second
review of the plan as written into the specification, against the requirements,
added C6 to C10, and the first sign-off of its layout added C11. The fixes are in the specification, section Compact derivative
(release 2.0), and in the integration notes, section Release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the bumps 50 um apart, 16 um pads and the VSS rows 25 um above the VDD
       rows, a die 176.04 um high holds 3 rows and a die 256.23 um wide 5 columns of
       each rail. That gives 15 bumps per rail, not 20, and neither SRAM row has a
       bump row of both rails over it.
     - serious
     - Each rail is fed at 15 bumps, where ``flow/ir_sources.py`` puts them.
     - the feed points written from the routed DEF of release 2.0
       (``signoff/ester_dft_compact.ir_sources.toml``), listed with their count in
       the specification
   * - C2
     - The drop estimate was judged against 3% instead of the block's 2.0% share.
       Scaled by the current per bump, the release grid drops 2.3% to 2.9% with this
       feed, and the study at global route gave 2.78% on VDD and 2.66% on VSS.
     - serious
     - The grid was planned again for the 15-bump feed before the routed layout and
       weighed against routability. M8 and M9 go to a 5.2 um pitch.
     - sign-off's ``ir`` check on release 2.0 with its own feed, against the 2.0% of
       the specification
   * - C3
     - A third sign-off run beside the two of releases 1.0 and 1.1 would need 46 to
       63 GB of the build machine's 47 GB.
     - moderate
     - At most two sign-off runs go at once. The layout and activity runs of release
       2.0 go alongside them.
     - a clean-checkout ``make signoff``, with its time and peak memory in the run
       record
   * - C4
     - The floorplan check's window of 40% to 52% would fail release 2.0 at about
       58%, and CI would grow with the function checks repeated for release 2.0.
     - moderate
     - Release 2.0 has its own window (54% to 66%) and target density. CI runs the
       function checks once for the RTL and testbench that releases 1.1 and 2.0
       share.
     - CI on the placed design of release 2.0, seen to fail once on a placement
       outside the window
   * - C5
     - 81 APB pins and 38 trace pins at 0.144 um need 17.0 um, more than the 14 um
       gap west of T0.
     - moderate
     - The APB pins pass through the gap and the trace pins stand over T0 on M5, as
       in release 1.0.
     - the floorplan check's pin-edge and span tests on release 2.0
   * - C6
     - Nothing held the block to its 2.0% share of the drop. Sign-off holds each rail
       to the specification's 3%, so the release grid with 15 bumps (2.78% and 2.66%
       in the study) would pass and leave the chip grid 0.2% instead of its 1.0%.
     - moderate
     - An own check, ``ir_share``, holds the IR view's worst drop on each rail to
       2.0% for every release.
     - ``make own-check-ir_share`` in each release's sign-off branch. It fails at a
       share of 1.8% on the release 1.1 view (VDD 1.89%).
   * - C7
     - The 15 bumps per rail assume that the chip's bump array is centred on the
       block. With pad centres 240.23 um apart at most, five columns fit only when
       the first lies 8.0 to 48.23 um from the west die edge, modulo 50 um. An
       instance at a pitch of 276.23 um gets its first column 1.885 um from its edge
       and only four full columns, 12 bumps per rail.
     - moderate
     - The integration notes give the alignment window of the bump columns, and the
       drop of the worst alignment outside it.
     - a drop study of release 2.0 fed at four columns (run record of release 2.0)
   * - C8
     - The requirements want every cell to serve the function, while the plan adds
       616 spare cells that serve none.
     - moderate
     - None to the plan. The derivative's plan asks for spare gates, so that a later
       metal-only change finds one nearby. They are tied off, take about 0.5% of the
       cell area, and are counted apart from the function in the run record.
     - the spare-cell count in the placement log (``FLW-0982``) and the run record
   * - C9
     - The integration notes described only release 1.1, whose outline, M9 pitch,
       bump count and pin spans all differ from those of release 2.0. A top level
       that aligned its grid from them would use the wrong strap pitch.
     - minor
     - The integration notes have a section for release 2.0, from its own views.
     - ``views/release_2.0/`` (``pins.csv``, LEF), judged by sign-off's ``rebuilt``
   * - C10
     - The specification gave 818 flip-flops for each ``clk`` chain, while 15 chains
       of 13,772 ``clk`` sinks hold 917 or 918.
     - minor
     - The Scan section gives 917 or 918, and the section on release 2.0 its own
       lengths.
     - ``views/release_2.0/scan_chains.tsv`` and ``make own-check-scan_shift``
   * - C11
     - Laid out whole, the release 1.1 netlist lets ``rst_n`` reach 270 port
       registers of the core in ``func`` mode through its port reset, which
       synthesis builds with a term that the synchronizer's own term covers. Case
       analysis does not cut it, and the crossing check failed. Release 1.1 kept
       release 1.0's form of that cone.
     - moderate
     - None to the design, since the RTL is locked and synthesis with the port
       reset kept as a node built the same term. The sign-off configuration of
       release 2.0 lists these crossings in ``func`` mode, with the cover as its
       reason. Sign-off's ``equiv`` check proves the routed netlist equal to the
       synthesized one, and its ``rtl`` check compares it with the RTL (7 of 7, with
       282 of 43,747 points resting on random runs in its release run); the
       project's equivalence proof takes the RTL through the synthesized netlist to
       the routed one.
     - sign-off ``crossings``, ``equiv`` and ``rtl`` on release 2.0, ``make
       compact-final-equiv`` (run record of release 2.0)

Metal-only ECO
--------------

A review of the plan of release 2.1 worked each change at gate level with the spare
groups' mix. Both changes fit one group each. It added M1 to M3. The fixes are in
the specification, section Metal-only ECO (release 2.1), and in the run record of
release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Release 2.1's configuration does not inherit release 2.0's time-out factor.
       At the command's own time-outs the ``rtl`` check's longest SAT pass can be
       cut off, and the check then fails through its fallback reading with 287
       registers, so no release run could pass.
     - serious
     - Release 2.1's configuration sets its own ``patience = 10`` with release
       2.0's reason, from that pass's times under load (up to 468 s).
     - sign-off ``rtl`` on release 2.1: 7 of 7 in 1,441 s in the clean-checkout
       ``make signoff`` of commit 31310b3, beside release 1.1's sign-off run, with
       its longest SAT pass at 392 s (run record of release 2.1, section
       Clean-checkout make signoff of four releases), and in the release run
   * - M2
     - Routed as release 1.1 was (incremental global route, then detailed route),
       the ECO would reroute neighbouring nets and the clock trunks too, with thin
       hold and port-register margins that no new or resized cell may mend, and
       rerouted neighbours would change M5 to M7.
     - moderate
     - Only the ECO's own 19 nets are routed, in a scratch design that holds every
       other net as fixed wiring, and their wiring is spliced back. The [frozen]
       table holds the base layers, the clock tree and V4 to M9, and a goal bounds
       the rerouted nets.
     - ``make compact-eco-check`` and sign-off ``frozen`` (19 of 19) and ``goals``
       (12 of 12, with 19 nets rerouted and no cell added, removed, moved or
       resized) on release 2.1; the clock-tree own check (port registers within
       +24.9 ps at SS) and the timing ECO on sign-off's parasitics (nothing to
       repair), all in the release 2.1 branch of the clean-checkout ``make
       signoff`` of commit 31310b3
   * - M3
     - Release 2.0's routed-netlist proof compares with the release 1.1 synthesis,
       and must fail on release 2.1, whose ``response_data[1:0]`` differs at an ID
       read.
     - moderate
     - Release 2.1 has its own logic check, ``make compact-eco-equiv``: the patched
       RTL equal to release 2.1's synthesis, and the routed netlist equal to that
       synthesis register by register. The review had proposed a comparison with
       release 2.0's netlist outside the ID cone; the proof against the fresh
       synthesis finished in 67 s.
     - ``make compact-eco-equiv`` passes, and fails on release 2.0's routed netlist
       at ``u_registers.response_data[0]`` and ``[1]``; it is an own check of the
       release 2.1 branch of ``make signoff``, and passed in the clean-checkout run
       of commit 31310b3

Slot order mend
---------------

A reading of the slot buffer against the specification's rule for the slot choice
found S1, which releases 1.0 to 2.1 have and release 2.2 corrects by an ECO on release
2.1's routed database. S2 and S3 came from the testbench and the ECO of release 2.2.
The fixes are in the specification, sections Pass schedule and Slot order mend
(release 2.2), and in the run record of release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The slot choice took window position 1 or 2 where its one-bit pass tag equalled
       position 0's. A 12-point user's radix-3 pass is a single slot, so between the
       passes of two other users the window could hold the last slot of pass k, that
       slot and a slot of pass k+2, which carries pass k's tag. That slot issued
       first when cheaper, with pass k's scale and before its own pass was released:
       in the symbol of 108, 12 and 192 points the 192-point user was wrong in 48 of
       192 beats, with no error flagged.
     - serious
     - A window position is a candidate only while every position up to it holds
       position 0's tag, and an assertion checks that no slot is chosen ahead of an
       older slot of another pass. The throughput is unchanged (5,852 cycles a
       workload symbol, 5,923 for 3,240 points).
     - ``test=multi_user`` of release 2.2's testbench, which fails on release 2.1's
       RTL (``user 80 (N=192 random, tag 2): 48 of 192 samples wrong``) and passes
       on release 2.2's; sign-off ``faults`` (2 of 2) with release 2.1's choice
       planted back, and ``bench``, ``gatesim`` and ``rtl`` on release 2.2, in the
       clean-checkout ``make signoff`` of commit 34c2fd4
   * - S2
     - The testbench had no symbol in which a single-slot pass falls between the
       passes of two other users. Where the early slot's pass scales as the older
       pass does, the output is right anyway, and the committed case files give
       users of one length the same data, so three of the five symbols that build
       the window (108/12/120, 96/108/96/12/96 and the 13-user symbol) pass on
       release 2.1.
     - test gap
     - The ``multi_user`` run ends with the five symbols and a sweep of 40 drawn
       symbols of 108- and 12-point users with a third length of 24 to 360, each
       compared beat by beat with the model. On release 2.1, with the error limit
       raised in a scratch copy, the sweep alone shows the fault in 7 of its 40
       symbols. Case files of a second seed for one length would make
       the other three symbols fail too; they are not added, as ``tests/cases`` is
       frozen.
     - ``test=multi_user``, both simulators; the three symbols stay passing on
       release 2.1 (listed in the run record)
   * - S3
     - The ECO's sweep of gates that drive nothing tried to remove ``spare_45_6``,
       one of release 2.1's ID gates, which is kept from changes, and stopped.
     - moderate
     - The sweep leaves a kept gate in place, so a spare gate that an old cone used
       becomes a spare again. The ID's bit 0 takes again the net that drove it in
       release 2.0.
     - sign-off ``frozen`` (7 of 7) and ``goals`` (12 of 12, 10 cells removed, none
       of them spare gates) and the removed-cell own check, in the clean-checkout
       ``make signoff`` of commit 34c2fd4
