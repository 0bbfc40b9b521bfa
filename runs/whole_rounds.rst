==========================================================================
Whole rounds: the top's repair rounds routed whole, to GDS and sign-off
==========================================================================

.. Run whole_rounds: the build of run held_pass continued, the top's
   three repair rounds routed over the whole die, both levels' whole
   sign-off, the project's own checks and the flat timing check

This run continued the build folder of run ``held_pass`` on the same
machine (15 cores, 48 GiB, ``AMD EPYC``), at 338c7bf (RTL of 435fd7b,
flow of 147894b). The partition's stages were those of that run (built
from synthesis at 55bb03c, whose partition inputs equal those of
338c7bf); the top had been built from its floorplan at 147894b and was
in its first repair round's routing. ``make -j3 gds-top`` found every
stage before that one up to date by its content stamps and went on from
there. It is therefore not one ``make signoff`` from a clean checkout.

1. Partition: whole sign-off and the M2.S.6 marker
==================================================

``make signoff-port SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record``, beside the
top's routing, ended in 1,668 s::

  SIGNOFF PASS csirx_port: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

Its 16 figures equal those of run ``held_route`` (``runs/signoff.csv``
unchanged): setup +15.872 ps, hold +9.91 ps, 35.331 mW, 22,732 cells.
Its drc drew 40 of the die's 196 windows. Coverage 98.0% of lines and
98.2% of branches; mutants 28 of 30 and 17 of 20 caught, the survivors
5, 21, 97, 99 and 102. IR drop 0.98% (VDD) and 0.73% (VSS).

The partition's own checks on this build (``make -k check-scan-port
check-four-state-port audit-final-port check-routed-port``, 67 s) pass:
scan shift on 4,836 flops in 5 chains, the four-state run, the cell
audit (29,408 logic instances, SLVT 16.3%) and the routed floorplan
(56.6% of the core against 54.0% with a tolerance of 4.0).

The M2.S.6 marker at (59.47, 87.41) um of run ``held_pass`` section 2
was traced on this build's ``final.gds``:

- The 40-window script of that run gives it again: window 26 is
  57.482 to 59.500 um in x, and the marker's box
  (59.467, 87.408)-(59.500, 87.426) ends on the window's east edge. The
  script clips the layout to each window, and a wire cut by the clip has
  a corner there that the layout has not.
- The kit's deck, its rule M2.S.6 alone, on a window of 57 to 62 um by
  85 to 90 um around it: no marker.
- The kit's deck, its twelve M2 and M3 width and spacing rules (M2.W.1,
  M2.S.1 to M2.S.6, M3.W.1, M3.S.1 to M3.S.6, the lines of
  ``asap7.lydrc`` as they stand), on the whole of the partition's
  ``final.gds``: no marker (5 min 18 s). The same rules on the held
  layout of run ``held_pass`` section 2 give 92 markers (24 M2.S.6 and
  68 M3.S.6), so the run can fail.

So the layout has no M2.S.6 marker there, and nothing was mended.

2. Top: the three repair rounds
===============================

The first round's routing (``fixroute-top``) stopped on DRT-1231 in
its first session, at the SE pin of ``gen_stream[3].u_skid.head_beat[22]``,
as in run ``held_pass``, whose second session had stopped at the SE pin
of ``gen_stream[5].u_skid.skid_beat[57]``. To save a session, that stage
was then stopped and its session loop was started again by hand with
both flops in the round's access file (the Makefile's loop deletes the
file at its start); that session stopped at the SI pin of
``gen_stream[3].u_skid.head_target[3]``, and the next, clearing the
nets of all three, routed the whole die to 0 violations (27 min of
detailed routing, 2,998 s for both sessions). ``make -j3 gds-top`` then
went on by itself, and needed no other step by hand.

Stage times of the top in this run (s; 12 threads, the router on 8)::

  fixroute-top 2998 (the two sessions after the first)
  extract-top 17           fix2-top 255             fixroute2-top 1510
  extract2-top 16          fix3-top 139             fixroute3-top 1306
  final-top 70             gds-top 22
  abstract-top 14          abstract-top-SS 56       abstract-top-FF 51
  sdc-top-func 90          sdc-top-shift 79

The first session, stopped on DRT-1231, took about 30 min more, and the
first round's sessions of run ``held_pass`` are not in these times. The
router's violations at the end of each iteration of the routing sessions
that finished:

- first round, whole die: 2,022, 541, 482, 9, 0, 4, 0
- second round (one session, 270 nets to route again, 10 nets of the two
  flops of ``fix2_clear_instances`` cleared): 1,849, 288, 253, 1, 0
- third round (one session, 2 nets): 178, 145, 145, 0

``route_check`` found each round's report empty. The rounds, in the
sign-off mode ``func`` (the top on the partition views):

=====  ========================  ====================  =====================
Round  Before (setup, hold ps)   After (setup, hold)   Cells and nets
=====  ========================  ====================  =====================
1      (run ``held_pass``)       +3.55, +10.01         246 new, 535 nets
2      -6.90 after the slew      +10.55, +10.01        86 new, 270 nets
       repeaters
