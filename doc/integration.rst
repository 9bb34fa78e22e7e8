Integration notes
=================

``ester_dft`` is a flat ASAP7 block, clocked at 1.10592 GHz on ``clk`` with an APB
port on ``pclk``. The accelerator's top level carries four instances of it. These
notes tell you how to place, clock, power, reset and test each instance, and which
views to take.

The notes cover release 1.1, a block of 292.950 x 199.800 um, release 2.0, the
same RTL laid out afresh in 256.230 x 176.040 um, release 2.1, a metal-only change
of release 2.0, and release 2.2, a functional ECO on release 2.1 that mends the slot
choice (the interface description, section Errata, erratum S1). Take release 2.2
for a new top level. The sections Release 2.0, Release 2.1 and Release 2.2 give
what differs for them, and the other sections describe release 1.1. Every figure of release 1.1
comes from the release run, ``make signoff`` on a clean checkout of commit 476c415
with the ECO's branch run again at bd7c2a6, and its views, unless it names release
1.0. The figures of release 2.0 come from its released layout and its views.

Release 1.1
-----------

Release 1.1 corrects four faults of release 1.0 in the input buffer and the APB
crossing (the interface description, section Errata, Release 1.0) by an ECO on the
routed block of release 1.0. The outline, the pins and their order, the macros, the
power grid and the clock tree are those of release 1.0, and no start cell moved. The
ECO replaced 477 cells of the APB registers, the APB slave and the input port with
516 new ones and rerouted 1,784 nets.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - View
     - Release 1.1
   * - ``ester_dft.gds``, ``ester_dft.v``
     - changed: take them again
   * - ``ester_dft_SS.spef``, ``ester_dft_FF.spef``
     - changed: take them again
   * - ``ester_dft_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - changed: take them again
   * - ``ester_dft_func.sdc``, ``ester_dft_shift.sdc``
     - changed only in the registers that stand for the mean clock arrivals: take them again
   * - ``ester_dft.lef``
     - unchanged
   * - ``pins.csv``
     - unchanged
   * - ``scan_chains.tsv``
     - unchanged
   * - ``ir_summary.txt``
     - changed: read the new figures

The behaviour at the pins changed only as the errata say. ``TW_ADDR`` and ``TW_LOW``
are now cleared by the APB reset and kept through a core reset, so a host that loads
the twiddle tables must write ``TW_ADDR`` after an APB reset, as the loading sequence
does anyway. The text views of release 1.0 stay under ``views/release_1.0/``.
Releases 1.0 and 1.1 are rebuilt and judged by ``make signoff`` at commit e8e5ead
(tag ``v2.1``).

Release 2.0
-----------

Release 2.0 is the RTL of release 1.1 laid out afresh in a smaller outline, so its
placement, clock trees, scan stitching and power grid are new (see the
specification, section Compact derivative (release 2.0)). Its ports, function,
registers, resets, clocks and constraints are those of release 1.1. The sections
Clocks, Port budgets, Resets and Scan therefore hold for it, with the figures below
where they differ. The ``ID`` register reads 0xE5D0_0401, the same value as in
release 1.1, so a host cannot tell release 2.0 from release 1.1 by it.

Outline and pins
~~~~~~~~~~~~~~~~

==============  ===========================  ===========================
Figure          Release 1.1                  Release 2.0
==============  ===========================  ===========================
Die             292.950 x 199.800 um         256.230 x 176.040 um
Core            2.160 2.160 290.790 197.640  2.160 2.160 254.070 173.880
==============  ===========================  ===========================

The pins keep the edges, layers, pitches, sizes and order of release 1.1 (see Pins),
and the stream pins are again centred on the core's mid-height. Only their positions
differ. ``pins.csv`` of release 2.0 gives every pin.

