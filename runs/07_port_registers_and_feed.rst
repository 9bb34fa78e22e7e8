Port registers, bump feed and trace port layout
===============================================

This run closed the port-register window of the design review (R12), fed both
supply rails from equal bump arrays, tried a fence for the sequencer and laid out
the bank trace port. Every layout ran with ``make final THREADS=8``, which gives the
clean-checkout layout exactly when the flow is unchanged (placed WNS -25.86 ps, the
same clock tree and SRAM offsets).

Port registers
--------------

Sign-off's 44.6 ps was not a stream register. It was the first flip-flop of scan chain
7, ``u_twiddle_bank_1.request_data[1]``, whose ``scan_in[7]`` is timed at half the
period in every mode. The second one out was the head of chain 5, a request register
of D11. From the clean run's SPEF at SS, without derates:

.. code-block:: text

   +43.0  u_twiddle_bank_1.request_data[1]   scan_in[7]  u_twiddle_bank_1_request_clock_07232
   +41.1  u_data_bank_11.request_data[26]    scan_in[5]  u_data_bank_11_request_clock_37216
   +16.5  u_data_bank_12.request_data[21]    scan_in[9]  clknet_leaf_433_clk

The stitch starts and ends each chain beside the scan pins in the gap west of T1, so
the chain ends are request registers of the banks next to it. Where no tree net clocks
an SRAM early enough, the clock tree step delays that bank's request registers by one
or two buffers, and T1 and D11 were two of the three banks so delayed. The two heads
sat behind those buffers. The stream registers themselves lay within +8.2 ps (SS) and
+11.1 ps (FF).

The clock tree step now lists every ``clk`` port register after the scan reorder,
chain ends and trace registers included, and hangs any that sits behind a request
delay buffer back on the leaf above it. The project's clock-tree check lists them in
the same way and fails outside 30 ps. On the clean layout it failed as it should:

.. code-block:: text

   FAIL clock_tree SS: ... port registers within +43.0 ps (clk), +1.0 ps (pclk);
        2 port registers outside 30.0 ps: u_twiddle_bank_1.request_data\[1\]$_DFF_P_ +43.0,
        u_data_bank_11.request_data\[26\]$_DFF_P_ +41.1

=====================================  ==========  ==========  ==========  ==========
Farthest ``clk`` port register         Clean run   Fix, old    Fix, trace  Leaf move,
                                                   RTL         RTL         trace RTL
=====================================  ==========  ==========  ==========  ==========
Own check, SS                          +43.0 ps    +14.8 ps    +28.0 ps    +23.2 ps
Own check, FF                          +27.5 ps    +16.9 ps    +27.2 ps    +20.1 ps
Port registers counted                 156         156         194         194
Taken off request delay buffers        none        2           1           1
Moved to a nearer leaf                 none        none        none        8
Sign-off ``port_skew``, SS             44.6 ps     not run     not run     22.7 ps
=====================================  ==========  ==========  ==========  ==========

With the trace RTL the farthest register was again a chain head, the request register
``u_data_bank_9.request_data[11]`` on an ordinary late leaf, within the window by only
2 ps. The step does not choose the chain ends, so the clock-tree step now also moves
every port register that lies more than 15 ps from the mean at either corner to the
leaf net of a register within about 20 um whose clock comes at least 5 ps nearer the
mean at both corners. It moved eight, and the farthest came to +23.2 ps at SS. The
same D9 register is still the farthest, because its neighbours are D9's own late
request registers.

The same run showed the SRAM clock step off its target: D8 led its request registers
by 40.0 ps at SS (45 to 75 ps allowed), with 43.2 ps in the step's own estimate. The
step delayed a bank's request registers only for a shortfall over 20 ps and tried an
SRAM again alone only when it was more than 20 ps off, while the check allows 15 ps.
Both thresholds are now 10 ps, and the SRAM of each delayed bank is fed again
afterwards, with the registers' old leaf net among the tries, since one delay stage
overshoots by up to 30 ps. D8 is now delayed and leads by 58.0 ps in the estimate
and 55.8 ps routed, and every SRAM lies within 47.7 to 65.0 ps at SS.

