Release 2.1: metal-only ECO on release 2.0
==========================================

Release 2.1 takes release 2.0's routed database as commit 3967a77 lays it out (no pin
swaps in timing repair, and the port-register move that skips gated registers). That
database was rebuilt with ``make eco-synth`` and ``make compact-final`` on three
threads, and its final DEF is byte for byte the one of the main build. The ECO
scripts had first been written against an older layout of release 2.0. They find
their nets by query, so the mapping ran on the new database unchanged, but two of
its results had to be mended before the layout was clean.

Mapping
-------

``make compact-eco-patch`` ranks the 56 spare groups by the summed distance from
each group's tie cell to the pins that a change joins, and takes the nearest. For
the port reset these are the QN pins of ``u_core_reset.stage_2`` and ``stage_3``,
the old cone's last gate and the input of the inverter that drives the port reset
net. Group 21 lies 17.4 um from them and the next group, 33, 72.0 um. For the ID
revision they are the D pins of ``u_registers.response_data[1:0]``, their old
drivers and the drivers of the address decode and the load enable, which the patch
finds by case analysis over 15 vectors of an ID read. Group 45 lies 92.8 um from
them and the next, 44, 156.3 um.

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
     - ``scan_mode`` from its inverted copy ``_015015_``
   * - port reset
     - ``spare_21_1`` INVx2
     - 21
     - 118.476, 77.760
     - ``rst_n`` inverted, from its copy ``net4250``
   * - port reset
     - ``spare_21_2`` NAND2x1
     - 21
     - 118.692, 77.760
     - ``stage_2 | stage_3`` from the stages' QN outputs
   * - port reset
     - ``spare_21_6`` AOI22x1
     - 21
     - 119.988, 77.760
     - the multiplexer, into the inverter ``rebuffer2228``, which drives the port
       reset net ``net2228``
   * - ID revision
     - ``spare_45_0`` INVx2
     - 45
     - 118.260, 117.990
     - bit 0's old next state inverted
   * - ID revision
     - ``spare_45_6`` AOI22x1
     - 45
     - 119.988, 117.990
     - bit 0's next state, cleared at an ID read
   * - ID revision
     - ``spare_45_1`` INVx2
     - 45
     - 118.476, 117.990
     - bit 1's old next state inverted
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
stage_3)``. With ``scan_mode`` at 0 its A1 input holds the first term at 0, so
``rst_n`` stops at A2. The patch checks the port reset at all 16 combinations of
``scan_mode``, ``rst_n`` and the two stages, and the ID bits at the ID read and at
its 14 neighbours, in the database itself.

Port reset root on M5
---------------------

On the new database the port reset root, ``net2228``, is the output of an inverter
that timing repair put in, and its wiring reaches M5. The first run drove that net
from the AOI22 directly, which rerouted it on M2 to M4 and took its M5 and V4 wire
away. The multiplexer now drives the inverter's input instead, in the inverted form
above, so the root net keeps its wiring and the old AO32 is left unloaded.