=====  =======================================  =====  ========  ===================
Edge   Ports                                    Layer  Pitch     Span (um)
=====  =======================================  =====  ========  ===================
West   ``s_axis_*`` (39 pins)                   M4     0.192 um  y 84.396 to 91.692
East   ``m_axis_*`` (44 pins)                   M4     0.192 um  y 83.868 to 92.124
North  ``apb_*`` (81 pins)                      M5     0.144 um  x 113.052 to 124.572
North  ``trace_*`` (38 pins)                    M5     0.144 um  x 131.532 to 136.860
South  clock, reset and scan ports (38 pins)    M5     0.144 um  x 116.172 to 121.500
=====  =======================================  =====  ========  ===================

Power grid and bump feed
~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are again the M9 straps. M8 and M9 now run at a 5.2 um pitch, with
straps 1.6 um wide and 1.0 um apart at an offset of 2.5 um, so there is one VDD and
one VSS strap in every 5.2 um of the block's width. The abstract has 48 of each, from
y 2.151 to 173.889 um, with the VDD straps centred at x = 7.26 um plus multiples of
5.2 um and the VSS straps at 4.66 um plus multiples of 5.2 um.

Each VSS strap stands midway between two VDD straps, 2.6 um from each, so the
rule of the section Four instances changes at this pitch. Every orientation keeps
one VDD and one VSS strap 2.6 um apart in every 5.2 um. R0 and MX keep the offsets
above. MY and R180 mirror them about the block's vertical centre, and since the die
width of 256.230 um is not a multiple of 5.2 um, they put the VDD straps on 4.57 um
and the VSS straps on 1.97 um plus multiples of 5.2 um from the instance's west edge
(the first VSS strap at 7.17 um). One chip grid at 5.2 um, or a multiple of it, therefore meets instances in all
four orientations. Choose each instance's x origin so that its VDD straps fall on
your grid's VDD straps. For MY and R180 that origin lies 2.69 um further east, modulo
5.2 um, than for R0 or MX on the same grid. MX and R180 also move the APB pins to
the south edge and the clock, reset and scan pins to the north, and R180 swaps the
west and east stream pins.
The offsets come from the abstract of release 2.0, and no top level with mirrored
instances was built to check them.

The block's drop is analysed with each rail fed at 15 bumps, five columns by three
rows at a 50 um pitch, as ``signoff/ester_dft_compact.ir_sources.toml`` places them.
Each 16 um pad feeds the straps of its rail within 8 um of its column. That is three
straps of each rail, and four VDD straps under the middle column.

=====  ==========  ============================  =============================
Rail   Bumps       Columns (pad centres)         Rows (pad centres)
=====  ==========  ============================  =============================
VDD    15 (5 x 3)  x 29.36, 79.36, 129.36,       y 25.52, 75.52 and 125.52 um
                   179.36 and 229.36 um
VSS    15 (5 x 3)  the same                      y 50.52, 100.52 and 150.52 um
=====  ==========  ============================  =============================

The block keeps its 2.0% share of the specification's 3% limit on each rail, and your
grid keeps 1.0%. The table gives the block's worst drop from ``ir_summary.txt`` of
release 2.0, the project's own IR view, at 170.1 mW of the workload's shared-carrier
traffic. Like every power and drop figure of the block it is an estimate (see
Power). The worst drops lie in the band next to the SRAM rows, below the north row
on VDD and above the south row on VSS. Sign-off analyses the drop with its own
simulation and extraction, and gave 1.74% on VDD and 1.30% on VSS at 170.9 mW in
the release run of release 2.0 (also estimates).

=====  ==================  ====================
Rail   Block's worst drop  Left to the chip grid
=====  ==================  ====================
VDD    1.80% (12.58 mV)    1.0% (block at 2.0%)
VSS    1.61% (11.24 mV)    1.0% (block at 2.0%)
=====  ==================  ====================

