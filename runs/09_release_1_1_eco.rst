Release 1.1: functional ECO
===========================

Release 1.1 corrects four faults of release 1.0 (E1 to E4 of the design review) by an
ECO on the routed database of release 1.0, and adds a run for every supported length
(E5). ``rtl/`` and the scripts that build release 1.0 are unchanged, so ``make final
THREADS=8`` still rebuilds the release database (6_final.def md5
002826d18fbc1a14352fe7f8abf2f769). The RTL and testbench changes are ``eco/rtl.patch``
and ``eco/tb.patch``, which ``make eco-src`` applies to a copy in ``build/eco/src``.

Tests on release 1.0
--------------------

The tests came first. The patched testbench, run on the unpatched RTL in the team's
simulator, printed these lines (the error limit raised in a scratch copy for the
counts):

.. code-block:: text

   late_tlast    input_port.sv:117: Assertion failed ... input skid buffer overflow
                 user 2 (N=24 random, tag 3): 24 of 24 samples wrong
                 user 3 (N=36 random, tag 4): 36 of 36 samples wrong
                 user 6 (N=24 random, tag 7): 24 of 24 samples wrong     (no descriptor queued)
                 user 7 (N=36 random, tag 8): 36 of 36 samples wrong
   access_reset  ID read after an APB reset during a core reset ended with OKAY and
                 PRDATA 0xe5d00401, expected PSLVERR and 0
                 ... had PREADY after 200 pclk cycles of access phase, expected at most 2
                 TW_HIGH write ...: TW_ADDR reads 0x1, expected 0x1f0 or 0x1f1    (39 of 120 offsets)
                 descriptor push ...: carried out after the reset, though its request
                 came before rst_n rose                                         (26 of 120)
                 ID read ...: ended OKAY with PRDATA 0x00000000                 (10 of 120)
                 user 39 (N=3072 random, tag 1): 2424 of 3072 samples wrong

``apb_reset_sweep`` (E4) passes on release 1.0 in both simulators, because simulation
resolves the two synchronizers alike; it fails there only on the new owner of
``TW_ADDR`` (the APB reset). ``every_length`` (E5) passes on release 1.0 too. The
sign-off configuration of the ECO plants each of E1 to E3 back into the patched copy
as a ``[[fault]]``, and its faults check passes 3 of 3: each fails the run written
for it.

The patch
---------

The first patch left one case of E3 open: a short core reset that ends before the
request reaches the core. The access was then carried out once, after the reset, but
with ``TW_ADDR`` and ``TW_LOW`` cleared, so a ``TW_HIGH`` still landed on T0 word 0.
Those two registers moved to the APB reset. Two layouts of the patch then failed at
the timing and crossing checks, each on a path that synthesis had left through the
scan bypass of a reset synchronizer in a form that case analysis does not cut:

.. code-block:: text

   Startpoint: presetn (input port clocked by pclk)
   Endpoint: u_registers.u_apb_reset_sync.stage_1$_SDFF_PP0_
   ...  -4440.0   slack (VIOLATED)

   fail synchroniser/presetn: presetn to u_apb_slave.request: stage 1 of 2
        (u_apb_slave.request) must feed one flip-flop of its own clock and nothing else

``reset_sync`` now gives each domain's reset state from stages 2 and 3 alone, and
the cross-domain flags and the APB request take that state, which equals the port
reset in functional mode. The final patch, counted by the ECO script before placement
(``build/eco/layout/patch.json``), sets the goals of the ECO configuration:

==============================  =========
Patch, before placement         Count
==============================  =========
Changed register inputs         274
Cells added                     452
Cells removed                   477
Nets with changed pins          1,104
==============================  =========

The changed registers are found by function, since synthesis of the patched RTL gave
11,344 of 15,329 register and macro inputs another structure. Random patterns found
most; a SAT proof of the patched modules' other inputs found the rest. All lie in
``u_registers``, ``u_apb_slave`` and ``u_input_port``. The ECO script removes the old
cones' cells, copies the new cones with their leaves on the database's nets, places
the new cells with every start cell locked, reroutes the touched nets, repairs with
new cells only, and fills.

Results
-------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran on a clean
checkout of commit 476c415. It built release 1.0 to the GDS in the same way as
before, then ran two branches side by side: release 1.0 (views, sign-off, timing ECO,
own checks) and the ECO (synthesis of the patched RTL, the ECO layout, views,
sign-off). Release 1.0 ended ``SIGNOFF PASS`` with all eight own checks passing, and
its views and figures equal those of the release 1.0 record. The ECO's sign-off
failed its rebuilt check at once:

