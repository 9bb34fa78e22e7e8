First layout of the complete RTL
================================

The first layout of the complete RTL went from the synthesized netlist to a GDS in
about eight minutes on eight threads (``make final THREADS=8``, commit of the reset
flag change). It is the layout that the first full sign-off run judges.

=============================  ==========================  ===========
Stage                          Figure                      Value
=============================  ==========================  ===========
Placement                      worst setup slack, SS       -16.45 ps
Placement                      total negative slack        -568.9 ps
Placement                      utilization                 44.2%
Clock tree, after repair       hold buffers inserted       1,173
Global route                   worst setup slack, SS       -17.61 ps
Global route                   edges over derated capacity 56, none short of tracks
Detailed route                 router DRC markers          0
Detailed route                 antenna violations          0
Final report                   worst setup slack, SS       -7.22 ps
Final report                   total negative slack        -77.4 ps
Final report                   design area                 25,262 um2 (45%)
=============================  ==========================  ===========

The placed slack is within 5% of the period (45 ps), so the RTL needs no further
pipelining for layout. The worst placed paths ran through the lane's twiddle
multiplier tree and the sequencer's address loop, which sizing repaired after the
clock tree.

The slack figures are the flow's own, with its extraction and both corners loaded
in one session. Sign-off extracts afresh and times each corner in its own session,
so its figures are the ones that count (see the first sign-off run).

Earlier trial layouts of partial RTL, run while the layout scripts were written,
placed and routed with no DRC marker and up to +5.3 ps of setup slack. They showed
that the stock-like grid dropped 9.3% of the supply, which set the grid's pitches,
and that reordering each scan chain by clock branch after the tree cut the hold
buffers from about 4,900 to about 1,400.
