==========================================================================
Top: second repair round routed without the wide rule
==========================================================================

.. Run top_fix2b: the top's second repair round (flow/lib/route_fix2.tcl)
   on the routed database of run clean_rebuild, its routing, final stage,
   GDS and whole signoff run; flow at c78e938

1. Why the wide rule went
=========================

In run ``top_fix2`` the round gave 50 long stages a rule of double width
and spacing on M3 to M7 (``fix2_wide``), and its routing did not finish
(``runs/top_fix2.rst``, section 3). This run repaired the same database
twice side by side, each in its own build folder on 7 threads, with the
two flops of ``fix2_clear_instances`` cleared up front, and routed both.
Both repairs read the same figures as run ``top_fix2`` (setup +4.13 ps,
hold +10.00 ps, no slew miss on estimates; 97 new cells, 379 nets to
route again). They differed only in the rule:

===========================  ==========================  ====================
Rule given to                Violations after the first  Outcome
                             detailed-routing iteration
===========================  ==========================  ====================
all 50 stages over 50 um     11,202 (12 threads,         not finished
                             run ``top_fix2``)
the 20 stages over 120 um    7,618                       stopped in the
                                                         second iteration
                                                         (6,672 at 30%)
no stage                     3,906                       0 after five
                                                         iterations
===========================  ==========================  ====================

With 20 nets under the rule the first iteration left 1,128 rect-only
violations on M5 and 758 metal-spacing violations there, against 3 on
M5 without it. The variant with 20 nets was stopped in favour of the one
without, whose second iteration had ended at 378. The rule is now off by
default (``fix2_wide_rule`` empty in ``flow/lib/route_fix2.tcl``); the
38 long stages' new drivers are still ``BUFx12f``. For comparison, the
first round's routing in run ``clean_rebuild`` left 5,800 after its
first iteration.

2. Routing
==========

``route_fix_wires.tcl`` with ``FIX_ROUND=2`` on 7 threads (now pinned
for this stage, ``csirx_top_FIX2_THREADS`` in the Makefile): global
routing left the one tile over capacity by one track that both earlier
rounds left (``congestion_fix2.rpt``); detailed routing took 1 h 37 min:

  iteration 0   3,906 violations   36 min
  iteration 1     378               38 min
  iteration 2     316               11 min
  iteration 3       1               11 min
  iteration 4       0

No DRT-1231 stop; the antenna check found no violation. The stage took
6,332 s with fill; the repair before it 651 s. The two databases were
moved into the build folder and their stamps renewed for the changed
``route_fix2.tcl`` (whose new default gives the database that was
routed).

3. Final stage and the sign-off modes
=====================================

The final stage (199 s) extracted the routed database and read, in the
flow's own mode, setup +11.9 ps and hold +11.9 ps. The new stage
``modes-top`` (``flow/lib/report_modes.tcl``, 208 s) reads the same
database and extraction in ``func`` and ``shift`` with the clock derate,
as ``signoff`` does. Run first on the previous final database (run
``clean_rebuild``), it read that run's ``signoff`` figures exactly
(setup -21.8 ps, hold -15.8 ps, 32 slew pins). On this one::

  signoff_func   setup  -9.3 ps (TNS -32.7 ps)  hold +4.9 ps   3 slew pins
  signoff_shift  setup 588.8 ps                 hold +10.5 ps  3 slew pins

The worst setup path is the one of run ``clean_rebuild``,
``gen_stream[3].u_skid.slot_ahead[0]`` to ``out0_data_reg[12]/D``: its
launch clock arrives at 615.9 ps and its capture clock at 530.0 ps, and
``_20866_`` (``NOR4xp75``) drives 15.2 fF with a 219.6 ps edge (94.4 ps).
Seven endpoints miss, all crossbar output registers.

The three slew pins at SS: ``slew_rep_1018344/A`` 297.8 ps (a repeater
meant for the west channel, legalised 36.9 um away from it),
``_26774_/A1`` 267.1 ps and ``slew_rep_6318107/A`` 255.9 ps, against
250 ps.

Clock latency at the top's own registers (``final_latency.rpt``): ``clk``
555.1 to 599.1 ps at SS (skew 44.0 ps), 380.4 to 416.6 ps at FF.

4. Whole sign-off
=================

``signoff run signoff/csirx_top.toml -j 12 --record`` on the final
database and GDS ended ``SIGNOFF OPEN`` (not signed off): 27 checks
passed, drc, routing, lvs, ir and clocks among them; slack and electrical
open, both on their ``signoff/pending`` rows:

- slack: setup -9.288 ps in ``func`` at SS on 7 of 9,307 endpoints
  (32.7 ps in all), the path of section 3; hold passes at every corner.
- electrical: 3 pins over 250 ps at SS, 2 at TT, 1 at FF, worst
  ``slew_rep_1018344/A`` 297.8 ps at SS.

Against run ``clean_rebuild``: setup -21.8 ps on 9 endpoints, hold
-15.8 ps, 32 slew pins.

5. Own checks
=============

``make -k check-flat-timing audit-final-top check-routed-top
CHECK_THREADS=2`` beside the sign-off run:

- flat timing fails at SS: setup -17.5 ps in ``func`` (579.6 ps in
  all), ``clk`` insertion 495.7 to 643.2 ps against 590 ps (latest an
  SRAM clock pin in ``u_port5``), skew 79.4 ps; it passes at FF in both
  modes (hold +1.8 ps). The ``rst_n`` path into ``u_port5``, 36.4 ps
  short in run ``clean_rebuild``, has 90.2 ps to spare after the reset
  repeaters were resized.
- cell audit of the final top: pass, 27,143 logic instances, SLVT 15.8%.
- the routed top's floorplan check: pass.

6. What is left
===============

- Setup: the crossbar paths' launch skid flops are clocked about 86 ps
  after their capture registers; a third round could size the weak
  ``NOR4xp75`` stages or balance those leaves. Not tried.
- Slew: the west channel has no rows, so the repeater there cannot sit
  mid-span; a wide rule did not route (section 1). Not solved.
- Insertion delay across the hierarchy (643.2 ps against 590 ps) and the
  partition's 230 ps share stay open.
