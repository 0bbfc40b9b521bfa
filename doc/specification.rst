==========================================================================
Cervantite-CSIRX design specification
==========================================================================

.. Architecture, sizes, clocking and floorplan of the receive front end

1. Design
=========

Cervantite-CSIRX is the receive front end of a camera subsystem. It takes
six MIPI CSI-2 camera ports over C-PHY, three trios each, checks and
unpacks their packets, and delivers the pixels to the ISP and the raw-DMA
write ports as valid/ready streams with frame and line markers. It runs
on the core clock ``clk`` at 1.1 GHz in ASAP7, and uses only the
yield-approved cell list.

The block is built as one hardened partition, ``csirx_port``, placed six
times (``u_port0`` to ``u_port5``) along the south edge, and a top level,
``csirx_top``, that holds the crossbar, the output counters and the master
of the register ring. The planned size is 6 x 23,000 + 10,000 = 148,000
placed cells and 24 SRAM macros, four ``fakeram_256x128`` in each
partition. The ports, formats and registers are specified in
``interface.rst``. Floorplan, constraints and flow settings are given in
``implementation.rst``.

The fixed names are listed in the following table.

================  ==================================================
Item              Name
================  ==================================================
Levels            ``csirx_top``, ``csirx_port``
Clocks            ``clk`` (909 ps), ``ring_clk`` (5 ns)
Resets            ``rst_n``, ``ring_rst_n``, active low
Modes             ``func``, ``shift``
Sizing parameter  ``PIXELS_PER_CYCLE`` of ``csirx_port``
================  ==================================================

2. Rates and sizes
==================

2.1 Port rate
-------------

A trio at 6 Gsym/s carries 16 bits in 7 symbols, 13.71 Gbit/s, which is
857 million words per second or 7 words in 9 cycles of the 1.1 GHz core
clock. Three trios give 41.1 Gbit/s. Each partition accepts one word from
every trio on every cycle, 48 bits per cycle or 52.8 Gbit/s, so the
front end has 28% of headroom and never needs to stall the trios.

The pixel rates that follow from these figures are listed below.

==========  ==============  ==========================  ====================
Format      Bits per pixel  Pixels per cycle at 41.1    Pixels per cycle at
                            Gbit/s                      48 bits per cycle
==========  ==============  ==========================  ====================
RAW8        8               4.67                        6.0
RAW10       10              3.74                        4.8
RAW12       12              3.12                        4.0
RAW14       14              2.67                        3.43
YUV422 8b   16              2.34                        3.0
==========  ==============  ==========================  ====================

RAW8 at 48 bits per cycle needs 6 pixels per cycle, which sets the
unpacker width ``PIXELS_PER_CYCLE``. At 4 pixels per cycle RAW8 is limited
to 4 x 8 x 1.1 = 35.2 Gbit/s per port.

2.2 Line buffer
---------------

The line buffer is four 256 x 128 single-port SRAMs, 1,024 words of eight
16-bit pixels, which holds one line of 8,192 pixels. Words are interleaved
over the banks (word w in bank w mod 4, row w div 4). At RAW8 full rate
the writer needs 6 / 8 = 0.75 words per cycle and the reader up to one,
against four accesses per cycle. Reads win bank conflicts and a refused
write waits one cycle in a holding register of its bank, so the reader
delivers one word per cycle whenever words are committed. With the output
stalled, a port at 4.67 pixels per cycle fills the buffer in 8,192 / 4.67
= 1,754 cycles.

2.3 Output sharing
------------------

Each output carries one beat of 8 pixels per cycle. The virtual channels
routed to one output must together stay below 8 pixels per cycle on
average: two RAW10 ports at 6 Gsym/s (2 x 3.74) fit, two RAW8 ports
(2 x 4.67) do not.

2.4 Size and unpacker width
---------------------------

``PIXELS_PER_CYCLE`` was set from the first synthesis of the partition
(Yosys, ASAP7 SS, LVT with SLVT allowed, before scan and placement), to
come nearest the planned 23,000 cells. The counts are given in the
following table.

