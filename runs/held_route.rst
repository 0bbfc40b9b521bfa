==========================================================================
Held route: the partition rebuilt on a new machine, held repair routing
==========================================================================

.. Run held_route: the partition from the committed files to its views
   and whole sign-off on a new machine, routing of the top's repair
   rounds that holds the unchanged nets' wires, and the top begun again

The machine of the earlier runs was replaced, and with it the build
folder. This run was made on a new machine of the same size (15 cores,
48 GiB, ``Intel(R) Xeon(R) Processor @ 2.00GHz``) in an empty build
folder, with ``make -j3 gds-top`` at 2c0c353 (RTL of 435fd7b). Its
stages took about twice as long as on the earlier machine (section 1).
The top could not reach GDS and its sign-off in one session at that
speed, so the repair rounds' routing of the top was changed to route
only the nets that a round changes (section 2).

1. Partition
============

``make -j3 gds-top`` built the partition from synthesis, on 8 threads
(stage times in s; in brackets those of run ``deskew_cut`` section 7 on
the earlier machine)::

  synth-port 86 (56)       floorplan-port 34 (26)   scan-port 10 (7)
  global-port 25 (23)      place-port 54 (35)       cts-port 200 (100)
  grt-port 539 (255)       route-port 4937 (2242)   eco-port 441 (239)
  fix-port 249 (150)       fixroute-port 4494 (3420, two sessions)
  final-port 91 (57)       gds-port 12 (6)

and its LEF and three Liberty views in 135 s.

Through global routing the flow's figures equal those of run
``deskew_cut`` section 7: at the tree stage ``clk`` 165.8 to 218.8 ps at
SS, setup +9.5 ps and hold +9.4 ps, and at global routing setup +6.6 ps
and hold +10.0 ps. From detailed routing on they differ by a few
picoseconds: the repair round ended at setup +11.79 ps and hold
+10.03 ps in ``func`` (+14.02 ps and +10.01 ps there), and its routing
ran to 0 violations in one session, without the stop on DRT-1231 of
that run. The cause of the difference was not traced; the earlier
machine was an ``AMD EPYC``. The final stage read ``clk`` 154.9 to
208.5 ps at SS (mean 190.4 ps, skew 53.5 ps; 155.5 to 207.0 ps, mean
190.5 ps there), setup +15.9 ps and hold +9.9 ps in the flow's mode.

