Release 2.1: metal-only ECO on release 2.0
==========================================

Release 2.1 takes release 2.0's routed database as commit 59e4c01 lays it out,
with the tree step's repair and global routing's repairs keeping the logic. That
database was rebuilt in a checkout of release 2.1 with ``make eco-synth`` and ``make
compact-final`` on three threads, and its final DEF is byte for byte the one built
on the main branch (MD5 ``27c7b48813c0c8c3ce6abf8dfbf67cf7``). Every figure below
comes from the ECO stages rerun on that database, unless it is marked as the earlier
try at the end of this record. The scripts find their nets by query, so the mapping
ran unchanged and no stage broke. The timing report now judges each mode on its
own (section Timing).

Mapping
-------

``make compact-eco-patch`` ranks the 56 spare groups by the summed distance from
each group's tie cell to the pins that a change joins, and takes the nearest. For
the port reset these are the QN pins of ``u_core_reset.stage_2`` and ``stage_3``,
the old cone's last gate (the AO32 ``_118814_``) and the input of the inverter
``_118815_`` that drives the port reset net ``_055080_``. Group 21 lies 19.7 um
from these four pins and the next group, 33, 69.4 um. For the ID revision they are
the D pins of ``u_registers.response_data[1:0]``, their old drivers and the drivers
of the address decode and the load enable, which the patch finds by case analysis
over 15 vectors of an ID read. Group 45 lies 81.9 um from these six pins and the
next, 44, 145.6 um.

.. list-table::
   :header-rows: 1

   * - Change
     - Gate
     - Group
     - Place (um)
     - Use
   * - port reset
     - ``spare_21_0`` INVx2
     - 21
     - 118.260, 77.760
     - ``scan_mode`` from its inverted copy ``_015015_``, a pin 5.4 um from the group
   * - port reset
     - ``spare_21_1`` INVx2
     - 21
     - 118.476, 77.760
     - ``rst_n`` inverted, from its copy ``net4923``, a pin 2.5 um from the group
   * - port reset
     - ``spare_21_2`` NAND2x1
     - 21
     - 118.692, 77.760
     - ``stage_2 | stage_3`` from the stages' QN outputs ``_013724_`` and ``_013631_``
   * - port reset
     - ``spare_21_6`` AOI22x1
     - 21
     - 119.988, 77.760
     - the multiplexer, into ``_055079_``, the input of the inverter ``_118815_``
   * - ID revision
     - ``spare_45_0`` INVx2
     - 45
     - 118.260, 117.990
     - bit 0's old next state ``_068391_`` inverted
   * - ID revision
     - ``spare_45_6`` AOI22x1
     - 45
     - 119.988, 117.990
     - bit 0's next state, cleared at an ID read
   * - ID revision
     - ``spare_45_1`` INVx2
     - 45
     - 118.476, 117.990
     - bit 1's old next state ``_068393_`` inverted
   * - ID revision
     - ``spare_45_2`` NAND2x1
     - 45
     - 118.692, 117.990
     - ID read, from the load enable ``_068389_`` and the decode ``_047353_``
   * - ID revision
     - ``spare_45_3`` NAND2x1
     - 45
     - 119.016, 117.990
     - bit 1's next state, set at an ID read

The multiplexer is AOI22 of ``scan_mode & ~rst_n`` and ``~scan_mode & (stage_2 |
stage_3)``, and the inverter ``_118815_`` turns its output into the port reset.
With ``scan_mode`` at 0 its A1 input holds the first term at 0, so ``rst_n`` stops
at A2. The AO32 ``_118814_`` loses its output net and is left in place. The patch
checks the port reset at all 16 combinations of ``scan_mode``, ``rst_n`` and the two
stages, and the ID bits at the ID read and at its 14 neighbours, in the database
itself::

   spare_patch: PASS port reset: scan_mode ? ~rst_n : stage_2 | stage_3 at all 16 inputs, rst_n blocked at spare_21_6/A1 in func mode
   spare_patch: PASS ID bits: 0 and 1 at an ID read, as before under 14 other vectors

The patch drives the root's inverter and not the root net, because a root wired
above M4 would lose that wiring when the net is routed afresh. On this layout the
root ``_055080_`` is wired on M2 and M3 alone and keeps its three pins and its
wires.

