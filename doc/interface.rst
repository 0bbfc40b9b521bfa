==========================================================================
Cervantite-CSIRX interface specification
==========================================================================

.. Interface of csirx_top and csirx_port: ports, formats, registers, resets

1. Overview
===========

Cervantite-CSIRX receives six MIPI CSI-2 camera ports over C-PHY and
delivers their pixels to the ISP and the raw-DMA write ports. Each port is
handled by one partition, ``csirx_port``, placed six times as ``u_port0`` to
``u_port5``. The top level, ``csirx_top``, routes the six partition streams
to four outputs through a crossbar and holds the master of the register
ring. This document specifies what is seen at every port and register,
fully enough to verify the block from its pins.

The packet structure, pixel packing and lane-rate arithmetic follow the
MIPI CSI-2 conventions described in *MIPI CSI-2 image capture pipeline:
sensor to host step by step* (sections "What does a camera module actually
send down the lanes?" and "How many lanes do you need, and how fast must
each run?") and *MIPI CSI-2 Bandwidth* (section "What sets a CSI-2 lane
rate"). The C-PHY itself is outside the block: it delivers 16-bit words per
trio on the core clock.

2. Clocks, resets and modes
===========================

The clocks and resets are listed in the following table.

============  =========  ==============================================
Signal        Frequency  Function
============  =========  ==============================================
clk           1.1 GHz    Core clock, SDC period 909 ps
ring_clk      200 MHz    Register ring clock, asynchronous to clk
rst_n         --         Core reset, active low, asynchronous assertion
ring_rst_n    --         Ring reset, active low, asynchronous assertion
============  =========  ==============================================

Each reset is synchronized to its own clock in every partition and in the
top. Both resets may be asserted and released independently and in any
order. A reset is released two to three cycles of its clock after its pin
rises. The first trio word that can be taken after the core reset is the
one sampled on the third or fourth ``clk`` edge after ``rst_n`` rises.

The block has two modes. In the functional mode (``func``) ``scan_en`` and
``test_mode`` are 0. In the scan shift mode (``shift``) both are 1 and both
clocks run at 100 MHz. Every flop other than the synchronizer flops is on a
scan chain of its own clock domain. With ``test_mode`` = 1 the reset pins
drive the internal resets directly.

2.1 Core reset alone
--------------------

While the synchronized core reset is asserted:

* trio words are ignored,
* ``stream_valid``, ``stream_marker_valid``, ``outN_valid`` and the top's
  internal ready signals are 0,
* the line buffer, the queues, the lost flags, the counters and every core
  register return to their reset values,
* a ring access addressed to a core register of that level is answered with
  ``error`` set, and the registers are not changed.

Every register of section 7, the ID registers included, is a core register.
After the core reset ends, each trio is ignored up to its next word with
``sync`` set. The ring keeps forwarding frames during a core reset.

2.2 Ring reset alone
--------------------

While the synchronized ring reset is asserted, the ring master and every
ring node return to idle, ``ring_req_ready`` and ``ring_rsp_valid`` are 0,
and a frame in flight is dropped. An accepted host request whose response
has not been delivered is lost and gets no response. Core registers and
traffic are not affected, and no register access is performed because of
the reset. After release, ``ring_req_ready`` rises within eight ``ring_clk``
cycles.

3. Trio input
=============

3.1 Ports
---------

Each partition has three trio inputs, ``trio0_`` to ``trio2_``. At the top
they are ``port<P>_trio<T>_`` with P = 0 to 5 and T = 0 to 2.

==============  =====  =========  ============================================
Port            Dir    Width      Description
==============  =====  =========  ============================================
trio<T>_data    in     16         One C-PHY word, sampled when valid is 1
trio<T>_valid   in     1          Word valid on this cycle
trio<T>_sync    in     1          Word is the first word after a sync word,
                                  ignored while valid is 0
==============  =====  =========  ============================================

The trios cannot be stalled and the block never applies back-pressure to
them. A trio may deliver at most one word per cycle. At the highest rate of
6 Gsym/s a trio delivers 7 words in 9 cycles on average.

3.2 Packet on a trio
--------------------

Every packet starts on each trio with a word that has ``sync`` set. Each
trio carries two copies of the packet header (PH), each three words long,
so the first six words of every trio are header words.

======  =================================================================
Word    Content
======  =================================================================
0, 3    Bits 7:0 data ID (VC in bits 7:6, DT in bits 5:0), bits 9:8 VCX,
        bits 15:10 reserved (0)
1, 4    Word count (WC), in bytes
2, 5    PH CRC-16 over the four bytes of words 0 and 1 (4 and 5)
======  =================================================================

The PH CRC and the payload CRC both use the CRC-16 polynomial
x^16 + x^12 + x^5 + 1 with the register seeded to FFFFh, data fed least
significant bit first, and no final inversion. The PH CRC covers the bytes
word0[7:0], word0[15:8], word1[7:0] and word1[15:8] in that order.

The virtual channel is {VCX, VC}. Only virtual channels 0 to 3 are
supported.

3.3 Merged byte stream
----------------------

The three trios are deskewed against each other and merged word by word
into a 48-bit word {trio2, trio1, trio0}. Byte 0 is trio0[7:0], byte 1
trio0[15:8], byte 2 trio1[7:0], and so on to byte 5, trio2[15:8]. The
first six merged words of a packet are its header words. A long packet
(DT 10h to 3Fh) then continues with its payload of WC bytes, followed by
the two bytes of its payload CRC (low byte first). Payload byte k is byte
k mod 6 of payload word k div 6. The last payload word is completed with
filler bytes, so a long packet has 6 + ceil((WC + 2) / 6) merged words on
every trio. A short packet (DT 00h to 0Fh) has no payload and ends after
its header.

Words that follow the end of a packet on a trio before its next ``sync``
are discarded. A trio knows where its packet ends from the first of its two
header copies that is good (section 3.5). When neither is good, it takes the
length from the first good copy checked on another trio while both hold the
packet, or else from the accepted header. Words after that end are never
stored, so they never count toward the skew or the buffer limit of section
3.4. Until a good copy of the packet has been checked on some trio, a trio
without a good copy of its own stores every word, and its words after the
end count toward the skew. A packet can then end as an abort (with no good
copy at all, instead of a header error), and the trios can fall a packet
out of step (section 3.4).

3.4 Deskew and abort
--------------------

Each trio has a 16-word elastic buffer, which stores the trio's words of a
packet from its word with ``sync`` on (section 3.3). The merge of a packet
starts when the head of every buffer is a word with ``sync``, and these
three words are merged as the packet's first word. Each later word is
merged when all three buffers hold a word. A skew of up to 9 words between
the trios is absorbed without loss.

A packet is open from its first word on any trio. An open packet is
aborted when:

* a buffer is full and its trio delivers another word,
* a word with ``sync`` arrives on a trio that has delivered a word of the
  open packet, before that trio's last word of it,
* one buffer is empty while another holds more than 9 words,
* PORT_CTRL.enable is cleared.

In the second case the packet is cut, and the sync word that aborts it is
the first word of the next packet. A trio without a good header copy of its
own knows its last word only once a good copy has been checked on some
trio (section 3.3). Until then only a word with ``sync`` among its first
six words cuts the packet.

After an abort every buffer discards the aborted packet's words, both those
it holds and those its trio delivers up to its next word with ``sync``.
Words of the next packet that a buffer already holds are kept. When every
trio has delivered a word of a cut packet before the sync word that cuts
it, only that packet is lost. When a trio delivers its first word of the
cut packet no earlier than that sync word, or a trio without a word of the
cut packet receives the next packet's sync before a trio with one, the
partition cannot tell the one packet's sync from the other's. The next
packet can then be lost, and the trios can fall a packet out of step.

The trios fall a packet out of step in those cases, when one trio misses a
packet's sync word, or when a trio delivers the words of a packet that the
skew rule aborted before the merge only after that abort (possible with up
to 9 words of skew when a leading trio without a good header copy of its
own stores words after the end before a good copy has been checked on some
trio, section 3.3). The next packet of the other trios is then merged with
that trio's previous one, and each following packet is lost as a header
error, up to and including the first packet of which every trio stores 10
or more words (section 3.3), whose words then held alone on one trio end
in a skew abort. Later packets arrive.

An aborted line is closed at the stream with ``line_end`` and ``error`` set
on its last beat (a beat with no pixels when none had been stored). An
abort during a header sets the lost flag of every virtual channel, because
its virtual channel is not known. An abort after the sixth merged header
word is an abort in the payload, because the header is decided while that
word is in the merge register. Each aborted packet increments the abort
counter once.

3.5 Header check and vote
-------------------------

Each of the six header copies is good when its PH CRC matches. The data ID,
VCX and WC of the good copies are compared. When at least one copy is good
and all good copies agree, the header is accepted. When no copy is good,
or good copies disagree, the packet has a header error: it is dropped, its
remaining words up to the next ``sync`` are discarded, the header error
counter is incremented and the lost flag of every virtual channel is set.
No header field is corrected.

3.6 Packet decode
-----------------

An accepted header is decoded as follows.

==================  ====================================================
Packet              Action
==================  ====================================================
VC above 3          Dropped, VC drop counter incremented
DT 00h (FS)         Frame-start marker, frame number = WC
DT 01h (FE)         Frame-end marker, frame number = WC
DT 02h to 0Fh       Line start, line end and generic short packets are
                    dropped and counted in the short-packet counter
DT 1Eh, 2Ah to 2Dh  Line, when enabled for its VC in DT_ENABLE; else
                    dropped and counted in the type drop counter
Other long DT       Dropped and counted in the type drop counter
==================  ====================================================

The supported formats and their pixel groups are given in the following
table. Each pixel is delivered as a 16-bit value, right aligned and zero
extended.

==========  ====  =====  ======  ==================================================
Format      DT    Bytes  Pixels  Packing of one group
==========  ====  =====  ======  ==================================================
RAW8        2Ah   1      1       P0 = byte0
RAW10       2Bh   5      4       Pi[9:2] = byte i (i = 0..3), Pi[1:0] = byte4[2i+1:2i]
RAW12       2Ch   3      2       P0[11:4] = byte0, P1[11:4] = byte1,
                                 P0[3:0] = byte2[3:0], P1[3:0] = byte2[7:4]
RAW14       2Dh   7      4       Pi[13:6] = byte i (i = 0..3),
                                 P0[5:0] = byte4[5:0], P1[1:0] = byte4[7:6],
                                 P1[5:2] = byte5[3:0], P2[3:0] = byte5[7:4],
                                 P2[5:4] = byte6[1:0], P3[5:0] = byte6[7:2]
YUV422 8b   1Eh   2      1       P[15:8] = byte0 (U or V), P[7:0] = byte1 (Y)
==========  ====  =====  ======  ==================================================

A line carries floor(WC / bytes) x pixels pixels, at most 8,192. The bytes
of an incomplete last group are discarded and the line's last beat has
``error`` set. The payload CRC is computed over the WC payload bytes and
compared with the two CRC bytes. A mismatch sets ``error`` on the line's
last beat and increments the CRC error counter. The payload CRC of a long
packet dropped for a VC above 3 or for a disabled or unsupported type is
also checked, and a mismatch is counted.

4. Line buffer and stream ordering
==================================

Pixels are stored in the line buffer, 1,024 words of 8 pixels (8,192
pixels), shared by all virtual channels in arrival order. Each line starts
on a new word. A line becomes readable when its last word is written and
its descriptor is placed in the line queue (8 entries). With the stream
stalled, up to 14 lines of one beat, 8 in the line queue and 6 in the line
reader, wait before one is dropped. Frame markers go to a separate marker
queue (10 entries). With the crossbar's marker slot and the output's skid
buffer, up to 13 markers of one virtual channel wait behind a stalled
output at the top's pins, and the 14th is dropped.

Losses are flagged, not corrected:

* A line that starts while the line queue is full is dropped.
* A line whose next word finds the buffer full is truncated there. The
  pixels stored so far are delivered, and its last beat has ``error`` set.
* A line longer than 8,192 pixels is truncated to 8,192 and flagged.
* A marker that cannot go straight to the marker register and finds the
  marker queue full is dropped.

Each of these increments the line overflow counter (the last one the marker
drop counter) and sets the lost flag of the virtual channel concerned. A
lost flag sets ``error`` on the next beat of its virtual channel that
carries ``line_end`` or ``frame_end`` and is formed by the line reader after
the loss, and is then cleared. When a loss and the clearing meet in one
cycle, the flag stays set.

Data beats and markers leave the partition on separate ports (section
5.1). Lines are delivered whole, one after the other, in arrival order.
A marker is sent once the last beat of every line of its own virtual
channel that arrived before it has been transferred, and no beat of a
later line of that virtual channel is sent before the marker. Markers do
not wait for lines of other virtual channels, and the markers of one
virtual channel keep their order.

5. Stream and output beats
==========================

5.1 Ports
---------

Each top output ``out<N>_`` (N = 0 to 3) carries the data beats and the
marker beats of the ports routed to it. A beat is transferred on a cycle
in which both ``valid`` and ``ready`` are 1. ``valid`` never depends
combinationally on ``ready``, and a beat that is presented is held
unchanged until it is transferred. The fields of a beat are listed in the
following table.

=============  =====  =====  ==========================================================
Field          Dir    Width  Description
=============  =====  =====  ==========================================================
valid          out    1      Beat present
ready          in     1      Sink accepts the beat
data           out    128    Pixel i in bits 16i+15:16i (i = 0..7); frame number in
                             bits 15:0 of a marker beat
keep           out    8      Pixel i present; 0 on marker beats
frame_start    out    1      Frame-start marker beat
frame_end      out    1      Frame-end marker beat
line_start     out    1      First beat of a line
line_end       out    1      Last beat of a line
error          out    1      Flag on a line_end or frame_end beat (see section 4)
vc             out    2      Virtual channel
dt             out    6      Data type of the line, 00h on FS and 01h on FE beats
source         out    3      Top only: port number 0 to 5
=============  =====  =====  ==========================================================

Every beat of a line but the last carries 8 pixels. The last carries 1 to
8 pixels, in positions 0 upwards. A line with no pixels is one beat with
``keep`` = 0 and both ``line_start`` and ``line_end`` set. Data bits of
pixels that are not present are 0. Marker beats have ``keep``,
``line_start``, ``line_end`` and data bits 127:16 at 0.

The partition sends data beats on its ``stream_`` port, which has the
fields of the table above except ``frame_start``, ``frame_end`` and
``source``, and markers on its ``stream_marker_`` port. The marker port is
listed in the following table.

=======================  =====  =====  =============================================
Port                     Dir    Width  Description
=======================  =====  =====  =============================================
stream_marker_valid      out    1      Marker present
stream_marker_ready      in     4      Bit v: the top can take a marker of VC v
stream_marker_frame_end  out    1      0 frame start, 1 frame end
stream_marker_vc         out    2      Virtual channel
stream_marker_number     out    16     Frame number
stream_marker_error      out    1      Lost-flag error of a frame end (section 4)
=======================  =====  =====  =============================================

A marker of virtual channel v is transferred on a cycle in which
``stream_marker_valid`` and bit v of ``stream_marker_ready`` are 1. The
ready bits come from registers in the top. The partition presents a
marker of virtual channel v only when bit v was 1 on the previous cycle
and no marker of v was transferred on that cycle, so every marker is
taken on the cycle after it is presented, and a marker of one virtual
channel never holds back another's.

5.2 Crossbar
------------

Each beat of port P and virtual channel v goes to the output given by
the active route of that pair. The active route is loaded from ROUTE_P
(section 7.2) when a frame-start marker of the pair reaches the crossbar,
so a route takes effect for a (port, VC) pair at that pair's next frame
start. The lines and the frame end of a frame follow its frame start.
Lines with no frame start use the active route as it stands. After reset
the active routes equal the reset value of ROUTE_P. A beat or marker
whose active route is disabled is discarded and counted.

The crossbar holds for each port two data beats and one marker per
virtual channel. Each output arbitrates every cycle. Marker beats go
first, round-robin among the ports that hold a marker for that output.
Otherwise data beats go round-robin. A marker leaves after the data beats
of its virtual channel that reached the crossbar before it, and data
beats of that virtual channel that arrive later wait for the marker.
Data beats of one port leave in their order. A port whose next data beat
is refused waits, so an output that holds ``ready`` low stops the data
beats of every port routed to it, including that port's other virtual
channels. Markers to other outputs still pass.

Outputs 0 and 1 feed the ISP and outputs 2 and 3 the raw-DMA write ports.
Each output has a two-entry skid buffer, so ``out<N>_ready`` only loads a
register.

5.3 Throughput and latency limits
---------------------------------

Each port accepts 48 bits per cycle, 52.8 Gbit/s at 1.1 GHz, in every
format when ``PIXELS_PER_CYCLE`` is 6 or more. RAW8 needs 6 pixels per
cycle at that rate, so at ``PIXELS_PER_CYCLE`` = 4 a port accepts RAW8 at
35.2 Gbit/s.

Each output carries one beat (8 pixels) per cycle. The virtual channels
routed to one output must together stay below 8 pixels per cycle on
average. For example, two RAW8 ports at 6 Gsym/s (4.67 pixels per cycle
each) do not fit one output, while two RAW10 ports (3.74 each) do.

An output that holds ``ready`` low stops every port routed to it. Their
buffers fill in about 1,750 cycles at full rate, after which lines are
truncated or dropped, flagged and counted as in section 4.

A frame-start packet reaches its output at most 24 cycles after the edge
that samples the first trio word of the packet, counted to the edge that
loads the marker beat into ``out<N>_``. The bound holds when the trios
run at 6 Gsym/s (7 words in 9 cycles) with up to 8 words of skew, the
output is ready, no line of the same virtual channel is still queued in
the partition, and at most three ports present a marker to that output at
once. Below 6 Gsym/s the header itself arrives later.

6. Register ring
================

6.1 Host port
-------------

The host reaches every register through the ring master at the top. The
host port is on ``ring_clk``.

===============  =====  =====  ==================================================
Port             Dir    Width  Description
===============  =====  =====  ==================================================
ring_req_valid   in     1      Request present
ring_req_ready   out    1      Master accepts a request
ring_req_write   in     1      1 write, 0 read
ring_req_node    in     3      0 top, 1 to 6 partitions u_port0 to u_port5
ring_req_addr    in     12     Byte address, bits 1:0 ignored
ring_req_wdata   in     32     Write data
ring_rsp_valid   out    1      Response present
ring_rsp_ready   in     1      Host accepts the response
ring_rsp_rdata   out    32     Read data, write data for a write, 0 after a
                               failed read
ring_rsp_error   out    1      Access failed
===============  =====  =====  ==================================================

The master handles one request at a time. It accepts the next request
after the host has taken the previous response. A request to node 7, to an
undefined address, a write to a read-only register, or any access to a
core register during that level's core reset returns ``error`` = 1 and
changes nothing. A request whose frame has not returned 256 ``ring_clk``
cycles after it was sent returns ``error`` = 1.

6.2 Ring frame
--------------

The ring is a byte-wide daisy chain on ``ring_clk``: master, top node,
``u_port0`` to ``u_port5``, and back to the master. Each partition has
``ring_in_valid`` and ``ring_in_data[7:0]`` and ``ring_out_valid`` and
``ring_out_data[7:0]``. A frame is 7 bytes sent on consecutive cycles with
``valid`` set, followed by at least one cycle with ``valid`` clear.

=====  ==============================================================
Byte   Content
=====  ==============================================================
0      Hop count: the number of nodes still to pass
1      Bit 7 done, bit 6 error, bit 5 tag, bit 4 write, bits 3:0
       address[11:8]
2      Address[7:0]
3..6   Data, least significant byte first
=====  ==============================================================

The master sends a request with hop count = ``ring_req_node``, done = 0,
and a tag bit that it inverts for every request. A node that receives a
frame with done = 0 and hop count 0 removes it from the ring, performs the
access and sends the response frame with done = 1 and hop count 0. The
response keeps bytes 1 and 2 of the request, with done set and error as
the outcome. It carries the read data of a successful read, and the
request's data bytes otherwise. A node forwards every other frame two
cycles later (input and output register), decreasing the hop count when
done is 0. The master discards a returning frame whose tag is not that of
its outstanding request, and every frame that arrives while no request is
outstanding. A frame that arrives at a node while that node waits for its
access or sends its response is discarded, and the master then times out.
This only happens after a time-out. The access itself crosses into the
core domain through a request/acknowledge toggle handshake, so a ring
reset or a core reset alone never performs an access or replays one.

7. Registers
============

All registers are 32 bits. Reserved bits read 0. Counters are 16-bit and
saturating unless stated otherwise, read as bits 15:0, and cleared by a
write of any value. A counter increment in the cycle of that write is
lost. A status bit that is set in the cycle of its write-1-to-clear stays
set.

7.1 Partition registers (nodes 1 to 6)
--------------------------------------

The partition's registers are listed below.

=======  =================  ======  ============  ==========================================
Offset   Name               Access  Reset         Description
=======  =================  ======  ============  ==========================================
000h     PORT_ID            RO      43520000h +   Bits 7:0 PIXELS_PER_CYCLE
                                    PPC
004h     PORT_CTRL          RW      00000001h     Bit 0 enable: when 0, trio words are
                                                  ignored
008h     DT_ENABLE          RW      1F1F1F1Fh     Byte v for VC v: bit 0 RAW8, bit 1 RAW10,
                                                  bit 2 RAW12, bit 3 RAW14, bit 4 YUV422 8b
00Ch     STATUS             RW1C    00000000h     Bits 3:0 lost flags of VC 3..0 (read only);
                                                  sticky, write 1 to clear: bit 8 header
                                                  error, 9 CRC error, 10 abort, 11 line
                                                  overflow, 12 marker drop
010h     CNT_PACKETS        RC      0             Packets with an accepted header
014h     CNT_HEADER_ERR     RC      0             Header errors
018h     CNT_CRC_ERR        RC      0             Payload CRC errors
01Ch     CNT_ABORT          RC      0             Aborted packets
020h     CNT_LINE_OVERFLOW  RC      0             Lines dropped or truncated
024h     CNT_MARKER_DROP    RC      0             Markers dropped
028h     CNT_VC_DROP        RC      0             Packets with VC above 3
02Ch     CNT_TYPE_DROP      RC      0             Long packets of a disabled or unsupported type
030h     CNT_SHORT_DROP     RC      0             LS, LE and generic short packets
034h     CNT_LINES          RC      0             Beats with line_end sent on ``stream_``
038h     CNT_FRAMES         RC      0             Frame starts sent on ``stream_marker_``
=======  =================  ======  ============  ==========================================

RC means read-only, cleared by a write. A write to PORT_ID or to an offset
not listed returns ``error``.

7.2 Top registers (node 0)
--------------------------

The top's registers are listed below.

===========  ==============  ======  ============  ========================================
Offset       Name            Access  Reset         Description
===========  ==============  ======  ============  ========================================
000h         TOP_ID          RO      43540001h     Identification
004h + 4P    ROUTE_P         RW      see below     For VC v: bits 4v+1:4v output, bit 4v+2
             (P = 0..5)                            enable
01Ch         ROUTE_DROPS     RC      0             Beats and markers discarded by a
                                                   disabled route
020h + 8N    OUT_LINES_N     RC      0             32-bit count of beats with line_end
             (N = 0..3)                            transferred on out<N>_
024h + 8N    OUT_FRAMES_N    RC      0             32-bit count of beats with frame_start
             (N = 0..3)                            transferred on out<N>_
===========  ==============  ======  ============  ========================================

At reset every virtual channel of port P is enabled and routed to output
P mod 4, so ports 4 and 5 share outputs 0 and 1 with ports 0 and 1.
A write to ROUTE_P takes effect for a (port, VC) pair at that pair's next
frame start (section 5.2), so it never splits a line or a frame. A read
returns the defined bits written. OUT_LINES_N and OUT_FRAMES_N wrap at
2^32.
