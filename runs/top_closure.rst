==========================================================================
Top on the routed partition: placement against global routing
==========================================================================

.. Run top_closure: the top from synthesis on the views of port_closure

The top was built by ``make gds-top`` on the views of the signed-off
partition (``runs/port_closure.rst``), with its clock balance aimed at the
partition's routed mean insertion at SS, 209.2 ps.

1. Crossbar nets after global routing
=====================================

A first build of the top on the partition's earlier views met setup at
its tree stage, but its global-routing stage read -178 ps before repair,
and its repair had not finished its first pass after 40 minutes. On the
placed database with ideal clocks, global routing alone took setup from
+18.5 ps (placement estimate) to -117.9 ps. The worst paths run from a
skid register's state through the arbitration to an output register, and
their nets are two to three times their bounding box once routed around
the crossbar's crowded centre. For example, ``_19311_/Y`` drove 14.7 fF
over a bounding box of 25.5 um, with 376 ps of slew. Global routing had
no overflow left after seven extra passes, so the detours were the price
of that.

Three placements were compared at global routing, each judged with ideal
clocks on global-route estimates (``estimate_parasitics -global_routing``).

======================================  ============  ============  ==============
Placement                               Placement     Global route  Global route
                                        WNS           WNS           TNS
======================================  ============  ============  ==============
Density 0.55 (as before)                +18.5 ps      -117.9 ps     -16.2 ns
Density 0.55, routability and timing    +19.9 ps      -77.0 ps      -1.5 ns
Density 0.40, routability and timing    +21.5 ps      -77.5 ps      -2.7 ns
Second, then repair on global-route     not read      +1.4 ps       0
estimates and a new global route
======================================  ============  ============  ==============

The top's placement is now routability- and timing-driven, and its
placement stage ends with a global route and a repair on its estimates
(``flow/csirx_top/eco.tcl``), which took under 6 minutes. The tree stage
sources the same file, and there the repair started at -116.8 ps with
propagated clocks and had not finished its first pass after 25 minutes,
so the block runs in the placement stage only.

2. Results
==========

After placement (``func``, ideal clocks, placement estimates): setup
+45.3 ps, hold +36.3 ps. After the tree, before repair, the top's
registers stood at 546.7 to 599.9 ps at SS (mean 576.3 ps, skew
53.2 ps) and 374.2 to 418.5 ps at FF.

The tree stage took 29 minutes, most of it in a first pass of setup
repair that started at -26.8 ps on 68 endpoints (``u_port0/stream_marker_ready[1]``
and the output registers) and spent its time in the timer's required-time
search (a stack sample showed ``Search::findRequireds`` under
``RepairSetup``). After the stage: setup -2.7 ps (TNS -4.0 ps), hold
+8.3 ps (``flow`` mode, placement estimates, SS and FF). The partitions'
clock pins stood within 14.6 ps of 379.0 ps before the balance and at
366.3 ps on average after it.