The feed assumes that your bump columns fall as the table shows. Five columns fit over
the block only when your first bump column lies 8.0 to 48.23 um from the block's west
die edge, modulo 50 um, and outside that window only four full columns stand over it.
A drop study on the earlier routed layout of release 2.0 (commit cda1c4b) with the
first column 1.885 um from the west edge, which leaves four full columns and 12 bumps
per rail, gave 1.81% on VDD and 1.70% on VSS, against 1.70% and 1.60% with the feed
above. It ran at the typical corner with the workload's activity of release 1.1 and
4 mW for each SRAM, so its figures are estimates too. By that study the earlier
layout stayed within its share at any alignment of the bumps. Note that it analysed
this one alignment outside the window, and that it was not repeated on the current
layout, whose drop with the feed above is 0.1 point higher on VDD (1.80%), so an
alignment outside the window may take VDD near the 2.0% share.

Clocks and scan
~~~~~~~~~~~~~~~

The clocks, their periods and the port budgets are those of release 1.1, and the
constraint views differ from those of release 1.1 only in the registers that stand
for the mean clock arrivals. The trees are new, so the arrivals differ.

==========================================  ========  ========
Figure                                      SS        FF
==========================================  ========  ========
``clk`` mean arrival at the registers       254.8 ps  153.2 ps
``pclk`` mean arrival at the registers      124.4 ps  76.7 ps
==========================================  ========  ========

These are the project's clock-tree figures on the routed block, with the flow's
parasitics and no derates. Sign-off's, with its own parasitics and derates, can
differ slightly. The timing models carry each clock's shortest and longest tree path
from its pin, not the mean. Every port register lies within 25.7 ps of its clock's
mean arrival at SS and within 12.5 ps at FF.

The scan chains keep their number (16), ports, clocks, lengths (917 or 918
flip-flops on ``clk``, 78 on ``pclk``) and the polarity at each ``scan_out``. They
were stitched afresh in the new placement, however, so most flip-flops lie in
another chain or at another position than in release 1.1. Generate your patterns
from ``scan_chains.tsv`` of release 2.0.

Views and targets
~~~~~~~~~~~~~~~~~

Every view of release 2.0 is new. The text views are committed under
``views/release_2.0/``. The GDS, the netlist and the SPEF files are not committed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - Where
     - Against release 1.1
   * - ``ester_dft.lef``
     - ``views/release_2.0/``
     - new outline, pins and straps
   * - ``ester_dft_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``views/release_2.0/``
     - new trees and parasitics
   * - ``ester_dft_func.sdc``, ``ester_dft_shift.sdc``
     - ``views/release_2.0/``
     - new registers for the mean arrivals
   * - ``pins.csv``
     - ``views/release_2.0/``
     - new positions
   * - ``scan_chains.tsv``
     - ``views/release_2.0/``
     - new order within the chains
   * - ``ir_summary.txt``
     - ``views/release_2.0/``
     - new feed and figures
   * - ``ester_dft.gds``, ``ester_dft.v``, ``ester_dft_SS.spef``,
       ``ester_dft_FF.spef``
     - ``build/compact/flow/views/``
     - new

``make compact-final`` builds the routed block of release 2.0 in ``build/compact/``.
``make compact-views`` writes every view from it into ``build/compact/flow/views/``,
the IR view from the workload's activity on the routed netlist of release 2.0.
``make compact-update-views`` copies the text views to ``views/release_2.0/``. As for
release 1.1, sign-off fails where a committed view differs from the one just built.

Spare cells
~~~~~~~~~~~

Release 2.0 carries 56 groups of spare cells for metal-only changes (see the
specification, section Compact derivative (release 2.0), Spare cells). They are
placed and fixed, their inputs are tied low and their outputs are left open, and
they hold no flip-flop. The routed netlist names them ``spare_N_*``, with the tie
net of group N as ``spare_N_low``.

Limits of the checks
~~~~~~~~~~~~~~~~~~~~

The estimates and gaps that Not checked lists apply to release 2.0 as well. In
addition, sign-off of release 2.0 lists the paths from ``rst_n`` to the 270 registers
on the core's port reset as an exception and prints them as not verified. Synthesis
builds that reset with a term that the synchronizer's own term covers, so ``rst_n``
cannot change it while ``scan_mode`` is 0, and equivalence proves the netlist equal
to the RTL. Release 2.1 removes that exception (see the section Release 2.1).