Bump feed
---------

The old feed put VDD bumps on a 50 um grid and VSS bumps half a pitch off in both
directions, so the outline clipped the VSS array to 5 x 3 bumps against 6 x 4. Both
rails now share six columns, 50 um apart, with four VDD rows and four VSS rows 25 um
above them. Each column lies midway between a VDD strap and the VSS strap beyond it,
so every pad covers two straps of its rail.

===========  ============  ============  =================  =================
Feed         VDD bumps     VSS bumps     VDD worst drop     VSS worst drop
===========  ============  ============  =================  =================
Old          24 (6 x 4)    15 (5 x 3)    1.25%              2.30%
Equal        24 (6 x 4)    24 (6 x 4)    1.68%              1.80%
===========  ============  ============  =================  =================

Sequencer fence
---------------

A fence of 60.6 x 40.4 um in the middle of the band (1,103 um2 of sequencer cells at
the placement density) was tried with the old RTL. The sequencer's worst placed paths
lie inside it (``slots.entry_cost``, -15.4 ps, 30 levels of logic), and its paths to
the bank request registers had 75 ps or more to spare, so there was little to gain.
The fence lost setup and routability and was not kept.

=====================================  ==============  ==============
Figure, old RTL                        No fence        Fence
=====================================  ==============  ==============
Placed WNS (``flow`` mode, SS)         -25.86 ps       -45.78 ps
Placed TNS                             -1,424 ps       -6,230 ps
Global route overflow                  45 tracks       1,331 tracks
Hold buffers after the tree            1,447           1,476
=====================================  ==============  ==============

Trace port
----------

The 38 bank trace outputs are placed over T0 on the north edge (M5, x 149.868 to
155.196 um) and constrained as ``clk`` outputs at half the period.

=====================================  ==============
Figure, trace RTL                      Value
=====================================  ==============
Synthesized cells                      74,907
Placed WNS / TNS                       -20.12 ps / -1,871 ps
Global route overflow                  74 tracks, none short
Router DRC markers                     0
Flow run, to GDS                       5 min 15 s
=====================================  ==============

Sign-off of this layout
-----------------------

``make signoff THREADS=8`` on this layout, before the testbench's real-time bounds and
the refreshed views, took 34 minutes and ended ``SIGNOFF FAIL``. Every layout check
passed, and so did the project's eight own checks.

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 836 s
         fail output_delay/func: trace_bank_write[0], trace_bank_write[10], ... and 35 more:
         no [[timing.port]] gives output_ns
   FAIL  rebuilt      0 of 9 items passed, 1 s
   OPEN  mutants      1 of 2 items passed, 1898 s
   FAIL  record       18 of 21 items passed, 0 s
   SIGNOFF FAIL ester_dft (not signed off): 26 passed; failed: sdc, rebuilt, record; open: mutants

The specification's limits name every port of the block except the trace port, which
was added after them, so the sign-off configuration now gives ``trace_*`` the half
period of the other test ports in ``func``. The committed views were those of the
previous layout, and the recorded figures those of the previous run. The mutant
figure was that of the testbench before the real-time bounds.

=============================  ===============  ===============
Figure                         Clean run        This layout
=============================  ===============  ===============
Setup slack, ``func`` SS       +14.5 ps         +11.2 ps
Hold slack, FF                 +13.0 ps         +9.7 ps
Port-register skew, sign-off   44.6 ps          22.7 ps
SRAM clock lead at SS          49.9 to 64.4 ps  47.7 to 65.0 ps
Static IR drop, VDD / VSS      1.25% / 2.30%    1.68% / 1.80%
Power, workload                156.0 mW         156.0 mW
Synthesized cells              73,301           74,907
=============================  ===============  ===============

The worst setup path is inside the sequencer's slot buffer (29 cells from
``slots.schedule_bank`` to ``slots.entry_cost``), and the worst hold paths are the
equalizer inputs into their port registers, which the minimum external delay of 0
binds.

Open points
-----------

The SRAM branch and the port-register leaves are still chosen from placement
estimates, which came within 5 ps of the routed figures here. The sequencer stays
west of the band's middle. Setup and hold margins are each about 10 ps.
