First synthesis and the lane count
==================================

The first synthesis of the complete RTL (``make synth`` at the commit that added the
kernel sequencer, with the assertion fix) gave these figures at the slow corner, with
ideal clocks and fan-out wire estimates:

=========================  ===========
Figure                     Value
=========================  ===========
Standard cells             73,562
Registers                  13,821
Clock gates                3
Standard-cell area         10,511 um2
Macro area (Liberty)       12,383 um2
SLVT share                 16.9%
Worst slack, ideal clock   -132 ps
=========================  ===========

Trial syntheses of single units put the lane pair at about 18,800 cells and the
sequencer at about 13,400, against the plan's 16,000 and 4,500. The sequencer's slot
store, which picks the slot with the fewest predicted bank collisions, is half of
its size and takes the lone 3,240-point user from 935 stall cycles to 120.

Lane count
----------

LANES is set to the value whose cell count comes nearest 50,000. At four lanes the
block has 73,562 cells. Six lanes would add a third lane pair of about 18,800 cells,
or about 92,000 in all, so LANES stays 4. Six lanes would also need a lone
3,240-point user in 4,000 cycles, which the schedule cannot reach (the design
review, R8). The count is within the specification's limit of 100,000 cells.

The worst ideal-clock paths were in the lane's twiddle multiplier tree and the
sequencer's address loop, both repaired by sizing in placement (see the placement
run).