Release 2.1
-----------

Release 2.1 is a metal-only change on the routed block of release 2.0 (see the
specification, section Metal-only ECO (release 2.1)). Nine spare gates of release
2.0, in spare groups 21 and 45, are wired into the logic, and no cell is added,
removed, moved or resized. Everything that the section Release 2.0 says holds for
release 2.1, but for the two changes below.

What changes at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

- The ``ID`` register reads 0xE5D0_0402: its revision, bits 7:0, is 2. Releases
  1.0, 1.1 and 2.0 read revision 1 (the interface description, section Registers,
  gives the value of each release). A host can tell release 2.1 from release 2.0 by
  it, and from nothing else.
- The core's port reset no longer passes ``rst_n`` in function mode through a term
  that only the synchronizer covers. It is built as the multiplexer that the RTL
  describes, with ``scan_mode`` at 0 blocking ``rst_n`` at a gate input, so the
  core's port registers take their reset from the synchronizer alone while
  ``scan_mode`` is 0. In scan shift, ``rst_n`` still reaches them directly, as in
  every release. The behaviour at the pins is that of release 2.0, and sign-off of
  release 2.1 carries no function-mode exception for ``rst_n``.

Masks
~~~~~

Only the masks of M1, V1, M2, V2, M3, V3 and M4 change. The base layers and
every layer from V4 up, the straps on M5 to M9 and the block's pins among them,
stay as in release 2.0. The 19 nets that the change rewires lie inside the core,
and the clock nets keep their wiring. A top level that carries release 2.0 takes
release 2.1 by its new GDS alone: outline, pins, pin order, power grid, bump feed
and keep-outs are those of release 2.0.

Views
~~~~~

The text views are committed under ``views/release_2.1/``. ``make
compact-eco-layout`` builds the routed block of release 2.1 from that of release 2.0
in ``build/compact/``, ``make compact-eco-views`` writes its views into
``build/compact/eco/views/``, and ``make compact-eco-update-views`` copies the text
views to ``views/release_2.1/``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - View
     - Against release 2.0
   * - ``ester_dft.gds``, ``ester_dft.v``
     - changed: take them again
   * - ``ester_dft_SS.spef``, ``ester_dft_FF.spef``
     - changed: take them again
   * - ``ester_dft_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - changed: take them again
   * - ``ester_dft.lef``
     - the same pins, straps and obstructions; the file lists the supply pins
       first
   * - ``ester_dft_func.sdc``, ``ester_dft_shift.sdc``
     - unchanged
   * - ``pins.csv``
     - unchanged
   * - ``scan_chains.tsv``
     - unchanged: the chains, their order and polarities are those of release 2.0
   * - ``ir_summary.txt``
     - unchanged

Limits of the checks
~~~~~~~~~~~~~~~~~~~~

The limits that the section Release 2.0 lists apply to release 2.1, but for the
``rst_n`` exception, which release 2.1 does not carry.

Release 2.2
-----------

Release 2.2 is a functional ECO on the routed block of release 2.1 (see the
specification, section Slot order mend (release 2.2)). It corrects erratum S1, with
which a slot of one pass could issue ahead of the pass before it when a 12-point user
shares its set with other users. The ECO adds 22 cells and removes 10 of the old
cones, all inside the core, and no start cell moves or changes its master.
Everything that the sections Release 2.0 and Release 2.1 say holds for release 2.2,
but for the changes below.

What changes at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

- Every user comes out as the reference model gives it, in every grouping. A host
  that gave 12-point users sets of their own on earlier releases can drop that
  workaround on release 2.2.
- The ``ID`` register reads 0xE5D0_0403: its revision, bits 7:0, is 3.
- The throughput is that of release 2.1: 5,923 cycles for a lone 3,240-point user and
  5,852 cycles for the workload's carrier-symbol.

