RTL freeze
==========

The RTL is frozen at commit baf24f0, which keeps each reset out of the other
clock's synchronizer in scan shift. From then on an RTL change needs a reason from
a report, a review or a failing test.

Synthesis of the frozen RTL (``make synth``):

==========================  ===================================
Figure                      Value
==========================  ===================================
Standard cells              74,724
Registers                   13,821
Standard-cell area          10,568.6 um2
SLVT share                  18.3%
Macro area                  12,640.3 um2 (LEF), 12,383.5 um2 (Liberty)
==========================  ===================================

The outline follows from 46% utilization, counting standard cells, scan flip-flops
(1,007.6 um2 more), 15% for the clock tree and repair (1,736.4 um2) and the macros
by their LEF, at an aspect ratio of about 1.5 with the wide side horizontal
(``flow/floorplan_size.py``):

==========  ============  ============  ============
Outline     Width (um)    Height (um)   Area (um2)
==========  ============  ============  ============
Core        288.630       195.480       56,421.4
Die         292.950       199.800       58,531.4
==========  ============  ============  ============

The core's aspect ratio is 1.48. The band between the SRAM rows is 111.5 um. The
figures are fixed in ``flow/config.mk`` as DIE_AREA and CORE_AREA, and the
coverage and mutant checks run in CI from here on.

Change after the freeze
-----------------------

The four-state check after reset (``scripts/four_state.py``) failed on the
synthesized and the routed netlist of the first layout:

.. code-block:: text

   FAIL m_axis_tlast is x in cycle 1 after the synchronized release
   FAIL four-state: 0 of 2 views with known control outputs after reset

The output register loaded TLAST from the unreset FIFO output whenever it was free.
It now loads TLAST only with a taken sample, which leaves every transfer as it was.
The testbench passes all eight runs in both simulators after the change, and the
check passes on the RTL. The synthesized and routed netlists of the next layout
carry the change.
