Release 2.0: the compact derivative
===================================

Release 2.0 lays out the release 1.1 netlist (``build/eco/synth/ester_dft.v``) afresh
in the outline of the specification's section Compact derivative (release 2.0), a die
of 256.230 x 176.040 um against 292.950 x 199.800 um. Every layout below ran with
eight threads. The layout flow takes about nine minutes from the netlist to GDS on
this design, so each change was judged on a full layout, with global route and
placement read first. The layout released now is the one of section Time of the rtl
check, whose repairs keep the logic after placement; the sections before it record
the earlier layout of commit cda1c4b.

First placement and global route
--------------------------------

The first layout took the outline alone, with the release grid and no spare cells,
and the placement density raised to 0.60. It was judged at global route: 24,796 um2
of cells at 57% utilization, an overflow of 74 tracks on 72 gcell edges with no edge
short of tracks, the tightest area from (161.9, 131.1) to (164.2, 133.4) um at 104%
of what detailed routing can fill, 0.1% of the die above 100%, and a worst setup
slack of +7.13 ps. The router's own lines are in the tools' log excerpts, section
Release 2.0, first global route.

The overflow lies at two places only: the mouths of the 8 um channels between D4 and
D5 (north row, y 130 um) and between D12 and D13 (south row, y 40 um), both on M3,
M5 and M6, and inside the channel between D2 and D3. These are the pin channels of the
banks nearest the lanes, and release 1.0 showed the same spots with 45 to 74 tracks
of overflow and routed them without a DRC marker. The crossbar routes in this outline,
so the placement was kept as it was.

Power grid for the 15-bump feed
-------------------------------

The bump feed of the smaller die holds 15 bumps per rail (design review C1). A drop
study on the database of the first layout at global route (typical corner, the
activity of release 1.1's routed netlist in the workload, 4 mW added to each SRAM, an
estimate) rebuilt the grid in place for each case and fed it at the bumps that
``flow/ir_sources.py`` derives. The worst drops lie at SRAM supply pins in every
case.

====================================================  ========  ========
Grid (M5 to M7 as release 1.0 unless named)            VDD       VSS
====================================================  ========  ========
Release 1.0 grid, 24 bumps, on release 1.1's block     1.89%     1.69%
Release 1.0 grid, 15 bumps                             2.78%     2.66%
M8 and M9 1.6 um wide at 5.2 um pitch                  1.70%     1.60%
The same, M7 at 7.2 um pitch                           1.54%     1.47%
M8 and M9 2.0 um wide at 6.0 um pitch                  1.57%     1.52%
====================================================  ========  ========

The first row repeats the release 1.1 figure of its IR view (1.89% and 1.69%), so the
study reads as the release view does. The drop comes from the SRAM rows, which draw
their current along the M9 straps from bump rows 25 to 48 um away. M8 and M9 carry no
signals, so they went to a 5.2 um pitch at the 1.6 um width that release 1.0 has
proved in the rule deck, and M5 to M7 stayed as released.

On the routed database of the second layout below, the same study also moved the
bump array to the worst alignment that a top level can give it (first column 1.885 um
from the west edge, four full columns, 12 bumps per rail, design review C7). The drop
rose from 1.70% and 1.60% to 1.81% and 1.70%, still within the block's 2.0%
(estimate).

Second layout: grid, spare cells, route
---------------------------------------

The second layout added the grid above and 56 spare-cell groups (``FLW-0982 56 spare
groups of 11 cells placed 20.0 um apart, 60.4 um2``). Global route showed the same two
channel mouths, with the same overflow, and placement was nearly met, so it went on to
detailed routing.

====================================  ==============  ==============
Figure                                First layout    Second layout
====================================  ==============  ==============
Detailed placement WNS / TNS          -46.1 ps        -8.3 / -201 ps
Global route overflow                 74 tracks       69 tracks
Global route WNS / TNS                +7.1 ps         -6.5 / -217 ps
Flow's final WNS / TNS                not routed      +8.3 / 0 ps
Hold violations after the flow        not routed      0
Router DRC markers                    not routed      0
====================================  ==============  ==============

Sign-off of this layout, without its views, passed every check it reached but two:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
         fail synchroniser/rst_n: rst_n to u_input_port.ready_copy: stage 1 of 2
         (u_input_port.ready_copy) must feed one flip-flop of its own clock and
         nothing else, ... rst_n to u_output_port.m_axis_tlast ... and 267 more
   PASS  ir           2 of 2 items passed        (VDD 1.29%, VSS 1.27%)
   PASS  drc          3 of 3 items passed        (94 of 468 windows)

