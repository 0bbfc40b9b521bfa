==========================================================================
Deskew rebuild: both levels on the repaired deskew
==========================================================================

.. Run deskew_rebuild: the repaired deskew (2e0e461, bench e6151f2), the
   views of both levels (1160fab), make signoff SIGNOFF_FLAGS=--record
   from an empty build folder on a new machine

The deskew lanes were changed for four cases of legal trio input in
which the partition lost or cut good packets (interface specification,
sections 3.3 and 3.4). Both levels were then built again from an empty
build folder on a new machine of the same kind (15 cores, 48 GiB,
``AMD EPYC``), which ran each partition stage 1.9 to 3.3 times as fast
as the machine of run ``make_signoff``.

1. RTL and bench
================

The lane now checks the PH CRC of its own two header copies and takes
its packet length from a good copy or, without one, from the accepted
header one cycle after the vote. It stores a packet's words only up to
that length. A sync word on a lane whose packet is short of its length
cuts that packet in the same cycle, and when a packet closes or a skew
aborts it before the merge, every lane keeps only words from a held sync
word on. The cases, each a segment of bench test ``trio_stop``, are
given in the following table. Every one fails on the previous RTL
(b4a3cdc) and passes on the repaired one.

==========================================  ==============================================
Case                                        Previous RTL (first failure of the bench)
==========================================  ==============================================
Lone sync word on trio 0, 1, 2 or 0 and 1,  FS never arrives (``missing beats ... dt 00
then an aligned FS and two lines            fs 1``)
Stray word on one trio, next packets 1 to   later lines lost (``missing beats ... dt 2c
5 cycles late on it                         ... ls 1``)
Line cut after 12 and 13 words, next line   next line closed with error (``error flag
7 and 9 words skewed                        mismatch ... le 1 err 1``)
Both copies of one trio fail (DT bit 5 or   empty line with error, or ``line ends early``
WC bit 8)
Both copies fail and differ, one word       line closed after 8 pixels with error
after the end, trios 8 and 9 words behind
FS and FE with 4 to 6 words after the end   markers lost (``missing beats ... vc 2``)
Two lines back to back, both copies of      passes on the previous RTL; kills the
the leading trio failing                    mutant below
==========================================  ==============================================

The last case was added for a surviving mutant (``payload_store``'s
``~in_sync`` inverted), and the stray-word cases were spread over all
three trios for another (``quiet`` stuck at 0 on lane 2). The deskew
cases run as segments of ``trio_stop`` because the sign-off design check
allows at most 12 bench runs.