3      -2.07, +6.91              +5.35, +6.91          0 new, 2 nets
=====  ========================  ====================  =====================

with 0 slew misses after rounds 2 and 3, hold in ``shift`` +6.08 and
+6.35 ps. The final stage read setup +23.4 ps and hold +12.5 ps in the
flow's mode, and the top's registers at 523.0 to 577.1 ps at SS (mean
543.1, skew 54.1; at the tree stage 534.7 to 572.4, mean 552.8) and 356.4
to 393.8 ps at FF. ``modes-top`` read the final top in the sign-off
modes: ``func`` setup +5.3 ps, hold +9.2 ps; ``shift`` hold +6.4 ps; no
pin over the slew limit.

3. Top: whole sign-off
======================

``make signoff-top SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at 338c7bf,
with ``make abstract-top sdc-top`` and ``make -k checks`` beside it,
ended in 68 min::

  FAIL  routing      5 of 6 items passed, 4033 s
        fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt:
        clk_trunk_net_2 and net15682 at 345.732 160.224 um
        note: nets with a non-default rule were held to the LEF's
        spacing, not to that rule's
  FAIL  drc          3 of 4 items passed, 2560 s
        fail pending/rule/M6.W.3: nothing fails under the pending row
        csirx_top:drc:rule/M6.W.3: remove the row
        note: the deck ran on 352 of the die's 1760 windows
  SIGNOFF FAIL csirx_top (not signed off): 27 passed; failed: routing,
  drc; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, ``levels`` among them (the partition's report
of section 1 in the same build folder). Its figures (``runs/signoff.csv``):
setup +5.302 ps (``func``, SS), hold +9.197 ps (FF), 229.09 mW with the
six partitions at 35.33 mW each, cell area 3,922.8 um2, 566,736 um of
wire, 17,077 cells after synthesis.

- drc: the deck's windows held no M6.W.3 marker, so the pending row of
  run ``deskew_top`` no longer matched anything and ``signoff`` asked for
  its removal; it was taken out of ``signoff/pending`` after this run.
  No other rule of the deck failed in the 352 windows drawn.
- routing: the marker's box is 1.054 x 0.064 um, between an M6 segment
  of the clock trunk (96 nm wide under the non-default rule
  ``clock_trunk``, read in the final database as width 96 nm and
  spacing 64 nm on M6 and M7) and the signal net ``net15682``. The LEF's
  spacing table for M6 asks 72 nm beside a wire wider than 32 nm, and
  the router, which kept the rule's 64 nm, had reported 0 violations in
  every round. A wider spacing in the rule was tried in scratch builds
  (section 6). The miss is listed in ``signoff/pending`` with its
  figure.

With the drc row taken out and the routing marker listed in
``signoff/pending``, the whole sign-off was run once more on the same
layout, as ``signoff run signoff/csirx_top.toml -j 6 --record --out
build/signoff/csirx_top`` (``make signoff-top`` would first have built
the top again, since ``flow/csirx_top/clock.tcl`` was then changed in
the working tree for section 6), in 63 min::

  OPEN  routing      5 of 6 items passed, 3753 s
  PASS  drc          3 of 3 items passed, 3170 s
  SIGNOFF OPEN csirx_top (not signed off): 28 passed; open: routing;
  not applicable: frozen, antenna, rebuilt, faults, record

with the same figures. Coverage 98.1% of lines and 98.1% of branches;
mutants 28 of 30 and 19 of 20 caught, the survivors 12, 22 and 101; IR
drop 1.45% (VDD) and 1.64% (VSS) from the bump feed points; the worst
setup path in the sign-off on the views runs from the crossbar's
``gen_stream[5].u_skid.marker_ready[2]`` to ``u_port5/stream_marker_ready[2]``.

4. Own checks and flat timing
=============================

``make -k checks CHECK_THREADS=3`` on the final netlists: scan shift
passes at both levels (partition 52 s, top 217 s), the four-state run
passes at both levels, the cell audit passes (partition 29,408 logic
instances, SLVT 16.3%; top 27,211, SLVT 12.1%), the routed floorplan
checks pass, and ``modes-top`` ran (section 2). The flat timing check
fails:

=====  ======  ========  ========  ==============  ======
Mode   Corner  Setup ps  Hold ps   clk midpoints   Skew
=====  ======  ========  ========  ==============  ======
func   SS      -5.9      +18.3     468.3 to 577.7  109.4
shift  SS      +551.8    +18.3     468.3 to 577.7  109.4
func   FF      +197.0    +3.7      324.1 to 410.5  86.4
shift  FF      +723.1    +3.7      324.1 to 410.5  86.4
=====  ======  ========  ========  ==============  ======

