Release 1.0
===========

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
1977068. It synthesized the RTL, ran the layout flow to the GDS, recorded the
workload's activity on the routed netlist, wrote the hand-off views, ran the sign-off
command with ``--record``, the ECO stage and the project's own checks, in 77
minutes. The figures were then committed in ``runs/signoff.csv``, and
``signoff run signoff/ester_dft.toml --release -j 8`` ran on the same build at commit
1039a2e, which adds those figures and the renewed documents. It took 50 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 427 s
   PASS  clocks       16 of 16 items passed, 1649 s
   PASS  sdc          23 of 23 items passed, 1650 s
   PASS  ir           2 of 2 items passed, 2197 s
   PASS  drc          3 of 3 items passed, 2566 s
   PASS  mutants      2 of 2 items passed, 2659 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ester_dft: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks: 8 passed, 0 failed
   signoff: command status 0, 0 own check groups failed

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  slack        36 of 36 items passed, 746 s
   PASS  mutants      2 of 2 items passed, 2961 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ester_dft: 30 passed; not applicable: frozen, antenna, levels, faults

=============================  ==================  ==================
Figure                         Clean run (06)      This run
=============================  ==================  ==================
Synthesized cells              73,301              74,907
Placed WNS at SS               -25.9 ps            -20.1 ps
Setup slack, ``func`` SS       +14.5 ps            +11.2 ps
Hold slack, FF                 +13.0 ps            +9.7 ps
Port-register skew, sign-off   44.6 ps             22.7 ps
SRAM clock lead at SS          49.9 to 64.4 ps     47.7 to 65.0 ps
Static IR drop, VDD / VSS      1.25% / 2.30%       1.73% / 1.83%
Power                          156.0 mW, whole     171.7 mW, traffic
                               run                 window
Mutants, all and control       25 and 18 of 30     27 and 18 of 30
                               and 20              and 20
Coverage, lines and branches   98.6% and 97.2%     98.8% and 97.4%
SLVT share                     12.3%               10.3%
=============================  ==================  ==================

The ECO stage timed the routed database on sign-off's parasitics (setup +10.5 ps,
hold +10.5 ps in its own session) and found nothing to repair, so the routed database
stands.

Sign-off's power is now taken over the workload's shared-carrier traffic (from
``load_start_ns`` to ``load_end_ns``), where the clean run averaged the whole run,
boot and idle included. Power and IR drop rest on the SRAM's typical-only model with
4 mW per macro, so they are estimates.

Worst paths
-----------

The five worst setup paths of ``func`` at SS, group ``clk``, from sign-off's
``timing/func/SS/setup.rpt``:

======  ==================================================  ==================================================
Slack   Start                                               End
======  ==================================================  ==================================================
+11.2   ``u_sequencer.slots.schedule_bank[23]``             ``u_sequencer.slots.entry_cost[3]``
+13.2   ``u_lane_pair_0.lanes[0].u_radix.pre_add_held[3][0]``  ``u_lane_pair_0.lanes[0].u_radix.term[1][3][15]``
+13.9   ``u_lane_pair_1.lanes[0].u_radix.pre_add_held[3][5]``  ``u_lane_pair_1.lanes[0].u_radix.product_held_real[3][16]``
+14.0   ``u_lane_pair_0.lanes[1].u_radix.pre_add_held[3][0]``  ``u_lane_pair_0.lanes[1].u_radix.term[1][3][14]``
+14.6   ``u_lane_pair_0.lanes[0].u_radix.pre_add_held[3][0]``  ``u_lane_pair_0.lanes[0].u_radix.product_held_real[3][15]``
======  ==================================================  ==================================================

Logic depth limits all five. The first is the slot buffer's cost of a bank schedule,
29 cells between two registers a few microns apart, mostly SLVT. The other four are
the multiplier stage of the radix engines, from the held pre-adder output to the
partial products, about 30 cells each behind the lane pair's clock gate. Wires add
little to any of them, so a floorplan change would not move them. More margin needs a
pipeline stage in the slot cost or the multiplier, which is an RTL change.

The five worst hold paths at FF, group ``clk``, from ``timing/func/FF/hold.rpt``:

======  ======================  ==================================
Slack   Start                   End
======  ======================  ==================================
+9.7    ``s_axis_tdata[11]``    ``u_input_port.port_data[11]``
+9.7    ``s_axis_tdata[13]``    ``u_input_port.port_data[13]``
+10.2   ``s_axis_tdata[4]``     ``u_input_port.port_data[4]``
+10.9   ``s_axis_tdata[14]``    ``u_input_port.port_data[14]``
+11.6   ``s_axis_tdata[18]``    ``u_input_port.port_data[18]``
======  ======================  ==================================