Masks
~~~~~

The base layers change where the new cells stand and where fill cells made room
for them, and the metal and via layers change along the 70 rerouted nets. The
outline, the pins, the power grid, the bump feed, the clock tree and the keep-outs
are those of release 2.1, so a top level that carries release 2.1 takes release 2.2
by its new GDS and views alone.

Views
~~~~~

The text views are committed under ``views/release_2.2/``. ``make release-2.2-layout``
builds the routed block of release 2.2 from that of release 2.1 in ``build/compact/``,
``make release-2.2-views`` writes its views into ``build/compact/release_2_2/views/``,
and ``make release-2.2-update-views`` copies the text views to ``views/release_2.2/``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - View
     - Against release 2.1
   * - ``ester_dft.gds``, ``ester_dft.v``
     - changed: take them again
   * - ``ester_dft_SS.spef``, ``ester_dft_FF.spef``
     - changed: take them again
   * - ``ester_dft_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - changed: take them again
   * - ``ester_dft.lef``
     - unchanged
   * - ``ester_dft_func.sdc``, ``ester_dft_shift.sdc``
     - unchanged
   * - ``pins.csv``
     - unchanged
   * - ``scan_chains.tsv``
     - unchanged: the chains, their order and polarities are those of release 2.1
   * - ``ir_summary.txt``
     - the same drop figures; the power pin count rises by 23 with the new cells

Limits of the checks
~~~~~~~~~~~~~~~~~~~~

The limits that the section Release 2.1 lists apply to release 2.2.

Views
-----

``make views`` writes every view of release 1.0 from its routed database into
``build/flow/views/``, and the targets of the sections above do the same for the
later releases (``make eco-views`` wrote those of release 1.1 into
``build/eco/views/`` up to commit e8e5ead). The IR-drop view needs the switching activity of the workload
on the routed netlist, which two gate-level runs of the patched testbench record side
by side. They took about 24 minutes on eight threads in the release run, and they
rerun only when the routed layout, the RTL or the testbench changes. The other views
take about two minutes. The small text views are committed under ``views/`` (those of
release 1.0 under ``views/release_1.0/``, and those of later releases under
``views/release_2.0/`` and so on). Each release's update target copies them there
from a fresh build, and sign-off fails where a committed view differs from the
one just built. Each committed view begins with a line that names ``make views`` as
its generator. The views name no path and no date, so a rebuild from the same commit
gives the same files.

.. list-table::
   :header-rows: 1
   :widths: 26 38 22 14

   * - File
     - Contents
     - Written by
     - Committed
   * - ``ester_dft.lef``
     - abstract with the signal pins, the M9 supply pins and every layer from M1 to
       M9 blocked over the outline
     - the router
     - yes
   * - ``ester_dft_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of each corner, in ``func`` mode
     - the router
     - yes
   * - ``ester_dft_func.sdc``, ``ester_dft_shift.sdc``
     - constraints of each mode, as the routed block resolves them
     - the router
     - yes
   * - ``pins.csv``
     - name, direction, edge, layer, centre, width and depth of every signal pin
     - ``flow/pin_file.py`` from the routed DEF
     - yes
   * - ``scan_chains.tsv``
     - every scan flip-flop with its chain, position, clock and polarity
     - ``flow/scan_view.py`` from the routed netlist
     - yes
   * - ``ir_summary.txt``
     - static drop of each rail, with the feed, power and activity it assumes
     - the router's grid analysis and ``flow/ir_view.py``, from the simulated
       workload
     - yes
   * - ``ir/VDD.png``, ``ir/VSS.png`` (in ``build/flow/views/``)
     - drop map of each rail, from none (blue) to the rail's worst (red)
     - ``flow/ir_view.py``
     - no
   * - ``ester_dft.gds``
     - layout with the kit's cells merged in
     - the flow's GDS merge
     - no
   * - ``ester_dft.v``
     - routed netlist, scan chains and clock tree included
     - the router
     - no
   * - ``ester_dft_SS.spef``, ``ester_dft_FF.spef``
     - parasitics for max RC (with SS) and min RC (with FF)
     - the router's extraction
     - no

