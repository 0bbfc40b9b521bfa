==========================================================================
Clean make: ``make signoff`` from an empty build folder
==========================================================================

.. Run clean_make: make -j3 signoff from an empty build folder on a new
   machine, started with the files of 9ef0bc0; the top's second repair
   round with the later capture edges of 17a5022

The build folder of the earlier runs was lost with its machine. On a new
machine of the same kind (15 cores, 48 GiB) ``make -j3 signoff`` was
started from an empty ``build/`` at 14:45:53 with the files of 9ef0bc0.
Two files that its later stages read were changed while it ran, each
before make reached the first stage that reads it (section 3): the
second repair round (``flow/lib/route_fix2.tcl``,
``flow/lib/useful_skew.tcl``, 17a5022). The changes of a520d6f (section
4) came after the stages that they touch had run. ``-j3`` let the top's
synthesis run beside the partition's stages and the partition's
``signoff`` beside the top's.

1. Partition
============

From synthesis to its three Liberty views the partition took 37 min on
8 threads; its stage times (``build/csirx_port/logs/times.txt``)::

  synth-port 32 s         cts-port 78 s          final-port 47 s
  floorplan-port 20 s     grt-port 191 s         gds-port 6 s
  scan-port 6 s           route-port 1591 s      abstract-port 3 s
  global-port 15 s        eco-port 181 s         abstract-port-SS/TT/FF 19, 21, 19 s
  place-port 23 s

The machine ran these stages about three times as fast as the one of run
``clean_rebuild`` (route-port 1,591 s against 4,966 s). The database is
that of run ``port_closure``, not of run ``clean_rebuild``: ``clk``
insertion at SS 185.4 to 232.5 ps (mean 209.2 ps, skew 47.1 ps,
``build/csirx_port/final_latency.rpt``), wire length 191,891 um and
34.71 mW, as in ``port_closure``.

``signoff run signoff/csirx_port.toml -j 8`` on its final database and
GDS took 601 s::

  SIGNOFF PASS csirx_port: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults

with setup +8.375 ps and hold +2.728 ps, the figures of ``port_closure``.

2. Top: placement to the first repair round
===========================================

Stage times on 12 threads (``build/csirx_top/logs/times.txt``)::

  synth-top 26 s          cts-top 139 s          fix-top 411 s
  floorplan-top 128 s     grt-top 1190 s         fixroute-top 2835 s
  scan-top 7 s            route-top 2210 s       extract-top 23 s
  global-top 381 s        eco-top 646 s
  place-top 170 s

Detailed routing (``route-top``) left 13,063 violations after its first
iteration, against 13,048 in run ``clean_rebuild``, and ended at 0. The
repair stage (``fix-top``) read setup -50.0 ps and 157 slew pins before
it and -0.6 ps and 2 slew pins after it, on estimates; 302 new cells and
751 nets to route again.

The repair's routing (``fixroute-top``) did not end clean. Its first
attempt left 681 violations after the first iteration (6,419 in run
``clean_rebuild``) and stopped in the second on DRT-1231 at
``u_regs.u_handshake.u_acknowledge_sync.async_in[0]/SI``, a flop not on
the stage's list. The stage took that flop's five nets off and routed
again; the retry went from 6,465 violations in its first iteration to
635 and stayed at 635 to its 64th iteration. The stage then added fill
and the mesh straps and ended without an error, since nothing in it
read the router's count: 439 metal-spacing, 67 short, 69 end-of-line
keep-out, 29 cut-spacing and 31 other violations, most of them between
clock nets and the VDD and VSS rails on M1 and M2
(``build/csirx_top/route_fix_drc.rpt``). The next stages ran on that
database.

3. Second repair round with later capture edges
===============================================

Before make reached the round, ``flow/lib/useful_skew.tcl`` was added to
it (17a5022): after the setup repair, each flop that captures a path
under 20 ps in ``func`` gets its clock through a ``BUFx4`` (SLVT) of
its own where the paths that it launches keep over 40 ps and its D pin's
hold over 30 ps. Tried first on the tree stage's database with placement
estimates, it took ``out0_data_reg[14]`` from -6.3 to +14.4 ps of setup
at SS with its D pin's hold from 33.3 to 18.4 ps at FF (the buffer adds
21.7 ps at SS and 16.1 ps at FF).

In this run the round (``fix2-top``, 365 s) read the first round's
database with its 635 violations and its extraction::

  before    func   setup -117.77 ps  hold 7.06 ps   slew misses 17
  slew repaired    setup  -91.80 ps
  setup repaired   setup  +10.16 ps
  7 skew buffers   setup  +10.63 ps   (11 flops under 20 ps, 4 left for
                                       D-pin hold of 18.9 to 28.0 ps)
  repaired  func   setup  +10.63 ps  hold 10.00 ps  slew misses 0
  repaired  shift  setup  584.72 ps  hold  6.97 ps  slew misses 0
  29 long stages, 26 drivers upsized; 102 new cells, 278 nets to route again

