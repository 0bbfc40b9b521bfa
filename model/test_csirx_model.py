# ============================================================================
# test_csirx_model.py: unit tests of the reference model
# ============================================================================

import pytest

from csirx_model import (
    DT_FE, DT_FS, DT_LE, DT_LS, DT_RAW8, DT_RAW10, DT_RAW12, DT_RAW14,
    DT_YUV422, FORMATS, PORT_ID, REG_CNT_ABORT, REG_CNT_CRC_ERR,
    REG_CNT_HEADER_ERR, REG_CNT_LINE_OVERFLOW, REG_CNT_PACKETS,
    REG_CNT_SHORT_DROP, REG_CNT_TYPE_DROP, REG_CNT_VC_DROP, REG_DT_ENABLE,
    REG_PORT_ID, REG_STATUS, SKEW_LIMIT, TOP_ID, AmbiguousStimulus, Packet,
    PortModel, TopModel, crc16, header_copy, header_crc, item_beats,
    line_packet, pack_group, packet_words, trio_length, unpack, vote,
)


def timeline(packet, start=0, skew=(0, 0, 0), stop=None):
    """Trio words of one packet at full rate, lagging trios delayed."""
    words = packet.trio_words()
    trios = []
    for t in range(3):
        sent = words[t][:stop[t]] if stop and t in stop else words[t]
        trios.append([(start + skew[t] + i, int(i == 0), w)
                      for i, w in enumerate(sent)])
    return trios


def join(*parts):
    return [sum((p[t] for p in parts), []) for t in range(3)]


# ----------------------------------------------------------------------------
# CRC
# ----------------------------------------------------------------------------

def test_crc_first_vector():
    data = bytes.fromhex("FF 00 00 02 B9 DC F3 72 BB D4 B8 5A C8 75 C2 7C "
                         "81 F8 05 DF FF 00 00 01")
    # checksum bytes F0h then 00h on the wire
    assert crc16(data) == 0x00F0


def test_crc_second_vector():
    data = bytes.fromhex("FF 00 00 00 1E F0 1E C7 4F 82 78 C5 82 E0 8C 70 "
                         "D2 3C 78 E9 FF 00 00 01")
    assert crc16(data) == 0xE569


def test_crc_empty_is_seed():
    assert crc16(b"") == 0xFFFF


def test_header_crc_order():
    word0, word1 = 0x012A, 0x0A0B
    assert header_crc(word0, word1) == crc16(bytes([0x2A, 0x01, 0x0B, 0x0A]))
    assert header_copy(0x2A, 0x0A0B, vcx=1)[2] == header_crc(word0, word1)


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("dt, data, pixels", [
    (DT_RAW8, [0x12], [0x12]),
    (DT_RAW10, [0x12, 0x34, 0x56, 0x78, 0xE4], [0x048, 0x0D1, 0x15A, 0x1E3]),
    (DT_RAW12, [0xAB, 0xCD, 0xEF], [0xABF, 0xCDE]),
    (DT_RAW14, [0x11, 0x22, 0x33, 0x44, 0x85, 0x6C, 0xF7],
     [0x0445, 0x08B2, 0x0CF6, 0x113D]),
    (DT_YUV422, [0x80, 0x10], [0x8010]),
])
def test_packing_examples(dt, data, pixels):
    assert unpack(dt, bytes(data)) == (pixels, False)
    assert pack_group(dt, pixels) == data


@pytest.mark.parametrize("dt", sorted(FORMATS))
def test_packing_round_trip(dt):
    size, group, _ = FORMATS[dt]
    width = {DT_RAW8: 8, DT_RAW10: 10, DT_RAW12: 12, DT_RAW14: 14,
             DT_YUV422: 16}[dt]
    pixels = [(0x9E37 * (i + 1)) & ((1 << width) - 1) for i in range(4 * group)]
    data = []
    for g in range(0, len(pixels), group):
        data += pack_group(dt, pixels[g:g + group])
    assert len(data) == 4 * size
    assert unpack(dt, bytes(data)) == (pixels, False)


def test_incomplete_group_is_dropped_and_flagged():
    pixels, partial = unpack(DT_RAW10, bytes(range(7)))
    assert len(pixels) == 4 and partial
    pixels, partial = unpack(DT_RAW14, bytes(6))
    assert pixels == [] and partial
    assert unpack(DT_YUV422, bytes(3))[1]


