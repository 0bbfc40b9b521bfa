==========================================================================
Deskew cut: a cut before the merge counted once, the partition rebuilt
==========================================================================

.. Run deskew_cut: the deskew's third repair (435fd7b), three bench
   segments for surviving mutants, the partition from synthesis to its
   views and whole sign-off, and the top begun on the new views

The run was made in the build folder of runs ``deskew_top`` and
``deskew_lend`` on the same machine (15 cores, 48 GiB, ``AMD EPYC``).
The partition was rebuilt from synthesis, since its RTL changed, and
signed off (sections 4 and 5). The analysis of its clock tree that
followed (section 6) changed the tree stage, and the partition was
rebuilt and signed off again (section 7). The top's layout on the first
partition's views was stopped at its repair round; the top was started
again on the second partition's views and had not reached its end when
the run record was written (section 8).

1. Deskew: a cut before the merge drops the cut packet in every lane
====================================================================

Interface section 3.4 says that after an abort every buffer discards the
aborted packet's words, and that each aborted packet increments the
abort counter once. A sync word that cut a packet before its merge had
started emptied only the lane whose sync cut. Input, at full rate:

- cycles 0 and 1: trios 0 and 1 each deliver words 0 (with ``sync``)
  and 1 of a RAW12 line (VC 0, WC 90); trio 2 none;
- a RAW12 line (VC 3, WC 60), one word per cycle: trio 1 from cycle 4,
  trio 0 from cycle 6 and trio 2 from cycle 11.

The VC 3 line arrived whole with ``error`` from the lost flags, but
CNT_ABORT went from 0 to 2: trio 0's lane kept its two words, and its
own sync at cycle 6 cut the packet again.

``csirx_deskew``'s ``front_abort``, which drops the buffered packet in
every lane when it is aborted before the merge, now includes a cut while
no packet is open, also in the cycle in which a merged packet closes
(435fd7b). A lane holding one sync word clears and keeps a sync word
arriving in that cycle; a lane holding two or more keeps its words from
the latest, as on a skew abort before the merge. The lane's own clear on
its cut is part of that and was removed. The other aborts were read for
a lane that keeps words of an aborted packet: an abort of the open packet
closes it in every lane (``close``: lanes without a later sync word clear,
the others keep their words from the oldest held sync word), and a skew
or overflow before the merge already used ``front_abort``. No other case
was found by that reading; it is not a proof.

The model's ``cut_before_merge`` drops the cut packet's words on every
trio that holds them. It refuses input in which a trio without a word of
the cut packet receives the next sync before a trio with one, which
interface section 3.4 leaves open. The model test of cuts at different
cycles asserted a refusal; interface 3.4 fixes that input's outcome (one
abort), and two new tests replace it (18 forms and 3 refusals).

Segment ``cut_by_one_of_two_trios`` of test ``trio_stop`` runs the input
above on port 0 and one mirror form on each other port (pairs 0/1, 1/2
and 0/2, each trio of the pair cutting, the third trio 2 to 9 words
behind). On the RTL before 435fd7b ``trio_stop`` fails at the first
counter read after the segment (port 0 CNT_ABORT read 2, expected 1),
and each of the six forms run alone failed the same way. On the RTL of
435fd7b all twelve bench tests pass.

2. Bench segments for surviving mutants
=======================================

Three mutants survived the bench in the whole sign-offs of run
``deskew_lend`` (partition, 107) or in ``make test-bench`` on the RTL of
435fd7b (top, 5 and 98). Each was applied to its own instance alone in a
scratch copy of the RTL.

===  ==========================================  ==========================================
No.  Mutant                                      Segment of ``trio_stop`` that fails on it
===  ==========================================  ==========================================
107  lane 1's ``lent_wc`` loaded whenever no     ``lent_past_lender_header`` and
     lend is made (partition)                    ``lent_at_first_check`` (2070503): trio 1's
                                                 copies fail, lane 0 or lane 2 lends, the
                                                 lenders' next line is shorter. Error flag
                                                 mismatch at expected beat 748.