The setup before the round (-117.8 ps, against -21.8 ps on the first
round's database of run ``clean_rebuild``) was read on the extraction of
a database with 635 violations, shorts among them.

4. Routing checks
=================

After this run, both routing scripts stop when the router leaves any
violation (``flow/lib/route_check.tcl``, a520d6f): the stage deletes the
router's report before routing and, after it, fails on a missing report
or on one that lists a violation. Run by hand on the reports of this
run, it failed on the first round's (``route_check: 635 violations left
in build/csirx_top/route_fix_drc.rpt``), failed on a missing file, and
passed on ``route-top``'s empty report. The flop of section 2 joins
``fix_clear_instances``, whose nets are routed afresh before the first
attempt. Both changes alter the stamps of the routing stages, so the
next ``make`` routes the first repair round again, with the check; the
databases of this run from ``fixroute-top`` on are not what the
committed flow gives.

5. Second round's routing
=========================

The round's routing (``fixroute2-top``, 7 threads) went from 2,919
violations after its first iteration (3,906 in run ``top_fix2b``) to 328,
259, 2 and 0: the first round's 635 were gone with the die's rerouting.
The stage then stopped on ``invalid command name "check_route_report"``
after 55 min, before it wrote its database: ``route_fix_wires.tcl`` had
been edited while the stage ran (a520d6f), and OpenROAD reads a script
as it runs it, so the stage saw the new call at its end but not the new
``source`` line at its start. ``make signoff`` stopped there, 3 h 54 min
after it had started. The stage was run again on its own
(``make -o build/csirx_top/routed_fix2_placed.odb
build/csirx_top/routed_fix2.odb``), with the route check; its first
iteration again left 2,919 violations.

Before that run, the stamps of the stages that the edits of a520d6f
touch but do not change were rewritten (the partition's and the top's
``routed`` stage, whose router reports are empty, and every top stage
before the first repair round's routing, which read ``fix_clear_instances``
nowhere), and ``make -s`` on them then ran nothing. The stamps of the
first round's routing and of every stage after it were left as they
were, so that the next ``make`` routes that round again.

6. Final stage, sign-off modes and whole sign-off
=================================================

The final stage (80 s) read, in the flow's own mode, setup +19.1 ps and
hold +11.2 ps; the GDS took 26 s. ``modes-top`` (112 s) read the same
database in the sign-off modes::

  signoff_func   setup met (worst +0.01 ps)  hold +5.6 ps  5 slew pins
  signoff_shift  setup 584.9 ps              hold +5.7 ps  5 slew pins

The worst setup path runs from ``gen_stream[3].u_skid.gen_slot[1].target_q[0]``
to ``out0_data_reg[4]``: launch clock 691.4 ps, capture clock 601.3 ps
at SS with 53.5 ps of reconvergence pessimism removed. The round had
passed over that register for a later edge, its D pin's hold being
28.0 ps (under 30 ps). Clock latency at the top's own registers
(``final_latency.rpt``): ``clk`` 594.7 to 661.8 ps at SS (skew 67.0 ps),
410.8 to 459.3 ps at FF, against 555.1 to 599.1 ps and 380.4 to 416.6 ps
in run ``top_fix2b``. The partitions' ``clk`` pins had stood at 370.7 to
414.5 ps at SS before the first round's pads, against 357.7 to 402.1 ps
in run ``clean_rebuild``. The cause of the later tree was not traced.

The slew pins at SS: ``_26815_/A1`` 287.5 ps, ``slew_rep_118538/A``
284.3 ps, ``_26788_/A1`` 269.9 ps, ``place14442/A`` 267.8 ps and
``out0_data_reg[65]/D`` 250.9 ps.

``signoff run signoff/csirx_top.toml -j 8 --record`` on the final
database and GDS took 53 min 44 s::

  SIGNOFF FAIL csirx_top (not signed off): 27 passed; failed: slack;
  open: electrical; not applicable: frozen, antenna, rebuilt, faults,
  record

- slack: every item passed (setup +0.009 ps in ``func`` at SS, hold
  +5.625 ps); the check failed only because the ``csirx_top:slack`` row
  of ``signoff/pending`` no longer named a miss. The row has been taken
  out.
- electrical: 5 pins over 250 ps at SS, 4 at TT, 3 at FF in each mode,
  worst ``_26815_/A1`` 287.5 ps at SS.
- drc, lvs, routing, ir, clocks and the rest passed.

7. Own checks
=============

``make -k CHECK_THREADS=2 modes-top check-flat-timing audit-final-top
check-routed-top check-scan-top check-four-state-top`` beside the
sign-off run:

- flat timing fails: ``func`` SS setup -45.9 ps (5,729.4 ps in all), the
  crossbar's ``gen_stream[5].u_skid.marker_ready[0]`` into ``u_port5``'s
  marker queue; ``clk`` 522.3 to 706.8 ps at SS (latest
  ``out2_data_reg[6]``), skew 113.0 ps; FF hold -10.2 ps in ``func`` and
  -10.1 ps in ``shift`` (trio inputs into ``u_port4``'s deskew).
- cell audit of the final top: pass, 27,300 logic instances, SLVT 14.5%.
- routed floorplan check of the top: pass.
- scan shift of the top: pass, 32,258 scan flops on 33 chains, 180 s.
- four-state run of the top: pass, 67 s.

8. Time of a full build
=======================

The stages took 2,252 s for the partition (to its views) and 11,098 s
for the top from its floorplan to its GDS: 3 h 42.5 min in series, with
the top's synthesis beside the partition. With the top's whole
``signoff`` (54 min; the partition's ran beside the top's stages), a
``make signoff`` on this machine kind takes about 4 h 40 min, if its
first repair round routes clean on its first attempt. It was not run as
one ``make`` from end to end (section 5).
