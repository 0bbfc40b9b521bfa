==========================================================================
Deskew lend: lent lengths and cuts on every trio, the partition rebuilt
==========================================================================

.. Run deskew_lend: the deskew's second repair (a6dee8a), the partition
   from synthesis to its views and whole sign-off, the flat timing script
   on the layouts of run deskew_top, and the top begun on the new views

The run was made in the build folder of run ``deskew_top`` on the same
machine (15 cores, 48 GiB, ``AMD EPYC``). The partition was rebuilt from
synthesis, since its RTL and its clock settings changed. The top was
started again from synthesis on the new partition views and had not
reached its end when the run record was written (section 7).

1. Deskew: two rules, two bench segments
========================================

Two inputs of legal trio traffic lost packets that interface section 3.4
says must arrive.

- A line cut on every trio, where the early trio's words all came before
  the merge started and it delivered nothing more until the next sync:
  the lane dropped the next packet as well (``drop_new``, the quiet
  lane), while the other lanes kept it. The frame start after the cut
  line was merged with the wrong words, and the next line was lost too.
- Words after a packet's end on a trio whose own header copies both fail
  their PH CRC: the lane took its length only from the accepted header,
  a cycle after the vote, so up to then it stored every word and counted
  it toward the skew. With 9 words of skew, the first word after the end
  aborted the packet.

The lane no longer drops a next packet: a sync word that cuts a packet is
stored as the next packet's first word (a6dee8a). A lane without a good
copy of its own now takes its length from the first good copy checked
on another lane that stores the same packet, which is when both hold the
same number of syncs not yet merged. A lane keeps the lent length until
its next sync word. The partition can no longer tell a stray sync word
that reaches a trio after the next packet's start on the others from an
ordinary cut, so that case now loses the next packet and puts the trios
a packet out of step. Interface sections 3.3 and 3.4 state both rules
and that outcome.

Two segments of test ``trio_stop`` cover the inputs:
``cut_on_every_trio`` (six ports: early trio 0, 1 or 2, with 1 to 6 of
its words, the later packets aligned or 5 words ahead) and
``lent_length`` (six ports, every order of the failing, good and late
trios, at full rate and at GSYM6, six lines each with two words after
the end, then an aligned line). On the RTL before the change each fails
(a beat mismatch in the segment, with the earlier segments' cases
unchanged); on the new RTL every bench test passes. Segment
``cut_ahead`` (a stray word on one trio, then packets 1 to 5 cycles
late on it) now expects the out-of-step outcome, which the model
predicts and the bench confirmed on every port: 2 aborts and 6 header
errors, the frame packets and the first line lost, the two lines after
it whole. The model's run loop skipped the vote in a cycle in which a
sync that cuts nothing arrived; that showed in ``cut_ahead`` and was
mended. All 139 model tests pass; four that asserted the quiet-lane rule
now assert the new one.

2. Flat timing script
=====================

``scripts/flat_timing.tcl`` read the SDC before the SPEF. The SDC's port
delays of the ring outputs count from the ring-clock register nearest
the mean arrival when the SDC is read, and without wires that was
``u_port0/u_regs.access_address[0]``, one of the latest partition
registers once extracted (360.0 ps early arrival at FF, against a mean
of 292.1 ps). The ring outputs' hold of -48.1 ps at FF in run
``deskew_top`` came from that choice. Sign-off reads the SPEF first;
the script now does too. The output arrivals were the same in both
orders on those databases.

The script judged insertion delay on the late (derated) arrival. Sign-off
and the partition's latency report take each register's midpoint between
early and late, and the script now does the same, listing the latest
late arrival as well. Both changes were run on the databases of run
``deskew_top`` (b5fc7aa)::

  func FF  before: hold -48.1 ps (ring_rsp_rdata[3])
           after:  setup +186.3, hold +4.5 ps, PASS
  func SS  after:  setup -3.7 ps, hold +9.9 ps; clk 524.1 to 602.6 ps
                   (late arrival 640.7), skew 78.5 ps; FAIL

3. The top's M6.W.3 markers
===========================

The two markers of run ``deskew_top`` lie on a 576 nm segment of
``clk_trunk_net_2`` on M6, at y 170.384 um from x 397.308 to
397.884 um. The clock trunks ran under a rule of twice the minimum width
on M6 and M7 (64 nm). The deck flags an M6 shape narrower than 641 nm in
x whose vertical edges are an even multiple of 32 nm long, which a
trunk segment that short is. The trunks now run at three times the
minimum width with twice the spacing (b5fc7aa). The top has not been
routed with that rule yet.

4. Partition clock tree
=======================

The tree builder pads the register tree's root with delay buffers
(five ``BUFx16f``) to meet the clock gates' branches. On this RTL, at
the tree stage (estimates, SS)::

  as before                       202.6 to 267.7 ps, mean 241.1
  -delay_buffer_derate 0.75       the same tree
  first delay buffer removed      202.4 to 259.5 ps, mean 237.9
  first three removed             174.0 to 259.9 ps, mean 231.9

With one removed, the latest sinks are on gated branches: the deepest
runs through two delay buffers of the gates' tree, the gate and three
levels under it (``u_line_reader.entry[0]`` and its 100-odd data
registers). The flow removes one (``register_delay_trim``). After
routing the tree reads 189.0 to 243.5 ps at SS, mean 221.9 ps, skew
54.6 ps: the partition's share of 230 ps is missed by 13.5 ps, more than
the 9.8 ps of run ``deskew_rebuild`` (239.8 ps). 1,409 of the 4,756
sinks are over 230 ps.