The eighteen SRAM cells in the GDS are empty, because the kit has no layout for
``fakeram_256x64``. Fill them from your own memory views before you stream out. The
kit has one set of extraction rules, so the max RC and min RC files hold the same
extraction.

Each timing model is written in a session that holds only its own corner, because a
session with several corners gives the fast model the slow clock-to-output. The
models are written without the driving cells of the ports, the clocks' included,
because the model would count them into every arc. They carry the block's clock
insertion delay, so your tree balances to the latency that the models give. The
models' ``area`` is the cell area. Take the outline from the abstract.

The constraint views stand alone. Each is written from the project's constraints in a
session with the routed block and both corners, so the register that stands for the
mean clock arrival suits the slow and the fast corner. The driving cells are written
without a library name, so each file reads at every corner. ``make views`` reads each
file into a fresh OpenSTA session with the routed netlist and the kit's Liberty at SS
and FF, and fails on any warning or error from the constraints on.

Pins
----

The ports are sorted by name onto their edges, with bus bits in index order. The
stream pins are centred on the core's mid-height. The APB pins pass between the SRAMs
of the north row, and the clock, reset and scan pins between those of the south row,
in the gap west of each twiddle bank. The bank trace pins stand on the north edge over
the twiddle bank T0, and their wires cross it on M5. They serve the testbench, which
times every bank access from them, and you can leave them open. Every pin is 0.024 um wide and reaches 0.084 um
into the block. ``pins.csv`` gives each pin's centre.

=====  ==========================================  =====  ========  ===================
Edge   Ports                                       Layer  Pitch     Span (um)
=====  ==========================================  =====  ========  ===================
West   ``s_axis_*`` (39 pins)                      M4     0.192 um  y 96.252 to 103.548
East   ``m_axis_*`` (44 pins)                      M4     0.192 um  y 95.772 to 104.028
North  ``apb_*`` (81 pins)                         M5     0.144 um  x 131.436 to 142.956
North  ``trace_*`` (38 pins)                       M5     0.144 um  x 149.868 to 155.196
South  ``scan_in``, ``scan_en``, ``rst_n``,        M5     0.144 um  x 134.508 to 139.836
       ``clk``, ``pclk``, ``presetn``,
       ``scan_mode``, ``scan_out`` (38 pins)
=====  ==========================================  =====  ========  ===================

``pins.csv`` gives the position of every pin.

Clocks
------

``clk`` and ``pclk`` enter at the south edge and have no phase relation. Each has one
tree, routed on M5 to M7. The port budgets count from the mean arrival of each clock
at the block's registers, so that is the latency your own tree must allow for.

==========================================  ========  ========  ========
Figure                                      SS        TT        FF
==========================================  ========  ========  ========
``clk`` mean arrival at the registers       242.7 ps  183.7 ps  151.0 ps
``pclk`` mean arrival at the registers      142.4 ps  107.9 ps  88.3 ps
==========================================  ========  ========  ========

The mean arrivals are sign-off's, with its parasitics and derates. With the flow's
parasitics and no derates the ``clk`` skew over the block's registers was 84.0 ps at
SS, most of it the request registers of the banks whose SRAM clocks could not be taken
early enough and whose registers are clocked later instead (see the specification,
section SRAM clocks). The block's own port registers lay within 22.7 ps of the mean
arrival at SS in sign-off. Clock your own
stream registers at the block's mean arrival, that is, at your arrival at the
block's ``clk`` pin plus the figure above. On an input, a register of yours clocked
later than that loses the difference from the port's external delay, and one clocked
earlier needs that much more delay on its path to meet hold, because the minimum
external delay of every port is 0. On an output it is the other way round.