``make signoff-port SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` at 2c0c353,
beside the top's first stages, ended::

  SIGNOFF PASS csirx_port: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

======================================  ====================================
Item                                    Figure
======================================  ====================================
Setup slack, worst mode and corner      +15.9 ps (``func``, SS)
Hold slack, worst mode and corner       +9.9 ps (FF)
Clock, ``clk`` at SS                    mean 190.4 ps, skew 53.5 ps;
                                        port skew 16.0 ps
Static IR drop, VDD                     0.98%, over its pins
Power, ``test=workload`` at TT          35.33 mW
Cells counted by sign-off               22,732 (24,572 after synthesis)
Routed utilization                      56.6%
Coverage, lines and branches            98.0% and 98.2%
Mutants, all and control                28 of 30, 17 of 20 caught
======================================  ====================================

``runs/signoff.csv`` holds this run's record of the partition. The
project's own checks on this partition passed: ``check-scan-port``
(4,836 flops on 5 chains), ``check-four-state-port`` (537 checks of 8
control outputs, 0 errors), ``audit-final-port`` (0 unapproved cells,
SLVT 16.3% of 29,408 logic instances) and ``check-routed-port``
(utilization 56.6%, target 54.0%).

2. Held routing of the top's repair rounds
==========================================

(Since 147894b no block uses held routing: it left violations that the
router could not clear, and corner-spacing markers of the kit's deck
that the router did not see; ``runs/held_pass.rst``.)

The detailed router reroutes every regular net in its first
iterations, however few nets a repair round changed: in run
``deskew_top`` the top's three repair rounds' routing took 2,954 s,
2,868 s and about 1,500 s on 12 threads. ``flow/lib/route_hold.tcl``
(8fe5d54) makes each net that keeps its wire a special net for the
round's routing, with a special wire of the same shapes, so that global
and detailed routing route only the changed nets around them:

- the shapes are the database's own: its path iterator gives each
  segment and via; the router's patches (a path's ``RECT``), which the
  iterator leaves out, are read from a DEF of the block written for the
  purpose;
- each held net's own wire is detached and kept aside, since the
  router's write-back took the wire off a special net in a first try,
  and its guides are kept aside, since the router stopped on a special
  net's guides (DRT-0218); both are put back after routing;
- the access points of the earlier routing are cleared first: with
  them, the router's write-back crashed (signal 11 in
  ``dbITerm::setAccessPoint``).

``route_fix_wires.tcl`` holds the nets where a block's setup sets
``fix_route_hold``: the top's does, the partition's does not, so the
partition's flow is as signed off.

Tries, in a scratch folder outside the build:

- On the flow scripts' example design ``gcd`` of the ``asap7`` platform,
  routed there: the held nets' special wires, drawn by KLayout from a
  DEF, covered exactly the routed nets' shapes on every layer; with the
  wires of 42 of 431 nets taken off, held routing took 23 s and ended at
  0 violations, and no held net's wire changed. The platform's KLayout
  deck (``asap7.lydrc``) found the same markers in that GDS as in the
  GDS of the original routing, but for one more of its unnamed category
  (ten against nine, polygons of about 24 by 20 nm, the kind of the
  other nine); it was not traced.
- On the partition's routed database of section 1: the special wires
  of all 29,957 nets covered exactly the routed shapes on M1 to M6 and
  V1 to V5 (601,066 boxes and 49,663 patches; 35 s). With the wires of
  484 signal nets taken off, held routing took 1,132 s on 6 threads
  (beside the partition's own routing on 8), through six iterations
  to 0 violations; the 29,473 held nets' wires were unchanged, every
  cut net had a wire and no net broke the antenna rule. Its first
  iteration, over the whole block, took 6 min 34 s, against 21 min 18 s
  for the first iteration of the partition's full routing on 8 threads.
- The platform's KLayout deck on that partition's GDS, with and without
  the held routing: the whole deck was stopped by hand after 35 minutes
  in its front-end rules, and a run-time copy with only the metal and
  via rules had not finished after 3 hours (in the V1 enclosure rules)
  when it was stopped for the landing. The same metal and via deck on
  three 30 by 30 um windows cut from both GDS (lower left
  corners at 20,20, 70,60 and 40,90 um) gave 4,702, 2,031 and 1,986
  markers without and 4,703, 2,033 and 1,980 with held routing, of the
  same rules; most are the deck's markers on the kit's cells and at the
  windows' edges (M2.A.1 and M3.A.1 alone 4,111, 1,723 and 1,674), and
  single rules differ by up to 4 either way (M3.W.1 232 and 235, 65 and
  61), as the rerouted nets differ. This does not tell whether held
  routing adds a real violation; the top's whole ``signoff`` is the
  first full DRC deck on it.

3. Top
======

The top was started again from synthesis on the views of section 1, on
12 threads, beside the partition's sign-off::

  synth-top 64 s           floorplan-top 213 s      scan-top 11 s
  global-top 491 s         place-top 313 s          cts-top 305 s

At the tree stage the partitions' pins averaged 361.3 ps at SS and the
top's registers were padded to a mean of 552.8 ps (534.7 to 572.4 ps,
target 551.8 ps); setup +12.6 ps and hold -1.3 ps in the flow's mode.
Global routing (``grt-top``, 1,965 s) left two gcells of the north
strip one track over capacity, as in run ``deskew_top``, with setup
-15.5 ps (TNS -266.2 ps) and hold +4.3 ps in the flow's mode.

Detailed routing (``route-top``, 5,773 s) ended its first iteration
after 23 min 52 s with 13,196 violations and its second after 31 min 5 s
with 2,692, and reached 0 violations in its seventh; no net broke the
antenna rule. The routed ECO stage (``eco-top``) had just started when
the run was stopped for the landing; it starts again from the routed
database.

Before the routed ECO, ``make -j3 gds-top`` was started again, so that
the repair rounds' routing stamps list ``route_hold.tcl``; the top's
synthesis ran again (58 s), since its setup had changed after it, and
wrote the same netlist byte for byte, so no later stage ran again.

4. Not run
==========

- The top's layout from the routed ECO on: its repair
  rounds with held routing, GDS, views, its whole ``signoff``, ``make
  checks`` and ``check-flat-timing`` on the new netlists. The top's
  figures in the README remain those of run ``deskew_top``.
- ``make test`` and ``.ci/run`` as a whole before the landing; the flow
  change touches only the top's repair rounds, which no test runs.
- A DRC deck on held routing (section 2).
