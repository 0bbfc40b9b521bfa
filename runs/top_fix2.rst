==========================================================================
Top: second repair round, timed in the sign-off modes
==========================================================================

.. Run top_fix2: the top's second repair round on the routed database of
   run clean_rebuild, flow at 88973e5

1. Why the flow's figures and sign-off's differed
=================================================

On the routed top of run ``clean_rebuild`` the final stage read setup at
-0.6 ps and ``signoff`` at -21.8 ps on the same path
(``gen_stream[3].u_skid.slot_ahead[0]`` to ``out0_data_reg[12]/D``). The
two read the same parasitics: the final stage's ``final.spef`` and
``signoff``'s ``parasitics/SS.spef`` differ only in their date line. The
difference is in the constraints: the SDC derates the clock network by
5% (early 0.95, late 1.05) in the sign-off modes only, since in the
flow's mode every timing update with the trunk's early and late delays
apart took ten times as long. On that path the launch branch leaves the
capture branch after ``clk_root_pad_0``: ``signoff`` put the launch clock
at 615.0 ps and the capture clock at 528.8 ps (with 43.8 ps of
reconvergence pessimism removed), the final stage at 585.7 ps and
556.6 ps (7.9 ps removed).

A probe (not a flow stage) read the final database and its SPEF at SS
and FF in one session and loaded the SDC with ``SIGNOFF_MODE`` set, as
the repair stages load it. It read the ``signoff`` figures exactly::

  func   setup -21.81 ps  hold -15.84 ps  slew misses 32
  shift  setup 589.00 ps  hold -15.84 ps  slew misses 32

2. The second repair round
==========================

``flow/lib/route_fix2.tcl`` (stage ``fix2-top``) reads the first round's
routed database (``routed_fix.odb``) and its extraction
(``flow/lib/extract.tcl``, 47 s), and times in those modes. It took
515 s on 12 threads::

  before    func   setup -21.81 ps  hold -15.84 ps  slew misses 32
  before    shift  setup 589.00 ps  hold -15.84 ps  slew misses 32
  15 reset-tree repeaters (BUFx2 to BUFx8) made BUFx10
  10 signal nets: 18 repeaters by distance, 2 driver buffers
  repair_design: 64 buffers on 61 nets, 4 cells resized
  repair_timing -setup: 33 resized, 2 cloned, 39 pin swaps; -21.81 to +0.12 ps
  repair_timing -hold: 11 hold buffers; -15.84 to +10.00 ps
  second setup pass: 2 resized, 7 pin swaps
  repaired  func   setup +4.13 ps   hold +10.00 ps  slew misses 0
  repaired  shift  setup 589.00 ps  hold +10.55 ps  slew misses 0
  97 new cells, 379 nets to route again

These figures read the extraction for the nets that the round did not
touch and no parasitics at all for the ones it did (EST-0027: the new
nets have no wire), so they are better than the routed result will be.

The reset trees: timed flat across the hierarchy in run
``clean_rebuild``, ``rst_n`` reached ``u_port5``'s reset logic 36.4 ps
after its 909 ps bound, 818 ps of it in the top's repeater tree from the
west edge, where the ``BUFx2`` to ``BUFx5`` repeaters took 47 to 107 ps
each. The partition's timing view hides that path (207 ps of slack at
``u_port5/rst_n``), so no repair sees it; the round resizes the trees'
small repeaters instead.

In the round's first run, legalisation moved the repeaters meant for the
west channel 37 to 54 um, to the south band or the north strip: the
channels beside the partitions hold no rows. Eight of the 32 slew misses
are on such nets, which cross the channel from the south band to the
north strip (up to 165 um, 278 to 296 ps edges at SS behind ``BUFx12f``
wire buffers, 390.7 ps behind a weaker driver). The committed round
therefore looks again after legalisation: every net on a new buffer
whose driver lies over 50 um from its farthest load gets a
double-width, double-spacing rule on M3 to M7 (``fix2_wide``), which
halves its wire's resistance, and its driver, if the round added it,
becomes ``BUFx12f``. 50 nets got the rule (the longest 141 um), 38
drivers were upsized, and the cells were legalised again.

3. Routing of the round
=======================

The round's routing (``fixroute2-top``: ``route_fix_wires.tcl`` with
``FIX_ROUND=2``, 12 threads, flow at 88973e5) started at 01:14 and did
not finish. Global routing left one tile over capacity by one track
(``congestion_fix2.rpt``), as in the first round. Detailed routing
reroutes the whole die in its first iteration:

- Attempt 1 (``route_fix2_drt.log``): 11,202 violations after the first
  iteration, 3,712 after the second (31 min); the third stopped at once
  on DRT-1231, ``gen_output[2].u_skid.skid_beat[126]/D``.
- Attempt 2, with that flop's five nets taken off: 14,961, then 7,452;
  the third iteration stopped at once on DRT-1231,
  ``gen_stream[4].u_skid.head_beat[135]/SE``.
- Attempt 3, with that flop's nets taken off as well: 18,605, 11,072,
  10,593, 8,536 (fourth iteration), 8,340 (fifth). It was stopped at
  the start of the sixth iteration, 4 h 14 min after the stage had
  started, since it was not converging and the session's time was
  running out.

Both new flops are ``SDFHx1_ASAP7_75t_L`` in ``MX`` orientation, like
the four that stopped the first round's routing in earlier runs, and
pin access again reported no pin without an access point
(``#stdCellPinNoAp = 0``). Each attempt starts from the wires that the
one before it left, violations included, and each started worse than the
one before. A retry that begins again from the repaired database, or
incremental global routing that keeps the guides of the nets that the
round did not touch, are the next steps; neither was tried.

4. Final stage, GDS and sign-off
================================

Not reached: with the routing unfinished there is no final database of
this round, no GDS, no ``signoff`` run and no own check on it. The
build folder's ``final.odb`` and ``final.gds`` are still those of run
``clean_rebuild``, and every top figure in the README and in
``signoff/pending`` comes from that run.

5. What the next attempt starts from
====================================

- ``make fix2-top`` rebuilds ``routed_fix2_placed.odb`` from the
  committed files, and ``make fixroute2-top`` routes it. In this run's
  build folder the repaired database is current: after the list below
  was added to the top's setup, which no stage before the round's
  routing reads, the earlier stages' stamps were renewed by hand.
- The two flops that stopped attempts 1 and 2 are listed in
  ``fix2_clear_instances`` (``flow/csirx_top/setup.tcl``), so their nets
  are routed afresh from the first attempt.
- Not yet tried: a retry that reloads the repaired database instead of
  continuing on the failed attempt's wires, and incremental global
  routing (``global_route -start_incremental`` before the round's edits,
  ``-end_incremental`` after them) so that the untouched nets keep their
  guides.