and the project's clock-tree check, with two chain-head request registers outside the
30 ps window at SS:

.. code-block:: text

   FAIL clock_tree SS: ... port registers within +33.6 ps (clk), -1.5 ps (pclk);
        2 port registers outside 30.0 ps: u_data_bank_8.request_data\[18\]$_DFF_P_ +33.6,
        u_data_bank_9.request_data\[5\]$_DFF_P_ +33.6

Port registers
~~~~~~~~~~~~~~

The tree step moves a port register that lies more than 15 ps from the mean onto the
leaf of a register within one 20 um bin around it whose clock comes nearer. In the
lower band the pin channels reach 42 um from the band, and the two chain heads lay at
the foot of their channels, where every register within a bin was a late request
register of the same bank. ``PORT_REGISTER_SEARCH_RINGS`` now lets the step look one
bin further where it finds no leaf in the first; release 1.0 keeps one bin, which
leaves its layout as it was.

A first trial of the change ran the stock flow from a scratch folder without the
project's clock tree settings, and its tree differed from the start. That trial was
set aside, and the change was tried again through the project's make targets.

=================================  ==============  ===============
Figure                             Second layout   Released layout
=================================  ==============  ===============
Port registers moved                17             19
Farthest port register, SS         +33.6 ps        +25.7 ps
Farthest port register, FF         +22.2 ps        +12.5 ps
SRAM clocks ahead, SS              47.2 to 66.2    46.8 to 66.9 ps
Global route overflow              69 tracks       41 tracks
Global route WNS / TNS             -6.5 / -217 ps  -1.6 / -12 ps
Flow's final WNS / TNS             +8.3 / 0 ps     +25.7 / 0 ps
Router DRC markers                 0               0
=================================  ==============  ===============

The released layout is this third one (``make compact-final THREADS=8``). Its
placement is the second layout's, bit for bit, and only the tree step and what
follows changed. It holds 85,430 cells besides fill and taps, 616 of them spare, so
84,814 serve the function, against 74,882 in the release 1.1 synthesis.

Reset crossing
~~~~~~~~~~~~~~

The 270 registers that the crossing check names all take the core's port reset. In
the RTL it is ``scan_mode ? ~rst_n : stage_2 | stage_3``. The release 1.1 netlist
builds it as ``~((s2n & s3n & ~scan_mode) | (rst_n & ((s2n & s3n) | scan_mode)))``,
where ``s2n`` and ``s3n`` are the synchronizer's inverted stages, because it shares
the gate of ``(s2n & s3n) | scan_mode`` with the core's reset flag. With
``scan_mode`` at 0 the second term is ``rst_n & s2n & s3n``, which the first covers,
so ``rst_n`` cannot change the port reset, but case analysis holds only
``scan_mode`` and does not cut it. Release 1.1 did not show this, because its ECO
kept release 1.0's form of the cone, which case analysis cuts.

Synthesis was tried in a scratch folder with the port reset net kept as a node of its
own, and then with the reset flags kept as well. Both netlists built the same
covered term, so neither helped, and the release 1.1 netlist stands, as planned. The
RTL is locked. The sign-off configuration of release 2.0 therefore names these
crossings as ``other`` in ``func`` mode, with the reason above. The ``equiv`` and
``rtl`` checks prove the netlist equal to the RTL, in which ``scan_mode`` at 0 selects
the synchronizer alone. The entry is a listed exception, and sign-off prints it as not
verified.

Sign-off from a clean checkout
------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran on a clean
checkout of commit ee25033, with ``build/`` starting empty. It rebuilt the three
releases (both syntheses, the release 1.0 and release 2.0 layouts, the ECO, all
views and the activity runs) and judged them, at most two sign-off runs at once. It
took 4,208 s (70 minutes), and the machine's memory in use, sampled every 20 s,
peaked at 35.3 GB, while two sign-off runs overlapped.

.. code-block:: text

   SIGNOFF PASS ester_dft: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ester_dft_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF OPEN ester_dft_compact (not signed off): 28 passed; open: rtl;
                not applicable: frozen, antenna, levels, faults, record

The layouts repeated those of the work tree: the release 1.0 and ECO figures in
``runs/signoff.csv`` came out unchanged, and the release 2.0 figures were added.
Every own check passed on each release: for release 2.0 the floorplan and scan
check with its window, the routed netlist's equivalence proof and the nine own
sign-off checks.

