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
vias because of the tie-net loops of the earlier try. The router reports::

   Total wire length = 167 um.
   Total wire length on LAYER M2 = 6 um.
   Total wire length on LAYER M3 = 106 um.
   Total wire length on LAYER M4 = 54 um.
   Total number of vias = 278.
   [INFO DRT-0199]   Number of violations = 0.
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
(``METAL_EQUIV_NETLIST``) it fails::

   Found difference for PO: u_registers.response_data[0]$_DFFE_PP_:data (index 0)
   Found difference for PO: u_registers.response_data[1]$_DFFE_PP_:data (index 1)
   Verdict: NOT-EQUIVALENT (exit 1)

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
+9.9 ps setup and +6.4 ps hold (commit 59e4c01). It was not run on release 2.1.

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
(commit 59e4c01). That check was not rerun on release 2.1.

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

A full sign-off of release 2.1 was not run. Each part below ran alone with ``-j 1``.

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

Not run
-------

The sign-off checks ``lock``, ``rtl``, ``bench``, ``gatesim``, ``slack``,
``clocks``, ``electrical``, ``routing``, ``antenna``, ``drc``, ``lvs``, ``power``,
``ir``, ``rebuilt`` and ``record`` were not run on release 2.1, so its ``goals``
check stays failed for want of figures and the views are not held to a new build by
sign-off. Release 2.1 has no branch in ``make signoff`` yet.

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
