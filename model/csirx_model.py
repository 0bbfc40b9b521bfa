# ============================================================================
# csirx_model.py: reference model of Cervantite-CSIRX
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

DT_FS = 0x00
DT_FE = 0x01
DT_LS = 0x02
DT_LE = 0x03
DT_YUV422 = 0x1E
DT_RAW8 = 0x2A
DT_RAW10 = 0x2B
DT_RAW12 = 0x2C
DT_RAW14 = 0x2D

# data type: (bytes per group, pixels per group, DT_ENABLE bit)
FORMATS = {
    DT_RAW8:   (1, 1, 0),
    DT_RAW10:  (5, 4, 1),
    DT_RAW12:  (3, 2, 2),
    DT_RAW14:  (7, 4, 3),
    DT_YUV422: (2, 1, 4),
}

HEADER_WORDS = 6
BUFFER_WORDS = 1024
LINE_PIXELS_MAX = 8192
SKEW_LIMIT = 9
COUNTER_MAX = 0xFFFF

# Syncs of one packet on the three trios lie within this many cycles
SYNC_WINDOW = 24

# A trio with no good header copy of its own takes the packet's length from
# the vote this many cycles after the sixth merged word. Its words past the
# end until then would still be stored, so the model refuses them.
LENGTH_DELAY = 2

# A good copy checked on another trio that holds the same packet lends its
# length this many cycles after the later of the check and the trio's sync.
LEND_DELAY = 2

# A route write lands in the core within this many cycles of its issue
ROUTE_WRITE_WINDOW = 400
ROUTE_WRITE_LEAD = 50

PPC = 7
PORT_ID = 0x43520000 + PPC
TOP_ID = 0x43540001

# partition registers
REG_PORT_ID = 0x000
REG_PORT_CTRL = 0x004
REG_DT_ENABLE = 0x008
REG_STATUS = 0x00C
REG_CNT_PACKETS = 0x010
REG_CNT_HEADER_ERR = 0x014
REG_CNT_CRC_ERR = 0x018
REG_CNT_ABORT = 0x01C
REG_CNT_LINE_OVERFLOW = 0x020
REG_CNT_MARKER_DROP = 0x024
REG_CNT_VC_DROP = 0x028
REG_CNT_TYPE_DROP = 0x02C
REG_CNT_SHORT_DROP = 0x030
REG_CNT_LINES = 0x034
REG_CNT_FRAMES = 0x038

PORT_COUNTERS = {
    REG_CNT_PACKETS: "packets",
    REG_CNT_HEADER_ERR: "header_err",
    REG_CNT_CRC_ERR: "crc_err",
    REG_CNT_ABORT: "abort",
    REG_CNT_LINE_OVERFLOW: "line_overflow",
    REG_CNT_MARKER_DROP: "marker_drop",
    REG_CNT_VC_DROP: "vc_drop",
    REG_CNT_TYPE_DROP: "type_drop",
    REG_CNT_SHORT_DROP: "short_drop",
    REG_CNT_LINES: "lines",
    REG_CNT_FRAMES: "frames",
}

STATUS_HEADER_ERR = 1 << 8
STATUS_CRC_ERR = 1 << 9
STATUS_ABORT = 1 << 10
STATUS_LINE_OVERFLOW = 1 << 11
STATUS_MARKER_DROP = 1 << 12
STATUS_STICKY = 0x1F00

# top registers
REG_TOP_ID = 0x000
REG_ROUTE_BASE = 0x004
REG_ROUTE_DROPS = 0x01C
REG_OUT_BASE = 0x020


class AmbiguousStimulus(Exception):
    """Stimulus whose result the specification does not fix."""


# ----------------------------------------------------------------------------
# CRC-16, x^16 + x^12 + x^5 + 1, LSB first, seed FFFFh
# ----------------------------------------------------------------------------

def crc16(data, seed=0xFFFF):
    crc = seed
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc


def header_crc(word0, word1):
    return crc16(bytes([word0 & 0xFF, word0 >> 8, word1 & 0xFF, word1 >> 8]))


def header_copy(data_id, wc, vcx=0, reserved=0):
    word0 = (data_id & 0xFF) | ((vcx & 3) << 8) | ((reserved & 0x3F) << 10)
    word1 = wc & 0xFFFF
    return [word0, word1, header_crc(word0, word1)]