.. code-block:: text

   PASS  utilization   57.5% of the core in cells, taps and macros (target 60% from
                       synthesis, window 54% to 66%)
   PASS scan shift: 16 chains of 78 to 918 flip-flops traced and shifted
   PASS four-state: 2 of 2 views with known control outputs after reset
   PASS vt share: SLVT 13.76% of 85430 logic cells (limit 32%)
   PASS outline: die 256.230 x 176.040 um, aspect 1.456, utilization 58.8%
   PASS clock_tree SS: ... SRAM clocks 46.8 to 66.9 ps ahead; port registers within
        +25.7 ps (clk), -1.2 ps (pclk)
   PASS clock_tree FF: ... SRAM clocks 35.0 to 44.3 ps ahead; port registers within
        +12.5 ps (clk), -1.4 ps (pclk)
   PASS farthest_bank SS: 16 banks, 7 stages of one cycle each, worst setup slack
        128.2 ps (D4 R1 ...); farthest bank D0 at 221.1 um, worst 208.2 ps
   PASS farthest_bank FF: 16 banks, 7 stages of one cycle each, worst hold slack
        13.3 ps (D7 R2 ...); farthest bank D0 at 221.1 um, worst 14.8 ps
   PASS ir share: VDD 1.70%, VSS 1.60% within the block's 2.0% (estimate)
   equivalence: proving .../6_final.v against build/eco/synth/ester_dft.v
   equivalence: PASS

At that commit the summary of ``make signoff`` counted the sign-off command's exit
status alone, which is 0 for ``SIGNOFF OPEN`` too, so the run ended with exit 0 and
printed release 2.0 as passed. Commit fda539b counts a release as signed off only
where the command ends ``SIGNOFF PASS``; the run that shows it is below.

The rtl check
~~~~~~~~~~~~~

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1146 s
         fail registers: 287 of 11438 registers' next states differ from the RTL:
         u_drain.carry_3[0], u_drain.carry_3[1], ... and 282 more
         note: 2745 registers of the RTL have no partner:
               u_lane_pair_1.lanes[1].u_radix.term[0][112], ...
         note: 2421 registers of the final netlist have no partner:
               u_drain.digit_3[0][0], ...
         note: every difference comes through those registers

The check's folder shows two readings of the RTL: the first ran for two and a half
minutes and left an empty log and no result, and the check went on with a second
reading, whose register names for two-dimensional arrays do not match the netlist's.
In the ECO run of the same build, on the same synthesized netlist and the same RTL,
the first reading gave its result and the check passed (7 of 7). The command's
scripts for the two readings were the same, apart from the configuration's name. The
check was run again on this clean build, and failed the same way; it had failed the
same way on the released layout in the work tree, while it passed on the second
layout of release 2.0. Nothing in the layout can change how the check reads the RTL,
so the item stays in ``signoff/pending`` as a tool fault, and the project's
equivalence proof of the routed netlist (``make compact-final-equiv``, an own check
of release 2.0) stands in, beside sign-off's ``equiv`` check. The check's
``[[retimed]]`` list was not used: synthesis did not move these registers, and
listing them would take 2,745 registers out of the check.

Release run
-----------

``signoff run signoff/ester_dft_compact.toml --release -j 6`` ran on the same clean
build at commit e7eaac6, which adds the recorded figures. It took 1,484 s and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS  : 0.036143 ns, u_lane_pair_1.emit_token[20] to
                          u_lane_pair_1.lanes[0].u_radix.output_real[18]
         setup/shift/SS : 0.66361 ns
         hold/func/FF   : 0.011096 ns, u_twiddle_bank_1.request_data[6] to
                          u_twiddle_bank_1.request_data[43]/SI
   PASS  clocks       port_skew/func/SS/clk : 0.027643 ns (at most 0.04521)
   PASS  ir           drop/VDD : 1.3073 % (at most 3), 9.15 mV
                      drop/VSS : 1.2457 % (at most 3), 8.72 mV at u_data_bank_12.u_sram
   PASS  power        171.1 mW on the run test=workload, mode func, corner TT
   PASS  coverage     lines 99.146 %, branches 98.023 %
   PASS  mutants      all 27 of 30 caught, control 18 of 20 caught
   PASS  drc          deck: ran 258 rules, 0 violations (94 of 468 windows)
   PASS  goals        die_area_um2 : 45107 (at most 45107)
   PASS  record       25 of 25 items passed
   FAIL  rtl          5 of 6 items passed (the item above)
   SIGNOFF FAIL ester_dft_compact (not signed off): 29 passed; failed: rtl;
                not applicable: frozen, antenna, levels, faults