==================  =============  ===================
PIXELS_PER_CYCLE    Cells          Cell area (um2)
==================  =============  ===================
6                   19,838         8,060
7                   21,215         8,181
8                   20,268         8,115
==================  =============  ===================

The value is 7. The partition comes out 1,785 cells (7.8%) below the
plan, because the unpacker's byte gearbox maps to about 3,300 cells
against the plan's 8,000. The deskew buffers and the line buffer's
per-bank holding registers are larger than planned, which covers part of
the difference. A width of 8 gives fewer cells than 7, since its
gearbox counts in powers of two. Nothing was added or removed to reach
the plan's figure.

3. Partition pipeline
=====================

The partition is a single pipeline from the trio pins on its south edge to
the stream port on its north edge. The units are listed in data-flow
order, with the first size estimates at ``PIXELS_PER_CYCLE`` = 6.

=================  ================================================================  =========
Unit               Function                                                          Cells
=================  ================================================================  =========
Trio input         Registers data, valid and sync of each trio at the pins           200
Deskew             One 16-word elastic buffer per trio, aligned on sync, with the    2,500
                   abort rules of interface section 3.4
Merge              48-bit word {trio2, trio1, trio0}; register duplicated for the    400
                   CRC and the header fan-out
Header check       Six PH copies checked as their words arrive; vote of the good     1,200
                   copies
Payload CRC        CRC-16 over 1 to 6 bytes a cycle                                  1,000
Packet decode      Markers, line filter by VC and data type, counters                800
Unpacker           Five formats to 16-bit pixels through a byte gearbox              8,000
Line writer        Packs pixels into 128-bit words of 8 pixels                       1,500
Line buffer        Four bank wrappers around ``fakeram_256x128``                     600 + 4
                                                                                     macros
Line descriptors   Line queue (8 entries) and marker queue (10 entries)              2,000
Line reader        Reads words in order and forms the stream beat                    1,200
Register node      Ring node, toggle handshake, registers and counters               2,500
Reset, clock gate  Reset synchronizers and clock gate wrappers                       300
=================  ================================================================  =========

The payload CRC state loop must close in one cycle, because the CRC of a
word depends on the state left by the word before it. The data term of the
1 to 6 bytes of a word is computed one stage ahead, so the loop holds only
the 16-bit state matrix for the byte count, a 6:1 select and an XOR.

Errors are flagged, not corrected. The trios cannot be stalled, so every
loss in the partition is counted and flagged on the stream as specified in
interface section 4.

4. Top level
============

The top receives two channels from each partition: data beats, and frame
markers with their own register and a ready for each virtual channel.
Both are registered at the partition's north edge and again at the
crossbar's input at the centre of the north strip, data in a two-entry
skid buffer and markers in one slot for each virtual channel, so that the
long wires along the strip run register to register. A marker slot waits
only for the data beats of its own virtual channel that entered before it,
and later data of that channel waits for the marker. The skid buffers
stand beside the crossbar, not above their partitions, because the
crossbar's grant returns to them in the same cycle. The crossbar routes each
beat by its (port, VC) pair to one of four outputs, and each output
arbitrates beat by beat with marker beats first. A new route for a (port,
VC) pair takes effect at that pair's next frame start, so a frame is never
split between two outputs. Each output has a
two-entry skid buffer and 32-bit line and frame counters.

The register ring is a byte-wide daisy chain on ``ring_clk``: master, top
node, ``u_port0`` to ``u_port5``, and back to the master. Each node reaches
its core-domain registers through a request/acknowledge toggle handshake.

5. Frame-start latency
======================

A frame-start packet must reach an ISP output at most 24 cycles after its
first trio word. The budget counts clock edges from the edge that samples
the earliest trio's first word, with 8 words of skew and the trios at 7
words in 9 cycles.