5. Partition layout
===================

``make gds-port abstract-port sdc-port`` on 8 threads, from synthesis
(24,353 cells after synthesis)::

  synth-port 44 s       floorplan-port 27 s    scan-port 8 s
  global-port 19 s      place-port 29 s        cts-port 93 s
  grt-port 364 s        route-port 4107 s      eco-port 249 s
  fix-port 156 s        fixroute-port 1640 s   final-port 61 s

Detailed routing ended its 64 iterations with one M1 spacing violation
between the output pins of two abutting cells (``_24872_``, MAJIxp5, and
``_24913_``, NAND5xp2); the stage stopped and its routing was lost. The
routing stage now pulls such a pair apart by one site, takes off the
wires of both cells' nets and routes again (b968fad). In the second
attempt it moved ``_24913_`` by 0.054 um, and the second pass ended at 0
violations; the two passes took 4,107 s.

The routed ECO stage, which only swaps threshold voltages, left setup at
-10.05 ps in ``func`` at SS, on ``stream_marker_ready[0]`` into
``stream_marker_number_reg[3]``: an ``AOI21xp5`` drove 8.6 fF with
181 ps of slew at the flop. The partition's whole sign-off on that
database failed on slack alone (``SIGNOFF FAIL csirx_port: 26 passed;
failed: slack``, -10.1 ps, one endpoint). The top's first repair round
now runs on the partition as well: ``func`` setup +7.06 ps and hold
+10.12 ps on the extraction after repair, 50 new cells and 144 nets
routed again. The final stage reads setup +6.2 ps and hold +10.0 ps.

6. Partition sign-off
=====================

``make signoff-port SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` at 28c0791,
beside the top's stages, took 1,512 s and ended::

  SIGNOFF PASS csirx_port: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

======================================  ====================================
Item                                    Figure
======================================  ====================================
Setup slack, worst mode and corner      +6.2 ps
Hold slack, worst mode and corner       +10.0 ps
Static IR drop, VDD and VSS             0.80% and 0.74%, over its pins
Power, ``test=workload`` at TT          35.28 mW
Cells counted by sign-off               22,573 (24,349 after synthesis)
Coverage, lines and branches            98.0% and 98.2%; every line and
                                        branch of the deskew lane reached
Mutants, all and control                28 of 30, 16 of 20 caught
======================================  ====================================

Six mutants survive. Four were seen before (5, 97, 99 and 102, numbered
5, 98, 100 and 103 in run ``deskew_top``). Survivor 21 holds the lane's
header count out of reset; the lane's ``flush`` clears it too, and
``flush`` is set while PORT_CTRL.enable is 0, which it is from reset.
That is a reading of the RTL, not a proof. Survivor 107 loads
``lent_wc`` whenever no lend is made, instead of only at a lend: it then
follows the lenders' copies after they have moved on to their next
packet, and no bench segment had a lagging lane that still used its lent
length then. A new segment of ``trio_stop``, ``lent_past_next_header``,
has such a lane (lags of 3 to 7 words, the next line back to back on the
leading trios with another length, on six ports): with the mutant's
change in all three lanes of a scratch copy of the RTL it fails, and on
the RTL it passes. The partition's whole sign-off at 25fef6d ran again on
that bench, at the same database, and passed in 1,669 s (``SIGNOFF PASS
csirx_port: 27 passed``, same figures), but survivor 107, which changes
lane 1 alone, still survived. Why the segment does not catch the
one-lane change (ports 1 and 4 lag trio 1) was not traced.

The project's own checks on the partition at 28c0791 passed:
``check-scan-port`` (4,836 flops on 5 chains), ``check-four-state-port``
(537 checks of 8 control outputs, 0 errors), ``audit-final-port`` (0
unapproved cells, SLVT 15.9% of 29,234 logic instances) and
``check-routed-port`` (utilization 56.3%, target 54.0%).

7. Top
======

``make gds-top`` on 12 threads, from synthesis, on the partition views of
section 5 (28c0791), beside the partition's sign-off::

  synth-top 30 s         floorplan-top 141 s    scan-top 10 s
  global-top 171 s       place-top 179 s
  cts-top 153 s          setup +9.6, hold +8.3 (flow's mode)
  grt-top 939 s          setup -18.9 (TNS -340.8), hold +9.6

At the tree stage the partitions' clock pins averaged 361.8 ps at SS,
and the top's registers were padded to 575.3 ps (target 583.7 ps, the
pins' mean and the partition's 221.9 ps). The detailed routing
(``route-top``, 2,811 s) ended at 0 violations, its first iterations at
13,278 and 2,806. The routed ECO stage was running when the session
ended. No later stage,
no whole ``signoff`` and none of the project's checks of the top were
run on this RTL.

8. Not run
==========

- The top's layout from its routed ECO stage on, its views, its whole
  ``signoff``, ``make checks`` and ``check-flat-timing`` on the new
  netlists. The flat figures of section 2 are of the ``deskew_top``
  databases, whose partition has the earlier RTL.
- ``make test`` and ``.ci/run`` before the landing. The model tests (145)
  and all twelve bench tests were run on the RTL of a6dee8a, the bench
  again on the final ``trio_stop`` cases.
- The mutant of survivor 107 in lane 1 alone, in a scratch copy, on the
  new segment.
