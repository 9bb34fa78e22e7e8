Second full sign-off run
========================

The second full run judged the layout of the frozen outline (``make final`` at the
commit that froze it), with the IR drop fed at bumps, and recorded its figures:

.. code-block:: text

   signoff run signoff/ester_dft.toml --record -j 8

It ended ``SIGNOFF OPEN``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 132 s
   PASS  slack        36 of 36 items passed, 614 s
   PASS  ir           2 of 2 items passed, 2048 s
   PASS  drc          3 of 3 items passed, 2795 s
   OPEN  mutants      1 of 2 items passed, 2852 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN ester_dft (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===============  ===============
Figure                         First run        Second run
=============================  ===============  ===============
Setup slack, ``func`` SS       +41.0 ps         +41.0 ps
Hold slack, FF                 +6.4 ps          +6.4 ps
Static IR drop, worst rail     0.99% (ideal)    2.30% (bumps)
Power, workload                155.9 mW         155.9 mW
Port-register skew             29.3 ps          29.3 ps
Clock skew                     53.3 ps          53.3 ps
Structure                      2 unread inputs  pass
=============================  ===============  ===============

The layout is the same as the first run's, cell for cell, because the frozen
outline equals the one the flow had derived. Only the IR feed changed the drop:
with bumps 50 um apart the VSS rail, whose bumps sit half a pitch off the VDD grid
and so number fewer, drops 2.30% and VDD 1.24%. That is the block's own drop
against the whole 3% of the specification. The chip grid's share comes on top, so
the top-level owner must budget it (see the integration notes).

The project's own checks on this layout (``make own-checks``) passed scan shift,
SLVT share (12.4%), outline, the clock tree at FF and the farthest bank's read
path (worst stage +221.5 ps). Two failed: the four-state check on ``m_axis_tlast``,
fixed in the RTL after the freeze (see the RTL freeze record), and the SRAM clock
offset at SS, where four SRAMs are 41.4 ps ahead of their request registers against
60 ps within 15 ps. That miss stands in the pending list. Hold into every SRAM
passes at sign-off, so the short offset only costs read-path slack, of which the farthest
bank keeps more than 300 ps.

The power and IR figures rest on the SRAM's typical-only model with 4 mW per macro,
so they are estimates.