Routing
-------

``make compact-eco-route`` holds the other 88,237 nets as special wiring (1,696,255
shapes and vias) and routes the 19 changed nets on M2 to M4. M1 is left to the
vias because of the tie-net loops of the earlier try. The router reports 167 um of
wire (6 um on M2, 106 um on M3, 54 um on M4), 278 vias and no violation (its own
lines are in the tools' log excerpts, section Release 2.1, routing of the ECO's
nets), and the route stage's own wiring check passes::

   spare_route: 0 wiring faults

The splice takes the 19 nets' statements alone. ``make compact-eco-layout`` then
finds no wiring fault, no antenna violation (0 net and 0 pin violations) and no rule
violation over the whole layout, and the stock flow's report and GDS merge write the
variant's final files. The flow's final report gives the same worst setup as
release 2.0's (-46.9 ps, ``scan_en`` to ``u_apb_slave.apb_prdata[28]``, TNS
-2,149.5 ps against -2,149.2 ps). This is the flow's own reading and not a sign-off
figure.

Checks
------

``make compact-eco-check`` compares the final DEF with release 2.0's::

   cells: 201978 at the start, 201978 now; 0 added, 0 removed, 0 resized, 0 moved
   pins: 242, 0 changed
   nets: 88248 at the start, 88256 now; 19 with other pins, 19 with other wires
   layers changed: M1 (19 nets), V1 (19 nets), M2 (19 nets), V2 (17 nets), M3 (17 nets), V3 (17 nets), M4 (17 nets)
   clock nets: 414, 0 changed

M1 is counted for the vias down to the cells' pins, as no change net has an M1
wire. With ``_055079_`` left off the list of change nets the check fails (``FAIL
nets: 1 nets outside the change differ, _055079_``).

