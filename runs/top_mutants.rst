==========================================================================
Surviving mutants of the top
==========================================================================

.. The four survivors of the top's mutant draw, traced to the ports

1. Findings
===========

Four mutants of the top's draw survived ``signoff run
signoff/csirx_top.toml --only mutants``. Each was applied by hand to a
copy of the RTL, on its own instance only. The twelve bench runs were
repeated on each copy with ``+trace``, which prints every output beat
with its cycle and every ring response, and the traces were compared
with those of the unmodified RTL. Counters added to the copies showed
how often the mutated logic was reached. None of the four changes a
beat, its order or a register value, so no bench check written from the
interface specification can fail on them, and the bench was left as it
was. The findings are given in the following table.

===  ===============================================  ===================================================
No.  Mutant                                           Finding
===  ===============================================  ===================================================
12   ``csirx_bank.v:30``, ``ram_write`` of            Not observable. The extra writes land only in the
     ``u_port3.u_line_buffer.u_bank1`` stuck at 1     row being read, after the macro has read it.
22   ``csirx_port.v:194``, ``pkt_valid`` stuck at 1   Not observable. ``pkt_start`` is never 1 while
     in ``line_announce`` of ``u_port1``              ``pkt_valid`` is 0.
31   ``csirx_stream_skid.v:234``, ``stream_blocked``  Seen only as timing. With a disabled route, later
     stuck at 0 in ``skid_blocked`` of                beats of port 5 leave one cycle earlier.
     ``gen_stream[5]``
100  ``csirx_unpacker.v:264``, ``start &&             Not observable. The second line record is never
     !load_head`` stuck at 1 for ``next_vc`` of       filled, and ``pkt_vc`` could not change while it
     ``u_port1``                                      was.
===  ===============================================  ===================================================

The reasons below come from reading the RTL and from the runs of section
3. They are not proofs.

2. Reasons
==========

2.1 Line buffer bank write enable
---------------------------------

The macro model (``fakeram_256x128``, as the bench and ``signoff`` both
use it) drives ``rd_out`` with the old word in a cycle that also writes.
With ``ram_write`` held at 1, every read of bank 1 also writes
``ram_data`` into the row just read. The line reader reads each written
word exactly once, and the line writer frees a word when it is read, so
the next access to that row is the writer's own write in the next pass
through the buffer, which reaches the macro at least one cycle after the
read. The mutant's word is therefore always overwritten before it can be
read. A macro that returned the written word in a write cycle would
expose this mutant on every read of the bank.

2.2 Line announce
-----------------

``csirx_packet_decode`` loads ``pkt_valid`` with ``start_beat |
payload_beat | end_beat`` and ``pkt_start`` with ``start_beat``, in the
same register block with the same reset, so ``pkt_valid & pkt_start``
equals ``pkt_start``.

2.3 Skid entry blocked flag
---------------------------

The mutant matters only when a beat enters the skid entry of port 5
while the marker slot of its VC holds a marker that came before it. When
that beat reaches the head, the marker has no entry of its VC ahead of
it any more and becomes eligible in the same cycle. Both target the same
output, because the beat's target is looked up in the active route that
the marker's frame start loaded or its frame end used. The crossbar
grants no data beat while a marker requests the output, and it leaves the
data mask unchanged then, so the early request of the head goes unseen.

When the route of that VC is disabled, the head's beat is discarded one
cycle before the marker instead of one cycle after it. ``ROUTE_DROPS``
counts one drop in each of the two cycles either way. The head is free
one cycle earlier, and the following beats of port 5 leave one cycle
earlier. *Cervantite-CSIRX interface specification*, section 5.2
Crossbar, fixes the order of beats and markers that reach an output and
the counts, but not this cycle, so a bench check written from it cannot
fail on the mutant.

2.4 Second line record of the unpacker
--------------------------------------

``next_vc`` is read only when a drain copies the second record into the
head with ``next_valid`` set, and only ``start && !load_head`` sets
``next_valid``. A line's start reaches the unpacker at least six cycles
after the last payload beat of the line before it, because its header
takes six merged words, and that line's end beat follows the beat by
three cycles. The unpacker forms a pixel beat in every cycle that it has
the bytes for, and its 28-byte buffer cannot keep the old line busy for
six cycles, so the old line is draining or gone when the start arrives.
Even with the second record filled, ``pkt_vc`` changes only at the next
header, six merged words after the start that filled it.

3. Runs
=======

The twelve bench runs gave equal traces on the unmodified RTL and on each
copy, and passed on both. The numbers of times the mutated logic was
reached over the twelve runs are given in the following table.

===  =====================================================  ======
No.  Event counted                                          Count
===  =====================================================  ======
12   Reads of ``u_port3`` bank 1                            2,628
12   Reads of bank 1 while a write was held                 147
12   Reads of a row written by the mutant since its last    0
     real write
22   Line starts on ``u_port1``                             864
22   Line starts with ``pkt_valid`` at 0                    0
31   Beats entering port 5's skid entry behind a marker of  1
     their VC
31   Cycles in which the head's blocked flag differed       0
100  Line starts on ``u_port1`` that filled the second      0
     record
===  =====================================================  ======

Further cases were written with the ``Case`` class of
``model/make_cases.py`` and run outside the bench, on both the
unmodified RTL and the copies. They are summarised in the following
table.

===  ==========================================  ==========================================
No.  Case                                        Result
===  ==========================================  ==========================================
12   Port 3, twelve rounds of 12 lines in all    Traces equal. 353 reads of bank 1, 14 of
     five formats, with ``out3`` at random and   them while a write was held, and none of a
     sparse ready                                row written by the mutant
31   Port 5 with ``out1`` stalled: a 3-beat VC0  Traces equal. One beat entered the skid
     line, a VC0 frame start, a VC0 line that    entry behind the marker
     waits in the skid entry, then VC1 lines
     and a VC0 line
31   The same, with VC0's route disabled before  Same beats and order, ``ROUTE_DROPS`` 5
     the frame start                             and ``OUT_LINES_1`` 3 in both. The VC1
                                                 lines left at cycles 2591 to 2599 instead
                                                 of 2592 to 2600
100  Port 1, three runs of about 700             Traces equal. 1,808 line starts and 365
     back-to-back packets of random format, VC   aborted packets, and no start filled the
     and length, some cut short by the next      second record
     sync
===  ==========================================  ==========================================

The copy of mutant 31 trips the assertion at ``csirx_stream_skid.v:281``
in the disabled case when it is built with ``--assert``. The figures
above come from a build with ``--no-assert``, as the mutation runs are
judged by the bench's own checks.

4. Sign-off
===========

``signoff run signoff/csirx_top.toml --only bench,mutants -j 3`` on the
unchanged bench ended as follows::

  PASS  bench        16 of 16 items passed, 248 s
  PASS  mutants      2 of 2 items passed, 1165 s
  SIGNOFF PARTIAL csirx_top (not signed off): 2 passed; not run: ...

Its ``mutants.csv`` counts 27 of 30 caught in the draw over all modules
and 19 of 20 in control logic, against bars of 26 and 14. The same four
mutants survived, with the same numbers.

5. Not checked
==============

The readings of section 2 were not proved, and the ``+trace``
comparison covers only the bench's runs and the cases of section 3. The
unpacker's second line record was never filled in any run, so no mutant
of its ``next_`` registers can be caught by the bench, and its logic is
not exercised. Mutant 12 stays hidden only while the macro reads before
it writes.