98   ``lend_short`` of port 2, lane 1 always     ``lent_behind_short_packet`` (7e3d4dd): the
     from the last lane (top)                    last lane still sends a short packet when
                                                 the next lane lends a line's length. Beat
                                                 mismatch at expected beat 1355.
5    ``packet_start`` of port 0, lane 2 on any   ``sync_without_valid`` (7e3d4dd): sync with
     sync, stored or not (top)                   valid at 0 in the gap before two words
                                                 after the end. Beat mismatch at expected
                                                 beat 806.
===  ==========================================  ==========================================

``make test-bench SIGNOFF_JOBS=3`` at 057dda5 (the bench of 7e3d4dd),
beside the top's stages, passed both levels' ``lock``, ``design``,
``bench`` and ``mutants`` (and the top's ``coverage``, 98.1% of lines and
98.1% of branches). The top's draw caught 28 of 30 and 19 of 20; its
survivors 12, 22 and 101 are the three found not observable in
``runs/top_mutants.rst`` (100 there). The partition's draw there left the
same five survivors as its whole sign-off (section 5).

The earlier segment ``lent_past_next_header`` made the lenders' next
line longer, which the accepted header's length hides; only a shorter
wrong length shows. The bench's player can now drive sync and data with
valid at 0, which the port ignores (interface section 3.1); until then
idle cycles always had sync 0. On the RTL all twelve bench tests pass,
and all 189 model tests.

3. Interface section 3.4
========================

Two sentences of section 3.4 promised more than the deskew can give for
legal input (c04803a):

- A cut whose lagging trios deliver their first word of the cut packet
  only after the sync word that cuts it. Trio 1 cut after 2 words at
  cycle 0, trio 0 at 5 and trio 2 at 9, each followed at once by an FS:
  the FS and the next line were lost (CNT_ABORT 4, CNT_HEADER_ERR 1). By
  the rules of 3.4 each late sync word starts its trio's next packet, and
  with equal headers it is the next packet's start word for word. The
  section now promises the loss of the cut packet alone only when every
  trio delivered a word of it before the sync word that cuts it.
- The end of the out-of-step window: a trio a packet behind took its
  length from a good copy A of another type and stored 6 words of a long
  line (section 3.3), so no skew abort came, and the next line was lost.
  The window ends at the first packet of which every trio stores 10 or
  more words.

These came from reading the input against the rules; no run of the RTL
was made for them in this run.

4. Partition layout
===================

``make gds-port abstract-port sdc-port`` on 8 threads, from synthesis,
at the RTL of 435fd7b::

  synth-port 51 s        floorplan-port 24 s    scan-port 8 s
  global-port 17 s       place-port 32 s        cts-port 118 s
  grt-port 393 s         route-port 2163 s      eco-port 237 s
  fix-port 157 s         fixroute-port 1574 s   final-port 58 s
  gds-port 9 s           views 186 s

Global routing left setup at -1.2 ps in the flow's mode (-5.1 ps in run
``deskew_lend``). Detailed routing ended at 0 violations in one pass. The
routed ECO stage swapped 20 cells (setup +11.8 ps, hold +2.9 ps in
``func``); the repair round added 39 cells, one slew repeater among
them, and left hold at +10.0 ps. The final stage read setup +11.9 ps and
hold +9.6 ps in the flow's mode.

The clock tree reads 187.7 to 242.9 ps at SS after routing (mean
221.1 ps, skew 55.2 ps): the partition's share of 230 ps is missed by
12.9 ps (section 6).

5. Partition sign-off
=====================

