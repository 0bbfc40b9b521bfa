==========================================================================
Frame markers behind data, and routes changed in mid-frame
==========================================================================

.. Bench runs for review findings DR-11 to DR-15, before and after the fix

New segments were added to the bench runs ``latency``, ``ring_reset``,
``header``, ``trio_stop`` and ``filter`` for the five findings DR-11 to
DR-15 of ``doc/design_review.rst``, and run on the RTL of commit 9b4e895.
The contended segments of ``latency`` and the mid-line route segment of
``filter`` failed::

  latency: FS at 26, 25, 26, 21, 26, 14, 26, 26 cycles (contended, 8 rounds)
  latency: FS at 26, 28, 27 (293 beats of a VC0 line queued at the FE)
  filter:  beat 601 of the line left on output 2, expected output 0

A frame start waited behind data beats of another VC that filled the
partition's single stream register and the crossbar's two-entry input
skid buffer, each leaving once every three cycles at the contended
output. A route write took effect on the next beat, so the rest of a line
went to the new output.

The partition now sends markers on a channel of their own, with a marker
register and a ready for each VC. The crossbar input keeps one marker
slot for each VC, which waits only for data of its own VC that entered
before it, and each (port, VC) pair keeps an active route that its frame
start loads. The first version of the fix held 9 markers of one VC per
port, against 11 before, and ``stall`` dropped the tenth of ten queued
markers. The marker queue was deepened from 8 to 10 entries.

The figures before and after were as follows (commit 9b4e895 and 0062cb8,
``tb/run_bench.sh``).

==================================  ==================  ==================
Item                                Before              After
==================================  ==================  ==================
FS latency, contended output        14 to 26 cycles     at most 23 cycles
FS latency, FE of VC0 waiting       26 to 28 cycles     at most 23 cycles
FS latency, all runs                24 cycles           23 cycles
Route write in mid-line             line split          frame kept whole
Ring reset alone, 24 phases         pass                pass
Lost header, lost flags and count   pass                pass
Bench runs passing                  10 of 12            12 of 12
==================================  ==================  ==================

Each passing segment was shown able to fail on a scratch copy of the RTL:
the ring reset segment with the core ignoring the ring's reset state, and
the lost-header segments with header errors and aborts kept from setting
the lost flags. Zero-delay simulation cannot show the ordering of the
ring's reset state and its request toggle: clearing the toggle in the
same cycle also passes, so that ordering rests on the argument in
``doc/design_review.rst`` (DR-13). The new RTL was not synthesized for
timing in this run; its timing is in the clock tree records.

Synchronizer jitter
===================

The ordering argument of DR-13 was later put to a run. The bench model
``tb/csirx_sync_jitter.v`` replaces ``csirx_sync`` and lets each change of
each bit reach the output after two or three edges, at random with a seed
(``+jitter_seed``). ``make test-jitter`` builds the bench with it and runs
``ring_reset``, ``core_reset`` and ``registers``. The results on the RTL of
this record's commit and on two scratch mutants were as follows.

==========================================  ==============  ==============
RTL                                         Zero delay      Jitter, seeds 1 to 5
==========================================  ==============  ==============
As designed                                 pass            pass
Toggle cleared with the reset state         pass            pass
Same, and ``core_access`` not gated         pass            ``ring_reset`` fails on every seed
==========================================  ==============  ==============

The failing runs replay a clearing write (``ring read node 0 addr 020:
read 00000000, expected 00000002``). With the toggle cleared in the same
ring cycle as the reset state, the core saw the toggle change first 13 to
24 times in each run, and the gate on ``core_access`` blocked every such
access. The model moves two signals that change on one edge at most one
core edge apart. Routing skew larger than that is not modelled, so the
one-cycle separation of the RTL is still the guard that is relied on.

