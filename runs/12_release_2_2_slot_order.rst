Release 2.2: slot order mend on release 2.1
===========================================

Releases 1.0 to 2.1 choose the next kernel slot among the three oldest built slots
by comparing one bit of pass tag with the oldest slot's. The tag toggles once a pass,
so a slot of the pass after next passes that comparison. A 12-point user's radix-3
pass is a single slot, and between the passes of two other users the window can hold
the last slot of pass k, that single slot and a slot of pass k+2. The third issues
first where it is cheaper, with pass k's scale and without waiting for the release
of its own pass. Release 2.2 takes a window position only while every position up
to it holds the oldest slot's tag (``eco/release_2_2_rtl.patch``), raises the ID
revision to 3, and is laid out as a functional ECO on release 2.1's routed
database. Every figure below names the build or run that gave it.

Testbench
---------

``eco/release_2_2_tb.patch`` ends the ``multi_user`` run with five fixed symbols
(108/12/120, 108/12/192, 36/108/12, 96/108/96/12/96 and a symbol of 13 users) and a
sweep of 40 drawn symbols, each of one to four groups of a 108-point user, a
12-point user and a length of 24 to 360. Every beat and block exponent is compared
with the model's case file of its length. The run was first written as a thirteenth
run, ``slot_order``, which the sign-off command's ``design`` check refused (``13
runs (at most 12)``), so the symbols joined ``multi_user``.

On release 2.1's RTL the run fails in Verilator and in the simulator alike, at its
limit of 30 errors::

   ERROR [multi_user] ...: user 80 (N=192 random, tag 2): 48 of 192 samples wrong
   ERROR [multi_user] ...: user 81 (N=36 random, tag 0): 12 of 36 samples wrong
   ERROR [multi_user] ...: user 140 (N=216 random, tag 2): 108 of 216 samples wrong

On release 2.2's RTL all twelve runs pass in both, in 11.1 s of runs in Verilator
(56 s with the build) and 13.5 s in the simulator, and the workload run prints the
figures of release 2.1: 5,852 cycles a carrier-symbol and 5,923 cycles for a lone
3,240-point user.

Three of the five fixed symbols, 108/12/120, 96/108/96/12/96 and the 13-user symbol,
pass on release 2.1 although the early slot does issue there: with the committed
case files the two passes involved scale alike, and two users of one length carry the
same data. A 96-point case of another seed made the fourth and fifth fail on release
2.1 (96 of 96 beats with exponent 8 where 7 is right, and 12 of 96), but it was not
added, as ``tests/cases`` is frozen. In a scratch copy with the error limit raised,
the sweep alone shows the fault in 7 of its 40 symbols, each a 192- or 216-point user
after a 12-point user. No wrong output was seen from the early read alone; every
failure seen comes from the scale.

The workaround that the interface description gives for releases 1.0 to 2.1 was run
on release 2.1's RTL in a scratch copy of the patched testbench, with the ID check
set back to revision 2: the ``multi_user`` run with every 12-point user and the user
before it marked last, and 200 sweep symbols, passed (1,449 users, ``sweep: 200
symbols of 1449 users, 0 symbols with a wrong user``). The same copy without the
workaround failed at its 30-error limit.

Cones
-----

``make release-2.2-cones`` compares release 2.2's synthesis with release 2.1's. Of
15,329 endpoints, 11,275 differ in structure, 5 differ under eight rounds of random
patterns, and the 1,882 others of the patched modules (``u_registers`` and
``u_sequencer.slots``) are proved equal. The five changed endpoints are the D pins of
``u_sequencer.slots.plan_entry[2:0]``, ``plan_position[1]`` and
``u_registers.response_data[0]``. The patch step builds them with 22 new cells and 33
joins to the database's nets, 21 of them nets whose function the database already
has. Bit 0 of the response takes again the net ``_068391_`` that drove it in release
2.0, whose revision 1 shares that bit with revision 3, so the ID needs no new cell.

Layout
------