Port budgets
------------

The external delays count from the mean clock arrival. What is left inside the block
is the period less the external delay and the 27 ps setup uncertainty.

In ``func``, ``clk`` runs at 904.2 ps and ``pclk`` at 10 ns.

==============================================================  ======  =========  ========
Ports                                                           Clock   Max delay  Left
==============================================================  ======  =========  ========
``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,           clk     590 ps     287 ps
``s_axis_tvalid`` (inputs), ``s_axis_tready`` (output)
``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,           clk     400 ps     477 ps
``m_axis_tvalid`` (outputs), ``m_axis_tready`` (input)
``apb_*``                                                       pclk    5 ns       4,973 ps
``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[14:0]``,       clk     452.1 ps   425 ps
``scan_out[14:0]``
``presetn``, ``scan_in[15]``, ``scan_out[15]``                  pclk    5 ns       4,973 ps
``trace_*`` (outputs)                                           clk     452.1 ps   425 ps
==============================================================  ======  =========  ========

In ``shift`` both clocks run at 10 ns, and every port is budgeted at half of its
clock's period, 5 ns. In both modes the minimum delay of every port is 0, inputs are
driven by ``BUFx2_ASAP7_75t_L`` and the clocks by ``BUFx4_ASAP7_75t_L``, and each
output carries 10 fF. ``clk`` and ``pclk`` are asynchronous. Every path between them
inside the block ends on a synchronizer or on data that a handshake holds stable, and
is bounded at one core period without clock latency.

In the release run the worst setup slack was +12.2 ps in ``func`` at SS and the worst
hold slack +9.4 ps at FF.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low and
asynchronous to their clocks. Each is sampled as data by a synchronizer of three
flip-flops, so both edges take effect three cycles of its own clock later. Hold each
reset low for at least two cycles of its clock, so that at least one rising edge
samples it cleanly whatever its phase.

========  ==================================================================
Reset     What it does alone
========  ==================================================================
rst_n     ends every transfer on both streams, one cycle before the logic
          behind them enters reset, so no beat is accepted or offered in
          reset. It empties the descriptor queue and the tables, so every
          user in the block is lost. It clears ERROR and the counters, and
          keeps ``TW_ADDR`` and ``TW_LOW``. The SRAM contents stay, so the
          twiddle tables need no reload. APB accesses in flight or started
          during it end as the interface description, section APB timing,
          states.
presetn   ends the APB access in progress, clears ``TW_ADDR`` and
          ``TW_LOW`` and leaves the core running. Descriptors already pushed
          stay queued.
========  ==================================================================

After a core reset the input drops beats until one carries the tag of the descriptor
at the head of the queue. The interface description, section Resets, gives the
details. While ``scan_mode`` is 1 each reset port bypasses its synchronizer and drives
its domain directly.

Scan
----

Every flip-flop except the fourteen of the synchronizers is a scan flip-flop. Chains
0 to 14 shift on ``clk`` and chain 15 on ``pclk``, so no chain mixes the clocks. Each
chain runs from ``scan_in[i]`` to ``scan_out[i]``.

=======  ======  =========================
Chains   Clock   Length in the run
=======  ======  =========================
0 to 14  clk     917 or 918 flip-flops
15       pclk    78 flip-flops
=======  ======  =========================

The scan flip-flop SDFH has
QN only, so every stage inverts, and the chains also pass some inverters. The polarity
at each ``scan_out`` therefore differs from chain to chain. ``scan_chains.tsv`` gives
it for every chain in its header and for every flip-flop in its rows.

