==========================================================================
West rows: rows in the west channel and a slew round
==========================================================================

.. Run west_rows: the top rebuilt from its synthesis with rows in the west
   channel (flow/csirx_top/floorplan.tcl), the slew round
   (flow/lib/route_fix3.tcl) and the later rounds' routing on 12 threads;
   the partition's build of run clean_make

1. Cause
========

In the whole sign-off run of run ``clean_make`` five pins stood over the
250 ps slew limit at SS. Read on that run's final database with its
extraction (an OpenROAD session at SS in ``func``; the same slews as
sign-off's), each is the only load of a net of 122 to 163 um:

=========================  ======  ==================================  ======
Pin                        Slew    Driver, place                       Span
=========================  ======  ==================================  ======
``_26815_/A1``             287.5   ``wire16852`` BUFx12f at (5.9, 7.0)   157 um
``slew_rep_118538/A``      284.3   ``slew_rep_218539`` BUFx12f at        136 um
                                   (4.2, 141.8)
``_26788_/A1``             269.9   ``input14924`` BUFx4 at (1.6, 5.4)    138 um
``place14442/A``           267.8   ``place14443`` BUFx10 at              163 um
                                   (342.1, 144.2)
``out0_data_reg[65]/D``    250.9   ``place8269`` BUFx10 at               122 um
                                   (486.5, 191.7)
=========================  ======  ==================================  ======

The first three run up the west channel (x 0 to 9 um) between the pins
at the southwest corner and the north strip. 89 nets cross that channel
in that database: every pin of the corner (``ring_req_*``, ``ring_rsp_*``,
``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``) has its loads in
the strip or at the partitions' north edges, where the partition has
all of those pins. The channel had no rows, so the repeaters that the
repair rounds meant for it were legalised to either end (up to 53 um
from their places in the first round), leaving stages of 135 to 166 um.
The last two are nets in the north strip that the second round had
changed (``place14442`` was a reset repeater that it made ``BUFx10``)
and that it timed on placement estimates.

A slew round on the routed second round, tried first in a scratch
session on that run's database (section 4), read sign-off's figures
there (setup +0.01 ps, hold +5.63 ps, five slew pins), and gave the five
nets and five more over 240 ps 15 repeaters and 3 driver buffers; the
nine repeaters of the channel nets were legalised 19 to 57 um from
their places. Rows in the channel come first.

2. Changes
==========

- Floorplan (``flow/csirx_top/floorplan.tcl``): the rows between the
  south band and the north strip are cut back to the west channel, from
  the core's edge to the halo of ``u_port0`` (8.936 um), instead of being
  removed; 490 rows, which ``tapcell`` closes with end caps and the grid
  gives rails. The other channels keep no rows.
- Slew round (``flow/lib/route_fix3.tcl``, stages ``extract2-top``,
  ``fix3-top`` and ``fixroute3-top``): on the second round's routed
  database and its extraction, in the sign-off modes at SS and FF, the
  nets of pins over 240 ps (``fix3_slew_limit``) or their capacitance
  limit get repeaters by distance, then setup and hold are repaired
  where under 5 ps; only the changed nets are routed again. The final
  stage reads its database (``final_input``).
- The later rounds' routing runs on 12 threads
  (``csirx_top_FIX2_THREADS``), as it runs alone.
- ``flow/lib/modes.tcl`` holds the two procedures of the sign-off modes
  that the second and third rounds share.

3. Run
======

``make modes-top`` from the top's synthesis (the partition's build of
run ``clean_make``, unchanged), on 12 threads, started at 20:42 beside the
lowest-priority run ``fixroute_rerun``. Stage times
(``build/csirx_top/logs/times.txt``)::

  synth-top 27 s          grt-top 1133 s          fixroute2-top 1535 s
  floorplan-top 130 s     route-top 2512 s        extract2-top 20 s
  scan-top 7 s            eco-top 612 s           fix3-top 163 s
  global-top 399 s        fix-top 274 s           fixroute3-top 1411 s
  place-top 226 s         fixroute-top 1558 s     final-top 76 s
  cts-top 165 s           extract-top 18 s        modes-top 77 s
                          fix2-top 277 s

about 3 h 0 min in series, besides a failed first attempt at
``fixroute-top`` (section 3.2) and a second synthesis (30 s, the same
netlist) that a hand-restamp without touching the outputs set off.

3.1 Placement to the first repair round
---------------------------------------