A release run allows no pending item, so the ``rtl`` item fails it. Every other
check passed, and the README's targets of release 2.0 come from this run. Power and
IR drop rest on the SRAM's typical-only model, and paths through an SRAM on its
typical-only timing view, so those figures are estimates.

CI
--

``bash .ci/run`` in a clean clone of commit e7eaac6, with an empty HOME and a sign-off
run of six jobs beside it, ended ``ci: 6 passed, 0 failed`` after 496 s on four
threads: the function checks of the sign-off command on the patched RTL and
testbench, the testbench in the team's simulator, and release 2.0's synthesis and
flow through global placement, equivalence of the placed netlist, early sign-off, and
the floorplan and scan check with the derivative's window. That check was seen to
fail with the same window on release 1.0's placement (utilization 44.1%, outside 54%
to 66%).
On the clean build, ``python3 flow/check_floorplan.py --def build/flow/placed/ester_dft.def
--chains ... --config flow/compact.mk`` exits 1:

.. code-block:: text

   FAIL  utilization                  44.1% of the core in cells, taps and macros
                                      (target 60% from synthesis, window 54% to 66%)
   FLOORPLAN CHECK FAILED: utilization

Sign-off again with the stricter summary
----------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran again on the same clean build at commit
fda539b, whose summary counts only ``SIGNOFF PASS``. The layouts were reused and the
three sign-off runs and all own checks ran again, in 3,178 s:

.. code-block:: text

   SIGNOFF PASS ester_dft: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ester_dft_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF OPEN ester_dft_compact (not signed off): 29 passed; open: rtl; ...
   signoff: release 1.0 SIGNOFF PASS, 0 own check groups failed
   signoff: release 1.1 SIGNOFF PASS, 0 own check groups failed
   signoff: release 2.0 not signed off, 0 own check groups failed
   make signoff exit 2

The ``rtl`` check alone was also run on the released layout with ``patience = 4``, in
a configuration copy that was not kept (``--only rtl``, 971 s). It failed the same
way, with the same 287 registers, so the failure is not a time-out.

Sign-off under the command's version 1.6d
-----------------------------------------

The sign-off command came in a new version, 1.6d, and every ``tool:`` row was tried
again. ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran on a clean
checkout of commit aefe31e, with ``build/`` starting empty, in 4,576 s (76 minutes;
the machine's memory was not sampled in this run, and the largest single process
held 16.3 GB). CI ran beside it for its first ten minutes.

.. code-block:: text

   SIGNOFF PASS ester_dft: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN ester_dft_compact (not signed off): 28 passed; open: rtl;
                not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ester_dft_eco: 31 passed; not applicable: antenna, levels, record
   signoff: release 1.0 SIGNOFF PASS, 0 own check groups failed
   signoff: release 1.1 SIGNOFF PASS, 0 own check groups failed
   signoff: release 2.0 not signed off, 0 own check groups failed

``--record`` left ``runs/signoff.csv`` unchanged: every recorded figure of the three
releases came out the same. The ``rtl`` check of release 2.0 failed as before, with
the same 287 registers (1,331 s).

The rtl check's random draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check alone (``signoff run ... --only rtl -v -j 4``, each with its own
``--out``) ran on the released layout of that clean build at the default draw and
with other draws of its sampled points (``--seed``), and on release 1.1 for
comparison:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Draw
     - Result
     - Compare points on random runs
   * - release 2.0
     - default (twice more)
     - open, 287 registers, fallback reading
     - not reported
   * - release 2.0
     - ``--seed 1``
     - open, 287 registers, fallback reading
     - not reported
   * - release 2.0
     - ``--seed 2``
     - pass, 7 of 7, 0 differences in 64 random runs
     - 723 of 43,747
   * - release 2.0
     - ``--seed 7``
     - pass, 7 of 7, 0 differences in 64 random runs
     - 716 of 43,747
   * - release 1.1
     - ``--seed 0``
     - pass, 7 of 7, 0 differences
     - 733 of 43,747
   * - release 1.1
     - ``--seed 1``
     - pass, 7 of 7, 0 differences
     - 729 of 43,747