The ECO ran on release 2.1's routed database, rebuilt from the scripts of commit
e8e5ead with its final DEF byte for byte as released (MD5
``de13f879452cec264453eca98be64f59``, release 2.0's ``27c7b48813c0c8c3ce6abf8dfbf67cf7``).
The first run stopped when the sweep of dead gates tried to remove ``spare_45_6``,
one of release 2.1's ID gates, which carries a keep mark. The sweep now leaves such a
gate in place as a spare (``eco: kept spare_45_6, which now drives nothing``), and
the second run completed:

.. code-block:: text

   eco: release database: worst setup slack 3.9 ps, worst hold slack 0.5 ps, setup TNS 0.0 ps
   eco: patch of 22 cells added, 10 removed, 58 nets changed, 5 registers changed
   eco: patched, before repair: worst setup slack -15.3 ps, worst hold slack 6.2 ps, setup TNS -38.4 ps
   eco: 0 start cells put back in place after repair
   eco: 111926 fill cells of the start kept, 26 taken out for new cells
   eco: setup SS 3.9 ps, hold FF 0.5 ps; cells added 22, removed 10, resized 0, moved 0; nets rerouted 58

The slack before repair is read on global-route estimates, and its worst path is a
lane path that the ECO does not touch (``u_lane_pair_1.lanes[0].u_radix`` to the
rotator's held sum). Repair found nothing to do among the new cells. After detailed
routing and the flow's extraction the worst slacks are those of the start. On
sign-off's parasitics, from a scratch report of the paths through each new cell,
the worst setup path through them has +30.1 ps at SS (``slots.queue[2]`` to
``plan_entry[0]``), and the worst hold path +65.1 ps at FF. A second build from the
same inputs gave the same final DEF (MD5 ``30153ff3754325254dc496aae7d30728``).

Sign-off in parts
-----------------

Before the views were committed, the timing and function parts of the configuration
ran on the ECO's build of commit e84708b, each with its own ``--out``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 121 s
   PASS  slack        36 of 36 items passed, 344 s
   PASS  clocks       16 of 16 items passed, 639 s
   figures: period_ns=0.9042 setup_slack_ns=0.009943 hold_slack_ns=0.006444

   PASS  bench        16 of 16 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  gatesim      24 of 24 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 777 s
   PASS  rtl          7 of 7 items passed, 1192 s
   PASS  faults       2 of 2 items passed, 95 s

``goals`` failed in the first part only because the bench and placement figures were
not measured there. Release 2.1 gives setup +9.943 ps and hold +6.447 ps on the same
check. The function part read the patched sources from a scratch copy that the
design file then named (fixed in commit 34c2fd4), which holds the same files.

The mutant draw changed with the RTL. It caught 27 of 30 and 18 of 20 (90% each,
bars 85% and 70%), and the survivors are:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Why no test catches it
   * - 4
     - ``setup_stride_shifted[1]`` stuck at 0
     - unreachable (seen in release 1.0): a is at most 8, so the shift is at least 2
   * - 9
     - bit 0 of ``fill_total + length`` stuck at 1 in ``head_fits``
     - unreachable: every length is a multiple of 12, so the sum is even and never
       4,096, and adding 1 changes no comparison with 4,096
   * - 27
     - bit 3 of a slot's cost inverted
     - changes only the issue order (seen in release 1.0)
   * - 90
     - ``input_valid`` stuck at 1 in a lane pair's slot token
     - survived in every earlier release's draw too; not analysed
   * - 100
     - ``state == PAIR`` inverted for ``pair_twiddle_inner_step``
     - not shown: the register is then loaded outside ``PAIR`` from the same setup
       values, which hold until the pass starts; listed as a survivor without a proof

Clean-checkout make signoff
---------------------------

``make signoff`` now builds the layouts of releases 2.0, 2.1 and 2.2, each from the
one before, and judges release 2.2 alone. A clean clone of commit 34c2fd4, with
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``, ran from 22:14 to
23:15 and exited 0 after 3,651 s (61 minutes). CI ran beside it for its first 12
minutes. The memory in use, sampled every 20 s, peaked at 20.3 GB:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 10 changes
   PASS  crossings    10 of 10 items passed
         note: listed with a reason, and not verified: other/rst_n
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed, 1432 s
         note: not a full proof: 280 of 43747 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1712 s
   PASS  mutants      2 of 2 items passed, 1986 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       2 of 2 items passed, 89 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ester_dft_compact_2_2: 31 passed; not applicable: antenna, levels, record
   signoff: release 2.2 SIGNOFF PASS, 0 own check groups failed

The three routed databases were built afresh with the final DEFs of the ECO's build:
release 2.0 ``27c7b48813c0c8c3ce6abf8dfbf67cf7``, release 2.1
``de13f879452cec264453eca98be64f59`` and release 2.2
``30153ff3754325254dc496aae7d30728``. The committed views equal the ones built there
(``rebuilt`` 9 of 9). Release 2.2's own checks all passed:

.. code-block:: text

   PASS eco_cones: the layout's logic matches build/release_2_2/synth/ester_dft.v
   equivalence: PASS
   PASS power grid: 2 supply nets, shape for shape as at the start
   PASS removed cells: the committed exceptions name exactly the cells that the ECO removed
   eco: worst setup slack 9.7 ps, worst hold slack 2.3 ps
   eco: nothing to repair, the routed database stands
   PASS scan shift: 16 chains of 78 to 918 flip-flops traced and shifted
   PASS four-state: 2 of 2 views with known control outputs after reset
   PASS vt share: SLVT 11.20% of 83276 logic cells (limit 32%)
   PASS outline: die 256.230 x 176.040 um, aspect 1.456, utilization 58.3%, outline frozen in flow/compact.mk
   PASS clock_tree SS: clk skew 50.2 ps, mean insertion 255.9 ps; pclk skew 2.8 ps, mean insertion 123.0 ps; SRAM clocks 48.3 to 67.4 ps ahead; port registers within +24.9 ps (clk), -2.0 ps (pclk)
   PASS clock_tree FF: clk skew 36.9 ps, mean insertion 153.9 ps; pclk skew 3.5 ps, mean insertion 75.9 ps; SRAM clocks 36.1 to 45.5 ps ahead; port registers within +11.7 ps (clk), -1.9 ps (pclk)
   PASS farthest_bank SS: 16 banks, 7 stages of one cycle each, worst setup slack 155.1 ps (D6 R1)
   PASS farthest_bank FF: 16 banks, 7 stages of one cycle each, worst hold slack 13.8 ps (D7 R2); farthest bank D0 at 221.5 um
   PASS ir share: VDD 1.80%, VSS 1.61% within the block's 2.0% (estimate)

The two farthest-bank lines are shortened by their path names. The run recorded release 2.2's figures (commit 8addf4f). Releases 2.0 and 2.1 were
not judged in this run; ``make signoff-compact`` and ``make signoff-metal`` judge
them, and neither ran with release 2.2.

CI
--

CI now runs the sign-off command's ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` under release 2.2's configuration and release 2.2's testbench in the
simulator, in place of the same steps for releases 1.1 and 2.1, and the derivative's
layout steps as before. In a clean clone of commit 34c2fd4 with an empty HOME, beside
the run above, it took 733 s and printed ``ci: 6 passed, 0 failed``.

Release run
-----------

The release run, ``signoff run signoff/ester_dft_compact_2_2.toml --release -j 4``,
ran alone on the clean build with the clone moved to commit 8addf4f, which adds the
recorded figures, from 23:22 to 00:04. It ended ``SIGNOFF PASS`` (32 checks, ``record``
25 of 25) in 2,478 s, with 20.2 GB in use at the peak. Its figures equal the recorded
ones and, where the change cannot reach them, release 2.1's: setup +9.943 ps
(``func`` at SS, ``u_lane_pair_1.butterfly_first_pass`` to a radix engine's pre-add
register) and +685.5 ps (``shift``), hold +6.444 ps at FF (``scan_in[0]`` to
``u_sets.kernel_table[6][53]``), port-register skew 25.1 ps at SS on ``clk``, IR drop
1.737% on VDD and 1.295% on VSS at 170.9 mW (estimates), 0 of 88,270 nets open, 0
deck violations on 94 of 468 windows. The ``rtl`` check took 1,535 s and left 280 of
43,747 compare points to random cycles (277 on release 2.1). Its longest SAT pass was
not timed.

Not run
-------

- Releases 2.0 and 2.1 were not judged again with release 2.2 (``make
  signoff-compact`` and ``make signoff-metal``); their layouts were rebuilt byte for
  byte as released.
- Releases 1.0 and 1.1 were not rebuilt; they run at commit e8e5ead.
- No capture-mode timing or ATPG was run, as for the earlier releases.
- A case file of a second seed, which would make the fourth and fifth fixed symbols
  fail on release 2.1, was not added.