The repair is slow at the top because each timing update is. On the
top's database after its tree, in a session of its own at 4 threads, the
first full timing took 19.5 s, one cell swap and its update 2.3 s, and a
full required-time search 10.1 s. With the two clocks created by hand
in place of ``constraints/csirx_top.sdc`` the same steps took 7.6 s,
0.19 s and 1.2 s, so the cost comes with the SDC. Taking out its
exceptions (the reset bounds, the clock-crossing bounds or the scan
enable's false path, one group at a time), or giving its port delays
the plain clock in place of a reference pin, left an update at 1.8 to
2.3 s. The plain clocks leave every port untimed, so the remaining cost
may be the timing of the ports' paths itself. Taking out the SDC's
derates, or keeping them on data alone, brought an update to 0.21 to
0.25 s and the required search to 1.2 to 2.3 s. With early and late
derates on the clock network the timer removes the reconvergence
pessimism of the long shared trunk on every update. The top's SDC now
derates the clock network in the sign-off modes only, and the flow's own
mode derates data alone. The top was started again from synthesis with
it, since the SDC is an input of every stage.

3. Run with the clock derates in the sign-off modes only
========================================================

The top was built again from synthesis with the SDC of a16dd11. Its
placement came out as before (``func``: setup +45.3 ps, hold +36.3 ps),
since placement is timed with ideal clocks. The tree stage took 374 s
instead of 1,747 s and ended at setup +12.8 ps, hold +7.4 ps (``flow``
mode, SS and FF). The top's registers stand at 546.2 to 599.5 ps at SS
(mean 575.5 ps, skew 53.3 ps), the partitions' clock pins at 366.1 ps on
average.

The global-routing stage took 1,705 s, most of it in hold repair in the
``func`` and ``shift`` modes, which carry the clock derates. It ended far
from closure (``flow`` mode, global-route estimates)::

  setup_wns_ps  -149.0
  setup_tns_ps  -19807.0
  hold_wns_ps   -5.2

Its report shows two causes, neither repaired by the stage:

- The worst path launches from ``gen_output[3].u_skid.in_accept``, whose
  clock arrives at 706.6 ps with 148 ps of slew, and is captured by
  ``out3_data_reg[14]`` at 567.6 ps. The launch is late, not the gated
  branch (section 4).
- ``ring_clk`` reaches its tree's root with 844 ps of slew
  (``clkbuf_0_ring_clk/A``). The placement stage removes the wire buffers
  that repair put on both clock nets so that the tree builder buffers the
  whole net, but the tree builder does not buffer the wire from the west
  edge's pin to its root; ``clk`` has the trunk there, ``ring_clk`` has
  nothing.

Detailed routing of this database had started when this record was
written; its result, the top's GDS and its whole sign-off run are not in
this record.


4. Leaf clusters, the ring_clk trunk and setup rounds
=====================================================

Read again from the stored database, the late launch of section 3 is a
leaf of the register tree. ``clknet_leaf_3_clk_regs`` drives 20
registers spread over 124 um, from the crossbar's masks at x = 392 um to
the output skid at x = 516 um, although the tree builder was asked for
clusters within 40 um. Global routing keeps the clock layers (M5 to M7)
for the nets above the leaves and routes leaves on the signal layers: of
the clock nets' 15,700 um, 5,400 um lay on M2 and 3,000 um on M3. The
leaf's far register saw 148 ps of slew and 47 ps of wire. The clock
gates, which the tree builder takes as macro sinks, were grouped by four
within 268 um.

Three changes followed, all in the top's own files:

- Register clusters of 12 within 20 um, as in the partition, and clock
  gates by 4 within 40 um (``flow/csirx_top/clock.tcl``).
- A trunk for ``ring_clk``: one ``BUFx24`` where its wire turns east at
  146 um (``other_trunk`` in ``flow/lib/trunk.tcl``). The first attempt
  built it after the ``clk`` trunk's balance and stopped in
  ``remove_buffers`` with EST-0104 (inconsistent parasitics state); it is
  now built first.
- Two more rounds of setup repair at global routing after the repaired
  nets are routed again (``setup_rounds``, ``flow/lib/route.tcl``).

The tree stage took 291 s and ended at setup +13.9 ps, hold +7.8 ps. The
top's registers stand at 538.1 to 589.6 ps at SS (skew 51.6 ps),
``ring_clk``'s at 372.0 to 411.7 ps. Global routing took 2,372 s::

  worst slack max -161.82       (first global route)
  route: setup round 1
  worst slack max -163.98       (the repair's nets routed again)
  route: setup round 2
  worst slack max -42.09
  setup_wns_ps  -43.4           (end of stage)
  setup_tns_ps  -344.0
  hold_wns_ps   7.6

==========================  ================  ================
Global-routing stage        Section 3         This section
==========================  ================  ================
Setup WNS, ``flow`` mode    -149.0 ps         -43.4 ps
Setup TNS                   -19,807 ps        -344 ps
Hold WNS                    -5.2 ps           +7.6 ps
Stage time                  1,705 s           2,372 s
==========================  ================  ================

The worst path of the stage's report starts at the input ``out1_ready``.
Its input delay counts from a reference register at 675.1 ps. Read once
on the same database, the SDC takes ``u_regs.access_rdata[15]`` at
581.1 ps as the reference, and the path has +52.6 ps on placement
estimates. The stage reads the SDC once for each mode and once more at
its end; why that last read kept a later reference was not found.
Sign-off reads the SDC once for each mode.

A global route with ``-resistance_aware`` was tried on the database of
the tree stage. It had not finished after 13 minutes, against 131 s
without it, and was stopped.

5. Detailed routing, ECO stage and GDS
======================================

The database of section 4 was routed without a change to the flow
(flow at 3d378fb). Detailed routing took 1 h 42 min at 8 threads and
ended with no violation after seven iterations (12,961 after the first,
2,324 after the second), 590,436 um of wire and 1,677,109 fillers. The
stage took 6,393 s in all.

The ECO stage extracted the routed top and read each sign-off mode at SS
and FF. Its threshold-voltage swaps (797 cells) took it part of the way
in 1,256 s::

  route_eco: before func  setup   -62.71 ps  hold   -22.73 ps  slew misses 332
  route_eco: before shift setup   587.61 ps  hold   -20.15 ps  slew misses 332
  route_eco: after  func  setup   -39.60 ps  hold   -12.75 ps  slew misses 255
  route_eco: after  shift setup   587.61 ps  hold   -16.85 ps  slew misses 255

The final stage's report in the flow's own mode reads setup -17.9 ps
(TNS -67.7 ps) and hold +7.9 ps. Its worst slew pin is
``out0_data_reg[77]/D`` at 584 ps (a weak gate driving a long wire into
output skid 0), and the hold misses are the trio and scan inputs of
``u_port4``. The slews need buffers, which a swap cannot give. The top's
registers stand at 602.2 to 666.0 ps at SS after extraction (mean
639.6 ps), against 538.1 to 589.6 ps estimated after the tree.

=============================  ==========  ==========  ==========
Stage (``flow`` mode)          Setup WNS   Setup TNS   Hold WNS
=============================  ==========  ==========  ==========
Tree, placement estimates      +13.9 ps    0           +7.8 ps
Global routing                 -43.4 ps    -344 ps     +7.6 ps
Final, extracted               -17.9 ps    -67.7 ps    +7.9 ps
=============================  ==========  ==========  ==========

6. Own checks on the final netlists
===================================

``make checks CHECK_THREADS=4`` ran on the final netlists and SPEF of
both levels. Every check passed except flat timing.

===============================  ======  ==============================================
Check                            Result  Figures
===============================  ======  ==============================================
Scan shift, partition            pass    5 chains, 4,644 scan flops
Scan shift, top                  pass    33 chains, 32,258 scan flops, 287 s
Four-state reset run, top        pass    620 checks of 27 control outputs, 0 unknown
Cell audit, top                  pass    26,986 logic instances, SLVT 14.0%
Routed floorplan check, top      pass    3 top chains (4,394 flops), 6 partitions
Flat timing                      fail    see below
===============================  ======  ==============================================

Flat timing read both final netlists and their SPEF in ``sta`` for each
mode and corner (3 to 4 minutes each).

=====  ======  =========  ==========  ===============  ============
Mode   Corner  Setup WNS  Hold WNS    ``clk`` latency  ``clk`` skew
=====  ======  =========  ==========  ===============  ============
func   SS      -75.8 ps   +24.9 ps    528.6-713.8 ps   114.7 ps
func   FF      +184.6 ps  -25.3 ps    375.7-529.5 ps   104.0 ps
shift  SS      +587.6 ps  +21.4 ps    528.6-713.8 ps   114.7 ps
shift  FF      +739.1 ps  -25.4 ps    375.7-529.5 ps   104.0 ps
=====  ======  =========  ==========  ===============  ============

The setup TNS in ``func`` at SS is -4,190 ps. The latest ``clk`` sink is
an SRAM clock pin in ``u_port4`` (713.8 ps), so 590 ps is missed by
124 ps and 100 ps of skew by 15 ps. The hold misses at FF are the trio
inputs of ``u_port4``: the input delay counts from the register nearest
the mean arrival (424.2 ps at FF), and the partition's lane registers
stand at 515 to 517 ps. In ``shift`` mode 26,623 of the 31,661 sinks get
no rising clock arrival, because OpenSTA passes no rising edge through a
clock gate whose test enable is held at 1. Shift-mode flat timing
therefore covers only the ungated registers, and the check fails on it.

7. First whole sign-off run of the top
======================================

``signoff run signoff/csirx_top.toml -j 6 --record`` was started on the
final database and GDS of section 5 (flow at 3d378fb). It had not ended
when this record was written, after 2 hours: DRC had finished 263 of its
352 windows, and the routing check was still in its tiles. The checks
below had reported by then.

============  ======  ===========================================================
Check         Result  Figures or failure
============  ======  ===========================================================
lock          pass
size          pass    cells inside ``csirx_port`` are not counted
design        pass
structure     fail    ``ring_req_addr[0]`` and ``[1]`` unread, not listed; now
                      listed under ``[[allow]]`` (word access), and
                      ``--only structure`` passes (7 of 7)
equiv         pass
coverage      pass
bench         pass    16 of 16 items
crossings     pass
rtl           pass
gatesim       pass    24 of 24 items
placement     pass
power         pass    each partition counts with its own run's 34.71 mW
mutants       pass    4 survivors in the top's draw
lvs           pass    metal and vias traced to the cells' pins; the kit has
                      no LVS deck
electrical    fail    slew over 250 ps on 226 pins at SS, 132 at TT, 168 at FF,
                      in both modes; worst 584 ps at ``out0_data_reg[77]/D``
parasitics    pass
slack         fail    setup -39.6 ps in ``func`` at SS (25 of 9,307 endpoints,
                      422 ps in all); hold -14.7 ps at FF in ``func`` and
                      ``shift`` (50 endpoints, 501 ps in all)
corners       pass
grid          pass
macros        pass
exceptions    pass
clocks        fail    clock slew at TT over 60 ps on 7 of 4,402 pins in both
                      modes, worst 96.3 ps at ``u_ring_master.in_data[1]/CLK``
constrained   pass
sdc           pass
ir            fail    2.48% on VDD (17.4 mV at ``u_port5``), 2.95% on VSS
                      (20.7 mV at ``u_port1``), against 2%
============  ======  ===========================================================

Not reported when the record was written: drc and routing. The check ``slack`` times the partitions by their Liberty
views, and its worst setup path (``gen_stream[4].u_skid.slot_ahead[4]``
to ``out3_data_reg[7]``) is the crossbar path of sections 3 and 4. The
worst hold paths end at the scan and trio inputs of ``u_port4``.

The four mutants that survived in the top's draw were each traced to the
ports on a copy of the RTL (``runs/top_mutants.rst``). None changes a
beat, its order or a register value in any bench run, so the bench was
left as it was:

- ``rtl/csirx_bank.v:30``: ``u_port3.u_line_buffer.u_bank1.ram_write``
  stuck at 1.
- ``rtl/csirx_port.v:194``: ``pkt_valid`` stuck at 1 in ``pkt_valid &
  pkt_start`` (``u_port1.u_line_writer.line_announce``).
- ``rtl/csirx_stream_skid.v:234``: ``stream_blocked`` stuck at 0 in
  ``skid_valid ? skid_kept_block : stream_blocked``
  (``gen_stream[5].u_skid.skid_blocked``).
- ``rtl/csirx_unpacker.v:264``: ``start && !load_head`` stuck at 1
  (``u_port1.u_unpacker.next_vc``).

8. Whole sign-off run of the top to its end
===========================================

The run of section 7 was stopped with the session. A second whole run
was made on the same final database, GDS and synthesised netlist (flow
at 3d378fb), copied out of ``build/`` so that the flow could go on
meanwhile: ``signoff run -j 8`` with a copy of
``signoff/csirx_top.toml`` whose ``[files]`` named the copies. It ended
after 8,377 s (2 h 20 min) with the following line::

  SIGNOFF FAIL snap_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

Every check of section 7 gave the same result and figures, ``structure``
now passes with the ``[[allow]]`` entry, and the two checks that had not
reported passed:

============  ======  ===========================================================
Check         Result  Figures or notes
============  ======  ===========================================================
drc           pass    352 of the die's 1,760 windows; 156,242 markers in 19 rules
                      that stock blocks break too, not judged
routing       pass    6 of 6 items; non-default-rule nets held to the LEF's
                      spacing
levels        pass    the partition's whole run on this GDS and RTL
goals         pass    2 of 2
============  ======  ===========================================================

The run's figures were written under the copy's name (``snap_top``), so
they were not kept in ``runs/signoff.csv``.

9. Routed-database repair and mesh straps
=========================================

The whole run's misses (section 8) need new and larger cells on the
routed top, and two more straps in each pitch of the M8 and M9 mesh.
``flow/lib/route_fix.tcl`` does both after the swap stage. It reads the
swap stage's extraction before the SDC, so that the ports count from the
same reference register as in sign-off, and its first timing report
agreed with sign-off: setup -39.60 ps in ``func``, hold -12.75 ps
(``func``) and -16.85 ps (``shift``), 255 slew misses.

The stage was run four times. Each change below came from the report of
the run before it.

=====  ======================================================  ====================================
Run    Repair                                                  Outcome
=====  ======================================================  ====================================
1      slew repair in both modes (10% margin), setup repair    setup -92.3 ps on the repair's own
       (10 ps), hold repair in ``func`` and ``shift`` (10 ps)  estimate; stopped in detailed routing
2      the same, and buffers after the output skids' clock     the gated branches were already
       gates to bring them to the ungated registers' mean      within 9 ps of the mean (625.6 to
                                                               646.4 ps against 634.2 ps); no
                                                               buffer, code taken out; stopped
3      slew and setup repair without ``HB*`` cells (5% and     setup -1.03 ps, hold +10.0 ps
       5 ps), hold repair in ``func`` only, setup again        (``func``) and +5.9 ps (``shift``),
                                                               46 slew misses, on the estimate;
                                                               detailed routing stopped with
                                                               DRT-1231 in its third iteration
4      as run 3, split into a repair stage and a routing       detailed routing ended with no
       stage; the nets of the two flops that DRT-1231 named    violation (5,812, 664, 578, 6, 0);
       cleared before routing                                  final stage, ``flow`` mode at SS:
                                                               setup -1.9 ps, hold +10.5 ps, 61
                                                               slew misses
=====  ======================================================  ====================================

In run 1 the slew repair took ``HB1xp67`` hold buffers as wire buffers on
the crossbar paths (31 to 40 ps a stage), and setup went from -39.6 to
-75.9 ps before the setup repair started. Without ``HB*`` cells the slew
repair left setup at -39.60 ps, and the setup repair reached -6.3 ps.
The hold repair in ``shift`` mode, whose period is 10 ns, then put two
``HB4xp67`` (215 ps) on ``out3_ready`` ahead of its output clock gate,
and ``func`` setup fell to -100.2 ps. Hold repaired in ``func`` alone
also mended the ``shift`` misses, which are the same scan and trio
inputs.

Both ring_clk leaves of more than 80 um were split: 3 of the 6
registers of ``clknet_4_3__leaf_ring_clk_regs`` (98.8 um) and 4 of the 7
of ``clknet_4_9__leaf_ring_clk_regs`` (121.3 um) have a ``BUFx12f`` of
their own at their centroid.

Run 3 added 261 cells and routed 742 nets again. Detailed routing kept
the other nets' wires but worked through the whole die in every
iteration (iteration 0: 4,907 violations in about 35 minutes; iteration
1: 617). In iteration 2, after 1 h 33 min, it stopped on the scan inputs
of ``u_regs.counter_values[82]`` and ``out0_data_reg[22]``::

  [ERROR DRT-1231] Pin u_regs.counter_values\[82\]/SI does not have access point
  [ERROR DRT-1231] Pin out0_data_reg\[22\]/SI does not have access point

The stage wrote nothing, so run 4 started again from the swap stage's
database. Its repair stage (``make fix-top``, 789 s on 8 threads) gave
the same figures as run 3. Its routing stage (``make fixroute-top``) was
run on 14 threads, to end before the session did, and took 4,254 s; the
run at the flow's 8 threads has not been made, and its routing can
differ. The final stage's report of the repaired top, in the flow's own
mode at SS on its extraction, reads setup -1.9 ps (TNS -1.9 ps) and
hold +10.5 ps. Slew still misses on 61 pins, worst 560.8 ps at
``out0_data_reg[77]/D`` (584 ps before), so the slew repair did not
reach the worst nets into output skid 0. No ``signoff`` run has been
made on the repaired top yet.

The mesh straps were judged on the whole run's database (3d378fb) before
they went into the stage. OpenROAD's ``analyze_power_grid``, with the
kit's layer resistances as sign-off gives them and the same feed points,
read the following with the straps added by ``flow/lib/mesh.tcl`` (1.6 um
straps, the same vias as the floorplan's):

=================================  ========  ========
Mesh on M8 and M9, each rail       VDD       VSS
=================================  ========  ========
21.6 um pitch (floorplan)          2.48%     2.95%
10.8 um pitch (one copy)           1.67%     1.88%
7.2 um pitch (two copies)          1.42%     1.64%
=================================  ========  ========

The first row is the whole run's ``ir`` check. With the two copies
added to that final database, ``signoff run --only ir -j 4`` (a copy of
the configuration naming that database) passed::

  PASS  ir           2 of 2 items passed, 1613 s

with 1.42% (9.95 mV) on VDD and 1.64% (11.5 mV) on VSS. The stage adds
the same copies after its routing, so the top's final database carries
them once the stage has run.