``make compact-eco-equiv`` proves the patched RTL equal to release 2.1's synthesis
and that equal to the routed netlist, register by register, in 67 s on three
threads. With release 2.0's routed netlist in place of release 2.1's
(``METAL_EQUIV_NETLIST``) it fails, not equivalent, with differences at the next
states of ``u_registers.response_data[0]`` and ``response_data[1]`` alone (the tools'
log excerpts, section Release 2.1, equivalence with release 2.0's netlist).

Timing
------

``make compact-eco-timing-check`` extracts the layout's DEF as sign-off does and
times it with the flow's reading of the SDC. The extraction runs on OpenROAD, whose
SPEF equalled sign-off's but for the date in the earlier try. The router's own
extraction of release 2.1 gives another SPEF (88,194 net entries against 88,192),
so it is not used. The same extraction and reports were run by hand on release
2.0's final DEF. The two releases give the same figures.

.. list-table::
   :header-rows: 1

   * - Figure (own extraction)
     - Release 2.0
     - Release 2.1
   * - setup, ``func`` at SS
     - +9.7 ps (TNS 0)
     - +9.7 ps (TNS 0)
   * - setup, ``shift`` at SS
     - +685.4 ps
     - +685.4 ps
   * - hold at FF, both modes
     - +2.3 ps
     - +2.3 ps
   * - spare gates' paths, ``func``, setup at SS and hold at FF
     - n/a
     - +281.0 ps and +56.5 ps or more
   * - endpoints that ``rst_n`` reaches in ``func``
     - 271
     - 1 (``u_core_reset.stage_1``)

The worst setup path runs from ``u_lane_pair_1.butterfly_first_pass`` to
``u_lane_pair_1.lanes[0].u_radix.pre_add_held[1][16]``, and the worst hold path from
``scan_in[0]`` to the scan input of ``u_sets.kernel_table[6][53]``. Neither touches
an ECO net. Sign-off's slack check, which times each mode and corner in a session
of its own and counts port paths from the mean clock arrival, gives release 2.0
+9.9 ps setup and +6.4 ps hold (commit 59e4c01), and the same on release 2.1
(section Full sign-off on the ECO's build).

The timing ECO finds nothing to repair (``eco: worst setup slack 9.7 ps, worst hold
slack 2.3 ps``). It reads ``func`` mode alone, so the report of each mode now also
fails below the ECO's margin of 2.0 ps::

   spare_timing: PASS func mode, setup 9.7 ps at SS and hold 2.3 ps at FF against 2.0 ps
   spare_timing: PASS shift mode, setup 685.4 ps at SS and hold 2.3 ps at FF against 2.0 ps

With the hold uncertainty raised from 8 to 10 ps in a copy of the constraints, the
``func`` report fails at +0.3 ps hold. Note that the hold figure stands only 0.3 ps
over the margin.

The 414 clock nets are those of release 2.0, so the port registers keep release
2.0's arrivals, which the project's clock tree check puts within +24.9 ps at SS
(commit 59e4c01). On release 2.1 it gives the same, +24.9 ps at SS and +11.7 ps at
FF (section Full sign-off on the ECO's build).

Views
-----

``make compact-eco-activity`` ran release 2.1's patched testbench twice on the
routed netlist (both runs passing, 710 s on three threads), and ``make
compact-eco-views`` built the views. The IR view gives a worst drop of 1.80% on VDD
and 1.61% on VSS and 170.1 mW, estimates that rest on the SRAM's typical-only
model, as for release 2.0. The pin file, scan chains and both constraint files equal
release 2.0's, and the LEF holds release 2.0's lines with the supply pins first.

Sign-off in parts
-----------------

Before the configuration had run in full, each part below ran alone with ``-j 1``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only frozen,goals,crossings``
     - frozen 19 of 19 (0 cells added, removed, resized or moved, 19 nets rerouted),
       crossings 10 of 10 (84 crossings), goals 5 of 12: the five ECO goals pass and
       the limits' seven others have no figure without the bench and placement.
       ``SIGNOFF FAIL ester_dft_compact_eco (not signed off): 2 passed; failed: goals``
   * - ``--only equiv``
     - equiv 6 of 6 in 42 s. ``SIGNOFF PARTIAL ester_dft_compact_eco (not signed off):
       1 passed``
   * - ``--only faults``
     - faults 2 of 2 in 376 s: release 2.0's revision caught by the bench's
       ``lengths`` run ("ID: read 0xe5d00401 from 0x000, expected 0xe5d00402"), and
       release 2.0's port reset cone caught by the crossing check, where ``rst_n``
       reaches ``u_input_port.ready_copy`` and ``s_axis_tready`` without a
       synchronizer. ``SIGNOFF PARTIAL ester_dft_compact_eco (not signed off): 1
       passed``

Full sign-off on the ECO's build
--------------------------------

The whole configuration then ran once on the same build, with the tree at commit
3bf3ee0: ``signoff run signoff/ester_dft_compact_eco.toml -j 8``, with CI running in
a clean clone beside it for most of the time. It took 1,480 s, and every check but
``record`` passed::

   PASS  frozen       19 of 19 items passed, 258 s
   PASS  crossings    10 of 10 items passed, 159 s
   PASS  slack        36 of 36 items passed, 318 s
   PASS  rtl          7 of 7 items passed, 1334 s
         note: not a full proof: 277 of 43747 compare points rest on 20000 random cycles
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       2 of 2 items passed, 134 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for ester_dft_compact_eco: run once with --record, and commit it
   SIGNOFF FAIL ester_dft_compact_eco (not signed off): 31 passed; failed: record; not applicable: antenna, levels

``record`` fails because no run had yet recorded release 2.1's figures; the
clean-checkout ``make signoff`` below records them. The figures that the run printed
equal release 2.0's where the change cannot reach them: setup +9.9 ps (``func`` at
SS), hold +6.4 ps at FF, 170.93 mW, cell area 12,375 um2, 58,330 timed endpoints, 5,923
and 5,852 cycles. The crossing check names ``rst_n`` in ``func`` mode only through
its synchronizer, and its one note of an exception not verified is the shift-mode
entry, which stays as in release 2.0. A process listing every two seconds, started
six minutes into the run, saw the ``rtl`` check's pass at a conflict limit of 3,000
take 422 s, under the cut-off of 1,800 s that ``patience = 10`` gives.

Release 2.1's own checks then ran on the same build, one at a time on two to four
threads (``make signoff`` runs them as the release 2.1 branch), and each passed::

   PASS metal-only change: cells as at the start, 19 nets rewired, all of them change nets, frozen layers V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad and 414 clock nets unchanged
   equivalence: PASS
   PASS scan shift: 16 chains of 78 to 918 flip-flops traced and shifted
   PASS four-state: 2 of 2 views with known control outputs after reset
   PASS vt share: SLVT 11.20% of 83264 logic cells (limit 32%)
   PASS outline: die 256.230 x 176.040 um, aspect 1.456, utilization 58.3%, outline frozen in flow/compact.mk
   PASS clock_tree SS: clk skew 50.2 ps, mean insertion 255.9 ps; pclk skew 2.8 ps, mean insertion 123.0 ps; SRAM clocks 48.3 to 67.4 ps ahead; port registers within +24.9 ps (clk), -2.0 ps (pclk)
   PASS clock_tree FF: clk skew 36.9 ps, mean insertion 153.9 ps; pclk skew 3.5 ps, mean insertion 75.9 ps; SRAM clocks 36.1 to 45.5 ps ahead; port registers within +11.7 ps (clk), -1.9 ps (pclk)
   PASS ir share: VDD 1.80%, VSS 1.61% within the block's 2.0% (estimate)

The own checks that need sign-off's parasitics ran on this run's folder:
the timing ECO on sign-off's parasitics found nothing to repair (``eco: worst setup
slack 9.7 ps, worst hold slack 2.3 ps``), and the farthest bank check passed at SS
(worst setup 155.1 ps, D6 R1) and at FF.

CI
--

CI gained the function checks of release 2.1's patches: the sign-off command's
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` under release 2.1's
configuration, and its testbench in the team's simulator. In a clean clone of
commit fe7c57d with an empty HOME, beside the full sign-off above, it took 864 s
(14.4 minutes) and printed ``ci: 8 passed, 0 failed``.

Clean-checkout make signoff of four releases
--------------------------------------------

``make signoff`` gained release 2.1 as a fourth branch, which waits for release
2.0's routed database, builds release 2.1's layout, activity and views from it, runs
the sign-off command in one of the two slots, and then its own checks: the
metal-only check, the equivalence chain (in place of release 2.0's routed-netlist
proof), the timing ECO on sign-off's parasitics, and the release's own checks on
release 2.1's database, chains, views and parasitics. A clean clone of commit
31310b3, with ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``, ran
alone from 08:21 to 09:34 and exited 0 after 4,384 s (73 minutes). The memory in
use, sampled every 20 s, peaked at 40.9 GB, while release 1.0's and 2.0's sign-off
runs and release 2.1's gate-level activity runs went side by side::

   SIGNOFF PASS ester_dft_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ester_dft: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ester_dft_compact_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS ester_dft_eco: 31 passed; not applicable: antenna, levels, record
   signoff: release 1.0 SIGNOFF PASS, 0 own check groups failed
   signoff: release 1.1 SIGNOFF PASS, 0 own check groups failed
   signoff: release 2.0 SIGNOFF PASS, 0 own check groups failed
   signoff: release 2.1 SIGNOFF PASS, 0 own check groups failed

Both routed databases were built afresh and equal those of the ECO's build: the
final DEF of release 2.0 has the MD5 ``27c7b48813c0c8c3ce6abf8dfbf67cf7`` and that
of release 2.1 ``de13f879452cec264453eca98be64f59``. The run recorded release 2.1's
figures in ``runs/signoff.csv`` (commit 8c95f6e) and left the other releases' rows
as they were. The ``rtl`` check of each release, and its longest SAT pass from a
process listing every two seconds, were:

.. list-table::
   :header-rows: 1

   * - Release
     - ``rtl`` check
     - Points on random runs
     - Longest SAT pass
   * - 1.0
     - 7 of 7, 1,239 s
     - 276 of 43,747
     - 360 s at 3,000 conflicts
   * - 1.1
     - 7 of 7, 1,248 s
     - 275
     - 380 s at 3,000 conflicts
   * - 2.0
     - 7 of 7, 1,378 s
     - 282
     - 374 s at 3,000 conflicts
   * - 2.1
     - 7 of 7, 1,441 s
     - 277
     - 392 s at 3,000 conflicts

At ``patience = 10`` that pass has 1,800 s, 4.6 times the longest time seen here.
The run took 4,384 s for four releases, against 5,045 s for three at commit cc6f26b:
the layouts now take minutes, and the four sign-off runs, two at a time, take most
of the time.

Release run
-----------

The release run, ``signoff run signoff/ester_dft_compact_eco.toml --release -j 4``,
ran alone on the build of that ``make signoff`` at commit 8c95f6e, which adds the
recorded figures, from 09:40 to 10:20. It ended ``SIGNOFF PASS`` in 2,412 s, with
16.6 GB in use at the peak (sampled every 20 s)::

   PASS  frozen       19 of 19 items passed, 219 s
   PASS  crossings    10 of 10 items passed, 286 s
   PASS  slack        36 of 36 items passed, 543 s
   PASS  rtl          7 of 7 items passed, 1230 s
         note: not a full proof: 277 of 43747 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1841 s
   PASS  mutants      2 of 2 items passed, 2270 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       2 of 2 items passed, 130 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ester_dft_compact_eco: 32 passed; not applicable: antenna, levels

Its figures equal the recorded ones: setup +9.943 ps (``func`` at SS, from
``u_lane_pair_1.butterfly_first_pass`` to ``u_lane_pair_1.lanes[0].u_radix.pre_add_held[1][16]``),
+685.47 ps (``shift``), hold +6.447 ps at FF in both modes (``scan_in[0]`` to the
scan input of ``u_sets.kernel_table[6][53]``), port skew 25.1 ps at SS and 12.0 ps at
FF on ``clk``, IR drop 1.737% on VDD and 1.295% on VSS at 170.9 mW (estimates), 0 of
88,258 nets open and 0 shorts in LVS, 258 deck rules on 94 of 468 windows with no
judged marker, coverage 99.1% of lines and 98.0% of branches, mutants 27 of 30 and
18 of 20. The crossing check lists ``rst_n`` in ``func`` mode once, through its
synchronizer, and the ``other`` entry for ``rst_n`` and ``presetn`` in shift mode
with 0 crossings. The ``rtl`` check's pass at 3,000 conflicts took 395 s.

The ID on release 2.0's netlist
-------------------------------

After the release run, the sign-off command's gate-level runs judged release 2.0's
routed netlist with release 2.1's testbench, from a copy of the configuration in
the build folder whose layout variable names release 2.0's layout:
``signoff run build/probe_id.toml --only gatesim -j 8``. The runs of release 2.1's
synthesized netlist passed, and every run of release 2.0's routed netlist failed at
the boot's ID read (256 s)::

   FAIL  gatesim      12 of 24 items passed, 254 s
         fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR [workload] 157.7 ns: ID: read 0xe5d00401 from 0x000, expected 0xe5d00402 under mask 0xffffffff

The same runs pass on release 2.1's routed netlist in the release run (``gatesim``
24 of 24).

Earlier try on an intermediate layout
-------------------------------------

The ECO was first built on the intermediate layout of release 2.0 that commit
3967a77 gives (no pin swaps in any repair). Those figures are superseded by the ones
above and are kept here for the two repairs that they led to.

* The port reset root there was ``net2228``, the output of an inverter that timing
  repair had put in, with wiring on M5. Driving it from the AOI22 rerouted it and took
  its M5 and V4 wire away, so the patch now drives the inverter's input.
* The router ran the tie net ``spare_21_low`` on M1 into one OAI22 pin twice and
  closed two loops through the pin's shape, which it did not count as violations::

     Loop spare_21_low M1 (120.771, 77.949)
     Loop spare_21_low M1 (120.987, 77.949)

  M2 became the lowest routing layer, and the routing and final stages fail on any
  wiring fault.

On that layout the own extraction gave release 2.1 -14.0 ps ``func`` setup and
+11.2 ps hold (release 2.0 -14.0 ps, TNS -19.8 ps), and the timing ECO found work. Sign-off's slack
check gave +10.5 ps and +3.4 ps, and the clock tree check failed on port registers
at up to +71.2 ps at SS.
