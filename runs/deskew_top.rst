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
