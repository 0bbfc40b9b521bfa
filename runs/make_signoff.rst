==========================================================================
Make signoff: both levels from an empty build folder, views with OCV
==========================================================================

.. Run make_signoff: make -j2 signoff SIGNOFF_FLAGS=--record from an
   empty build folder on a new machine, with the files of 446dd6a
   (partition views with the partition's derates, c0b6074; the repair
   rounds' routing in new sessions after a DRT-1231 stop, 8cd7dcb)

The build folder of runs ``west_rows`` and ``views_ocv`` was lost with
their machine. On a new machine of the same kind (15 cores, 48 GiB,
``Intel(R) Xeon(R) Processor @ 2.00GHz``) ``make -j2 signoff
SIGNOFF_FLAGS=--record`` was started at 05:50:39 UTC from a clean
checkout of 446dd6a with ``build/`` pointed at an empty folder. No file
that a stage reads was changed while it ran. ``-j2`` lets the top's
synthesis run beside the partition's stages, and the partition's
``signoff`` beside the top's stages.

1. Partition
============

From synthesis to its three Liberty views the partition took 92 min on
8 threads, against 37 min in run ``clean_make`` on another machine of
the kind; its stage times (``build/csirx_port/logs/times.txt``)::

  synth-port 75 s         cts-port 207 s         final-port 79 s
  floorplan-port 46 s     grt-port 506 s         gds-port 9 s
  scan-port 12 s          route-port 4299 s      abstract-port 5 s
  global-port 38 s        eco-port 138 s         abstract-port-SS/TT/FF 31, 32, 39 s
  place-port 45 s

Each stage but ``eco-port`` took 2.0 to 2.7 times as long as in run
``clean_make``. Detailed routing ended with 0 violations.

The view stage changed 298 constraint values in each view
(``build/csirx_port/logs/abstract_CORNER.log``):

======  =====================  =====================
Corner  Largest setup change   Largest hold change
======  =====================  =====================
SS      30.924 ps              22.656 ps
TT      23.479 ps              16.895 ps
FF      19.505 ps              13.912 ps
======  =====================  =====================

These differ from run ``views_ocv``'s by up to 0.39 ps: the partition
built here is not the same as run ``clean_make``'s (its setup slack
below is 6.0 ps against 8.4 ps). Builds of the partition on 8 threads
from the same files have differed between machines before
(``runs/clean_rebuild.rst``); the cause was not traced.

The partition's whole run (``signoff run signoff/csirx_port.toml -j 8
--record``, beside the top's floorplan and placement stages) took
18 min 5 s::

  SIGNOFF PASS csirx_port: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

- slack: 39 of 39 items passed; setup +6.011 ps in ``func`` at SS, hold
  +2.077 ps at FF (``build/signoff/csirx_port/report.json``).
- clocks: insertion delay 209.1 ps (mean), skew 48.9 ps, port skew
  23.8 ps.
- ir: 0.783% on VDD (5.48 mV) and 0.739% on VSS, at most 1%.
- power: 34.71 mW on the workload at TT; 22,340 cells after synthesis,
  27,102 placed.
- bench, coverage, mutants, gatesim, equiv, drc, lvs and the rest passed.

2. Top
======

The top's stages on 12 threads, on the views of section 1
(``build/csirx_top/logs/times.txt``)::

  synth-top 68 s        global-top 565 s      cts-top 293 s
  floorplan-top 261 s   place-top 333 s       grt-top 2016 s
  scan-top 15 s         route-top 5333 s      eco-top 1735 s
                                              fix-top 579 s

- Global routing, in the flow's mode (``timing_global_route.summary``):
  setup -22.0 ps (494.6 ps in all), hold +7.8 ps, against -23.5 ps in
  run ``views_ocv`` and -115.0 ps in run ``west_rows`` (nominal views).
  Its worst path is the crossbar's ``gen_stream[5].u_skid.marker_ready[0]``
  into ``u_port5`` (arrival 973.2 ps, required 951.2 ps): the kind of
  path on which flat timing of run ``west_rows`` failed
  (``marker_ready[1]`` into ``u_port5``'s marker queue) while that run's
  top, on the nominal views, passed.
- Detailed routing: 0 violations after eight iterations (14,041 after
  the first), in 2.07 times run ``views_ocv``'s 2,572 s.
- Routed ECO (``logs/routed_eco.log``, sign-off modes at SS and FF):
  before it, setup -43.10 ps in ``func``, hold -35.04 ps, 180 pins over
  the slew limit; after its threshold-voltage swaps setup -16.39 ps,
  hold -35.04 ps, 157 slew pins.
- First repair round (``fix-top``, ``logs/routed_fix_placed.log``), in
  ``func`` on the routed wires and placement estimates for its own
  cells: 67 slew repeaters and 2 driver buffers (setup then -21.50 ps),
  setup repair to -5.17 ps, hold repair; at its end setup +5.88 ps, hold
  +10.00 ps, no pin over the slew limit (``shift``: setup 493.37 ps, hold
  +10.00 ps). 370 new cells, 5,532 moved, resized or fixed, 762 nets to
  route again. Run ``views_ocv``'s first round had ended at setup
  +0.91 ps and 2 slew pins.

- The first round's routing (``fixroute-top``) cleared the wires of 29
  nets on the six instances of the round's list and routed for 46 min
  before it stopped on DRT-1231 on the ``SI`` pin of
  ``out0_data_reg[65]``. The session listed the flop in
  ``route_fix_access.txt`` and ended with exit code 3, as meant; the
  second session then failed at once (``no instance
  out0_data_reg[65]``): the script had taken the backslashes out of the
  name that the router printed (``out0_data_reg\[65\]``), while the
  database's name keeps them, as the names on the round's list do. The
  make run ended there with exit code 2, 5 h 37 min (20,212 s) after
  its start. The name is now kept as printed; that fix has not yet run.

3. State at the end of the session
==================================

The build folder holds every stage of both levels up to the top's first
repair round (``routed_fix_placed.odb``) and the partition's whole
``signoff``. The top's first round's routing, the second and slew
rounds, the final stage, GDS, the top's whole ``signoff`` and the own
checks have not run on the corrected views, so the top is not signed
off on them. ``make signoff`` was not timed to its end: on this
machine its stages up to the stop took 5 h 37 min.