``make signoff-port SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` at 4dd0839
(the RTL of 435fd7b and the bench of 7e3d4dd), beside the top's stages,
took 1,634 s and ended::

  SIGNOFF PASS csirx_port: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

======================================  ====================================
Item                                    Figure
======================================  ====================================
Setup slack, worst mode and corner      +11.9 ps
Hold slack, worst mode and corner       +9.6 ps
Static IR drop, VDD and VSS             0.83% and 0.72%, over its pins
Power, ``test=workload`` at TT          35.24 mW
Cells counted by sign-off               22,732 (24,572 after synthesis)
Coverage, lines and branches            98.0% and 98.2%
Mutants, all and control                28 of 30, 17 of 20 caught
======================================  ====================================

Five mutants survive, all seen and traced before (numbers 5, 21, 97, 99
and 102 of run ``deskew_lend``, section 6 of its record): survivor 107
is now caught. The bench's runs took 43 s in all, against 34 s before,
and the sign-off notes that over 40 s makes its gate-level and mutant
runs slow.

The project's own checks on the partition passed: ``check-scan-port``
(4,836 flops on 5 chains), ``check-four-state-port`` (537 checks of 8
control outputs, 0 errors), ``audit-final-port`` (0 unapproved cells,
SLVT 16.8% of 29,447 logic instances) and ``check-routed-port``
(utilization 56.6%, target 54.0%).

6. Partition clock tree
=======================

The tree stage was run again on the placed database of section 4, on 3
threads in a folder of its own, with the stage's script changed for each
trial (figures are the stage's estimates at SS, as in
``cts_latency.rpt``; on 3 threads the unchanged stage gave the same tree
as on 8)::

  as in section 4                     198.1 to 254.6 ps, mean 234.2
  sinks clustered by 16 within 30 um  199.3 to 254.6 ps, mean 233.7
  sinks clustered by 20 within 40 um  204.7 to 254.6 ps, mean 234.6
  no latency padding                  115.6 to 256.5 ps, mean 210.9
    (-no_insertion_delay, no delay buffer removed)

The latest sinks of the first three trees were the header check's copy
registers, behind the ``u_first_wc_gate`` gate and three delay buffers
that the tree builder had put on the gated branches' trunk to meet the
register tree. Built without that padding, the tree showed the branches
it pads to: behind seven clock gates with 128 to 147 sinks each (the
line buffer banks' data gates ``u_bank1`` to ``u_bank3`` and the line
reader's entry gates ``entry[0]`` to ``entry[3]``), which reached 240.1
to 253.0 ps through four buffer levels to the gate and three under it.
No other branch passed 232 ps; the line queue's gates of 33 sinks, with
one level less under the gate, came at 230 ps.

The tree stage now splits each clock gate of more than 64 sinks into
gates of up to 40 sinks, ordered by x, each copy fed by the gate's own
clock, enable and test-enable nets (``flow/lib/gate_clone.tcl``,
d267cc5): eleven gates, 34 copies. On the same placed database::

  gates split                         165.8 to 218.8 ps, mean 202.6

with setup +9.5 ps and hold +9.4 ps in the flow's mode at the tree stage
(+4.3 and +6.5 ps before). Since section 4 routed 254.6 ps into 242.9 ps,
this is the fifth attempt at the partition's share of 230 ps, after three
on the earlier RTL and the delay-buffer trim of run ``deskew_lend``.

7. Partition layout and sign-off with split clock gates
=======================================================

``make gds-port abstract-port sdc-port`` on 8 threads, from synthesis,
at d267cc5 (the tree stage's split gates)::

  synth-port 56 s        floorplan-port 26 s    scan-port 7 s
  global-port 23 s       place-port 35 s        cts-port 100 s
  grt-port 255 s         route-port 2242 s      eco-port 239 s
  fix-port 150 s         fixroute-port 3420 s   final-port 57 s
  gds-port 6 s           views 172 s

The tree stage gave the tree of section 6 (165.8 to 218.8 ps, setup
+9.5 ps, hold +9.4 ps), and global routing +6.6 ps of setup. The repair
round's setup repair crashed OpenROAD at its first sizing move (signal
11 in ``GlobalRouter::addDirtyNet`` from ``swapMaster``), as the top's
slew round did in run ``deskew_top``. The round's repairs now run inside
an incremental global routing, as that round's do (ac70ccd); run again,
it ended with setup +14.0 ps and hold +10.0 ps. Its routing stopped
once on DRT-1231 (``stream_data_reg[55]/SE``, a pin without an access
point); the second session, with that flop's nets cleared, routed to 0
violations. fix-port and fixroute-port above are the times of that
second attempt.

After routing the tree reads 155.5 to 207.0 ps at SS (mean 190.5 ps,
skew 51.5 ps; at FF 103.3 to 140.3 ps): the partition's share of 230 ps
is met with 23.0 ps to spare.

``make signoff-port SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at e19ee02,
beside the top's first stages, ended::

  SIGNOFF PASS csirx_port: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

======================================  ====================================
Item                                    Figure
======================================  ====================================
Setup slack, worst mode and corner      +13.9 ps (``func``, SS)
Hold slack, worst mode and corner       +9.7 ps (``func``, FF)
Clock, ``clk`` at SS                    mean 190.5 ps, skew 51.5 ps;
                                        port skew 16.4 ps (45.5 ps limit)
Static IR drop, VDD and VSS             0.98% and 0.73%, over its pins
Power, ``test=workload`` at TT          35.33 mW
Cells counted by sign-off               22,732 (24,572 after synthesis)
Coverage, lines and branches            98.0% and 98.2%
Mutants, all and control                28 of 30, 17 of 20 caught
======================================  ====================================

The VDD drop rose from 0.83% to 0.98% of the 1% limit, the worst point
still at ``sram_clock_buffer_1``; the clock's power rose from 2.92 to
3.01 mW. The cause of the larger drop was not traced. The survivors are
the five of section 5. ``runs/signoff.csv`` holds this run's record.

The project's own checks on this partition passed: ``check-scan-port``
(4,836 flops on 5 chains), ``check-four-state-port`` (537 checks of 8
control outputs, 0 errors), ``audit-final-port`` (0 unapproved cells,
SLVT 16.4% of 29,407 logic instances) and ``check-routed-port``
(utilization 56.6%, target 54.0%).

8. Top
======

The top's layout on the views of section 4 (block latency 221.1 ps,
4dd0839), 12 threads::

  synth-top 27 s         floorplan-top 142 s    scan-top 9 s
  global-top 177 s       place-top 187 s        cts-top 148 s
  grt-top 1356 s         route-top 2670 s       eco-top 631 s

(grt-top beside the partition's sign-off). At the tree stage the
partitions' pins averaged 362.5 ps at SS and the top's registers came to
561.5 to 598.4 ps (mean 585.3 ps, target 583.6 ps); setup +19.4 ps and
hold +2.5 ps in the flow's mode. Global routing: setup -21.7 ps
(TNS -599.2 ps), hold +7.4 ps. Detailed routing ended at 0 violations.
The routed ECO stage left -48.9 ps of setup, -31.0 ps of hold and 180
slew misses in ``func``, for the repair rounds. The run was stopped in
the first repair round, once the tree stage's split gates (section 6)
had made these views obsolete.

The top was started again on the views of section 7, with its registers
balanced to the new mean of 190.5 ps (e19ee02), on 12 threads beside
the partition's sign-off::

  synth-top 34 s         floorplan-top 126 s    scan-top 7 s
  global-top 371 s       place-top 163 s        cts-top 145 s

At the tree stage the partitions' pins averaged 361.5 ps at SS and the
top's registers were padded to a mean of 542.6 ps (target 552.0 ps);
setup +16.5 ps and hold +8.5 ps in the flow's mode. Global routing was
running when the run record was written.

9. Not run
==========

- The top's layout on the views of section 7 from its tree stage on, its
  views, its whole ``signoff``, ``make checks`` and ``check-flat-timing``
  on the new netlists. The flat figures in the README are of the
  ``deskew_top`` databases.
- ``make test`` and ``.ci/run`` as a whole before the landing: its parts
  ``test-model``, ``test-bench`` (both levels) and ``test-jitter`` passed
  on the RTL and bench of 7e3d4dd, and ``test-early`` passed at d8b3c96;
  ``ci-flow`` was not run here.