In the passing runs, the points that rest on random runs are the radix engines'
products and the drain controller's address registers (``u_drain.address_2``,
``address_3``, ``address_5``, ``sum_23``, ``element``), whose modular adders the
check's SAT stage leaves undecided at its conflict limit. Files written into the
check's folder every second during one default-draw run show the first reading's
last solver pass ending within a second or two of 18:39:00 UTC and the fallback
reading's folder appearing at 18:39:03; the check does not say why it set the first reading aside. Sign-off's
``equiv`` check proves the routed netlists of release 1.1 and release 2.0 equal,
register by register, to the same synthesized netlist, and the project's own proof
(``make compact-final-equiv``) proves that netlist equal to the RTL, so the two
layouts cannot differ in function, while the check's verdict on release 2.0 changes
with the draw and on release 1.1 does not. The item stays in ``signoff/pending`` as
a tool fault, with these runs in its reason. A draw other than the default is not
used for sign-off: ``--seed`` is the command's option for a review, and a verdict
that a chosen draw gives would not be a sign-off.

The rtl check's time-out
~~~~~~~~~~~~~~~~~~~~~~~~

A process listing every two seconds during one default-draw run of the check alone
showed where its first reading ends: after two passes of the SAT stage at a conflict
limit of 100, a pass at a limit of 5,000 on the points left ran from 18:57:16 and was
cut off at exactly 180 s; one more pass at 100 followed, and the second reading
started at 19:00:33. With ``patience = 4`` in a configuration copy that was not kept,
the same pass was cut off at 720 s, and the second reading followed again. In a run
at ``patience = 20`` that pass took 824 s, and a later pass at a limit of 3,000 about
400 s. The file that the check wrote for the 5,000 pass held 2,460 outputs over
3,316 inputs (390,152 AND nodes); run by hand, that pass took 803 s and left 35,130
AND nodes undecided. At ``--seed 7`` the first reading reached only a pass at 3,000,
which took about 120 s, within the limit, which is why that draw passed.

At ``patience = 20`` (a configuration copy, ``--only rtl -j 4``) the check passed at
the default draw in 1,713 s:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1713 s
         pass registers: 14055 of 14331 registers' next states proved equal to the RTL
         pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
         note: not a full proof: 276 of 43747 compare points rest on 20000 random
               cycles (u_lane_pair_0.lanes[0].u_rotator.held_carry[0][0], ... and 273 more)

The fault was the cut-off of that pass, not the draw or the RTL's names: the second
reading is a fallback that this design cannot match. ``signoff/ester_dft_compact.toml``
now sets ``patience = 20`` with that reason, which multiplies every tool's time-out
of release 2.0's sign-off and changes nothing that is judged, and the pending row is
removed. Releases 1.0 and 1.1 keep the command's own time-outs, under which their
``rtl`` checks pass. The 276 points that rest on random runs are the radix
engines' terms and products (260) and 16 held carries of the twiddle rotators,
which the SAT stage leaves undecided at its conflict limit. The project's equivalence proof of the routed
netlist against the RTL through the synthesized netlist (``make
compact-final-equiv``) stays an own check of release 2.0.

Sign-off of release 2.0
-----------------------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran on a clean
checkout of commit 5d4346b, with ``build/`` starting empty, in 5,348 s (89 minutes), and exited 0. The memory in
use on the machine, sampled every 20 s, peaked at 44.1 GB, with the release run
below as a third sign-off run beside the two of ``make signoff``.

.. code-block:: text

   SIGNOFF PASS ester_dft: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ester_dft_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ester_dft_eco: 31 passed; not applicable: antenna, levels, record
   signoff: release 1.0 SIGNOFF PASS, 0 own check groups failed
   signoff: release 1.1 SIGNOFF PASS, 0 own check groups failed
   signoff: release 2.0 SIGNOFF PASS, 0 own check groups failed

In that run the ``rtl`` check of release 2.0 passed 7 of 7 in 2,605 s, and the own
checks of release 2.0 passed: the floorplan and scan check with the derivative's
window (utilization 57.5%), the routed netlist's equivalence proof (both steps
EQUIVALENT, exit 0) and the nine own sign-off checks. ``--record`` left
``runs/signoff.csv`` unchanged.

The release run, ``signoff run signoff/ester_dft_compact.toml --release -j 4``, ran
on the clean build of commit aefe31e after moving it to commit 5d4346b, at the same
time, in 3,067 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS  : 0.036143 ns; setup/shift/SS : 0.66361 ns
         hold/func/FF   : 0.011096 ns
   PASS  clocks       port_skew/func/SS/clk : 0.027643 ns (at most 0.04521)
   PASS  ir           drop/VDD : 1.3073 % (at most 3); drop/VSS : 1.2457 %
   PASS  drc          ran 258 rules (94 of 468 windows)
   PASS  rtl          7 of 7 items passed, 3008 s
         registers: 14055 of 14331 registers' next states proved equal to the RTL
         random: 0 differences from the RTL in 64 random runs of 20000 cycles
   PASS  goals        die_area_um2 : 45107 (at most 45107)
   PASS  record       25 of 25 items passed
   SIGNOFF PASS ester_dft_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of the release run at commit e7eaac6, and the README's
