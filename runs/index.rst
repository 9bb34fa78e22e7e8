Runs
====

Each row is a run that decided something. Slack is at the slow corner in ``func``
for setup and at the fast corner for hold. Layout figures come from the flow's own
reports, sign-off figures from the sign-off command, which extracts afresh and times
each mode and corner in a session of its own. Overflow counts global-route edges
over the derated capacity. Cell area counts standard cells only. The layout rows
give the utilization of the core with the macros in parentheses. The record of each
run is in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - First synthesis (01)
     - synthesis, ideal clocks
     - -132
     - -21,155
     - not timed
     - n/a
     - n/a
     - 10,511
   * - First layout (02), placement
     - detailed placement
     - -16.5
     - -569
     - not timed
     - n/a
     - n/a
     - 12,227 (44.2% with macros)
   * - First layout (02), final
     - GDS
     - -7.2
     - -77
     - > 0 (1,173 hold buffers)
     - 56 edges, none short
     - 0
     - 12,622 (45% with macros)
   * - First sign-off (03)
     - full sign-off
     - +41.0
     - 0
     - +6.4
     - n/a
     - 0
     - 12,391
   * - Second sign-off (05)
     - full sign-off, recorded
     - +41.0
     - 0
     - +6.4
     - n/a
     - 0
     - 12,391
   * - Clean-checkout sign-off (06)
     - full sign-off and own checks, recorded
     - +14.5
     - 0
     - +13.0
     - n/a
     - 0
     - 12,303
   * - Port registers and bump feed (07), final
     - GDS
     - +5.2 (flow's report)
     - 0
     - not reported
     - 58 edges, none short
     - 0
     - 12,362 (44.7% with macros)
   * - Port registers and bump feed (07), sign-off
     - full sign-off and own checks
     - +11.2
     - 0
     - +9.7
     - n/a
     - 0
     - 12,362
   * - Release 1.0 (08), clean checkout
     - full sign-off and own checks, recorded; release run
     - +11.2
     - 0
     - +9.7
     - 58 edges, none short
     - 0
     - 12,362 (44.7% with macros)
   * - Release 1.1 ECO (09), layout
     - functional ECO on the release 1.0 database, GDS
     - +6.3 (flow's report)
     - 0
     - +11.3 (flow's report)
     - n/a (incremental)
     - 0
     - 12,365 (44.7% with macros)
   * - Release 1.1 ECO (09), sign-off
     - full sign-off and own checks of both releases, recorded; release run
     - +12.2
     - 0
     - +9.4
     - n/a
     - 0
     - 12,365
   * - Release 2.0 (10), first layout
     - global route, outline only
     - +7.1 (flow's report)
     - 0
     - not timed
     - 74 tracks on 72 edges, none short
     - n/a
     - 12,661 (58% with macros)
   * - Release 2.0 (10), second layout
     - GDS, with the grid and spare cells
     - +8.3 (flow's report)
     - 0
     - no violation (flow's report)
     - 69 tracks on 67 edges, none short
     - 0
     - not kept
   * - Release 2.0 (10), second layout, sign-off
     - sign-off up to DRC, views not built
     - not read
     - not read
     - not read
     - n/a
     - 0
     - not kept
   * - Release 2.0 (10), released layout
     - GDS, port-register search of two bins
     - +25.7 (flow's report)
     - 0
     - no violation (flow's report)
     - 41 tracks on 38 edges, none short
     - 0
     - 12,784 (58.8% with macros)
   * - Release 2.0 (10), clean-checkout ``make signoff``
     - sign-off of all three releases, ``SIGNOFF OPEN`` on release 2.0 (``rtl``)
     - +36.1 (sign-off)
     - 0
     - +11.1 (sign-off)
     - n/a
     - 0
     - 12,587 (sign-off)
   * - Release 2.0 (10), release run
     - ``SIGNOFF FAIL``: ``rtl`` only, 29 checks passed
     - +36.1 (sign-off)
     - 0
     - +11.1 (sign-off)
     - n/a
     - 0
     - 12,587 (sign-off)
   * - Release 2.0 (10), clean-checkout ``make signoff``, sign-off command 1.6d
     - sign-off of all three releases, ``SIGNOFF OPEN`` on release 2.0 (``rtl``),
       recorded figures unchanged
     - +36.1 (sign-off)
     - 0
     - +11.1 (sign-off)
     - n/a
     - 0
     - 12,587 (sign-off)
   * - Release 2.0 (10), ``rtl`` check at six draws
     - open at the default draw and ``--seed 1``, pass at ``--seed 2`` and ``7``;
       release 1.1 passes at ``--seed 0`` and ``1``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 2.0 (10), ``rtl`` check at ``patience = 20``
     - pass at the default draw, 7 of 7, 276 points on random runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 2.0 (10), clean-checkout ``make signoff`` of 5d4346b
     - sign-off of all three releases, each ``SIGNOFF PASS``
     - +36.1 (sign-off)
     - 0
     - +11.1 (sign-off)
     - n/a
     - 0
     - 12,587 (sign-off)
   * - Release 2.0 (10), release run at 5d4346b
     - ``SIGNOFF PASS``, 30 checks, record 25 of 25
     - +36.1 (sign-off)
     - 0
     - +11.1 (sign-off)
     - n/a
     - 0
     - 12,587 (sign-off)
   * - Release 2.0 (10), clean-checkout ``make signoff`` of cda1c4b, another machine
     - releases 1.0 and 1.1 ``SIGNOFF PASS``; release 2.0 ``SIGNOFF FAIL`` (``rtl``)
     - +36.1 (sign-off)
     - 0
     - +11.1 (sign-off)
     - n/a
     - 0
     - 12,587 (sign-off)
   * - Release 2.0 (10), ``rtl`` check by stage of the layout
     - pass on the synthesized and placed databases, fail after the clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 2.0 (10), pin swaps skipped in every repair
     - sign-off parts: ``rtl`` pass, ``clocks`` fail (port skew 67.1 ps)
     - +10.5 (sign-off)
     - 0
     - +3.4 (sign-off)
     - n/a
     - 0
     - not kept
   * - Release 2.0 (10), tree step alone without rebuilt cones
     - sign-off parts: ``rtl`` fail (pass at 5,000 cut off) once global routing's repair
       rebuilt cones
     - +12.2 (sign-off)
     - 0
     - +12.1 (sign-off)
     - n/a
     - 0
     - not kept
   * - Release 2.0 (10), logic kept after placement (59e4c01)
     - GDS; sign-off parts all pass, ``rtl`` 7 of 7 at the command's time-outs
     - +9.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 62 tracks on 62 edges, none short
     - 0
     - 12,571 (58.3% with macros)
   * - Release 2.0 (10), clean-checkout ``make signoff`` of cc6f26b
     - sign-off of all three releases, each ``SIGNOFF PASS``, own checks passing
     - +9.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - n/a
     - 0
     - 12,375 (sign-off)
   * - Release 2.0 (10), release run at 1c112f5
     - ``SIGNOFF PASS``, 30 checks, ``rtl`` 7 of 7, record 25 of 25
     - +9.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - n/a
     - 0
     - 12,375 (sign-off)
   * - Release 2.1 (11), metal-only layout on release 2.0 of 59e4c01
     - GDS, 19 nets rerouted on M2 to M4, own extraction
     - +9.7
     - 0
     - +2.3
     - n/a
     - 0
     - as release 2.0, no cell changed
   * - Release 2.1 (11), sign-off in parts
     - frozen, crossings, equiv and faults pass, goals fail without the bench's and
       placement's figures, the rest not run
     - not run
     - not run
     - not run
     - n/a
     - n/a
     - as release 2.0, no cell changed
   * - Release 2.1 (11), full sign-off on the ECO's build at 3bf3ee0
     - ``SIGNOFF FAIL`` on ``record`` alone (no recorded row yet), 31 checks pass
     - +9.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - n/a
     - 0
     - 12,375 (sign-off)
   * - Releases 1.0 to 2.1, clean ``make signoff`` of 31310b3
     - ``SIGNOFF PASS`` for all four, every own check passing, 4,384 s
     - +9.9 (2.1, sign-off)
     - 0
     - +6.4 (2.1, sign-off)
     - n/a
     - 0
     - 12,375 (2.1, sign-off)
   * - Release 2.1 (11), release run at 8c95f6e
     - ``SIGNOFF PASS``, 32 checks, ``rtl`` 7 of 7, record 25 of 25
     - +9.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - n/a
     - 0
     - 12,375 (sign-off)
   * - Release 2.2 (12), functional ECO on release 2.1, own extraction
     - GDS, 22 cells added, 10 removed, 58 nets changed
     - +3.9
     - 0
     - +0.5
     - n/a
     - 0
     - 12,376 (sign-off)
   * - Release 2.2 (12), sign-off in parts on the ECO's build of e84708b
     - timing and function parts pass, ``goals`` unjudged without the other figures
     - +9.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - n/a
     - n/a
     - 12,376 (sign-off)
   * - Release 2.2 (12), clean ``make signoff`` of 34c2fd4
     - ``SIGNOFF PASS``, 31 checks, every own check passing, 3,651 s
     - +9.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - n/a
     - 0
     - 12,376 (sign-off)
   * - Release 2.2 (12), release run at 8addf4f
     - ``SIGNOFF PASS``, 32 checks, ``rtl`` 7 of 7, record 25 of 25
     - +9.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - n/a
     - 0
     - 12,376 (sign-off)
