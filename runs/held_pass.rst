==========================================================================
Held pass: why the top's held repair routing stopped, and its removal
==========================================================================

.. Run held_pass: the stop of make signoff at ad8fdc6 in the top's first
   repair round's routing, the tries that traced it, and the top begun
   again with its repair rounds routed whole

``make signoff`` from a clean checkout of ad8fdc6 stopped in the top's
first repair round's routing (``fixroute-top``): ``route_check`` found
20 violations left in ``build/csirx_top/route_fix_drc.rpt``. That stage
was the first to use held routing (``flow/lib/route_hold.tcl``,
``fix_route_hold``; ``runs/held_route.rst`` section 2), which makes each
net that keeps its wire a special net for the round, so that the router
routes only the nets that the round changed. This run traced the stop to
held routing itself (sections 2 and 3), and the top's repair rounds
route the whole die again since 147894b (section 4).

The machine of run ``held_route`` was replaced again, and with it the
build folder. This run was made on a machine of 15 cores and 48 GiB
(``AMD EPYC``), in an empty build folder, with ``make -j3 gds-top``.

1. Partition
============

The partition was built from synthesis at 55bb03c (the RTL of 435fd7b),
on 8 threads (stage times in s)::

  synth-port 45            floorplan-port 25        scan-port 7
  global-port 24           place-port 29            cts-port 102
  grt-port 250             route-port 2402          eco-port 216
  fix-port 130             fixroute-port 1799       final-port 46
  gds-port 6               views 59