targets of release 2.0 come from this run. Power and IR drop rest on the SRAM's
typical-only model, and paths through an SRAM on its typical-only timing view, so
those figures are estimates.

Time of the rtl check
---------------------

A clean-checkout ``make signoff THREADS=8 SIGNOFF_JOBS=6`` of commit cda1c4b, on
another machine of the same kind, took 9,902 s and exited 2. Releases 1.0 and 1.1
passed, and release 2.0 failed its ``rtl`` check alone:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 5248 s
         fail registers: 287 of 11438 registers' next states differ from the RTL:
              u_drain.carry_3[0], u_drain.carry_3[1], ... and 282 more

The check's first reading ran for about 77 minutes before the folder of its fallback
reading appeared, so its deepest SAT pass, which had taken 824 s alone, ran past the
cut-off of 3,600 s that ``patience = 20`` gives, and the check failed through the
fallback reading as before.

Where the pass comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

The check alone (``--only rtl -v``, each run with its own ``--out``) ran on release
1.1's routed netlist and on release 2.0's database after each stage of its flow (the
stage's DEF given as ``-D layout=``). A process listing every two seconds gave the
time of each SAT pass and its conflict limit.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Time-out factor
     - Result
     - Longest SAT pass
     - Points on random runs
   * - release 1.1, routed
     - 1
     - pass, 537 s
     - 119 s at 3,000
     - 733
   * - release 2.0, synthesized (the flow's first stage)
     - 1
     - pass, 561 s
     - 117 s at 3,000
     - 729
   * - the same, beside other runs
     - 20
     - pass, 793 s
     - 412 s at 3,000
     - 279
   * - release 2.0, placed
     - 1
     - pass, 532 s
     - 118 s at 3,000
     - 730
   * - release 2.0, after the clock tree
     - 1
     - fail, 459 s, fallback reading, 287 registers
     - cut off at 178 s, at 5,000
     - none
   * - release 2.0, routed
     - 20
     - pass, 1,713 s
     - 824 s at 5,000, then 405 s at 3,000
     - 276

The pass at 5,000 comes with the clock tree step. Its timing repair
(``flow/cts_post.tcl``) rebuilt cones of logic: between placement and the tree,
release 2.0's netlist lost 53 AO21, 21 AO32, 29 MAJ and 21 AND2 cells and gained 68
OAI21, 38 XOR2 and 38 OA21 cells. Release 1.0's tree step rebuilt logic too (23 FA
and 16 MAJ fewer, 43 OR2 and 56 OAI21 more), and the check decides its cones, and
release 1.1's, at the pass of 3,000.

The cells in the next-state cones of the registers that the check left undecided
show that both layouts grew those cones, release 2.0's from another synthesis:

.. list-table::
   :header-rows: 1

   * - Cone
     - Release 1.0 synthesis
     - Release 1.0 and 1.1 routed
     - Release 1.1 synthesis
     - Release 2.0 routed (cda1c4b)
   * - ``u_drain.address_2`` (11 registers)
     - 1,398
     - 1,530
     - 1,728
     - 1,772
   * - lane 0 radix terms (456 registers)
     - 27,696
     - 30,839
     - 26,952
     - 31,889
   * - lane 0 radix products (228 registers)
     - 26,991
     - 29,440
     - 26,287
     - 30,664

The counts alone do not tell which cones the SAT stage can decide. The runs by stage
do: the placed database passes at the pass of 3,000, and the database after the tree
step's repair does not.

The change
~~~~~~~~~~

The derivative's flow now keeps the logic's form after placement: the tree step's
repair rebuilds no cones (``REPAIR_SKIP_REMAP`` in ``flow/compact.mk``), and the
repairs after global routing neither swap pins nor rebuild cones
(``flow/grt_pre.tcl``). From placement to the routed netlist, no logic cell is added
or removed, only buffers, inverters and sizes change. Release 1.0's settings are
unchanged, and its final DEF is rebuilt byte for byte. Four tries led there:

- Pin swaps skipped in every repair of the flow (``SKIP_PIN_SWAP``). The check passed
  in 517 s, its longest pass 118 s at 3,000, but the floorplan step's repair then
  drew another placement. There 121 of the 194 port registers came 30 ps or more
  late from the tree, the tree step moved 124 of them onto leaves nearby, up to 15
  on one leaf, and sign-off's ``clocks`` check failed (port skew 67.1 ps against
  45.2 ps, clock slew 114 ps at 45 pins).