.. code-block:: text

   FAIL  rebuilt      5 of 9 items passed, 1 s
         fail views/ester_dft_SS.lib: 603 entries differ from build/eco/views/ester_dft_SS.lib ...
         fail views/ir_summary.txt: differs from build/eco/views/ir_summary.txt

The committed views of release 1.1 had been built in a worked tree, where the ECO had
timed the start with the parasitics of an earlier sign-off run, and a clean checkout
has none at that point. The two ECO layouts differed in a few repair cells (hold
+11.0 ps against +11.3 ps in the flow's extraction, 518 against 516 cells added),
with the same removed cells. The ECO branch was stopped, the views that this run had
built were committed (bd7c2a6, which changes nothing but ``views/``), the clone was
moved to that commit, and ``make signoff-eco THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` ran again on the same build. The ECO now times the start
with the release flow's parasitics alone (c38539b), as a clean checkout does.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 536 s
   PASS  equiv        6 of 6 items passed, 445 s
   PASS  slack        36 of 36 items passed, 483 s
   PASS  clocks       16 of 16 items passed, 1456 s
   PASS  gatesim      24 of 24 items passed, 1867 s
   PASS  ir           2 of 2 items passed, 1965 s
   PASS  rtl          7 of 7 items passed, 2289 s
   PASS  drc          3 of 3 items passed, 2603 s
   PASS  mutants      2 of 2 items passed, 2608 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 176 s
   SIGNOFF PASS ester_dft_eco: 31 passed; not applicable: antenna, levels, record
   PASS eco_cones: the layout's logic matches build/eco/synth/ester_dft.v
   own checks: 8 passed, 0 failed
   PASS power grid: 2 supply nets, shape for shape as at the start
   PASS removed cells: the committed exceptions name exactly the cells that the ECO removed
   signoff: ECO status 0, 0 own check groups failed

===============================  ==================  ==================
Figure                           Release 1.0         Release 1.1
===============================  ==================  ==================
Setup slack, ``func`` SS         +11.2 ps            +12.2 ps
Setup slack, ``shift`` SS        +717 ps             +658 ps
Hold slack, FF                   +9.7 ps             +9.4 ps
Port-register skew, sign-off     22.7 ps             22.7 ps
Port registers, own check        +23.2 / +20.1 ps    +23.2 / +20.1 ps
(SS / FF)
Static IR drop, VDD / VSS        1.73% / 1.83%       1.73% / 1.83%
Power (estimate)                 171.7 mW            171.7 mW
Synthesized cells                74,907              74,882
Placed cells                     82,669              82,708
Wire length                      791,044 um          800,102 um
Cells added / removed            n/a                 516 / 477
Cells resized / moved            n/a                 0 / 0
Nets rerouted                    n/a                 1,784
Coverage, lines / branches       98.8% / 97.4%       99.1% / 98.0%
Mutants, all / control           27 of 30 / 18 of    27 of 30 / 18 of
                                 20                  20
Bench runs                       8                   12
===============================  ==================  ==================

All slack and power figures are sign-off's. The power and IR figures rest on the
SRAM's typical-only model with 4 mW per macro and are estimates. The goals held:
516 cells added (at most 678), 477 removed (at most 477), 0 moved, 1,784 nets
rerouted (at most 2,208). The ECO's own checks add the logic of its changed
registers proved against the patched netlist, its supply nets shape for shape as
in release 1.0, and its removed cells as ``signoff/ester_dft_eco.removed.toml``
lists them.

With the figures committed in ``runs/signoff.csv`` (a6cc669), ``signoff run
signoff/ester_dft_eco.toml --release -j 10`` ran on the same build and ended
``SIGNOFF PASS``, in 38 minutes:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 141 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ester_dft_eco: 32 passed; not applicable: antenna, levels

A clean clone of a6cc669 with an empty HOME passed CI, 7 of 7 steps with the ECO's
function checks among them, in 30 minutes on four threads.

Not run
-------

- ``make signoff`` in one piece on one commit: the ECO branch ran again after its
  views were committed, as above.
- E4 in simulation: the sweep passes on release 1.0 as on release 1.1, so its fix
  rests on the timing argument (the request falls a ``pclk`` cycle before the reset
  state that the core reads).
- Capture-mode timing and test patterns, as for release 1.0. The reset bypass of the
  APB request moved from the port reset to the reset state, which the scan bypass
  does not reach, so in capture mode that request's reset comes from the
  synchronizer.
- A register that tells the releases apart: the ID register still reads revision 1.