Its figures equal those of run ``held_route``: the repair round ended at
setup +11.79 ps and hold +10.03 ps in ``func`` (42 new cells, 3,272
moved, resized or fixed, 86 nets to route again), its routing (the
whole die, as the partition's flow has always done) ran 7 iterations to
0 violations in one session, and the final stage read setup +15.9 ps and
hold +9.9 ps in the flow's mode. Its whole ``signoff`` was not run in
this run.

2. Held routing on the partition's repair round
===============================================

To see what held routing does on a real repair, the partition's
``routed_fix_placed.odb`` of section 1 was routed with
``fix_route_hold`` set, in scratch folders outside the build, on 6
threads. The repair stage of 55bb03c records the cells that it placed
anew (new, moved, or given a master of other shapes; 43 here) in the
database, and held routing routes again every net whose wire meets one
of them (outline + 0.1 um, M1 to M3): 86 nets without wires and 317
beside those cells.

- With the flow of 55bb03c, the first held pass went 1,008, 103, 51, 6,
  6 and then 2 violations (an M2 metal spacing and an M2 short) for most
  of the rest of its 50
  iterations (22 min). A second pass, in a new session, routed the 4
  nets that the violations named and the 78 around them to 0 violations
  in 3 iterations. So held routing can leave violations against held
  wires that the router cannot move, as the top's stage did.
- OpenROAD's own checker (``drt::check_drc``), run afresh on each
  database, found 519 markers on that held result and 426 on the same
  round routed whole (section 1), as on the routed and ECO databases
  before it. Of the difference, 97 markers are corner spacing (121
  against 24). Of the markers that the held result has and the whole one
  has not, 95 are corner spacing between a held net and a net routed in
  the round; the router had reported none of them.
- The kit's deck (``asap7.lydrc``), its rules M2.S.1, M2.S.6, M3.S.1 and
  M3.S.6 only, run by KLayout on the two GDS (``flow/lib/gds.sh``) in
  windows of each marker's box grown by 1 um, for the first 40 of those
  95 markers: the held layout had 48 markers (12 M2.S.6 and 36 M3.S.6,
  corner-to-corner spacing under 20 nm) in 39 windows, the whole one 1
  (M2.S.6) in 1 window; neither had an M2.S.1 or M3.S.1 marker there.
  M2.S.6 and M3.S.6 are not among the rules that
  stock blocks break, so ``signoff``'s drc fails on them. The router does
  not judge corner spacing against a held (special) wire.

The flow of bb90e77 tried to route those markers away:

- The checker shares the router's state within a session. Run in the
  session that had routed, after the held nets were released, it found 5
  markers on a result on which a fresh session found 519; run before
  routing in a
  session (on the flow scripts' example design ``gcd``), the router then
  gave a held net a wire. So each held pass ended its session, and the
  next session ran the checker in an OpenROAD of its own on the pass's
  database.
- A second ``global_route`` in one session, on nets that had changed
  between held and routed, gave guides that the detailed router rejected
  (DRT-0218, on ``gcd``); one pass a session avoids it.
- Routing the nets of each held-against-routed marker again, with the
  wires within 0.5 um on every layer: 83 markers gave 1,927 nets to
  route, and the router stood at 21 violations after 10 iterations
  (stopped). With only the two nets of each marker: the second pass
  (83 markers and the first pass's 2 violations; 149 nets and 94 more)
  ran 927, 77, 18, 2, 1, 1, 0, and the checker then found 71 markers
  between a held and a routed net. Each pass routes new wires beside held
  ones, so the markers fall slowly; the try was stopped there.

3. Top, held
============

The top was built from synthesis on those partition views, on 12
threads, with the flow of 55bb03c and bb90e77::

  synth-top 34             floorplan-top 143        scan-top 7
  global-top 232           place-top 163            cts-top 121
  grt-top 1070             route-top 2711           eco-top 770
  fix-top 290

Through the repair stage its figures equal those of run ``held_route``
where both have them: at the tree stage registers mean 552.8 ps against
a target of 551.8 ps, setup +12.6 ps and hold -1.3 ps in the flow's
mode; at global routing setup -15.5 ps (TNS -266.2 ps) and hold +4.3 ps;
detailed routing 13,196, 2,692, 2,184, 73, 8, 8 and 0 violations. The
routed ECO took ``func`` from setup -55.98 ps and hold -27.62 ps (43
slew misses) to -14.60 ps and -27.62 ps (34), and the first repair round
to setup +3.55 ps and hold +10.01 ps in ``func`` and hold +5.40 ps in
``shift``, with 3 slew misses (246 new cells, 262 placed anew, 535 nets
to route again).

Its held routing (bb90e77) held 26,279 nets and routed 571 without
wires and 1,788 beside the cells placed anew. The first pass ran 10,710,
1,904, 1,327, 146, 42, 36, 36, 23 and 23 violations in its first nine
iterations, twice: the first time OpenROAD was killed for memory (31.6
GB resident, beside a scratch run of section 2), the second time it was
stopped by hand, when held routing was given up.

4. Top, routed whole
====================

Since 147894b the top's setup no longer sets ``fix_route_hold``, so its
three repair rounds route the whole die, as in run ``deskew_top``
(2,954 s, 2,868 s and about 1,500 s on 12 threads there), where they
reached 0 violations. ``route_fix_wires.tcl`` and ``route_hold.tcl`` are
those of 55bb03c, with which the partition's repair routing of section 1
was made, so the partition was not built again. The top was started
again from its floorplan (its setup changed), on 12 threads. Its
figures through the repair stage equal those of section 3 (route-top
2,084 s, 0 violations after 7 iterations; the repair round setup
+3.55 ps and hold +10.01 ps in ``func``). Its first round's routing of
the whole die stopped on DRT-1231 twice, at the SE pins of
``gen_stream[3].u_skid.head_beat[22]`` and
``gen_stream[5].u_skid.skid_beat[57]`` (one session's first iteration
left 2,133 violations); the third session, clearing both
flops' nets, was running when the run ended for the landing.
Run ``whole_rounds`` (``runs/whole_rounds.rst``) continued this build
folder from that stage.

5. Not run
==========

- The top's repair rounds routed whole on this machine, its GDS, views,
  whole ``signoff``, ``make checks`` and ``check-flat-timing``.
- The partition's whole ``signoff`` on this build.
- The kit's whole deck on any held layout; only the four rules and 40
  windows of section 2.
