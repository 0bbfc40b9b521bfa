==========================================================================
Deskew top: the top on the repaired deskew, and two bench segments
==========================================================================

.. Run deskew_top: the top from global placement on the partition of run
   deskew_rebuild (RTL 727a2d6), the partition's whole sign-off again on
   the bench of 0e3ac19, and bench probes of trios out of step

Run ``deskew_rebuild`` left the partition signed off on the repaired
deskew (727a2d6) and the top in its first repair round, with its global
placement and placement made on an earlier partition build's views. This
run continued in the same build folder on the same machine (15 cores,
48 GiB, ``AMD EPYC``). ``make -k gds-top`` found the partition's stages
up to date and redid the top from its scan stage, since the scan stage's
input, the top's floorplan, had been rebuilt on the final partition views
in that run. The RTL is unchanged; the bench and model changed (0e3ac19).

1. Bench: two clean-up branches of the deskew lane
==================================================

Two branches of ``csirx_deskew_lane`` were reached by no bench run. Two
segments of test ``trio_stop`` now reach them (0e3ac19):

- ``lead_over_short``: on each port one trio leads by 7 or 8 words, and
  by 9 for the second packet of each pair of short packets and lines, so
  that a lane holds two packet starts at a merge start, and the first
  packet closes while the lane holds the next start. That moves the
  oldest-sync pointer to the latest at a pop (``sync_out && sync_count >
  5'd1``). With that branch disabled in a scratch copy of the RTL,
  ``trio_stop`` fails; on the RTL it passes.
- ``held_two_starts``: a line start whose sync one trio misses, then a
  line 5 words late on that trio, sent by the two other trios right after
  the line start. The skew rule aborts the line start while those two
  lanes hold two syncs, and they keep their words from the latest
  (``keep_latest``); the line arrives whole, with the error of the lost
  packet. With ``keep_latest`` tied to 0, ``trio_stop`` fails.

The model had refused the first input (``AmbiguousStimulus``: a trio's
next sync before the merge). It now lets a trio that has delivered a
whole packet by its own good copy hold the next sync, and its skew rule
before the merge counts every held word of the following packets, with a
trio holding two or more syncs keeping its words from the latest, as the
lane does. The late trio of a line aborted for 10 words of skew then
holds its 15 words alone and aborts a second time; a bench probe of that
input on the RTL read CNT_ABORT 2 on both ports probed (lags 10 and 14),
and the model's unit test now expects 2. Only ``trio_stop``'s generated
cases changed when all cases were written again.

2. The partition's whole sign-off on the new bench
==================================================

``make signoff-port SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` at 0e3ac19,
on the partition database of run ``deskew_rebuild``, beside the top's
stages: ``SIGNOFF PASS csirx_port: 27 passed`` in 1,502 s. Its figures
are those of run ``deskew_rebuild`` (``runs/signoff.csv`` unchanged):
setup +15.038 ps, hold +7.398 ps, 35.054 mW. Coverage rose from 96.8% to
98.0% of lines and from 97.5% to 98.1% of branches; no line or branch of
the deskew lane is left uncovered. The mutant draw leaves the same four
survivors. Survivor 98 (``sync_count > 5'd1`` stuck at 1 in the
oldest-pointer logic) now lies in a reached branch and still survives: it
changes ``from_oldest`` only when the lane pops its last held sync, where
``sync_count`` falls to 0 and the pointer is not read again before the
next sync word loads it. That is a reading of the RTL, not a proof.

3. Bench probes: trios out of step
==================================

Three probes were run in a scratch copy of the bench, with its failure
stop removed so that every mismatch and counter was printed. Each port
received the input below, then short packets on VC 1 twelve cycles
apart, then RAW12 lines of 24 pixels (13 words per trio) ten cycles
apart, all aligned.

- Trio 0 of an FE has no good header copy and sends 6 words after its
  end; trios 1 and 2 are 8 and 9 words behind, and trio 2 pauses a
  cycle. By interface section 3.3 this is legal input that the skew rule
  aborts. Trio 2's FE words arrive after the abort and are kept. With
  four short packets after it, those four and the first line were lost
  as header errors (CNT_HEADER_ERR 5, CNT_ABORT 2), and the second line
  arrived. With six short packets and a 9-word line, those seven and the
  first 13-word line were lost (CNT_HEADER_ERR 8). The model predicts
  that these packets arrive, so it does not model this input.
- Trio 2 misses an FS's sync: the next three short packets and the
  first line were lost (CNT_HEADER_ERR 4, CNT_ABORT 1); the model
  predicts the same.
- Trio 2 lags an FS and a line start by 10 words: CNT_HEADER_ERR 5,
  CNT_ABORT 2, as the model predicts.

In each case the next packet of the other trios is merged with the late
trio's previous one, so the trios stay a packet apart until a packet of
10 or more words per trio, itself lost, ends held alone in a skew abort.
Interface section 3.4 now states this. The deskew cannot tell from
timing or from counting sync words whether a trio is a packet behind or
ahead, since cut packets and missed syncs make the trios' packet
sequences differ; only the header copies show it, at the vote. No mend
was made in this run.

4. Top
======

``make -k gds-top`` at 0e3ac19 (flow as at 727a2d6 with 8e8a4d0), on 12
threads, from the top's scan stage. Stage times and the flow's figures
(setup and hold in ps; ``func`` is the sign-off mode, the other rows are
in the flow's mode)::

  scan-top 8 s
  global-top 193 s
  place-top 175 s
  cts-top 156 s          setup +9.9, hold +7.8
  grt-top 1098 s         setup -22.3 (TNS -477.7), hold +6.0;
                         two gcells 1 track over on the north strip
  route-top 2596 s       0 violations
  eco-top 894 s          func -54.28 / -13.93, 184 slew misses before;
                         -24.04 / -5.63, 165 after (1317 swaps)
  fix-top 369 s          func +1.07 / +10.01, 4 slew misses, on
                         estimates; 262 new cells, 579 nets to route
  fixroute-top 2954 s    0 violations
  extract-top 23 s
  fix2-top 441 s         func -16.35 / -13.54, 11 slew misses before;
                         +10.66 / +10.04, 0 after, on estimates; 28
                         long stages, useful skew on 7 leaves; 235 nets
  fixroute2-top 2868 s   two sessions, see below; 0 violations
  extract2-top 18 s
  fix3-top 185 s         func -30.13 / +9.10, 0 slew misses before
                         (4 endpoints, worst out3_data_reg[10]/D);
                         +6.34 / +9.10 after one resize; 2 nets

The first session of the second round's routing stopped on DRT-1231 on
``gen_stream[0].u_skid.head_beat[70]/SE``, wrote the flop's name to the
round's access file and ended with exit code 3; the recipe started a
second session, which cleared that flop's nets as well and routed to 0
violations. This is the first run of that path.

The slew round's setup repair crashed OpenROAD twice at its first move
(signal 11 in the global router's database callback: from an
``UnbufferMove`` in ``GlobalRouter::getPinGridPositions``, then, with
buffer removal skipped, from a ``swapMaster`` in
``GlobalRouter::addDirtyNet``). The repair now runs between
``global_route -start_incremental`` and ``-end_incremental`` (f219e0b),
and the stage then ran as listed. Only the slew round's stages were
redone.

The final stage (91 s) read setup +26.8 ps and hold +12.5 ps in the
flow's mode; ``modes-top`` read +4.8 ps and +9.1 ps in ``func``, the
sign-off figures.

5. The top's whole sign-off
===========================

``make -k -j3 signoff-top checks views SIGNOFF_FLAGS=--record`` at
f219e0b::

  PASS  lock, size, structure, design, equiv, bench, rtl, coverage,
        gatesim, lvs, mutants, crossings, placement, grid, parasitics,
        electrical, slack, corners, macros, clocks, constrained,
        exceptions, sdc, power, ir, levels
  FAIL  drc          3 of 4 items passed, 2470 s
        fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even
        integer multiple of its minimum width' at (397.28, 170.38) in
        csirx_top, (397.92, 170.38) in csirx_top; stock blocks have none
        note: the deck ran on 352 of the die's 1760 windows
  SIGNOFF FAIL csirx_top (not signed off): 28 passed; failed: drc

Its figures: setup +4.790 ps (``func``, SS), hold +9.103 ps (FF),
227.47 mW with the six partitions at their own 35.05 mW, IR drop 1.44%
(VDD) and 1.67% (VSS) from the 204 and 153 bump feed points, 17,077
cells after synthesis. A search of the final database for M6 boxes of
signal and special wires within a micron of the two markers found none;
the shapes were not identified, and no ECO was made in this run.

6. Own checks and views
=======================

``make checks``: scan shift and the four-state run pass at both levels,
the cell audit passes (partition 28,903 logic instances, SLVT 15.6%;
top 27,071, SLVT 14.7%), the routed floorplan checks pass (the top at
64.8% of its core), and ``modes-top`` ran. Flat timing fails at every
mode and corner:

====  ======  ========  ========  ==============  ======
Mode  Corner  Setup ps  Hold ps   clk insertion   Skew
====  ======  ========  ========  ==============  ======
func  SS      -3.7      +9.9      489.2 to 640.7  81.6
shift SS      +521.8    +9.9      489.2 to 640.7  81.6
func  FF      +183.0    -48.1     335.7 to 464.0  81.0
shift FF      +703.5    -48.1     335.7 to 464.0  81.0
====  ======  ========  ========  ==============  ======

The setup miss is the crossbar's ``gen_stream[1].u_skid.marker_ready[2]``
into ``u_port1``'s marker gate. The five hold misses are the top's ring
host outputs (``ring_rsp_rdata[3]``, [6], [7]) and the ring scan outputs
of ``u_port2`` and ``u_port3`` (``scan_out[14]``, [19]): their output
delays count from the mean arrival of ``ring_clk`` at a partition
register (360 ps at FF), while the top's response registers are clocked
at 248 ps. The sign-off ``slack`` check times these ports by the
configuration's port budgets and passed.

The top's views were written from the routed, extracted top: the
abstract LEF, Liberty at SS and FF (1,642 constraint values, the derates
moving them by up to 64.3 ps for setup and 75.7 ps for hold at SS), and
the SDC of each mode, each read back by ``scripts/check_sdc.tcl`` in a
plain ``sta`` session at SS and FF.

7. Not run or not checked
=========================

- ``make signoff`` from a clean checkout in one go; the partition's
  stages were those of run ``deskew_rebuild``.
- ``make test`` and ``.ci/run`` on this run's commits before landing.
- The drc markers' shapes, and the drc deck on the windows it did not
  draw.
- A mend for trios out of step (section 3).
