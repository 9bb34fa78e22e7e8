Integration notes
=================

These notes are for the owner of the accelerator's top level, which carries four
instances of ``ester_dft``. They list the views that the block is handed off with and
what the top must provide around it.

Views
-----

``make views`` builds the hand-off views in ``build/flow/views/`` from the routed
database of ``make final``:

=====================  ====================================================================
View                   Contents
=====================  ====================================================================
``ester_dft.gds``      layout with the kit's standard cells merged in. The eighteen SRAM
                       cells are empty, because the kit has no layout for
                       ``fakeram_256x64``.
``ester_dft.lef``      abstract, with the pins and with every occupied layer as an
                       obstruction
``ester_dft_<c>.lib``  timing model for each corner (SS, TT, FF)
``ester_dft.v``        routed netlist, scan chains included
``ester_dft.spef``     parasitics that the flow extracted from the routed block
``ester_dft.sdc``      the block's constraints, every mode in one file
=====================  ====================================================================

No routed run under make has built the views yet.

Each timing model is written in a session of its own, because a session that holds
several corners gives the fast model the slow clock-to-output. The models are written
in the ``view`` mode, which leaves out the port drivers, since the model would
otherwise count them into every arc. The SRAM has a typical Liberty view only, and all
three models use it, so their paths through the SRAMs are estimates.

The constraints take their mode from the Tcl variable ``SDC_MODE``, or else from the
environment variable of that name. Without either they fall back to the layout's own
``flow`` mode, in which ``scan_en`` is free. Set ``func`` for functional timing,
``shift`` for scan shift or ``view`` to leave out the port drivers. The file sources
``/opt/signoff/sdc.tcl``, which places the port delays at the mean clock arrival, so
that file must be present where you read the constraints.

Pins
----

The pin positions are in the abstract. No separate pin list is written. The
specification, section Floorplan, gives each port's edge, layer and pitch. The
positions along an edge follow from the outline, which is fixed at RTL freeze, so
take them from a routed run after that. The top routes no signal across the block,
because M1 to M7 belong to the block and M8 and M9 to the power grid.

Clocks and resets
-----------------

``clk`` runs at 1.10592 GHz and ``pclk`` at 100 MHz, with no phase relation. Drive
both from the south edge. The port budgets count from the block's mean clock arrival,
so the top must balance its own registers on each stream to that arrival. The
insertion delays measured so far are in the specification, section Clock tree.
``rst_n`` and ``presetn`` are asynchronous and are synchronized inside the block on
both edges. Hold each for at least four cycles of its clock.

Power
-----

The block takes power from the chip grid's M9 straps, which run over the block at the
chip grid's pitch and are its supply pins. M8 and M9 inside the outline carry only
the power grid.

The static IR drop of the block is reported against the whole 3% limit of the
specification. Because the drops of the levels add, the top must budget its own drop,
from its supply to the block's M9 pins, to 3% less the block's figure. Sign-off feeds
the block's analysis at points that stand for the chip grid's connections to the M9
straps. These are set when the outline is fixed at RTL freeze. Until then each supply
is fed over its whole M9 pins, which reads low. The specification, section Static IR
drop, gives the current figures and the estimate of the share that is left to the
top. Use the same SRAM power as the block's analysis when you add the four instances
to the top's own analysis.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 15 shifts on ``pclk``
and chains 0 to 14 on ``clk``. In shift mode hold ``scan_en`` and ``scan_mode`` at 1
and run both clocks at 100 MHz.

The layout writes the chain list as ``scan_chains.txt`` beside the routed netlist, in
``build/flow/results/asap7/ester_dft/base/``, with one line for each flip-flop: chain,
position from ``scan_in``, clock and instance. It is not among the views, so take it
from there. Every stage inverts, and the netlist has inverters between some stages,
so derive the polarity at each ``scan_out`` from the routed netlist.
