First full sign-off run
=======================

The first full run of the sign-off command judged the first layout of the complete
RTL (see the first layout run), with the IR drop fed over the whole M9 straps:

.. code-block:: text

   signoff run signoff/ester_dft.toml -D layout=build/first/results/asap7/ester_dft/base/6_final -j 8

It ended ``SIGNOFF FAIL`` with 26 checks passed, ``structure`` and ``record``
failed and ``mutants`` open. Excerpt of the verdicts:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 106 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   PASS  slack        36 of 36 items passed, 623 s
   PASS  clocks       16 of 16 items passed, 1409 s
   PASS  sdc          23 of 23 items passed, 1410 s
   PASS  ir           2 of 2 items passed, 1595 s
           note: static, with ideal supplies: VDD over its 29 pin shapes on M9; VSS over its 29 pin shapes on M9
   PASS  rtl          7 of 7 items passed, 2068 s
   OPEN  mutants      1 of 2 items passed, 2862 s
   PASS  drc          3 of 3 items passed, 2887 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ester_dft: run once with --record, and commit it

==========================  ==================
Figure                      Value
==========================  ==================
Setup slack, worst mode     +41.0 ps
Hold slack, worst mode      +6.4 ps
Power, workload, TT         155.9 mW
Static IR drop, VDD         0.73% (ideal feed)
Cells in the final netlist  74,724 synthesized
Cell area                   12,391 um2
Core area                   56,421 um2
3,240-point latency         5,923 cycles
==========================  ==================

Causes and fixes:

- ``structure``: the two low bits of ``apb_paddr`` are unread because registers are
  word aligned, as the interface states. They are now listed under ``[[allow]]``
  with that reason.
- ``record``: the first recorded run writes ``runs/signoff.csv``.
- ``mutants``: 25 of 30 caught against a bar of 26 (see the pending list and the
  testbench's guide).
- The IR drop fed over the whole M9 straps reads low. The next run feeds each rail
  at bumps 50 um apart through 16 um pads, which stand for the chip grid above the
  block.

The power and IR figures rest on the SRAM's typical-only model with 4 mW per macro
added, so they are estimates.