=========================================================  ====
Step                                                       Edge
=========================================================  ====
Latest trio's sixth header word sampled, (8 + 5) x 9 / 7   17
Merge register, buffer bypassed when empty                 18
CRC compare of the last PH copy, vote and decode           19
Marker in the partition's marker register                  20
Marker slot at the crossbar input                          21
Crossbar output register (the ``out<N>_`` port)            22
=========================================================  ====

The two remaining cycles are used by round-robin among up to three
markers presented to one output in the same cycle. Lines of other virtual
channels and of other ports do not delay a marker, because markers pass
data beats in the partition and at the output. The marker path never
passes through the SRAMs or waits behind data.

6. Clocks, resets and test
==========================

``clk`` enters at the southwest corner. The top builds a buffered trunk
north through the west channel and east along the north strip to a tree
root at the strip's centre, and a balanced tree from there to each
partition's ``clk`` pin (north edge centre) and to the crossbar's
registers. The far partition's pin is about 870 um of wire from the clock
pin. A repeated clock wire costs 275 to 370 ps/mm at SS, so the top takes
340 ps of the 590 ps insertion-delay limit and the partition's own tree at
most 230 ps, with 20 ps of margin. The crossbar's registers are balanced to
the sum, and skew across the hierarchy must stay within 100 ps. SRAM clock
pins are on the register tree. ``ring_clk`` has its own small tree.

Each domain has its own reset synchronizer, asynchronous in assertion.
All other flops use a synchronous reset, because ASAP7 has no scan flop
with an asynchronous reset. Every clock gate is held open while its
domain's synchronized reset is asserted, so that gated registers reset.

The only signals that cross between ``clk`` and ``ring_clk`` are the reset
states, the request toggle with its qualified request bundle and the
acknowledge toggle with its qualified read data and status, through four
two-flop synchronizers. Each domain's reset state is synchronized into the
other. The reset rules of the handshake are chosen so that a reset of
either domain alone never performs, replays or misreports an access:

* The ring-side request toggle is cleared only by a ring reset, one cycle
  after the ring's reset state has been exported, and the ring side waits
  three cycles after its reset before it launches a request, so that
  acknowledge changes caused by the reset have left the synchronizer.
* In either reset the core-side acknowledge toggle takes the value of the
  synchronized request toggle, so a request that arrives during a core
  reset is answered with an error acknowledge and nothing is performed.
* The acknowledge status resets to error and changes only together with
  the toggle, so the data that the ring side captures never changes under
  it.
* An acknowledge with no request outstanding is ignored.

Register accesses and the reset rules need
``clk`` at least four times faster than ``ring_clk``. At 1.1 GHz and
200 MHz the ratio is 5.5.

Full scan uses one chain set per clock domain: four ``clk`` chains and one
``ring_clk`` chain in each partition, two ``clk`` chains and one
``ring_clk`` chain in the top, each on its own top-level ``scan_in`` and
``scan_out`` bit. ASAP7's scan flop ``SDFHx*`` has only an inverted
output, so chains invert. Synchronizer flops are not scanned. Clock gates
are in wrappers with their test enable on ``scan_en``.

7. Power
========

Static IR drop is limited to 3% of the supply per rail in total, shared as
1% in the partition and 2% in the top, because the drops of the two levels
add. Each SRAM is taken as 4 mW for IR analysis.

8. Approved cells
=================

The approved cell list is generated by script from the installed kit. It
removes every cell with the one-third drive ``xp33`` and every SLVT flop,
latch and clock gate. LVT is unrestricted, and SLVT must stay within 28%
of the instances at each level. The flow's don't-use list is derived from
the approved list, and an audit checks every level's netlist and routed
database against it.

9. RTL freeze
=============

The RTL was frozen at commit 4eb3131, after the clock tree runs of the
partition had moved two clock-gate enables off deep logic and the
four-state run had given the stream flags and ``ring_rsp_error`` a reset.
A later change to ``rtl/`` needs a reason from a report, a review or a
failing test, named in its commit.