- The same with at most two moves onto a leaf and the leaf's driver within 50 um.
  ``clocks`` passed at 38.6 ps, but a bank request register stayed 38.6 ps from the
  mean, outside the 30 ps window of the own clock-tree check.
- The tree step's repair alone without rebuilt cones. The placement, the tree and
  the 19 moved port registers stay those of release 2.0, and the check passed in
  497 s. The repair after global routing still rebuilt cones, though, and once the
  two fixes below were added it rebuilt several hundred cells (120 AO32 fewer, 105
  AO22, 93 OR2 and 91 OAI21 more), and the check met a pass at 5,000 again, cut off
  at 178 s, and failed with the same 287 registers.
- Both repairs without rebuilt cones, the released layout.

The first try also showed a fault in the port-register move: it took a gated scan
chain end (``u_lane_pair_0.lanes[1].u_rotator.held_carry[1][5]``) onto an ungated
leaf, which the routed netlist's equivalence proof reported as not equivalent, and
the ``rtl`` check as 13 registers different. The move now skips registers behind a
clock gate.

Without the rebuilt cones, the tree step's repair left ``scan_in[15]`` on its first
flip-flop's pin, and sign-off's ``electrical`` check failed (``port_buffers``). The
ports are buffered ahead of global placement, before the chains are stitched, so the
derivative's tree step now buffers each scan input that still drives a flip-flop
(two). One small inverter into an SRAM data pin then came out of routing at 321.5 ps
against the 320 ps slew limit, so the tree step repairs slews once more with 10% of
each limit in hand.

The new layout against the released one of commit cda1c4b, both from the same
synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of cda1c4b
     - New layout
   * - Logic cells added or removed after placement
     - several hundred (tree step), more after global routing
     - none
   * - Port registers moved at the tree step
     - 19
     - 19
   * - ``rtl`` check alone, command's time-outs
     - fails, pass at 5,000 cut off
     - pass, 602 s beside other runs
   * - Longest SAT pass, alone
     - 824 s at 5,000 (``patience = 20``)
     - 118 s at 3,000
   * - Setup, ``func`` at SS (sign-off)
     - +36.1 ps
     - +9.9 ps
   * - Hold at FF (sign-off)
     - +11.1 ps
     - +6.4 ps
   * - Port skew at SS (sign-off, limit 45.2 ps)
     - 27.6 ps
     - 25.1 ps
   * - Port registers at SS and FF (own check, window 30 ps)
     - +25.7 ps, +12.5 ps
     - +24.9 ps, +11.7 ps
   * - Static IR drop, VDD and VSS (sign-off, estimate)
     - 1.31%, 1.25%
     - 1.74%, 1.30%
   * - Power on the workload (sign-off, estimate)
     - 171.1 mW
     - 170.9 mW
   * - Cell area (sign-off)
     - 12,587 um2
     - 12,375 um2
   * - SLVT share of logic cells
     - 13.76% of 85,430
     - 11.20% of 83,264

The repairs now rebuild no logic, so setup at SS keeps less margin (+9.9 ps) than
before, and the worst hold path at FF runs from ``scan_in[0]`` into a scan input
(+6.4 ps). Both pass, and the bank stages keep 155.1 ps of setup and 13.8 ps of
hold (own check). Power, IR drop and every path through an SRAM rest on the SRAM's
typical-only model, so those figures are estimates.

Time-out factor
~~~~~~~~~~~~~~~

The configurations of all three releases first set ``patience = 5`` from the times
seen alone. Under the load of the clean ``make signoff`` below, the pass at 3,000
took 430 s on release 1.0, 401 s on release 1.1 and 468 s on release 2.0, so the
configurations now set ``patience = 10``: a cut-off of 1,800 s, almost four times the
longest time seen, for a machine of the same kind that ran this check twice as
slowly in the run of cda1c4b. The factor changes no verdict, only how long the
command waits.

Sign-off of the new layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran on a clean
checkout of commit cc6f26b, with ``build/`` starting empty, in 5,045 s (84 minutes),
and exited 0. The memory in use on the machine, sampled every 20 s, peaked at
34.4 GB. A few short sign-off parts of another configuration, one at a time on one
job, ran beside it.