The floorplan made 490 rows in the west channel; the final top has 751
logic cells there, with 978 taps and end caps. Setup in the flow's mode
was -115.0 ps at global routing (``out0_ready`` into the ICG of
``gen_output[0].u_skid``, through two hold buffers; -45.8 ps in run
``clean_make``). Detailed routing went from 14,412 violations after its
first iteration to 0 in seven. The first repair round read setup
-34.1 ps, hold -42.0 ps and 261 slew pins in the flow's mode before it,
+5.3 ps, +10.0 ps and 5 slew pins after it on estimates (26 nets with
repeaters, 243 new cells, 604 nets routed again); the largest move of a
repeater from its place was 1.3 um, against 53.0 um in run
``clean_make``.

3.2 First round's routing
-------------------------

Its first attempt stopped in the third iteration on DRT-1231 at
``gen_stream[2].u_skid.head_beat[57]/SI``, a flop that the round had not
touched. The stage cleared that flop's five nets and routed again; the
retry stayed at 567 violations (142 metal-spacing on M1 and 284 on M2,
the pattern of the 635 of run ``clean_make``), and the route check
stopped the stage: ``route_check: 567 violations left in
build/csirx_top/route_fix_drc.rpt``. The flop joined
``fix_clear_instances``; the stamps of the stages before, which do not
read that list, were rewritten, and the stage was run again: 3,937, 617,
542, 10 and 0 violations, no DRT-1231.

3.3 Second round
----------------

::

  before    func   setup  +1.20 ps  hold -0.09 ps  slew misses 77
  repaired  func   setup +10.07 ps  hold 10.04 ps  slew misses 0
  repaired  shift  setup 563.65 ps  hold  7.24 ps  slew misses 0
  21 skew buffers (39 flops under 20 ps); 15 long stages, 12 drivers
  upsized; 114 new cells, 296 nets to route again

against setup -117.6 ps and 17 slew pins before the round in run
``clean_make``. Its routing: 2,329, 328, 282, 3 and 0 violations.

3.4 Slew round (first version)
------------------------------

On the second round's routing and its extraction, in the sign-off modes::

  before    func   setup  +8.67 ps  hold  2.45 ps  slew misses 56
  67 pins over 240 ps on 3 nets: net14670 and net12637 (all loads within
  reach; a BUFx12f after each driver), net1451 (7 loads 67 um away; one
  repeater)
  repaired  func   setup  +8.67 ps  hold  8.42 ps  slew misses 0 (estimates)

4 new cells, 8 nets routed again: 298, 164, 164 and 0 violations.

3.5 Final top
-------------

The final stage read setup +28.4 ps and hold +12.7 ps in the flow's
mode. ``modes-top`` in the sign-off modes (the same figures as sign-off's
on run ``clean_make``'s top)::

  signoff_func   setup +8.6 ps   hold +9.4 ps   65 slew pins
  signoff_shift  setup 563.7 ps  hold +7.3 ps   65 slew pins

The west channel's and the north strip's long stages of run
``clean_make`` are gone, but the 65 pins are the loads of one net,
``net12637``: 105 loads within 29 um of a ``BUFx12f`` at (532.7, 151.7),
79 of them clustered around (513.9, 157.0). Its driver's edge is 52 ps,
the loads see up to 286.5 ps at SS: the net's 14 fF of wire on M2 to M4
has 7.4 kohm of resistance in all. The first two repair rounds had each
put a ``BUFx12f`` after this net's driver too (``slew_drv_517633``,
``slew_drv_117842``), and the slew round's first version a third: a
driver does not mend a resistive wire.

Clock latency at the top's registers (``final_latency.rpt``): ``clk``
539.5 to 608.8 ps at SS (skew 69.3 ps), 363.7 to 426.7 ps at FF;
``ring_clk`` 326.3 to 434.9 ps at SS.

A whole ``signoff`` run on this top was started from a second checkout
of the commit outside the project's folder and stopped after 20 min: it
found no GDS (``modes-top`` does not make one) and, from there, no
locked limits to compare. Its figures are not used.

4. Slew round: buffers at the load clusters
===========================================

The round was changed (5ca1c29): a net whose loads all lie within
``slew_reach_um`` (50 um) of its driver now has its loads binned in
10 um squares (``fix3_cluster_um``), and each bin whose centroid lies
over 10 um from the driver gets a ``BUFx12f`` (SLVT) at that centroid,
driving the bin's loads; nets with a load out of reach get repeaters by
distance as before. The round and everything after it were run again on
the same routed second round (a copy of this run's build folder, the
stages before ``fix3-top`` unchanged; the stamps and ``make -s`` agree)::

  before    func   setup  +8.67 ps  hold  2.45 ps  slew misses 56
  net12637: 79 loads at (513.9, 157.0) and 5 at (509.7, 156.6) get a
  BUFx12f each, 21 stay on the driver; net14670: 1 load at
  (429.7, 194.3) gets one; net1451: one repeater by distance
  repaired  func   setup  +8.67 ps  hold  8.42 ps  slew misses 0 (estimates)
  5 new cells, 9 nets to route again

