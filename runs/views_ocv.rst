==========================================================================
Views with OCV: the partition's input constraints derated
==========================================================================

.. Run views_ocv: the top rebuilt from its synthesis on partition views
   whose input constraints carry the partition's derates
   (flow/lib/abstract.tcl at c0b6074), on the partition of run
   clean_make; stopped in the first repair round's routing when its
   machine was shut down

1. Cause
========

In run ``west_rows`` the top's whole ``signoff`` passed (setup +8.6 ps
in ``func`` at SS, hold +9.4 ps at FF), while the project's flat timing
of both final netlists with their extractions failed: setup -11.1 ps at
SS (the crossbar's ``gen_stream[5].u_skid.marker_ready[1]`` into
``u_port5``'s marker queue) and hold -8.9 ps at FF (trio inputs into
``u_port4``'s deskew). Both misses end inside a partition, which the
top's sign-off times through the partition's Liberty view.

The views were read against the routed partition of run ``clean_make``
in OpenROAD sessions of one corner each, with the SDC of the views:

- The partition timed alone after ``unset_timing_derate`` gave the
  views' setup and hold values to within 0.01 ps.
- With its 5% derates it gave a hold constraint of 82.0 ps on
  ``trio1_data[3]`` at FF, against 71.9 ps in the view, and a setup
  constraint of 319.2 ps on ``stream_marker_ready[1]`` at SS, against
  287.9 ps in the view.

``write_timing_model`` thus writes an input's constraints from the
nominal delays of the partition's data path and clock tree. The top's
own derates act on the view's delay arcs and not on its constraint arcs,
so the top's sign-off timed the partitions' inputs without the
partition's derates: up to 31.3 ps optimistic for setup and 22.9 ps for
hold at SS, and 19.3 ps and 14.3 ps at FF (section 2). The whole
``signoff`` results of runs ``clean_make`` and ``west_rows`` were made on
such views.

2. Change
=========

``flow/lib/abstract.tcl`` (c0b6074) corrects each view after
``write_timing_model``. Each constrained input gets one more input
delay, from the falling edge of each related clock, of +2 ns for setup
and -2 ns for hold; its worst slack at the port is read with the derates
and without them, and the difference is added to each setup or hold
value of that input and edge (``doc/implementation.rst`` section 4.6).
The delays of the SDC count from a reference pin and cannot be replaced,
so the step adds a delay of its own. It reads the ports' slack
properties rather than paths: in this OpenSTA, ``find_timing_paths
-through`` after an earlier filtered search returned no path.

On the partition of run ``clean_make``, each view had 298 values
changed, reported in ``build/csirx_port/abstract/csirx_port_CORNER.derate.rpt``:

======  =====================  =====================
Corner  Largest setup change   Largest hold change
======  =====================  =====================
SS      31.318 ps              22.906 ps
TT      23.314 ps              17.199 ps
FF      19.328 ps              14.263 ps
======  =====================  =====================

3. Run
======

The top was rebuilt from its synthesis on those views, with the
partition's build of run ``clean_make`` copied into a build folder of
its own, in which only the view stages ran again. Stage times on 12
threads (``build/csirx_top/logs/times.txt`` of that folder)::

  synth-top 26 s        place-top 148 s      route-top 2572 s
  floorplan-top 123 s   cts-top 124 s        eco-top 974 s
  scan-top 7 s          grt-top 1119 s       fix-top 302 s
  global-top 396 s

- Global routing: setup -23.5 ps in the flow's mode.
- Detailed routing: 0 violations.
- First repair round (``fix-top``), its own report in ``func``: setup
  +0.91 ps, hold +10.01 ps, 2 pins over the slew limit.
- The first round's routing (``fixroute-top``) stopped on DRT-1231 (a
  pin without an access point) on the ``SI`` pin of
  ``gen_stream[2].u_skid.skid_beat[137]``; the stage's retry in the same
  session, with that flop's wires taken off, stopped again on the ``SE``
  pin of ``gen_stream[2].u_skid.skid_beat[130]``. The third attempt was
  still routing when the machine was shut down.

The build folder was lost with the machine. The figures above were read
from the stage logs while the run went on; the logs themselves are gone.

4. What it decided
==================

- The views' correction stands; the top is built again on it in run
  ``make_signoff`` (``runs/make_signoff.rst``).
- A retry of the repair rounds' routing in the same session had not
  converged in runs ``clean_make`` and ``west_rows``, and stopped again
  here. From 8cd7dcb a stop on DRT-1231 lists its instances in the
  round's access file (``route_fix_access.txt``, and ``route_fix2_access.txt`` and
  ``route_fix3_access.txt`` for the later rounds) and ends the session with exit code
  3, and the stage's recipe starts a new session, up to four, each
  taking off the wires of every instance listed so far.