.. code-block:: text

   SIGNOFF PASS ester_dft_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ester_dft: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ester_dft_eco: 31 passed; not applicable: antenna, levels, record
   signoff: release 1.0 SIGNOFF PASS, 0 own check groups failed
   signoff: release 1.1 SIGNOFF PASS, 0 own check groups failed
   signoff: release 2.0 SIGNOFF PASS, 0 own check groups failed

``--record`` rewrote release 2.0's figures in ``runs/signoff.csv`` and left those of
releases 1.0 and 1.1 unchanged. The ``rtl`` checks, at ``patience = 5``:

.. list-table::
   :header-rows: 1

   * - Release
     - ``rtl`` check
     - Longest SAT pass
     - Points on random runs
   * - 1.0
     - 7 of 7, 1,502 s
     - 430 s at 3,000
     - 276
   * - 1.1
     - 7 of 7, 1,524 s
     - 401 s at 3,000
     - 275
   * - 2.0
     - 7 of 7, 1,550 s
     - 468 s at 3,000
     - 282

Release 2.0's own checks passed: the floorplan check (utilization 57.5%, window 54%
to 66%), the routed netlist's equivalence proof and the nine own sign-off checks.

.. code-block:: text

   PASS vt share: SLVT 11.20% of 83264 logic cells (limit 32%)
   PASS outline: die 256.230 x 176.040 um, aspect 1.456, utilization 58.3%
   PASS clock_tree SS: clk skew 50.2 ps, mean insertion 255.9 ps; ... SRAM clocks 48.3
        to 67.4 ps ahead; port registers within +24.9 ps (clk), -2.0 ps (pclk)
   PASS clock_tree FF: ... SRAM clocks 36.1 to 45.5 ps ahead; port registers within
        +11.7 ps (clk), -1.9 ps (pclk)
   PASS farthest_bank SS: 16 banks, 7 stages of one cycle each, worst setup slack
        155.1 ps (D6 R1 ...); farthest bank D0 at 221.5 um, worst 245.3 ps
   PASS farthest_bank FF: 16 banks, 7 stages of one cycle each, worst hold slack
        13.8 ps (D7 R2 ...); farthest bank D0 at 221.5 um, worst 15.0 ps
   PASS ir share: VDD 1.80%, VSS 1.61% within the block's 2.0% (estimate)
   equivalence: PASS

make signoff took 84 minutes for three releases on this machine, against 89
minutes for the run of 5d4346b and 9,902 s on the other machine at cda1c4b. The
first two sign-off runs started 23 minutes in and took about 27 and 33 minutes, and
the third took the slot that the first left. A fourth release would take the slot
after the second and add its own layout and views to the first phase, so the whole
run is estimated at about 100 to 115 minutes, which stays workable.

Release run of the new layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ester_dft_compact.toml --release -j 4`` ran alone on the clean
build of cc6f26b after moving it to commit 1c112f5, which adds the recorded figures
and ``patience = 10``, in 2,532 s (42 minutes). The memory in use peaked at 16.5 GB.

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS  : 0.009943 ns, u_lane_pair_1.butterfly_first_pass to
                          u_lane_pair_1.lanes[0].u_radix.pre_add_held[1][16]
         setup/shift/SS : 0.68548 ns
         hold/func/FF   : 0.006447 ns, scan_in[0] to u_sets.kernel_table[6][53]/SI
   PASS  clocks       port_skew/func/SS/clk : 0.025139 ns (at most 0.04521)
   PASS  ir           drop/VDD : 1.737 % (at most 3); drop/VSS : 1.2951 %
   PASS  power        170.9 mW on the run test=workload, mode func, corner TT
   PASS  rtl          7 of 7 items passed, 2204 s
         note: not a full proof: 282 of 43747 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2341 s (94 of 468 windows)
   PASS  goals        die_area_um2 : 45107 (at most 45107)
   PASS  record       25 of 25 items passed
   SIGNOFF PASS ester_dft_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``rtl`` check's longest SAT pass took 466 s at 3,000 conflicts, beside the run's
own other checks, against the cut-off of 1,800 s. The 282 points on random runs are
the radix engines' terms (134), held products (128) and a few outputs, and 16 held
carries of the twiddle rotators, with 0 differences in 64 runs of 20,000 cycles. The README's targets of release 2.0
come from this run. Power and IR drop rest on the SRAM's typical-only model, and
paths through an SRAM on its typical-only timing view, so those figures are
estimates.