To shift, hold ``scan_en`` and ``scan_mode`` at 1 and run both clocks at 100 MHz. The
test enable of each of the three clock gates is ``scan_en``, so every chain shifts
whatever the gates' functional enables. Only the ``func`` and ``shift`` modes are
timed. Note that OpenSTA passes no rising edge through an ASAP7 clock gate whose test
enable is held at 1, so if you time ``shift`` in OpenSTA the registers behind the gates
are untimed there (``make views`` counts them). Sign-off times them.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide, with one VDD and one VSS strap
in every 10 um of the block's width. In the release run there were
29 of each, from y 2.151 to 197.649 um, with the VDD straps centred at x = 7.86 um
plus multiples of 10 um and the VSS straps at 4.66 um plus multiples of 10 um. The
abstract gives them. Connect the straps from your own
grid above M9. M8 and M9 inside the outline carry only the block's grid.

The block's static drop is analysed with each rail fed at the points listed in
``signoff/ir_sources.toml``. These stand for the chip grid's bumps above the block,
each joined through its pad to the M9 straps under it. ``ir_summary.txt`` gives each
rail's worst drop under that feed at the power of the workload's shared-carrier
traffic. The activity comes from the testbench's ``workload`` run on the routed
netlist, simulated without cell delays, between the times that the run prints as
``load_start_ns`` and ``load_end_ns``. The summary states the run, the window, the
power and the bump feed. Sign-off analyses the drop over the same window of the same
run, but with its own simulation in two states and its own extraction, so its figures
differ slightly from the summary's. The table gives sign-off's.

The specification's limit is 3% of the supply on each rail, and the drops of the
levels add. The block's drop is measured from its own M9 pins, so your grid must
deliver each rail to those pins within 3% less the block's figure.

===========  ==================  ==================  ====================
Rail         Bump feed           Block's worst drop  Left to the chip grid
===========  ==================  ==================  ====================
VDD          24 bumps, 50 um     1.73% (12.1 mV)     1.0% (block at 2.0%)
VSS          24 bumps, 50 um     1.83% (12.8 mV)     1.0% (block at 2.0%)
===========  ==================  ==================  ====================

The SRAM's Liberty view does not carry its power at full access, so each of the
eighteen SRAMs is given an assumed 4 mW on top of the power that its model computes,
72 mW for the block, as sign-off does. The model itself gives each SRAM about 3.1 mW,
nearly all of it on the clock pin. Use the same figures for the four instances in your
own analysis. Because of that assumption every power and drop figure
of the block is an estimate.

Four instances
--------------

The abstract blocks every layer from M1 to M9 over the whole outline, so route no
signal across an instance. Every edge has pins, so leave a channel along each edge for
its wires. The die keeps 2.16 um between the core and the outline on every side.

Place each instance in R0 or MX. Both keep the M9 straps at their x offsets, so one
chip grid pitch meets all four instances. Choose each instance's x origin so that its
VDD and VSS straps fall on your grid's VDD and VSS straps. MY and R180 mirror the straps
about the block's vertical centre, which puts VSS 3.2 um to the right of VDD instead of
to the left, so they need a chip grid built for it. MX also moves the APB pins to the
south edge and the clock, reset and scan pins to the north.

Not checked
-----------

The following rests on an estimate or was not checked on the block:

- The SRAM has a typical Liberty view only. All three timing models use it, with 10%
  derates on its delays and checks, so every path through an SRAM is an estimate.
- The SRAM cells in the GDS are empty, so DRC and LVS saw the SRAMs as black boxes.
- The timing models leave out the exceptions between ``clk`` and ``pclk`` that name an
  end point, so they can be tighter than the block.
- The activity of ``ir_summary.txt`` comes from a simulation without cell delays, so
  glitch power is left out. The simulation runs in four states. Time in an unknown
  state counts as neither level, and a change through it (0, unknown, 1) counts as no
  transition. In the run of this layout 13% of the nets'
  time in the window was unknown. Most of those nets were unknown for about 3 us and
  known for the rest of the window, and 2.9% of all nets stayed unknown throughout.
  Sign-off simulates in two states, so its activity has no unknown time.
- Both SPEF files come from one extraction, and sign-off extracts afresh with its own
  engine, so its figures can differ slightly from a top-level run on these files.
- No capture mode is timed, and no test pattern has been generated.