The minimum external delay of 0 binds all five. It counts from the register that
stands for the mean clock arrival (159.3 ps at FF on ``port_data[11]`` against 139.3 ps
on the reference), so each input register clocked later than the mean must see that
much more delay on its input. The flow's hold repair padded each of these inputs with
a buffer to its 15 ps margin in its own estimate, and sign-off's extraction and
derates leave about 10 ps of it. The
worst ``pclk`` hold path, ``apb_paddr[2]`` into ``u_apb_slave.request_address[0]``,
has +11.1 ps for the same reason.

Bank stages
-----------

``scripts/farthest_bank.tcl`` on sign-off's parasitics, the farthest bank marked:

.. code-block:: text

   Worst setup slack of each bank's stages at SS (ps), one clk cycle a stage
     bank   distance         R1       R2       R3       R4         W1       W2       W3
     D0  *  211.5 um      228.3    608.0    304.3    357.0      453.4    230.3    562.4
     D2     168.0 um      120.0    581.5    343.8    357.0      453.4    118.9    524.1
     D9     163.7 um      120.6    595.1    331.8    357.0      453.4    122.6    549.8
   PASS farthest_bank SS: 16 banks, 7 stages of one cycle each, worst setup slack 118.9 ps
        (D2 W2); farthest bank D0 at 211.5 um, worst 228.3 ps

   Worst hold slack of each bank's stages at FF (ps), one clk cycle a stage
     D0  *  211.5 um       62.9     16.4    250.4     19.5       12.9     44.5     14.8
     D8     188.4 um       59.7     13.7    270.5     19.5       12.9     27.2     13.7
   PASS farthest_bank FF: 16 banks, 7 stages of one cycle each, worst hold slack 12.9 ps
        (D0 W1); farthest bank D0 at 211.5 um, worst 12.9 ps

The testbench measured 4 cycles on every read and 3 on every write of all sixteen
banks in ``test=workload``, with a spread of 0 between banks.

Deliverables
------------

=================================  ==============================================  ==========
Deliverable                        Where                                           Status
=================================  ==============================================  ==========
Routed block (GDS)                 ``build/flow/views/ester_dft.gds``, 127 MB      built, SRAM
                                                                                   cells empty
Abstract                           ``views/ester_dft.lef``, 42 KB                  committed
Routed netlist                     ``build/flow/views/ester_dft.v``, 10.7 MB       built
Timing models SS, TT, FF           ``views/ester_dft_SS.lib`` 636 KB, ``_TT.lib``  committed
                                   663 KB, ``_FF.lib`` 659 KB
SPEF, max RC and min RC            ``build/flow/views/ester_dft_SS.spef`` and      built
                                   ``_FF.spef``, 115 MB each
Constraints, ``func`` and          ``views/ester_dft_func.sdc`` 109 KB,            committed
``shift``                          ``views/ester_dft_shift.sdc`` 109 KB
Pin placement                      ``views/pins.csv``, 14 KB                       committed
Scan chains                        ``views/scan_chains.tsv``, 835 KB               committed
IR results                         ``views/ir_summary.txt``, 1.3 KB, and           committed,
                                   ``build/flow/views/ir/VDD.png``, ``VSS.png``    maps built
Equal bank latency, simulation     testbench figures, sign-off ``goals``           met
Equal bank latency, timing         ``scripts/farthest_bank.tcl``, all 16 banks     met
Outline fixed at RTL freeze        58,531 um2 against 58,532                       met
Integration notes                  the integration notes                           written
=================================  ==============================================  ==========

Sign-off showed every committed view equal to the one just built (``rebuilt``).

Not run or not judged
---------------------

- No capture mode is timed and no test pattern was generated. Scan is checked by the
  shift simulation through every chain only.
- The SRAM cells are empty in the GDS, so DRC and LVS saw them as black boxes. The DRC
  deck ran on 120 of the die's 600 windows, as sign-off draws them.
- Every path through an SRAM, the power and the IR drop rest on the SRAM's
  typical-only model with 4 mW per macro, so they are estimates.
- Equivalence compared the netlists with ``scan_en`` at 0 only.
- ``rst_n`` is listed as an asynchronous input with a reason, which the crossing check
  does not verify.
- The top level with four instances was not timed. The block is flat, so there was no
  flat timing across a hierarchy.
- The testbench's check for an unknown trace bit cannot fail under Verilator, which
  sign-off uses. It was seen to fail only with the team's simulator.
- The IR view's activity comes from a four-state simulation, in which 13% of the nets'
  time in the window was unknown.