Stage times: ``fix3-top`` 181 s, ``fixroute3-top`` 1,410 s (321, 173,
165 and 0 violations), ``final-top`` 77 s, ``gds-top`` 24 s,
``modes-top`` 86 s, the first beside the stopped ``signoff`` run of
section 3.5. The final stage read setup +28.4 ps and hold +12.7 ps in the
flow's mode; ``modes-top``::

  signoff_func   setup +8.6 ps   hold +9.4 ps   no slew pin
  signoff_shift  setup 563.7 ps  hold +7.3 ps   no slew pin

Clock latency at the top's registers is that of section 3.5 (the round
touches no clock net).

6. Own checks
=============

``make -k CHECK_THREADS=2 check-flat-timing audit-final-top
check-routed-top check-scan-top check-four-state-top`` on the final
netlists, beside the sign-off run:

- flat timing fails (``build/csirx_top/checks/flat_timing.rpt``):
  ``func`` SS setup -11.1 ps (177.9 ps in all), the crossbar's
  ``gen_stream[5].u_skid.marker_ready[1]`` into
  ``u_port5/u_marker_queue.entry[6].target_q[2]``; SS hold -1.6 ps,
  ``scan_in[16]`` into ``u_port3``'s deskew; FF hold -8.9 ps in both
  modes (369.2 ps in all in ``func``), ``port4_trio1_data[3]`` into
  ``u_port4``'s deskew; ``clk`` 484.9 to 652.4 ps at SS (latest
  ``gen_output[3].u_skid.skid_beat[100]``), skew 100.3 ps; 334.7 to
  459.3 ps at FF, skew 79.0 ps. In run ``clean_make``: -45.9 ps, FF hold
  -10.2 ps, 706.8 ps and 113.0 ps.
- cell audit of the final top: pass, 27,034 logic instances, SLVT 12.5%.
- routed floorplan check of the top: pass (utilization 64.8% of
  170,140 um2, no target at this level; 4,394 flops on three chains).
- scan shift of the top: pass, 32,258 scan flops on 33 chains, 162 s.
- four-state run of the top: pass, 53 s.

5. Whole sign-off run
=====================

``signoff run signoff/csirx_top.toml -j 8 --record`` from the project's
checkout, its build folder pointed at this run's, on the final database
of section 4 and its GDS, took 54 min::

  SIGNOFF FAIL csirx_top (not signed off): 28 passed; failed: levels;
  not applicable: frozen, antenna, rebuilt, faults, record

- slack: 33 of 33 items passed, setup +8.591 ps, hold +9.44 ps at FF
  (``gen_stream[3].u_skid.gen_slot[1].number_q[2]`` to ``head_beat[146]/SI``).
- electrical: 13 of 13 passed, no pin over the slew limit.
- ir: 1.348% on VDD and 1.619% on VSS; drc, lvs, routing, clocks, sdc,
  crossings and the rest passed.
- levels failed: ``csirx_port: no run of its own has judged this GDS``.
  The build folder is a copy of run ``clean_make``'s partition, whose
  partition run was not in it.

``signoff run signoff/csirx_port.toml -j 8`` was then run in the same
build folder on the same partition files and ended ``SIGNOFF PASS
csirx_port: 28 passed`` (setup +8.375 ps at SS, hold +2.728 ps at FF,
IR 0.78% and 0.74%, ``build/signoff/csirx_port/report.json``).

The top's whole run was made again after it, on unchanged files (``make
-s build/csirx_top/final.gds`` ran nothing), with ``signoff run
signoff/csirx_top.toml -j 8 --record``; it took 56 min 43 s::

  SIGNOFF PASS csirx_top: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

- levels: ``build/signoff/csirx_port/report.json says PASS``.
- slack: setup +8.591 ps in ``func`` at SS
  (``gen_stream[5].u_skid.slot_ahead[2]`` to ``out0_data_reg[15]``), hold
  +9.44 ps at FF, as in the first run.
- power: 225.5 mW on the workload at TT, now with the six partitions'
  208.3 mW (17.2 mW in the first run, without them).
- ir: 1.4481% on VDD and 1.7451% on VSS (at most 2%), higher than the
  first run's 1.348% and 1.619% with the partitions' power counted.
- clocks: port skew 32.2 ps against 45.45 ps; clock slew 32.9 ps.
- all levels together: 140,205 cells (``all_levels_cells``).