``make test-bench`` at e6151f2: both levels pass lock, design, bench,
coverage (top) and mutants. The top's draw leaves its four known
survivors (``runs/top_mutants.rst``). The partition's draw leaves four:
5 (the reset term of a lane entry's clock gate, as in
``runs/port_closure.rst``), 100 and 103 (the marker queue's gate reset
and the unpacker's overflow term, numbered 99 and 102 there), and one
new one, 98.

===  ==============================================  ==================================================
No.  Mutant                                          Finding
===  ==============================================  ==================================================
98   ``csirx_deskew_lane.v:199``, ``sync_count >     Equivalent by reading. It changes the held-sync
     5'd1`` stuck at 1 in ``from_oldest``            pointer only when the last held sync word leaves,
                                                     and the next stored sync word sets that pointer
                                                     again before any clean-up reads it.
===  ==============================================  ==================================================

The bench's figures are unchanged: 52.8 Gbit/s a port and a frame-start
latency of 23 cycles in ``test=latency``.

2. Partition, first build
=========================

``make -j2 signoff SIGNOFF_FLAGS=--record`` at c711ec0. Synthesis gave
23,686 cells at ``PIXELS_PER_CYCLE`` = 7 (22,344 before). Stage times on
8 threads::

  synth-port 38 s         cts-port 90 s          final-port 44 s
  floorplan-port 20 s     grt-port 253 s         abstract-port-SS 21 s
  scan-port 6 s           route-port 1804 s      abstract-port-TT 22 s
  global-port 15 s        eco-port 183 s         abstract-port-FF 20 s
  place-port 32 s

The flow's own final figures were setup +5.1 ps and hold +2.1 ps, with
the deskew on none of the worst paths (the unpacker's buffer at +5.1 ps,
the line buffer's write data at +9.5 ps). The routed ECO swapped 10
cells and left 9 of 22 slew misses. The partition's whole run then
failed one check::

  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 3 pins over; worst _23286_/Y 0.2712 ns (at most 0.25)
        fail slew/func/FF: 6 pins over; worst u_regs.u_node.in_data[0]/SE 0.2523 ns

``_23286_`` is an ``INVxp67`` and ``_36718_`` an ``AOI211xp5``, each on a
long two-load net, and the six FF pins are scan-enable pins of one
50-load net already driven by a ``BUFx24``. Global routing had met the
limit with the 10% margin of the routing stage's repair, and detailed
routing added up to 8.5%. The margin was raised to 20% (f12d796), and
the run was stopped and started again from the partition's routing
stage. The top had reached its global placement.

3. Partition, second build
==========================

From the routing stage on, at f12d796. Global routing read setup
+2.5 ps and hold +10.0 ps in the flow's mode; detailed routing took
1,670 s to 0 violations. The routed ECO found 2 slew misses and cleared
them with one swap. The final stage read setup +20.4 ps and hold +2.7 ps,
with no pin over a design rule. The whole run::

  PASS  electrical   13 of 13 items passed
  FAIL  rtl          5 of 6 items passed
        fail registers: 1008 of 4791 registers' next states differ from the RTL
  SIGNOFF FAIL csirx_port (not signed off): 26 passed; failed: rtl

setup +20.353 ps and hold +2.671 ps in its ``slack`` figures, 35.122 mW,
23,828 cells counted. The ``rtl`` check named lanes 1 and 2's
``shared_open`` registers as found only in the RTL: the three lanes
registered ``payload_open`` alone, and synthesis had merged them into
lane 0's. The register now takes the lane's own copies in as well
(3a06bda), so each lane keeps its own.

4. The rtl check on the synthesized netlist
===========================================

A third build from synthesis (3a06bda) reached the partition's whole run
again, and the ``rtl`` check was first tried on its synthesized netlist
alone, in a clone with the floorplan database in place of the final one
(``signoff run signoff/csirx_port.toml --only rtl``). It still failed:
"25 of 4792 registers' next states differ from the RTL", all downstream
of ``event_abort`` and ``end_aborted[0]``, two registers of the same
signal that synthesis merges into one. The runs that located it are
given in the following table.

==============================================  ==========================
RTL in the clone                                ``rtl`` check
==============================================  ==========================
b4a3cdc, before the deskew repair (placed)      PASS
3a06bda                                         FAIL, 25 registers
3a06bda, the lanes' cut tied off                FAIL, 25 registers
3a06bda, ``packet_wc`` to the lanes tied to 0   FAIL, 25 registers
3a06bda, ``close`` and ``front_abort`` tied 0   PASS
3a06bda, only ``front_abort`` tied 0            FAIL, 25 registers
3a06bda, only ``close`` tied 0                  FAIL, 25 registers
3a06bda, every flop kept apart in synthesis     PASS (28 more flops)
3a06bda, ``event_abort`` = ``end_aborted[0]``   PASS
==============================================  ==========================

The check pairs the netlist's registers with the RTL's, and the merged
pair is the one it could no longer resolve once the lanes' clean-up was
in the design. Why the clean-up decides it was not traced. The decode
now uses ``end_aborted[0]`` as its abort event (727a2d6), so the netlist
has one register for each of the RTL's, and the check passes.

5. Partition, fourth build: signed off
======================================

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` at 727a2d6 from the
partition's synthesis on, in the same build folder (the top's synthesis
ran beside it). Stage times on 8 threads::

  synth-port 37 s         cts-port 100 s         final-port 44 s
  floorplan-port 24 s     grt-port 278 s         abstract-port-SS 24 s
  scan-port 9 s           route-port 1684 s      abstract-port-TT 24 s
  global-port 17 s        eco-port 196 s         abstract-port-FF 24 s
  place-port 25 s         sdc-port-func 52 s     sdc-port-shift 46 s

Global routing read setup +3.7 ps; detailed routing ended with 0
violations and the final stage read setup +15.0 ps and hold +7.4 ps in
the flow's mode. The view stage changed 298 constraint values in each
view, by at most 30.2 ps (setup) and 20.0 ps (hold) at SS, 21.8 ps and
14.9 ps at TT and 15.5 ps and 12.2 ps at FF, and both written SDCs passed
their ``sta`` check at SS and FF. The partition's whole run (``-j 8``,
beside the top's stages)::

  SIGNOFF PASS csirx_port: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

============================  ===============================================
Check                         Figure
============================  ===============================================
slack                         setup +15.038 ps (``func``, SS,
                              ``stream_marker_valid`` to
                              ``stream_marker_error``), hold +7.398 ps (FF,
                              scan input of the marker queue)
electrical                    0 pins over; worst slew 238.4 ps at SS
ir                            0.803% (VDD), 0.715% (VSS)
rtl                           7 of 7 items
gatesim, mutants              pass; survivors 5, 98, 100 and 103 as in
                              section 1
coverage                      lines 96.8%, branches 97.5%
power                         35.05 mW on ``test=workload`` at TT
size                          22,167 cells; 23,929 after synthesis
clocks                        port skew 27.9 ps at SS (at most 45.45 ps)
============================  ===============================================

The tree after routing spans 185.9 to 239.8 ps at SS (mean 211.9 ps,
skew 53.9 ps, ``build/csirx_port/final_latency.rpt``), so the
partition's 230 ps share of the insertion delay is missed by 9.8 ps
(2.5 ps in run ``port_closure``).

Coverage shows three branches of the lane's clean-up that no bench run
reaches: keeping the words from the oldest held sync word when a packet
closes or aborts while a lane already holds the next packet's sync word
(``keep_oldest``), keeping them from the latest one after a skew abort
before the merge (``keep_latest``), and moving the oldest pointer when
the oldest of two held sync words leaves. Mutant 98 lies in the last.
A segment added to ``trio_stop`` afterwards (31636fc) aborts a line
while the leading trio holds the next line's sync and two of its words.
It passes on the design and fails with ``keep_oldest`` tied off
("missing beats on port 0 vc 1"). The other two paths are not verified
by the bench. The partition's whole run above used the bench at
727a2d6, without that segment.

6. Top
======

The top's stages ran in the same ``make`` beside the partition's whole
run. Its synthesis (26 s), floorplan (138 s), clock tree (138 s) and
global routing (987 s) ran on the partition of section 5. Its global
placement (440 s) and placement (158 s) had run on the views of the
third partition build (3a06bda), and make kept them: the floorplan came
out byte-identical and no later stamp held the views. The Makefile now
redoes every top stage after the floorplan when a view changes
(8e8a4d0), so a clean run does not reproduce this top.

Global routing read setup -87.8 ps (TNS -335.0 ps) and hold +7.6 ps in
the flow's mode, the worst path ``out3_ready`` into
``gen_output[3].u_skid``'s clock gate through two hold buffers, the same
kind of path as in run ``west_rows`` (-115.0 ps at this stage there,
which its repair rounds closed).

Detailed routing took 2,581 s on 12 threads to 0 violations (13,381
after the first iteration, 8 iterations). The routed ECO (1,161 s) read
``func`` setup -78.0 ps, hold -20.8 ps and 73 slew misses before, and
-28.3 ps, -19.5 ps and 63 after its 1,008 swaps. The first repair round
(``fix-top``, 364 s) moved 5,541 cells and added 218, with 15 slew
repeaters on 6 nets, and read ``func`` setup +5.11 ps, hold +10.03 ps and
``shift`` hold +7.00 ps with no slew miss, on placement estimates for the
552 nets that it left to route again. That round's routing
(``fixroute-top``) was running when the session that made this run
ended, so the later rounds, the final top, its views and its whole
``signoff`` were not reached, and the top is not signed off on this RTL.

7. Not run or not checked
=========================

- The top past its first repair round (above), and with it the
  DRT-1231 new-session path of the repair rounds' routing.
- The project's own checks (``make checks``: scan, four-state, flat
  timing, cell audits, route checks, sign-off modes) on this RTL.
- The top's hand-off views from a routed top.
- Two clean-up branches of the deskew lane, which no bench run reaches
  (section 5).
- ``.ci/run`` in a clean clone with an empty HOME passed at fc5633e
  (27 min 36 s, beside the top's stages).