def is_long(dt):
    return dt >= 0x10


def packet_words(dt, wc):
    """Words per trio of a packet."""
    if not is_long(dt):
        return HEADER_WORDS
    return HEADER_WORDS + -(-(wc + 2) // 6)


def own_length(trio):
    """Words of a trio's packet by its own good header copy, else None.

    trio holds the (cycle, data) of the trio's words from its sync on.
    Copy A is taken when both copies are good.
    """
    data = [value for _, value in trio[:HEADER_WORDS]]
    for copy in (data[0:3], data[3:6]):
        if len(copy) == 3 and header_crc(copy[0], copy[1]) == copy[2]:
            return packet_words(copy[0] & 0x3F, copy[1])
    return None


def stored(trio, length, cycle):
    """Words of a trio's packet held up to a cycle, none past its length."""
    count = sum(1 for when, _ in trio if when <= cycle)
    return count if length is None else min(count, length)


def good_copy_cycle(trio):
    """Cycle of the CRC word of the trio's first good copy, else None."""
    data = [value for _, value in trio[:HEADER_WORDS]]
    for index, copy in ((2, data[0:3]), (5, data[3:6])):
        if len(copy) == 3 and header_crc(copy[0], copy[1]) == copy[2]:
            return trio[index][0]
    return None


def trio_length(words, nexts, t):
    """Length of trio t's packet and the first cycle it refuses words past it.

    words holds the three trios' words of one packet and nexts their next
    sync cycles (None where unknown). A trio's own good copy gives the
    length from the start (cycle None). Without one, the first good copy
    checked on another trio while both hold the packet lends it. Returns
    (None, None) when neither is there.
    """
    own = own_length(words[t])
    if own is not None:
        return own, None
    if not words[t]:
        return None, None
    sync = words[t][0][0]
    lent = []
    for u in range(3):
        if u == t or not words[u] or own_length(words[u]) is None:
            continue
        match = max(good_copy_cycle(words[u]), sync) + 1
        if nexts[u] is not None and match > nexts[u]:
            continue
        lent.append((match + LEND_DELAY - 1, own_length(words[u])))
    if not lent:
        return None, None
    if len({length for _, length in lent}) > 1:
        raise AmbiguousStimulus(
            f"trio {t}: good copies of other trios give different lengths")
    return min(lent)[1], min(lent)[0]


def held(trio, length, known, cycle):
    """Words of a trio's packet stored up to a cycle.

    Words past the length are stored only before the cycle known from
    which the trio refuses them.
    """
    return sum(1 for index, (when, _) in enumerate(trio)
               if when <= cycle and (length is None or index < length or
                                     (known is not None and when < known)))


def whole_before(trio, length, known, cycle):
    """Whether the trio has delivered its packet by a length it knows."""
    return length is not None and len(trio) >= length and \
        (known is None or known <= cycle)


# ----------------------------------------------------------------------------
# Pixel packing
# ----------------------------------------------------------------------------

def unpack_group(dt, group):
    b = group
    if dt == DT_RAW8:
        return [b[0]]
    if dt == DT_RAW10:
        return [(b[i] << 2) | ((b[4] >> (2 * i)) & 3) for i in range(4)]
    if dt == DT_RAW12:
        return [(b[0] << 4) | (b[2] & 0xF), (b[1] << 4) | (b[2] >> 4)]
    if dt == DT_RAW14:
        return [
            (b[0] << 6) | (b[4] & 0x3F),
            (b[1] << 6) | (b[4] >> 6) | ((b[5] & 0xF) << 2),
            (b[2] << 6) | (b[5] >> 4) | ((b[6] & 3) << 4),
            (b[3] << 6) | (b[6] >> 2),
        ]
    if dt == DT_YUV422:
        return [(b[0] << 8) | b[1]]
    raise ValueError(f"no packing for DT {dt:02X}h")


def unpack(dt, payload):
    """Pixels of complete groups, and whether a partial group was left."""
    size, _, _ = FORMATS[dt]
    pixels = []
    groups = len(payload) // size
    for g in range(groups):
        pixels.extend(unpack_group(dt, payload[g * size:(g + 1) * size]))
    return pixels, len(payload) % size != 0


def pack_group(dt, pixels):
    """Bytes of one group, the inverse of unpack_group."""
    p = pixels
    if dt == DT_RAW8:
        return [p[0] & 0xFF]
    if dt == DT_RAW10:
        low = sum((p[i] & 3) << (2 * i) for i in range(4))
        return [(p[i] >> 2) & 0xFF for i in range(4)] + [low]
    if dt == DT_RAW12:
        return [(p[0] >> 4) & 0xFF, (p[1] >> 4) & 0xFF,
                (p[0] & 0xF) | ((p[1] & 0xF) << 4)]
    if dt == DT_RAW14:
        high = [(p[i] >> 6) & 0xFF for i in range(4)]
        b4 = (p[0] & 0x3F) | ((p[1] & 3) << 6)
        b5 = ((p[1] >> 2) & 0xF) | ((p[2] & 0xF) << 4)
        b6 = ((p[2] >> 4) & 3) | ((p[3] & 0x3F) << 2)
        return high + [b4, b5, b6]
    if dt == DT_YUV422:
        return [(p[0] >> 8) & 0xFF, p[0] & 0xFF]
    raise ValueError(f"no packing for DT {dt:02X}h")


# ----------------------------------------------------------------------------
# Packet builder
# ----------------------------------------------------------------------------

@dataclass
class Packet:
    """One packet as sent on the three trios, with optional faults.

    copies overrides header copies by index 2 * trio + copy with a list
    [word0, word1, word2]. bad_crc lists copies whose PH CRC is inverted.
    """
    dt: int
    wc: int = 0
    vc: int = 0
    vcx: int = 0
    reserved: int = 0
    payload: bytes = b""
    crc_xor: int = 0
    bad_crc: tuple = ()
    copies: dict = field(default_factory=dict)
    filler: int = 0x00
    trailing: int = 0

    def header(self):
        return header_copy((self.vc << 6) | self.dt, self.wc, self.vcx,
                           self.reserved)

    def copy_words(self, index):
        words = list(self.copies.get(index, self.header()))
        if index in self.bad_crc:
            words[2] ^= 0xFFFF
        return words

    def payload_crc(self):
        return crc16(self.payload[:self.wc]) ^ self.crc_xor

    def merged_bytes(self):
        """Bytes after the header, with CRC and filler."""
        if not is_long(self.dt):
            return b""
        assert len(self.payload) == self.wc
        crc = self.payload_crc()
        data = bytes(self.payload) + bytes([crc & 0xFF, crc >> 8])
        pad = (-len(data)) % 6
        return data + bytes([self.filler] * pad)

    def trio_words(self):
        trios = [[], [], []]
        for t in range(3):
            trios[t] += self.copy_words(2 * t) + self.copy_words(2 * t + 1)
        data = self.merged_bytes()
        for j in range(0, len(data), 6):
            for t in range(3):
                trios[t].append(data[j + 2 * t] | (data[j + 2 * t + 1] << 8))
        return trios


def line_packet(dt, pixels, vc=0, **kwargs):
    """Long packet carrying the given pixels, plus extra payload bytes."""
    size, count, _ = FORMATS[dt]
    assert len(pixels) % count == 0
    payload = []
    for g in range(0, len(pixels), count):
        payload += pack_group(dt, pixels[g:g + count])
    extra = kwargs.pop("extra", b"")
    payload = bytes(payload) + bytes(extra)
    return Packet(dt=dt, wc=len(payload), vc=vc, payload=payload, **kwargs)


def vote(copies):
    """Header vote over the six copies [word0, word1, word2].

    Returns (data_id, vcx, wc) when accepted, else None.
    """
    good = [c for c in copies if header_crc(c[0], c[1]) == c[2]]
    if not good:
        return None
    fields = {(c[0] & 0xFF, (c[0] >> 8) & 3, c[1]) for c in good}
    if len(fields) != 1:
        return None
    return fields.pop()


# ----------------------------------------------------------------------------
# Output items and beats
# ----------------------------------------------------------------------------

@dataclass
class Item:
    """A line or a frame marker leaving a partition."""
    kind: str                      # "line", "fs" or "fe"
    vc: int
    dt: int
    pixels: list = field(default_factory=list)
    frame: int = 0
    error: bool = False
    prefix: bool = False           # aborted: any prefix of pixels, error set
    words: int = 0                 # words per trio of the packet
    first_cycle: int = 0           # earliest first word of the packet
    done_cycle: int = 0            # packet complete or aborted


@dataclass
class Beat:
    data: int
    keep: int
    frame_start: int
    frame_end: int
    line_start: int
    line_end: int
    error: int
    vc: int
    dt: int
    source: int = 0


def item_beats(item, source=0):
    if item.kind in ("fs", "fe"):
        return [Beat(item.frame & 0xFFFF, 0, int(item.kind == "fs"),
                     int(item.kind == "fe"), 0, 0,
                     int(item.error and item.kind == "fe"),
                     item.vc, DT_FS if item.kind == "fs" else DT_FE, source)]
    pixels = item.pixels
    count = max(1, -(-len(pixels) // 8))
    beats = []
    for j in range(count):
        chunk = pixels[8 * j:8 * j + 8]
        data = 0
        for i, value in enumerate(chunk):
            data |= (value & 0xFFFF) << (16 * i)
        last = j == count - 1
        beats.append(Beat(data, (1 << len(chunk)) - 1, 0, 0, int(j == 0),
                          int(last), int(last and item.error), item.vc,
                          item.dt, source))
    return beats


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

class PortModel:
    """One csirx_port: deskew, header vote, decode, lost flags, registers."""

    # Lost-flag errors are fixed only when every line queued before a loss
    # has been read out, so each loss needs this many idle cycles per beat
    # of queued lines.
    READ_MARGIN = 64

    def __init__(self, number):
        self.number = number
        self.reset()

    def reset(self):
        self.enable = 1
        self.dt_enable = 0x1F1F1F1F
        self.sticky = 0
        self.lost = [False] * 4
        self.count = {name: 0 for name in PORT_COUNTERS.values()}
        self.pending = []          # (vc, beats, ready cycle) of recent items

    # counters and flags

    def bump(self, name, amount=1):
        self.count[name] = min(COUNTER_MAX, self.count[name] + amount)

    def set_lost(self, vcs, cycle, check_timing):
        if check_timing:
            for vc, beats, ready in self.pending:
                if vc in vcs and cycle < ready + beats + self.READ_MARGIN:
                    raise AmbiguousStimulus(
                        f"port {self.number}: loss at cycle {cycle} while a "
                        f"VC{vc} item ready at {ready} may still be queued")
        for vc in vcs:
            self.lost[vc] = True

    def emit(self, items, item):
        if item.kind != "fs":
            if self.lost[item.vc]:
                item.error = True
                self.lost[item.vc] = False
        if item.kind == "line":
            self.bump("lines")
        if item.kind == "fs":
            self.bump("frames")
        self.pending.append((item.vc, len(item_beats(item)), item.done_cycle))
        self.pending = self.pending[-32:]
        items.append(item)

    # registers

    def status(self):
        lost = sum(1 << v for v in range(4) if self.lost[v])
        return self.sticky | lost

    def read(self, addr):
        addr &= 0xFFC
        if addr == REG_PORT_ID:
            return PORT_ID, False
        if addr == REG_PORT_CTRL:
            return self.enable, False
        if addr == REG_DT_ENABLE:
            return self.dt_enable, False
        if addr == REG_STATUS:
            return self.status(), False
        if addr in PORT_COUNTERS:
            return self.count[PORT_COUNTERS[addr]], False
        return None, True

    def write(self, addr, data):
        """Returns True for an error response."""
        addr &= 0xFFC
        if addr == REG_PORT_CTRL:
            self.enable = data & 1
        elif addr == REG_DT_ENABLE:
            self.dt_enable = data & 0x1F1F1F1F
        elif addr == REG_STATUS:
            self.sticky &= ~(data & STATUS_STICKY)
        elif addr in PORT_COUNTERS:
            self.count[PORT_COUNTERS[addr]] = 0
        else:
            return True
        return False

    # trio streams

    def run(self, trios, check_timing=True):
        """Process one segment of trio words.

        trios holds, for each trio, a list of (cycle, sync, data) of the
        words with valid set. Returns the items in the order they leave
        the line reader.
        """
        items = []
        self.pending = []
        if not self.enable:
            return items

        packets = []
        for t in range(3):
            split = []
            for cycle, sync, data in trios[t]:
                if sync:
                    split.append([])
                if split:
                    split[-1].append((cycle, data))
            packets.append(split)

        # Packets of the three trios are matched by their sync cycles. A
        # trio that missed a packet's sync gets no words for it: its words
        # up to its next sync trail its previous packet and are discarded.
        index = [0, 0, 0]
        floor = None
        while True:
            heads = [packets[t][index[t]] if index[t] < len(packets[t])
                     else None for t in range(3)]
            starts = [head[0][0] for head in heads if head]
            if not starts:
                break
            lead = min(starts)
            member = [head is not None and head[0][0] <= lead + SYNC_WINDOW
                      for head in heads]
            words = [heads[t] if member[t] else [] for t in range(3)]

            if not all(member):
                for t in range(3):
                    index[t] += member[t]
                following = [packets[t][index[t]][0][0] for t in range(3)
                             if index[t] < len(packets[t])]
                self.packet(words, min(following, default=None), None,
                            items, check_timing)
                continue

            nexts = [packets[t][index[t] + 1][0][0]
                     if index[t] + 1 < len(packets[t]) else None
                     for t in range(3)]
            front = self.front_abort(packets, index, nexts, floor,
                                     check_timing)
            if front is not None:
                floor = front + 1
                continue
            cut = self.cut_before_merge(words, nexts, check_timing)
            if cut:
                for t in cut:
                    index[t] += 1
                continue
            self.packet(words, None, nexts, items, check_timing)
            for t in range(3):
                index[t] += 1
        return items

    def front_abort(self, packets, index, nexts, floor, check_timing):
        """A skew abort before the merge, counting every held word.

        Until every trio holds a sync word, a trio's buffer holds its words
        from its first held sync on, of that packet and of the packets
        after it, each up to its own length when its own copy gives one.
        When one trio holds none while another holds more than the skew
        limit, the held packets are aborted: a trio holding two or more
        syncs keeps its words from the latest, the others keep none. A sync
        arriving in that cycle is kept. The abort comes only ahead of an
        early sync that cuts a trio's packet. Moves index past the dropped
        packets and returns the abort cycle, else None.
        """
        heads = [packets[t][index[t]] for t in range(3)]
        merge = max(head[0][0] for head in heads)
        head_lengths = [trio_length(heads, nexts, t) for t in range(3)]
        early = [nexts[t] for t in range(3)
                 if nexts[t] is not None and nexts[t] <= merge
                 and not whole_before(heads[t], *head_lengths[t], nexts[t])]
        end = min([merge] + early)
        start = min(head[0][0] for head in heads)
        if floor is not None:
            start = max(start, floor)

        # Packets of the three trios pair up by their order after index.
        def lengths(t, offset):
            words = []
            following = []
            for u in range(3):
                position = index[u] + offset
                words.append(packets[u][position]
                             if position < len(packets[u]) else [])
                following.append(packets[u][position + 1][0][0]
                                 if position + 1 < len(packets[u]) else None)
            return trio_length(words, following, t)

        def held_all(t, when):
            count = 0
            for offset, packet in enumerate(packets[t][index[t]:]):
                if packet[0][0] > when:
                    break
                count += held(packet, *lengths(t, offset), when)
            return count

        for when in range(start, end):
            counts = [held_all(t, when) for t in range(3)]
            if min(counts) == 0 and max(counts) > SKEW_LIMIT:
                break
        else:
            return None

        self.bump("abort")
        self.sticky |= STATUS_ABORT
        self.set_lost(range(4), when, check_timing)
        for t in range(3):
            syncs = [packet[0][0] for packet in packets[t][index[t]:]
                     if packet[0][0] < when]
            index[t] += max(len(syncs) - 1, 0) if len(syncs) > 1 else \
                len(syncs)
        return when

    def cut_before_merge(self, words, nexts, check_timing):
        """Trios whose packet is cut before the merge starts.

        The merge starts once every trio holds a sync word. The first sync
        that cuts the packet before then aborts it once. Every trio that
        has delivered a word of it drops those words and the ones it
        delivers up to its next sync, which starts the next packet on that
        trio. The other trios' words belong to the next packet and are
        kept. Returns the cut trios.
        """
        merge = max(trio[0][0] for trio in words)
        known = [trio_length(words, nexts, t) for t in range(3)]
        lengths = [length for length, _ in known]
        # A trio that has delivered the whole packet by a length it knows
        # holds the next sync behind it: no cut.
        early = [t for t in range(3)
                 if nexts[t] is not None and nexts[t] <= merge
                 and not whole_before(words[t], *known[t], nexts[t])]
        if not early:
            return []
        cycle = min(nexts[t] for t in early)
        cut = [t for t in early
               if len(words[t]) < (lengths[t] or HEADER_WORDS)]
        holders = [t for t in range(3) if words[t][0][0] < cycle]
        if cut != early or holders != early:
            # Each trio with words of the packet must receive its next sync
            # by the cycle the merge would start, and each other trio only
            # one sync by then. Else a trio without a word of the packet
            # can receive the next sync before a trio with one, and the
            # order of the packets is not fixed.
            raise AmbiguousStimulus(
                f"port {self.number}: trio packets out of step at cycle "
                f"{cycle} before the merge at {merge}")

        # skew before the cut
        for when in sorted({c for trio in words for c, _ in trio
                            if c < cycle}):
            counts = [held(words[t], *known[t], when) for t in range(3)]
            if max(counts) - min(counts) > SKEW_LIMIT:
                raise AmbiguousStimulus(
                    f"port {self.number}: skew at cycle {when} ahead of "
                    f"the cut at {cycle}")

        self.bump("abort")
        self.sticky |= STATUS_ABORT
        self.set_lost(range(4), cycle, check_timing)
        return cut

    def trio_cut(self, trio, own, total, header_cycle, cycle):
        """Whether a sync at a cycle comes before the trio's last word."""
        length, known = own
        if length is not None and known is not None and cycle < known:
            length = None
        if length is None:
            if total is None:
                length = HEADER_WORDS
            elif cycle > header_cycle + LENGTH_DELAY:
                length = total
            else:
                raise AmbiguousStimulus(
                    f"port {self.number}: sync at cycle {cycle} while its "
                    f"trio takes the length from the vote")
        return len(trio) < length

    def packet(self, words, following, nexts, items, check_timing):
        """Deskew, vote and decode of one merged packet.

        nexts gives each trio's next sync when every trio started the
        packet. Otherwise following gives the first next sync, which closes
        the packet if it is still open.
        """
        first_cycle = min(w[0][0] for w in words if w)
        synced = nexts is not None
        if not synced:
            nexts = [None] * 3
        own = [trio_length(words, nexts, t) for t in range(3)]
        lengths = [length for length, _ in own]
        for t, (length, known) in enumerate(own):
            if known is not None and any(
                    when <= known for when, _ in words[t][length:]):
                raise AmbiguousStimulus(
                    f"port {self.number}: trio {t} words past the end "
                    f"before its length is lent at cycle {known}")
        cycles = sorted({c for trio in words for c, _ in trio} |
                        {n for n in nexts if n is not None})

        header = None
        total = None
        abort_cycle = None
        merged_at_abort = 0
        header_cycle = None
        cut = []
        for cycle in cycles:
            # syncs of the next packets
            arriving = [t for t in range(3) if nexts[t] == cycle]
            if arriving:
                cut = [t for t in arriving
                       if self.trio_cut(words[t], own[t], total,
                                        header_cycle, cycle)]
                # A trio past its own last word waits with the sync.
                if cut:
                    abort_cycle = cycle
                    merged_at_abort = min(
                        stored(words[t], lengths[t] or total, cycle - 1)
                        for t in range(3))
                    break

            delivered = [held(words[t], *own[t], cycle)
                         if lengths[t] is not None
                         else stored(words[t], total, cycle)
                         for t in range(3)]
            if header is None and min(delivered) >= HEADER_WORDS:
                header_cycle = cycle
                copies = []
                for t in range(3):
                    data = [d for _, d in words[t][:HEADER_WORDS]]
                    copies += [data[0:3], data[3:6]]
                header = vote(copies)
                if header is None:
                    break
                data_id, vcx, wc = header
                total = packet_words(data_id & 0x3F, wc)
                for t in range(3):
                    if lengths[t] is None and stored(
                            words[t], None,
                            cycle + LENGTH_DELAY) > total:
                        raise AmbiguousStimulus(
                            f"port {self.number}: trio {t} words past the "
                            f"end near the vote at cycle {cycle}")
                delivered = [min(d, total) for d in delivered]
            if max(delivered) - min(delivered) > SKEW_LIMIT:
                abort_cycle = cycle
                merged_at_abort = min(delivered)
                break
            if total is not None and min(delivered) >= total:
                break

        if not synced:
            # Words past the packet's length on a trio are discarded, so
            # only the words up to its end are held against the next sync.
            if total is None:
                last_seen = max(w[-1][0] for w in words if w)
            else:
                last_seen = max(w[min(len(w), total) - 1][0]
                                for w in words if w)
            if following is not None and following <= last_seen:
                raise AmbiguousStimulus(
                    f"port {self.number}: next sync at {following} before "
                    f"every trio ended the packet that started at "
                    f"{first_cycle}")

        if header is None and header_cycle is not None:
            # header error
            self.bump("header_err")
            self.sticky |= STATUS_HEADER_ERR
            self.set_lost(range(4), header_cycle, check_timing)
            return

        if abort_cycle is None:
            complete = total is not None and \
                all(len(trio) >= total for trio in words)
            if not complete:
                if following is None:
                    raise AmbiguousStimulus(
                        f"port {self.number}: packet at cycle {first_cycle} "
                        f"left open at the end of the segment")
                abort_cycle = following
                merged_at_abort = min(len(trio) for trio in words)
                if total is not None:
                    merged_at_abort = min(merged_at_abort, total)

        if abort_cycle is not None:
            self.bump("abort")
            self.sticky |= STATUS_ABORT
            if header is None:
                self.set_lost(range(4), abort_cycle, check_timing)
                return

        self.decode(words, header, total, first_cycle, abort_cycle,
                    merged_at_abort, items)

    def decode(self, words, header, total, first_cycle, abort_cycle,
               merged_at_abort, items):
        """Items of a packet with an accepted header."""
        data_id, vcx, wc = header
        vc = (vcx << 2) | (data_id >> 6)
        dt = data_id & 0x3F
        self.bump("packets")
        done = abort_cycle if abort_cycle is not None else \
            max(trio[total - 1][0] for trio in words)
        words_used = total if total is not None else 0

        if vc > 3:
            self.bump("vc_drop")
            return
        if dt in (DT_FS, DT_FE):
            self.emit(items, Item("fs" if dt == DT_FS else "fe", vc, dt,
                                  frame=wc, words=words_used,
                                  first_cycle=first_cycle, done_cycle=done))
            return
        if not is_long(dt):
            self.bump("short_drop")
            return
        enabled = dt in FORMATS and \
            (self.dt_enable >> (8 * vc + FORMATS[dt][2])) & 1
        if not enabled:
            self.bump("type_drop")
            return

        stream = []
        for j in range(HEADER_WORDS, total):
            for t in range(3):
                if j < len(words[t]):
                    value = words[t][j][1]
                    stream += [value & 0xFF, value >> 8]
        stream = bytes(stream)
        item = Item("line", vc, dt, words=words_used,
                    first_cycle=first_cycle, done_cycle=done)

        if abort_cycle is not None:
            available = max(0, 6 * (merged_at_abort - HEADER_WORDS))
            pixels, _ = unpack(dt, stream[:min(available, wc)])
            item.pixels = pixels[:LINE_PIXELS_MAX]
            item.error = True
            item.prefix = True
            self.emit(items, item)
            return

        payload = stream[:wc]
        received = stream[wc] | (stream[wc + 1] << 8)
        pixels, partial = unpack(dt, payload)
        item.error = partial
        if crc16(payload) != received:
            item.error = True
            self.bump("crc_err")
            self.sticky |= STATUS_CRC_ERR
        if len(pixels) > LINE_PIXELS_MAX:
            pixels = pixels[:LINE_PIXELS_MAX]
            item.error = True
            self.bump("line_overflow")
            self.sticky |= STATUS_LINE_OVERFLOW
            self.lost[vc] = True
        item.pixels = pixels
        self.emit(items, item)


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

def default_route(port):
    return sum(((port % 4) | 4) << (4 * v) for v in range(4))


def route_field(value, vc):
    return (value >> (4 * vc)) & 7


class TopModel:
    """Crossbar routes and the top node's registers.

    route holds the ROUTE_P registers. Each (port, VC) pair has an active
    route, loaded from its ROUTE_P field by the pair's frame start and used
    by every beat of the pair until the next one.
    """

    def __init__(self):
        self.ports = [PortModel(p) for p in range(6)]
        self.reset()

    def reset(self):
        self.route = [default_route(p) for p in range(6)]
        self.active = [[route_field(self.route[p], v) for v in range(4)]
                       for p in range(6)]
        self.route_drops = 0
        self.out_lines = [0] * 4
        self.out_frames = [0] * 4
        for port in self.ports:
            port.reset()

    def output_of(self, port, vc):
        """Output of the pair's active route, or None when disabled."""
        field = self.active[port][vc]
        return field & 3 if field & 4 else None

    def route_at(self, port, cycle, writes):
        """ROUTE_P as a frame start decoded at a cycle finds it.

        writes lists (issue cycle, port, value) of ring writes made while
        the segment runs, in issue order.
        """
        value = self.route[port]
        for issued, target, data in writes:
            if target != port:
                continue
            if issued - ROUTE_WRITE_LEAD <= cycle <= \
                    issued + ROUTE_WRITE_WINDOW:
                raise AmbiguousStimulus(
                    f"port {port}: frame start at cycle {cycle} against a "
                    f"route write issued at {issued}")
            if issued < cycle:
                value = data & 0x7777
        return value

    def deliver(self, port, items, writes=()):
        """Beats of each item with their output, and the top's counters."""
        routed = []
        for item in items:
            if item.kind == "fs":
                table = self.route_at(port, item.done_cycle, writes)
                self.active[port][item.vc] = route_field(table, item.vc)
            output = self.output_of(port, item.vc)
            beats = item_beats(item, port)
            if output is None:
                self.route_drops = min(COUNTER_MAX,
                                       self.route_drops + len(beats))
            else:
                if item.kind == "line":
                    self.out_lines[output] = (self.out_lines[output] + 1) \
                        & 0xFFFFFFFF
                if item.kind == "fs":
                    self.out_frames[output] = (self.out_frames[output] + 1) \
                        & 0xFFFFFFFF
            routed.append((item, output, beats))
        return routed

    def read(self, addr):
        addr &= 0xFFC
        if addr == REG_TOP_ID:
            return TOP_ID, False
        if REG_ROUTE_BASE <= addr < REG_ROUTE_BASE + 24:
            return self.route[(addr - REG_ROUTE_BASE) // 4], False
        if addr == REG_ROUTE_DROPS:
            return self.route_drops, False
        if REG_OUT_BASE <= addr < REG_OUT_BASE + 32:
            n = (addr - REG_OUT_BASE) // 8
            if addr & 4:
                return self.out_frames[n], False
            return self.out_lines[n], False
        return None, True

    def write(self, addr, data):
        addr &= 0xFFC
        if REG_ROUTE_BASE <= addr < REG_ROUTE_BASE + 24:
            self.route[(addr - REG_ROUTE_BASE) // 4] = data & 0x7777
        elif addr == REG_ROUTE_DROPS:
            self.route_drops = 0
        elif REG_OUT_BASE <= addr < REG_OUT_BASE + 32:
            n = (addr - REG_OUT_BASE) // 8
            if addr & 4:
                self.out_frames[n] = 0
            else:
                self.out_lines[n] = 0
        else:
            return True
        return False

    def access(self, node, addr, write, data=0):
        """Ring access: returns (rdata, error); rdata None when undefined."""
        if node == 7:
            return None, True
        target = self if node == 0 else self.ports[node - 1]
        if write:
            error = target.write(addr, data)
            return (None if error else data), error
        return target.read(addr)