.. list-table::
   :header-rows: 1

   * - Driven net
     - Gates of group 21
     - Distance to its pins
     - Layers changed
   * - ``net2228`` (root)
     - 2 INV, NAND2, AOI22
     - 65.7 um
     - M1 to M5, V1 to V4
   * - ``_055079_`` (root's inverter input)
     - 2 INV, NAND2, AOI22
     - 17.4 um
     - M1 to M4, V1 to V3

Routing
-------

The router first ran the tie net ``spare_21_low`` on M1 into one OAI22 pin twice,
which closed two loops through the pin's shape::

   Loop spare_21_low M1 (120.771, 77.949)
   Loop spare_21_low M1 (120.987, 77.949)

The router does not count loops as violations, and other seeds gave the same
loops. With M2 as the lowest routing layer they are gone. The 19 nets route in
173 um (M2 7 um, M3 108 um, M4 57 um) with 307 vias, no violation, no wiring fault
and no antenna violation, and the rule check of the whole layout finds nothing. The
routing and final stages now fail on any wiring fault, and the final stage on any
antenna violation.

Checks
------

``make compact-eco-check`` compares the final DEF with release 2.0's::

   cells: 201594 at the start, 201594 now; 0 added, 0 removed, 0 resized, 0 moved
   nets: 89488 at the start, 89496 now; 19 with other pins, 19 with other wires
   layers changed: M1 (19 nets), V1 (19 nets), M2 (19 nets), V2 (17 nets), M3 (17 nets), V3 (17 nets), M4 (17 nets)
   clock nets: 511, 0 changed

``make compact-eco-equiv`` proves the patched RTL equal to release 2.1's synthesis
and that equal to the routed netlist, register by register, in 77 s on three
threads. With release 2.0's routed netlist in place of release 2.1's it fails::

   Found difference for PO: u_registers.response_data[0]$_DFFE_PP_:data (index 0)
   Found difference for PO: u_registers.response_data[1]$_DFFE_PP_:data (index 1)
   Verdict: NOT-EQUIVALENT (exit 1)

Sign-off was run in parts, each with ``-j 2``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only lock,frozen,goals,crossings``
     - lock 2 of 2, crossings 10 of 10 (84 crossings, none from ``rst_n`` in
       ``func`` but its synchronizer's), frozen 19 of 19 (0 cells added, removed,
       resized or moved, 19 nets rerouted); goals pass on the five ECO figures and
       have no figure for the seven that need the bench and placement
   * - ``--only equiv``
     - pass, 6 of 6
   * - ``--only slack,electrical``
     - slack 36 of 36, electrical 13 of 13
   * - ``--only faults``
     - 2 of 2: release 2.0's revision caught by the bench's ``lengths`` run ("ID:
       read 0xe5d00401 from 0x000, expected 0xe5d00402"), and release 2.0's port
       reset cone caught by the crossing check, where ``rst_n`` reaches
       ``u_input_port.ready_copy``, ``s_axis_tready`` and the output port's
       registers without a synchronizer

Timing
------

Sign-off gives the figures below. The extraction of ``make compact-eco-parasitics``
timed with the flow's reading of the SDC gives the same worst figures on release
2.0's DEF and on release 2.1's, so the ECO moves none of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, release 2.1
     - Own extraction, release 2.0
     - Own extraction, release 2.1
   * - setup, ``func`` at SS
     - +10.5 ps
     - -14.0 ps (TNS -19.8 ps)
     - -14.0 ps (TNS -14.0 ps)
   * - setup, ``shift`` at SS
     - +684.2 ps
     - +684.2 ps
     - +684.2 ps
   * - hold at FF, both modes
     - +3.4 ps
     - +11.2 ps
     - +11.2 ps
   * - spare gates' paths, setup at SS and hold at FF
     - not reported
     - n/a
     - +227.2 ps and +43.7 ps or more

Sign-off's worst hold is ``scan_in[0]`` to ``u_sets.fill_table[4][32]``'s scan
input, and its worst ``func`` setup a lane pair's register to register path. The
own extraction's worst setup, ``m_axis_tready`` to
``u_output_port.skid_data[28]``, is a port path, which sign-off counts from the
mean clock arrival and the flow's reading does not. Release 2.0's two other misses
there, ``u_registers.late_count[9]`` and ``[14]`` at about -2 ps, ran through the
old port reset cone and are gone. ``make compact-eco-timing-check`` fails because
the timing ECO finds that -14.0 ps to repair, and no cell may change in this
release.

The clock tree check of the project (``make own-check-clock_tree_SS``) fails on the
port registers of release 2.0's new layout, and so on release 2.1, whose clock nets
are unchanged: up to +71.2 ps from the mean arrival at SS (91 registers outside the
30 ps window, most of them in ``u_output_port``) and +42.5 ps at FF (43 registers).

Not run
-------

No full sign-off of release 2.1 was run, so ``rtl``, ``bench``, ``gatesim``,
``clocks``, ``routing``, ``antenna``, ``drc``, ``lvs``, ``power``, ``ir``,
``rebuilt`` and ``record`` are unchecked on it. The views under
``views/release_2.1/`` were built (``make compact-eco-views``) but not held to a new
build by sign-off. Release 2.1 has no branch in ``make signoff`` yet.
