Sign-off from a clean checkout
==============================

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
40a67f9, which carries the TLAST change after the freeze. It synthesized the RTL,
ran the layout flow to the GDS, wrote the hand-off views, ran the sign-off command
with ``--record``, the ECO stage and the project's own checks, in about 75 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 921 s
   PASS  ir           2 of 2 items passed, 2118 s
   PASS  drc          3 of 3 items passed, 3598 s
   OPEN  mutants      1 of 2 items passed, 3666 s
   SIGNOFF OPEN ester_dft (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 7 passed, 0 failed

=============================  ===============  ===============
Figure                         Second run       This run
=============================  ===============  ===============
Synthesized cells              74,724           73,301
Placed WNS at SS               -16.5 ps         -25.9 ps
Setup slack, ``func`` SS       +41.0 ps         +14.5 ps
Hold slack, FF                 +6.4 ps          +13.0 ps
Static IR drop, VDD / VSS      1.24% / 2.30%    1.25% / 2.30%
Power, workload                155.9 mW         156.0 mW
Port-register skew             29.3 ps          44.6 ps
SRAM clock lead at SS          41.4 to 71.8 ps  49.9 to 64.4 ps
Farthest bank, worst stage     +221.5 ps        +231.8 ps
SLVT share                     12.4%            12.3%
=============================  ===============  ===============

The TLAST change moved synthesis enough to give a different placement, so every
layout figure moved. The four-state check now passes on both netlists, and the
SRAM clock offsets all lie within 60 ps plus or minus 15 ps at SS, so that row left
the pending list. The port registers sit 44.6 ps from the mean clock arrival, inside
sign-off's 45.2 ps (5% of the period) but outside the plan's 30 ps (the design
review, R12). The ECO stage found no violation to repair.

Only ``mutants`` stays open. The power and IR figures rest on the SRAM's
typical-only model with 4 mW per macro, so they are estimates.