At SS, setup TNS -50.9 ps; the latest late arrival 617.4 ps
(``out3_data_reg[19]``). Against the layouts of run ``deskew_top``
(setup -3.7 ps, midpoints 524.1 to 602.6 ps, skew 78.5 ps, hold +4.5 ps)
the insertion delay now meets 590 ps, and setup and skew are worse.

What was read off this layout in ``sta`` with the check's own set-up
(scratch scripts, both netlists and SPEF, at SS and FF):

- The worst setup paths all run from the crossbar's
  ``gen_stream[5].u_skid.marker_ready[2]`` (clock 572.1 ps) through four
  top buffers (``place12793``, ``place12792`` at 91.6 ps, ``wire16309``,
  ``place12791``) into ``u_port5``'s marker queue, captured at 488.0 ps.
  The worst setup path the other way, out of a partition into the
  crossbar, has +6.0 ps (``u_port0/stream_marker_vc_reg[0]`` into
  ``gen_stream[0].u_skid.head_blocked``); the worst hold path at FF runs
  out of ``u_port2`` into the crossbar (+3.7 ps), and the worst input
  hold path is ``port4_trio1_data[4]`` into ``u_port4`` (+5.0 ps).
- Midpoints at SS by group: the top's registers 523.5 to 577.7 ps (133
  of 4,229 above 560 ps, 116 of them crossbar skid registers); the
  partitions' registers from 468.3 to 528.9 ps (``u_port2``), 476.0 to
  536.6 (``u_port0``), 477.0 to 537.6 (``u_port1``), 487.0 to 547.6
  (``u_port4``), 487.6 to 548.3 (``u_port3``) and 492.4 to 553.1 ps
  (``u_port5``). The first repair round had padded ``u_port0`` and
  ``u_port1``; ``u_port2``, 24.6 ps ahead of the latest pin, got no pad,
  since one ``BUFx4`` pad (36.6 ps) would have passed it by more than
  half the 15 ps tolerance.

So the skew is the partitions' registers lying about 30 ps ahead of the
top's, and the setup miss is a top-to-partition path that the lead
costs. Delaying the partitions' clocks would cost the partition-to-top
setup path (+6.0 ps) and the input hold paths as much; no mend was
tried in this run.

5. Views and pictures
=====================

``make abstract-top sdc-top`` wrote the top's abstract LEF, its Liberty
at SS and FF and the SDC of each mode (5 min). ``runs/csirx_top_placed.png``
(from the top's ``placed.odb``, its DEF written by hand first) and
``runs/csirx_top_routed.png`` (M2 to M7 of ``final.gds``) are this run's.

6. A wider spacing for the trunk's rule (scratch)
=================================================

To keep other nets 72 nm from the trunk, the trunk's rule
(``clock_trunk``, ``ndr_rule`` in ``flow/csirx_top/clock.tcl``) was
given a wider spacing on M6 and M7, in a second checkout and build
folder outside the repository (the partition's outputs copied from this
run's build, so that only the top was built again), with ``make -j3``
up to the top's global routing:

- three times the minimum (``{M6:M7 *3}``, 96 nm);
- the table's 72 nm (``{M6:M7 0.072}``).

Both built the same tree as this run's top (registers 534.7 to 572.4 ps
at SS at the tree stage), and both stopped the global routing stage on
GRT-0116: 45 gcells in one row at y 140.79 to 141.36 um, x 152.19 to
177.27 um, had a usage of 99 horizontal tracks against a capacity of 25
(one of them 198 against 24), the same in both. The global routing of
this run's top, with the rule at 64 nm, has no overflow. A global
routing of the 72 nm build's tree with congestion allowed (5 iterations)
put the guides of 21 nets in that row: among them the ``ring_clk``
trunk's ``ring_clk_trunk_net_0`` (which shares the rule
``clock_trunk``), six other nets of the ``ring_clk`` tree (four of them
with the tree builder's own rules), and 14 signal nets. The trunk of ``clk``, where the
marker lies, does not pass there. How 21 nets fill 99 tracks was not
traced.

A third scratch build gave the ``ring_clk`` trunk a rule of its own at
twice the minimum spacing, as before, and the ``clk`` trunk three times
(96 nm). Its global routing finished without GRT-0116 (1,080 s), with
one gcell left at one track over, as this run's top has two; setup
-13.9 ps (TNS -133.8 ps) and hold +5.4 ps in the flow's mode, against
-15.5 ps (TNS -266.2 ps) and +4.3 ps in this run. It was not routed
further, so whether it clears the routing marker is not known. The flow
keeps the rule of 338c7bf, so the routing marker of section 3 has no
mend.

7. Not run or not checked
=========================

- ``make signoff`` from a clean checkout in one go: the partition's
  stages were those of run ``held_pass``, the top's up to its first
  repair round too, and the first round's routing had one step by hand
  (section 2).
- A mend of the routing marker that routes (section 6), and any mend of
  the flat timing misses (section 4).
- The top's drc deck on the 1,408 windows that its random draw left out.
- ``.ci/run`` before landing (``make test`` passed here in 12 min 38 s
  on the commit of this record's figures).