# ----------------------------------------------------------------------------
# Packet builder
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("wc", range(0, 13))
def test_long_packet_layout(wc):
    payload = bytes(range(1, wc + 1))
    packet = Packet(dt=DT_RAW8, wc=wc, vc=2, payload=payload, filler=0xA5)
    trios = packet.trio_words()
    count = 6 + -(-(wc + 2) // 6)
    assert [len(t) for t in trios] == [count] * 3
    assert count == packet_words(DT_RAW8, wc)
    for t in range(3):
        assert trios[t][0:3] == header_copy(0x80 | DT_RAW8, wc)
        assert trios[t][3:6] == header_copy(0x80 | DT_RAW8, wc)
    stream = []
    for j in range(6, count):
        for t in range(3):
            stream += [trios[t][j] & 0xFF, trios[t][j] >> 8]
    crc = crc16(payload)
    assert bytes(stream[:wc]) == payload
    assert stream[wc] == crc & 0xFF and stream[wc + 1] == crc >> 8
    assert all(b == 0xA5 for b in stream[wc + 2:])


def test_short_packet_has_header_only():
    trios = Packet(dt=DT_FS, wc=7).trio_words()
    assert [len(t) for t in trios] == [6, 6, 6]


def test_faults_in_builder():
    packet = Packet(dt=DT_RAW8, wc=6, payload=bytes(6), bad_crc=(1, 4),
                    crc_xor=0x0100)
    trios = packet.trio_words()
    good = header_copy(DT_RAW8, 6)
    assert trios[0][3:6] != good and trios[0][0:3] == good
    assert trios[2][0:3] != good and trios[2][3:6] == good
    assert packet.payload_crc() == crc16(bytes(6)) ^ 0x0100
    assert trios[0][7] == packet.payload_crc()


# ----------------------------------------------------------------------------
# Header vote
# ----------------------------------------------------------------------------

def copies(bad=(), override=None):
    result = [header_copy(DT_RAW8, 40) for _ in range(6)]
    for index, words in (override or {}).items():
        result[index] = words
    for index in bad:
        result[index] = result[index][:2] + [result[index][2] ^ 0x8001]
    return result


@pytest.mark.parametrize("bad", [(), (0,), (2, 5), (0, 1, 2), (1, 2, 3, 4),
                                 (0, 1, 2, 3, 4)])
def test_vote_accepts_any_good_copy(bad):
    assert vote(copies(bad)) == (DT_RAW8, 0, 40)


def test_vote_rejects_six_bad_copies():
    assert vote(copies(range(6))) is None


@pytest.mark.parametrize("other", [
    header_copy(DT_RAW8, 41), header_copy(DT_RAW10, 40),
    header_copy(DT_RAW8 | 0x40, 40), header_copy(DT_RAW8, 40, vcx=2),
])
def test_vote_rejects_good_copies_that_disagree(other):
    assert vote(copies(override={3: other})) is None


def test_vote_ignores_bad_copy_that_disagrees():
    other = header_copy(DT_RAW8, 99)
    assert vote(copies(bad=(3,), override={3: other})) == (DT_RAW8, 0, 40)


def test_vote_does_not_compare_reserved_bits():
    other = header_copy(DT_RAW8, 40, reserved=0x2A)
    assert vote(copies(override={5: other})) == (DT_RAW8, 0, 40)


def test_vote_takes_single_good_copy_fields():
    other = header_copy(DT_RAW12, 30)
    result = copies(bad=(0, 1, 2, 3, 4), override={5: other})
    assert vote(result) == (DT_RAW12, 0, 30)


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def test_line_and_markers():
    port = PortModel(0)
    pixels = list(range(1, 14))
    trios = join(timeline(Packet(dt=DT_FS, wc=5, vc=1)),
                 timeline(line_packet(DT_RAW8, pixels, vc=1), 20),
                 timeline(Packet(dt=DT_FE, wc=5, vc=1), 200))
    items = port.run(trios)
    assert [i.kind for i in items] == ["fs", "line", "fe"]
    assert items[1].pixels == pixels and not items[1].error
    beats = item_beats(items[1], 3)
    assert [b.keep for b in beats] == [0xFF, 0x1F]
    assert beats[0].line_start and beats[1].line_end and beats[1].source == 3
    assert beats[1].data == sum(p << (16 * i) for i, p in enumerate(pixels[8:]))
    assert item_beats(items[0])[0].data == 5
    assert port.count["packets"] == 3 and port.count["lines"] == 1
    assert port.count["frames"] == 1


def test_empty_line_is_one_beat():
    port = PortModel(0)
    items = port.run(timeline(Packet(dt=DT_RAW10, wc=0)))
    beats = item_beats(items[0])
    assert len(beats) == 1 and beats[0].keep == 0
    assert beats[0].line_start and beats[0].line_end and not beats[0].error


def test_crc_error_flags_line():
    port = PortModel(0)
    packet = line_packet(DT_RAW12, list(range(10)), crc_xor=1)
    items = port.run(timeline(packet))
    assert items[0].error and items[0].pixels == list(range(10))
    assert port.read(REG_CNT_CRC_ERR) == (1, False)
    assert port.read(REG_STATUS)[0] == 0x200


def test_header_error_sets_every_lost_flag():
    port = PortModel(0)
    bad = line_packet(DT_RAW8, [1] * 8, bad_crc=tuple(range(6)))
    good = line_packet(DT_RAW8, [2] * 8, vc=2)
    items = port.run(join(timeline(bad), timeline(good, 200)))
    assert len(items) == 1 and items[0].error
    assert port.read(REG_CNT_HEADER_ERR) == (1, False)
    assert port.read(REG_STATUS)[0] == 0x100 | 0b1011


def test_lost_flag_needs_queued_lines_read():
    port = PortModel(0)
    line = line_packet(DT_RAW8, [3] * 400)
    bad = Packet(dt=DT_FS, wc=1, bad_crc=tuple(range(6)))
    with pytest.raises(AmbiguousStimulus):
        port.run(join(timeline(line), timeline(bad, 80)))


@pytest.mark.parametrize("lag, aborted", [(8, False), (9, False),
                                          (10, True), (14, True)])
def test_skew_limit(lag, aborted):
    # Above the limit the late trio's 15 words are held alone after the
    # abort, and reach the limit in their turn: a second abort.
    port = PortModel(0)
    packet = line_packet(DT_RAW8, list(range(48)))
    items = port.run(timeline(packet, skew=(0, lag, 0)))
    assert port.read(REG_CNT_ABORT)[0] == 2 * int(aborted)
    if aborted:
        assert items == [] and port.lost == [True] * 4
    else:
        assert items[0].pixels == list(range(48)) and not items[0].error


def test_words_after_the_end_add_no_skew():
    port = PortModel(0)
    pixels = list(range(60))
    words = line_packet(DT_RAW8, pixels).trio_words()
    count = len(words[0])
    trios = []
    for t in range(3):
        if t == 2:
            cycles = list(range(count + 4))
            data = words[t] + [0x1234] * 4
        else:
            cycles = list(range(8, count)) + list(range(count + 6, count + 14))
            data = words[t]
        trios.append([(cycle, int(i == 0), word)
                      for i, (cycle, word) in enumerate(zip(cycles, data))])
    items = port.run(trios)
    assert items[0].pixels == pixels and not items[0].error
    assert port.read(REG_CNT_ABORT)[0] == 0


def test_trio_stop_closes_line_with_prefix():
    port = PortModel(0)
    pixels = [i & 0xFF for i in range(600)]
    broken = line_packet(DT_RAW8, pixels, vc=1)
    clean = line_packet(DT_RAW8, pixels[:30], vc=1)
    items = port.run(join(timeline(broken, stop={1: 40}),
                          timeline(clean, 400)))
    assert items[0].prefix and items[0].error
    assert items[0].pixels == pixels[:len(items[0].pixels)]
    assert len(items[0].pixels) <= 6 * (40 - 6)
    assert items[1].pixels == pixels[:30] and not items[1].error
    assert port.read(REG_CNT_ABORT)[0] == 1 and port.lost == [False] * 4


def test_long_line_is_cut():
    port = PortModel(0)
    items = port.run(timeline(line_packet(DT_RAW8, [7] * 8200, vc=3)))
    assert len(items[0].pixels) == 8192 and items[0].error
    assert port.read(REG_CNT_LINE_OVERFLOW)[0] == 1
    assert port.lost == [False] * 4


def test_filters():
    port = PortModel(0)
    port.write(REG_DT_ENABLE, 0x1F1F1F1E)
    trios = join(
        timeline(Packet(dt=DT_RAW8, wc=6, vc=1, vcx=1, payload=bytes(6))),
        timeline(line_packet(DT_RAW8, [1] * 6), 40),
        timeline(line_packet(DT_RAW8, [1] * 6, vc=1), 80),
        timeline(Packet(dt=0x24, wc=6, payload=bytes(6)), 120),
        timeline(Packet(dt=0x02, wc=0), 160),
        timeline(Packet(dt=0x0C, wc=0), 200),
        timeline(Packet(dt=DT_FE, wc=3, vcx=2), 240),
    )
    items = port.run(trios)
    assert [(i.kind, i.vc) for i in items] == [("line", 1)]
    assert port.read(REG_CNT_VC_DROP)[0] == 2
    assert port.read(REG_CNT_TYPE_DROP)[0] == 2
    assert port.read(REG_CNT_SHORT_DROP)[0] == 2
    assert port.read(REG_CNT_PACKETS)[0] == 7


def test_disabled_port_ignores_trios():
    port = PortModel(0)
    port.write(0x004, 0)
    assert port.run(timeline(line_packet(DT_RAW8, [1] * 8))) == []
    assert port.read(REG_CNT_PACKETS)[0] == 0


# ----------------------------------------------------------------------------
# Registers and routes
# ----------------------------------------------------------------------------

def test_register_map():
    top = TopModel()
    assert top.access(0, 0x000, False) == (TOP_ID, False)
    assert top.access(3, REG_PORT_ID, False) == (PORT_ID, False)
    assert top.access(3, REG_PORT_ID, True, 5) == (None, True)
    assert top.access(7, 0x000, False) == (None, True)
    assert top.access(2, 0x03C, False) == (None, True)
    assert top.access(0, 0x040, False) == (None, True)
    assert top.access(0, 0x004 + 4 * 5, False) == (0x5555, False)
    assert top.access(0, 0x004, True, 0xFFFFFFFF) == (0xFFFFFFFF, False)
    assert top.access(0, 0x005, False) == (0x7777, False)
    assert top.access(1, REG_DT_ENABLE, True, 0xFFFFFFFF)[1] is False
    assert top.access(1, REG_DT_ENABLE, False) == (0x1F1F1F1F, False)


def test_status_write_one_to_clear():
    port = PortModel(0)
    port.sticky = 0x1F00
    port.lost[2] = True
    port.write(REG_STATUS, 0x0000020F)
    assert port.read(REG_STATUS)[0] == 0x1D04


def test_counter_saturates_and_clears():
    port = PortModel(0)
    port.bump("abort", 0x1FFFF)
    assert port.read(REG_CNT_ABORT)[0] == 0xFFFF
    port.write(REG_CNT_ABORT, 0x1234)
    assert port.read(REG_CNT_ABORT)[0] == 0


def test_disabled_route_counts_beats():
    top = TopModel()
    top.write(0x004 + 4 * 2, 0x0444)
    port = top.ports[2]
    items = port.run(join(timeline(Packet(dt=DT_FS, wc=1, vc=3)),
                          timeline(line_packet(DT_RAW8, [1] * 20, vc=3), 20)))
    routed = top.deliver(2, items)
    assert [r[1] for r in routed] == [None, None] and top.route_drops == 4
    assert top.out_lines == [0, 0, 0, 0] and top.out_frames == [0, 0, 0, 0]
    assert port.count["lines"] == 1 and port.count["frames"] == 1


# ----------------------------------------------------------------------------
# Route activation
# ----------------------------------------------------------------------------

def frame(vc, number, lines, start, gap=30):
    """FS, lines of 8 RAW8 pixels and FE of one frame on one VC."""
    parts = [timeline(Packet(dt=DT_FS, wc=number, vc=vc), start)]
    t = start + gap
    for k in range(lines):
        parts.append(timeline(line_packet(DT_RAW8, [k + 1] * 8, vc=vc), t))
        t += gap
    parts.append(timeline(Packet(dt=DT_FE, wc=number, vc=vc), t))
    return join(*parts), t + gap


def outputs(routed):
    return [(item.kind, output) for item, output, _ in routed]


def test_route_write_waits_for_frame_start():
    top = TopModel()
    top.write(0x004, 0x0006)
    items = top.ports[0].run(timeline(line_packet(DT_RAW8, [5] * 8)))
    assert outputs(top.deliver(0, items)) == [("line", 0)]
    trios, _ = frame(0, 1, 1, 0)
    assert outputs(top.deliver(0, top.ports[0].run(trios))) == \
        [("fs", 2), ("line", 2), ("fe", 2)]


def test_route_is_kept_per_vc():
    top = TopModel()
    top.write(0x004 + 4 * 3, 0x1576)
    first, t = frame(2, 4, 1, 0)
    second, _ = frame(0, 4, 0, t)
    items = top.ports[3].run(join(first, second))
    assert outputs(top.deliver(3, items)) == \
        [("fs", 1), ("line", 1), ("fe", 1), ("fs", 2), ("fe", 2)]
    assert top.active[3] == [6, 7, 5, 7]
    assert top.out_frames == [0, 1, 1, 0] and top.out_lines == [0, 1, 0, 0]


def test_route_write_in_mid_frame():
    top = TopModel()
    first, t = frame(1, 7, 3, 0, gap=100)
    second, _ = frame(1, 8, 1, t + 600, gap=100)
    items = top.ports[0].run(join(first, second))
    routed = top.deliver(0, items, writes=[(150, 0, 0x0060)])
    assert outputs(routed) == [("fs", 0), ("line", 0), ("line", 0),
                               ("line", 0), ("fe", 0), ("fs", 2),
                               ("line", 2), ("fe", 2)]
    assert top.route[0] == 0x4444


def test_route_write_near_frame_start_is_refused():
    top = TopModel()
    trios, _ = frame(0, 1, 1, 500)
    items = top.ports[0].run(trios)
    with pytest.raises(AmbiguousStimulus):
        top.deliver(0, items, writes=[(480, 0, 0x0006)])


def test_disabled_route_drops_the_whole_frame():
    top = TopModel()
    top.write(0x004 + 4 * 5, 0x5535)
    trios, _ = frame(1, 2, 2, 0)
    routed = top.deliver(5, top.ports[5].run(trios))
    assert [r[1] for r in routed] == [None] * 4
    assert top.route_drops == 4 and top.out_frames == [0, 0, 0, 0]


def test_reset_restores_active_routes():
    top = TopModel()
    top.write(0x004 + 4 * 1, 0x7777)
    trios, _ = frame(0, 1, 0, 0)
    top.deliver(1, top.ports[1].run(trios))
    assert top.active[1][0] == 7
    top.reset()
    assert top.active[1] == [5, 5, 5, 5] and top.route[1] == 0x5555


# ----------------------------------------------------------------------------
# Packet lost before its header
# ----------------------------------------------------------------------------

def test_missed_sync_aborts_before_header():
    port = PortModel(0)
    opening = timeline(Packet(dt=DT_FS, wc=3, vc=1))
    lost = timeline(line_packet(DT_RAW8, list(range(60)), vc=1), 100)
    lost[2] = [(cycle, 0, word) for cycle, _, word in lost[2]]
    closing = timeline(Packet(dt=DT_FE, wc=3, vc=1), 300)
    items = port.run(join(opening, lost, closing))
    assert [(i.kind, i.error) for i in items] == [("fs", False), ("fe", True)]
    assert port.read(REG_CNT_ABORT)[0] == 1
    assert port.read(REG_CNT_PACKETS)[0] == 2
    assert port.read(REG_STATUS)[0] == 0x400 | 0b1101


def test_short_packet_with_missed_sync_aborts_at_next_sync():
    port = PortModel(0)
    lost = timeline(Packet(dt=DT_FS, wc=3, vc=2), 20)
    lost[0] = [(cycle, 0, word) for cycle, _, word in lost[0]]
    after = timeline(line_packet(DT_RAW8, [9] * 16, vc=2), 200)
    items = port.run(join(timeline(Packet(dt=DT_FE, wc=2, vc=0)), lost,
                          after))
    assert [(i.kind, i.error) for i in items] == [("fe", False),
                                                  ("line", True)]
    assert port.read(REG_CNT_ABORT)[0] == 1 and port.lost == [True, True,
                                                              False, True]


# ----------------------------------------------------------------------------
# Cuts, lengths and words after the end
# ----------------------------------------------------------------------------

def placed(packet, cycles):
    """Trio words of one packet at given cycles, extra cycles carrying
    words after the end."""
    words = packet.trio_words()
    trios = []
    for t in range(3):
        data = words[t] + [0x5A5A] * (len(cycles[t]) - len(words[t]))
        trios.append([(cycle, int(i == 0), word)
                      for i, (cycle, word) in enumerate(zip(cycles[t], data))])
    return trios


def flipped(packet, index, word, mask):
    copy = packet.header()
    copy[word] ^= mask
    packet.copies[index] = copy
    return packet


def stray_word(trios, start=0):
    """First word of a RAW12 line on the given trios only."""
    words = line_packet(DT_RAW12, list(range(20))).trio_words()
    return [[(start, 1, words[t][0])] if t in trios else [] for t in range(3)]


def kinds(items):
    return [(i.kind, i.vc, i.error) for i in items]


@pytest.mark.parametrize("cut", [(1,), (0,), (2,), (0, 1)])
def test_cut_before_the_merge_loses_only_the_cut_packet(cut):
    port = PortModel(0)
    pixels = list(range(60))
    items = port.run(join(stray_word(cut),
                          timeline(Packet(dt=DT_FS, wc=18, vc=3), 11),
                          timeline(line_packet(DT_RAW12, pixels, vc=3), 27),
                          timeline(line_packet(DT_RAW12, pixels, vc=0), 59)))
    assert kinds(items) == [("fs", 3, False), ("line", 3, True),
                            ("line", 0, True)]
    assert items[1].pixels == pixels and items[2].pixels == pixels
    assert port.count["abort"] == 1 and port.count["header_err"] == 0
    assert port.lost == [False, True, True, False]


def first_two_words(trios):
    """Words 0 and 1 of a VC0 RAW12 line (WC 90) on the given trios only."""
    line = line_packet(DT_RAW12, list(range(60)))
    return timeline(line, stop={t: 2 * int(t in trios) for t in range(3)})


def next_line_skew(cutter, other, late, second=6):
    """Skew of a line from cycle 4 on cutter, from second on other and from
    late on the third trio."""
    skew = [late - 4] * 3
    skew[cutter] = 0
    skew[other] = second - 4
    return tuple(skew)


@pytest.mark.parametrize("late", [6, 11, 13])
@pytest.mark.parametrize("pair, cutter", [((0, 1), 1), ((0, 1), 0),
                                          ((1, 2), 1), ((1, 2), 2),
                                          ((0, 2), 0), ((0, 2), 2)])
def test_a_cut_by_one_of_two_trios_loses_only_the_cut_packet(pair, cutter,
                                                              late):
    # The pair delivers words 0 and 1 of a VC0 line and the third trio
    # none. The cutter's sync at cycle 4 aborts the line, and both trios of
    # the pair drop its words, so the other one's sync at cycle 6 starts
    # the VC3 line on it and cuts nothing. The third trio starts the VC3
    # line at late, up to 9 words behind the cutter.
    port = PortModel(0)
    other = sum(pair) - cutter
    pixels = [(37 * i) & 0xFFF for i in range(40)]
    items = port.run(join(
        first_two_words(pair),
        timeline(line_packet(DT_RAW12, pixels, vc=3), 4,
                 next_line_skew(cutter, other, late)),
        timeline(line_packet(DT_RAW12, pixels[::-1], vc=3), 36),
        timeline(line_packet(DT_RAW12, pixels, vc=0), 61)))
    assert kinds(items) == [("line", 3, True), ("line", 3, False),
                            ("line", 0, True)]
    assert not items[0].prefix and items[0].pixels == pixels
    assert items[1].pixels == pixels[::-1] and items[2].pixels == pixels
    assert port.read(REG_CNT_ABORT) == (1, False)
    assert port.count["header_err"] == 0 and port.count["crc_err"] == 0
    assert port.count["packets"] == 3 and port.count["lines"] == 3
    assert port.lost == [False, True, True, False]


@pytest.mark.parametrize("second, late", [(6, 5), (12, 11), (13, 11)])
def test_a_sync_without_the_cut_words_before_a_later_cut_is_refused(second,
                                                                    late):
    # Trio 1 cuts the line at cycle 4, and trio 2, without a word of it,
    # starts the next line before trio 0, which holds two, receives its
    # next sync.
    port = PortModel(0)
    line = line_packet(DT_RAW12, list(range(40)), vc=3)
    with pytest.raises(AmbiguousStimulus):
        port.run(join(first_two_words((0, 1)),
                      timeline(line, 4, next_line_skew(1, 0, late, second))))


@pytest.mark.parametrize("delay", range(1, 6))
def test_next_packet_ahead_of_the_cut_trio_puts_the_trios_out_of_step(delay):
    # The frame start reaches trios 1 and 2 first, as if it were the stray
    # packet's own start. Trio 0's sync aborts the merged packet and keeps
    # the frame start, so every short packet after it is merged with the
    # previous one's words, up to a skew abort on the first line.
    port = PortModel(0)
    skew = (delay, 0, 0)
    pixels = list(range(60))
    items = port.run(join(
        stray_word((0,)),
        timeline(Packet(dt=DT_FS, wc=4, vc=1), 11, skew),
        timeline(Packet(dt=DT_FE, wc=4, vc=1), 23, skew),
        timeline(Packet(dt=DT_LS, wc=1, vc=1), 35, skew),
        timeline(line_packet(DT_RAW12, pixels, vc=1), 47, skew),
        timeline(line_packet(DT_RAW12, pixels, vc=2), 79, skew)))
    assert kinds(items) == [("line", 2, True)]
    assert items[0].pixels == pixels
    assert port.count["abort"] == 2 and port.count["header_err"] == 3


def test_leading_trio_cut_in_the_header_keeps_its_next_sync():
    # Trio 0's sync cuts the first frame start and is kept as the second
    # one's first word. The second is sent on trio 0 alone and is aborted
    # by the line's sync.
    port = PortModel(0)
    first = Packet(dt=DT_FS, wc=1).trio_words()
    second = Packet(dt=DT_FS, wc=2).trio_words()[0]
    trios = [[(i, int(i == 0), w) for i, w in enumerate(first[0][:3])] +
             [(9 + i, int(i == 0), w) for i, w in enumerate(second)],
             [(6 + i, int(i == 0), w) for i, w in enumerate(first[1])],
             [(6 + i, int(i == 0), w) for i, w in enumerate(first[2])]]
    pixels = list(range(30))
    items = port.run(join(trios, timeline(line_packet(DT_RAW8, pixels), 40)))
    assert kinds(items) == [("line", 0, True)]
    assert items[0].pixels == pixels
    assert port.count["abort"] == 2 and port.count["packets"] == 1


def test_words_of_an_aborted_packet_add_no_skew_to_the_next():
    port = PortModel(0)
    cut = line_packet(DT_RAW12, [i & 0xFFF for i in range(194)], vc=3)
    skewed = list(range(16))
    items = port.run(join(
        timeline(cut, stop={0: 12, 1: 12, 2: 13}),
        timeline(line_packet(DT_RAW12, skewed), 16, skew=(9, 7, 0)),
        timeline(line_packet(DT_RAW12, skewed, vc=1), 39)))
    assert kinds(items) == [("line", 3, True), ("line", 0, False),
                            ("line", 1, False)]
    assert items[0].prefix and items[1].pixels == skewed
    assert port.count["abort"] == 1


@pytest.mark.parametrize("trio, word, mask", [(0, 0, 0x20), (1, 1, 0x100),
                                              (2, 1, 0x100)])
def test_copies_failing_on_one_trio_do_not_set_its_length(trio, word, mask):
    port = PortModel(0)
    pixels = list(range(200))
    line = line_packet(DT_RAW12, pixels, vc=1)
    for copy in (0, 1):
        flipped(line, 2 * trio + copy, word, mask)
    items = port.run(timeline(line))
    assert kinds(items) == [("line", 1, False)] and items[0].pixels == pixels
    assert port.count["abort"] == 0


def lagging(length, extra, pause=None):
    """Trio 0 at one word a cycle, trios 1 and 2 8 and 9 words behind.

    Trio 2 waits a cycle at pause, where trio 0 sends words after its end.
    """
    cycles = [list(range(length + extra)), list(range(8, 8 + length)),
              list(range(9, 9 + length))]
    if pause is not None:
        cycles[2] = [c + int(c >= pause) for c in cycles[2]]
    return cycles


def test_words_after_the_end_without_a_good_copy_add_no_skew():
    port = PortModel(0)
    pixels = list(range(42))
    line = line_packet(DT_RAW12, pixels, vc=3)
    flipped(line, 0, 1, 0x01)
    flipped(line, 1, 1, 0x08)
    items = port.run(placed(line, lagging(17, 1, pause=17)))
    assert kinds(items) == [("line", 3, False)] and items[0].pixels == pixels
    assert port.count["abort"] == 0


@pytest.mark.parametrize("copy, aborted", [(0, False), (1, False),
                                           (None, True)])
def test_own_good_copy_ends_the_trio_before_the_vote(copy, aborted):
    # With no good copy checked on trios 0 and 1, trio 0 stores every word,
    # and ten of them are held while trio 2 is still empty. In the aborted
    # case trio 2 sends nothing, so that no word of it is left.
    port = PortModel(0)
    marker = Packet(dt=DT_FE, wc=6, vc=2)
    for index in ((0, 1, 2, 3) if copy is None else (copy,)):
        flipped(marker, index, 1, 0x04)
    cycles = lagging(6, 6, pause=9)
    if aborted:
        cycles[2] = []
    items = port.run(placed(marker, cycles))
    assert port.count["abort"] == int(aborted)
    assert kinds(items) == ([] if aborted else [("fe", 2, False)])


def test_words_past_the_end_after_a_lent_length_are_refused():
    # 10 words per trio. Trio 1's copy A is checked at cycle 6, so trio 0
    # refuses its word after the end at cycle 10.
    port = PortModel(0)
    pixels = list(range(12))
    line = line_packet(DT_RAW8, pixels)
    flipped(line, 0, 1, 0x01)
    flipped(line, 1, 1, 0x02)
    cycles = [list(range(11)), list(range(4, 14)), list(range(4, 14))]
    items = port.run(placed(line, cycles))
    assert kinds(items) == [("line", 0, False)] and items[0].pixels == pixels


def test_words_past_the_end_as_the_length_is_lent_are_refused():
    # Trio 1's copy A is checked at cycle 8, and the length is lent from
    # cycle 10, when trio 0's word after the end arrives.
    port = PortModel(0)
    line = line_packet(DT_RAW8, list(range(12)))
    flipped(line, 0, 1, 0x01)
    flipped(line, 1, 1, 0x02)
    cycles = [list(range(11)), list(range(6, 16)), list(range(6, 16))]
    with pytest.raises(AmbiguousStimulus):
        port.run(placed(line, cycles))


def test_sync_after_its_trio_ended_an_open_packet_waits():
    port = PortModel(0)
    pixels = list(range(48))
    first = timeline(line_packet(DT_RAW8, pixels), skew=(0, 0, 5))
    second = timeline(line_packet(DT_RAW8, pixels), 16, skew=(0, 5, 5))
    items = port.run(join(first, second))
    assert [item.pixels for item in items] == [pixels, pixels]
    assert not any(item.error for item in items)
    assert port.count["abort"] == 0


@pytest.mark.parametrize("lead", [6, 7, 8, 9])
def test_a_trio_a_whole_short_packet_ahead_holds_the_next_sync(lead):
    # Trio 0 ends the frame start and starts the line before the others
    # start the frame start: its next sync is no cut.
    port = PortModel(0)
    pixels = list(range(24))
    skew = (0, lead, lead)
    items = port.run(join(timeline(Packet(dt=DT_FS, wc=4, vc=1), 0, skew),
                          timeline(line_packet(DT_RAW12, pixels, vc=1), 6,
                                   skew)))
    assert kinds(items) == [("fs", 1, False), ("line", 1, False)]
    assert items[1].pixels == pixels and port.count["abort"] == 0


def test_a_skew_abort_before_the_merge_keeps_the_latest_held_sync():
    # Trio 2 misses the line start's sync and sends the line 5 words late.
    # Trios 0 and 1 hold the line start, the line's sync and two more
    # words while trio 2 holds none, so the line start is aborted, and
    # they keep the line from its sync on.
    port = PortModel(0)
    pixels = list(range(40))
    start = timeline(Packet(dt=DT_LS, wc=3, vc=2))
    start[2] = [(cycle, 0, word) for cycle, _, word in start[2]]
    items = port.run(join(start, timeline(line_packet(DT_RAW12, pixels, vc=2),
                                          6, (0, 0, 5))))
    assert port.count["abort"] == 1
    assert kinds(items) == [("line", 2, True)] and items[0].pixels == pixels


@pytest.mark.parametrize("ahead", [False, True])
@pytest.mark.parametrize("early", [0, 1, 2])
@pytest.mark.parametrize("count", range(1, 7))
def test_a_cut_on_every_trio_loses_only_the_cut_packet(count, early, ahead):
    # The early trio delivers count words of the cut line and the others
    # two, 5 cycles later. The frame start's sync cuts it on every trio.
    port = PortModel(0)
    lag = tuple(0 if t == early else 5 for t in range(3))
    skew = lag if ahead else (0, 0, 0)
    stop = {t: count if t == early else 2 for t in range(3)}
    pixels = list(range(60))
    items = port.run(join(
        timeline(line_packet(DT_RAW12, list(range(200)), vc=1), 0, lag, stop),
        timeline(Packet(dt=DT_FS, wc=18, vc=3), 10, skew),
        timeline(line_packet(DT_RAW12, pixels, vc=3), 19, skew),
        timeline(line_packet(DT_RAW12, pixels[::-1], vc=0), 44, skew),
        timeline(Packet(dt=DT_FE, wc=18, vc=3), 69, skew)))
    assert kinds(items) == [("fs", 3, False), ("line", 3, True),
                            ("line", 0, True), ("fe", 3, False)]
    assert items[0].frame == 18 and items[3].frame == 18
    assert items[1].pixels == pixels and items[2].pixels == pixels[::-1]
    assert port.count["abort"] == 1 and port.count["header_err"] == 0
    assert port.count["packets"] == 4 and port.count["lines"] == 2
    assert port.count["frames"] == 1
    assert port.lost == [False, True, True, False]


@pytest.mark.parametrize("bad, good", [(1, 0), (1, 2), (0, 2), (2, 0),
                                       (0, 1), (2, 1)])
def test_a_lent_length_keeps_words_after_the_end_out_of_the_skew(bad, good):
    # Trio bad sends two words after the end with no good copy of its own.
    # Trio good checks its copy A in cycle 5, and the late trio starts in
    # cycle 9 and skips cycle 13, where trio bad's first extra word lands.
    port = PortModel(0)
    late = 3 - bad - good
    parts = []
    lines = []
    for k in range(6):
        pixels = [(37 * k + i) & 0xFFF for i in range(24)]
        line = line_packet(DT_RAW12, pixels, vc=2)
        flipped(line, 2 * bad, 1, 0x40)
        flipped(line, 2 * bad + 1, 1, 0x08)
        start = 40 * k
        cycles = [None] * 3
        cycles[bad] = list(range(start, start + 15))
        cycles[good] = list(range(start + 3, start + 16))
        cycles[late] = list(range(start + 9, start + 13)) + \
            list(range(start + 14, start + 23))
        parts.append(placed(line, cycles))
        lines.append(pixels)
    after = list(range(28))
    parts.append(timeline(line_packet(DT_RAW12, after, vc=2), 240))
    items = port.run(join(*parts))
    assert kinds(items) == [("line", 2, False)] * 7
    assert [item.pixels for item in items] == lines + [after]
    assert port.count["abort"] == 0 and port.count["header_err"] == 0
    assert port.count["crc_err"] == 0 and port.lost == [False] * 4


@pytest.mark.parametrize("trio, lag, sizes, mask", [
    (0, 5, (60, 24), 0x04), (1, 3, (30, 60), 0x08), (2, 7, (52, 8), 0x04),
    (0, 4, (28, 60), 0x10), (1, 6, (36, 60), 0x08), (2, 7, (56, 24), 0x20)])
def test_a_lent_length_is_kept_past_the_next_header(trio, lag, sizes, mask):
    # Both copies fail on trio, which sends each line lag words behind the
    # others. They send the second line right after the first and load its
    # header while trio still sends the first line.
    port = PortModel(0)
    parts = []
    lines = []
    start = 0
    for k in range(4):
        first = [(29 * k + i) & 0xFFF for i in range(sizes[0])]
        second = [(53 * k + 3 * i) & 0xFFF for i in range(sizes[1])]
        packets = [line_packet(DT_RAW12, first, vc=1),
                   line_packet(DT_RAW12, second, vc=1)]
        flipped(packets[0], 2 * trio, 1, mask)
        flipped(packets[0], 2 * trio + 1, 1, mask << 1)
        for packet in packets:
            length = len(packet.trio_words()[0])
            cycles = [list(range(start + lag * (u == trio),
                                 start + lag * (u == trio) + length))
                      for u in range(3)]
            parts.append(placed(packet, cycles))
            start += length
        lines += [first, second]
        start += lag + 10
    after = list(range(28))
    parts.append(timeline(line_packet(DT_RAW12, after, vc=1), start))
    items = port.run(join(*parts))
    assert kinds(items) == [("line", 1, False)] * 9
    assert [item.pixels for item in items] == lines + [after]
    assert port.count["abort"] == 0 and port.count["header_err"] == 0
    assert port.count["packets"] == 9 and port.count["lines"] == 9
    assert port.lost == [False] * 4


# ----------------------------------------------------------------------------
# Lengths lent to trio 1 by trio 0 or by trio 2
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("offsets, failing, sizes", [
    ((0, 5, 0), (2, 3), (52, 8)), ((0, 6, 0), (2, 3), (60, 16)),
    ((2, 8, 0), (2, 3), (56, 12)), ((0, 7, 2), (2, 3), (48, 8)),
    ((0, 6, 2), (2, 3, 4), (60, 8)), ((0, 7, 3), (2, 3, 4, 5), (44, 12))])
def test_a_length_lent_to_trio_1_is_kept_past_the_lenders_next_header(
        offsets, failing, sizes):
    # Trio 1 sends each pair offsets[1] words late, with both copies of the
    # first line failing, and takes its length from trio 0 or trio 2. They
    # send the second line, with a smaller WC, right after the first and
    # load its header before trio 1's last word of the first line.
    port = PortModel(0)
    parts = []
    lines = []
    start = 0
    for k in range(3):
        first = [(41 * k + i) & 0xFFF for i in range(sizes[0])]
        second = [(67 * k + 5 * i) & 0xFFF for i in range(sizes[1])]
        packets = [line_packet(DT_RAW12, first, vc=2),
                   line_packet(DT_RAW12, second, vc=2)]
        for index in failing:
            flipped(packets[0], index, 1, 0x04 << (index % 2))
        assert packets[1].wc < packets[0].wc
        for packet in packets:
            length = len(packet.trio_words()[0])
            cycles = [list(range(start + offsets[u],
                                 start + offsets[u] + length))
                      for u in range(3)]
            parts.append(placed(packet, cycles))
            start += length
        lines += [first, second]
        start += max(offsets) + 10
    after = list(range(42))
    parts.append(timeline(line_packet(DT_RAW12, after, vc=2), start))
    items = port.run(join(*parts))
    assert kinds(items) == [("line", 2, False)] * 7
    assert [item.pixels for item in items] == lines + [after]
    assert port.count["abort"] == 0 and port.count["header_err"] == 0
    assert port.count["packets"] == 7 and port.count["crc_err"] == 0
    assert port.lost == [False] * 4


@pytest.mark.parametrize("offsets", [
    (5, 0, 5), (3, 0, 5), (6, 0, 8), (4, 0, 4), (5, 0, 7), (7, 0, 8)])
def test_trio_1_takes_its_length_from_the_first_copy_checked(offsets):
    # Trio 1 comes first with both copies failing. Trio 0's copy A fails
    # with WC 0, so trio 2's copy A, checked with its third word, is the
    # first good copy on another trio: trio 1 refuses words past the end
    # from two cycles later, before trio 0 checks its copy B.
    port = PortModel(0)
    parts = []
    lines = []
    start = 0
    for k in range(4):
        pixels = [(23 * k + 7 * i) & 0xFFF for i in range(56)]
        line = line_packet(DT_RAW12, pixels, vc=3)
        flipped(line, 0, 1, line.wc)
        flipped(line, 2, 1, 0x10)
        flipped(line, 3, 1, 0x20)
        length = len(line.trio_words()[0])
        cycles = [list(range(start + o, start + o + length)) for o in offsets]
        words = [[(cycle, word) for cycle, _, word in trio]
                 for trio in placed(line, cycles)]
        assert trio_length(words, [None] * 3, 1) == \
            (length, start + offsets[2] + 4)
        parts.append(placed(line, cycles))
        lines.append(pixels)
        start += length + max(offsets) + 10
    after = list(range(42))
    parts.append(timeline(line_packet(DT_RAW12, after, vc=3), start))
    items = port.run(join(*parts))
    assert kinds(items) == [("line", 3, False)] * 5
    assert [item.pixels for item in items] == lines + [after]
    assert port.count["abort"] == 0 and port.count["header_err"] == 0
    assert port.count["packets"] == 5 and port.count["crc_err"] == 0
    assert port.lost == [False] * 4


# ----------------------------------------------------------------------------
# Lengths lent while the last trio still holds a short packet
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("trio, offsets", [
    (2, (0, 7, 3)), (0, (3, 0, 7)), (1, (6, 3, 0)), (2, (0, 9, 4)),
    (0, (2, 0, 8)), (1, (9, 5, 0))])
def test_a_length_is_lent_while_the_last_trio_holds_a_short_packet(
        trio, offsets):
    # A short packet and a line go back to back on every trio, trio u
    # offsets[u] words late. Both copies of the line fail on trio, which
    # takes the line's length from the leading trio's copy A before the
    # last trio sends the line's sync, while it still sends the short
    # packet.
    port = PortModel(0)
    last = (trio + 2) % 3
    parts = []
    lines = []
    start = 0
    for k, dt in enumerate((DT_FS, DT_LS, DT_LE, DT_FE)):
        short = Packet(dt=dt, wc=1)
        pixels = [(31 * k + 5 * i) & 0xFFF for i in range(40 + 8 * k)]
        line = line_packet(DT_RAW12, pixels)
        flipped(line, 2 * trio, 1, 0x08)
        flipped(line, 2 * trio + 1, 1, 0x10)
        length = len(line.trio_words()[0])
        parts.append(placed(short, [list(range(start + o, start + o + 6))
                                    for o in offsets]))
        begin = start + 6
        cycles = [list(range(begin + o, begin + o + length)) for o in offsets]
        parts.append(placed(line, cycles))
        words = [[(cycle, word) for cycle, _, word in placed_trio]
                 for placed_trio in parts[-1]]
        known = begin + max(2, offsets[trio]) + 2
        assert trio_length(words, [None] * 3, trio) == (length, known)
        assert known <= cycles[last][0]
        lines.append(pixels)
        start = begin + length + max(offsets) + 10
    after = list(range(28))
    parts.append(timeline(line_packet(DT_RAW12, after), start))
    items = port.run(join(*parts))
    assert kinds(items) == [("fs", 0, False)] + [("line", 0, False)] * 3 + \
        [("fe", 0, False)] + [("line", 0, False)] * 2
    assert [item.pixels for item in items if item.kind == "line"] == \
        lines + [after]
    assert port.count["abort"] == 0 and port.count["header_err"] == 0
    assert port.count["packets"] == 9 and port.count["lines"] == 5
    assert port.count["short_drop"] == 2 and port.count["frames"] == 1
    assert port.count["crc_err"] == 0 and port.lost == [False] * 4


# ----------------------------------------------------------------------------
# Syncs with valid at 0
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("bad, good", [(2, 0), (2, 1), (0, 1), (1, 0),
                                       (1, 2), (0, 2)])
def test_a_sync_without_valid_keeps_a_lent_length(bad, good):
    # Trio bad sends two words after the end with no good copy of its own,
    # the first a cycle after its end, behind a cycle in which it drives
    # sync with valid at 0. The model takes only words with valid set,
    # which is how the port treats such a sync. Trio good checks its copy
    # A in cycle 5, and the late trio starts in cycle 9 and skips the two
    # cycles after trio bad's end, so trio bad would lead by 10 if it
    # stored its first word after the end.
    port = PortModel(0)
    late = 3 - bad - good
    parts = []
    lines = []
    for k in range(6):
        pixels = [(43 * k + 3 * i) & 0xFFF for i in range(24)]
        line = line_packet(DT_RAW12, pixels, vc=2)
        flipped(line, 2 * bad, 1, 0x40)
        flipped(line, 2 * bad + 1, 1, 0x08)
        length = len(line.trio_words()[0])
        start = 40 * k
        cycles = [None] * 3
        cycles[bad] = list(range(start, start + length)) + \
            list(range(start + length + 1, start + length + 3))
        cycles[good] = list(range(start + 3, start + length + 3))
        cycles[late] = list(range(start + 9, start + length)) + \
            list(range(start + length + 2, start + length + 11))
        extra = start + length + 1
        assert start + length not in cycles[bad]
        assert sum(1 for when in cycles[bad] if when <= extra) - \
            sum(1 for when in cycles[late] if when <= extra) > SKEW_LIMIT
        parts.append(placed(line, cycles))
        lines.append(pixels)
    after = list(range(28))
    parts.append(timeline(line_packet(DT_RAW12, after, vc=2), 240))
    items = port.run(join(*parts))
    assert kinds(items) == [("line", 2, False)] * 7
    assert [item.pixels for item in items] == lines + [after]
    assert port.count["abort"] == 0 and port.count["header_err"] == 0
    assert port.count["crc_err"] == 0 and port.lost == [False] * 4
