import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import l2pf_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TOP_REGION = model.REGION_LIMIT - 1


def line(region, offset):
    return region << 6 | offset


def region_at(tag, set_):
    return tag << 6 | set_


def walk(start, strides, count):
    addresses = [start]
    while len(addresses) < count:
        addresses.append(addresses[-1] + strides[(len(addresses) - 1) % len(strides)])
    return addresses


def events_of(addresses, idle=0, first_idle=None, type_=0):
    events = [(idle, type_, addr) for addr in addresses]
    if events and first_idle is not None:
        events[0] = (first_idle, type_, events[0][2])
    return events


def interleave(streams, idle=0, chunk=1):
    """Round robin over lists of addresses, chunk addresses at a time, until all are used."""
    events = []
    position = [0] * len(streams)
    while any(p < len(s) for p, s in zip(position, streams)):
        for k, addresses in enumerate(streams):
            for address in addresses[position[k]:position[k] + chunk]:
                events.append((idle, 0, address))
            position[k] += chunk
    return events


def gap(events, idle):
    if events:
        events[0] = (idle, events[0][1], events[0][2])
    return events


# LATENCY

def case_latency():
    config = model.Config()
    events = events_of(walk(line(0x12345, 10), [1], 14), idle=16, first_idle=0)
    return config, events, 10


def check_latency(result):
    confirm = next(record for record in result.records if record.confirmed and not record.was_confirmed)
    accepted = result.accept[confirm.index]
    first = min(cycle for cycle, _, _ in result.requests if cycle > accepted)
    assert first - accepted == 8, first - accepted


# PATTERNS

def case_patterns():
    config = model.Config()
    blocks = [
        (walk(line(0x2000 << 6 | 2, 4), [1], 24), walk(line(0x2001 << 6 | 6, 60), [-1], 24)),
        (walk(line(0x2002 << 6 | 10, 2), [3], 16), walk(line(0x2003 << 6 | 14, 11), [-1, -1, 6], 22)),
        (walk(line(0x2004 << 6 | 18, 52), [1, 1, -6], 22), walk(line(0x2005 << 6 | 22, 11), [-1, 3], 22)),
        (walk(line(0x2006 << 6 | 26, 52), [1, -3], 22), walk(line(0x2007 << 6 | 30, 5), [2, 2, 1, 4, -3], 21)),
        (walk(line(0x2008 << 6 | 34, 3), [1, 1, 3, 2, 2, -1], 19), walk(line(0x2009 << 6 | 38, 60), [-2, -2, -2, 5], 24)),
    ]
    events = []
    for first, second in blocks:
        events += gap(interleave([first, second], idle=2), 30)

    # misprediction: one wrong delta in a confirmed +2 stream, then back on the pattern
    stride_two = walk(line(0x200A << 6 | 42, 2), [2], 12)
    stride_two += walk(stride_two[-1] + 3, [2], 8)
    events += gap(events_of(stride_two, idle=3), 30)

    # confidence loss: a +1 stream turns into +2, falls to conf 0, relearns and confirms again
    relearn = walk(line(0x200B << 6 | 46, 2), [1], 12)
    relearn += walk(relearn[-1] + 2, [2], 16)
    events += gap(events_of(relearn, idle=3), 30)

    # hint threshold crossing both ways: conf rises to 7, then two misses bring it below 6
    hint = walk(line(0x200C << 6 | 50, 1), [1], 16)
    hint += walk(hint[-1] + 3, [1], 3) + walk(hint[-1] + 3 + 2 + 3, [1], 6)
    events += gap(events_of(hint, idle=2), 30)
    return config, events, 10


# CROSSING

def crossing_streams(base_tag):
    def start(k, offset):
        return line(region_at(base_tag + k, 8 * k + 2), offset)
    return [
        walk(start(0, 40), [1], 24 + 64 + 12),
        walk(start(1, 24), [-1], 24 + 64 + 12),
        walk(start(2, 2), [3], 40),
        walk(start(3, 7), [-1, -1, 6], 30 + 48 + 12),
        walk(start(4, 35), [-1, 3], 30 + 64 + 12),
        walk(start(5, 28), [1, 1, -6], 30 + 48 + 12),
        walk(start(6, 30), [1, -3], 30 + 64 + 12),
        walk(start(7, 20), [-2], 30),
    ]


def case_crossing(cross_region):
    config = model.Config(cross_region=cross_region)
    streams = crossing_streams(0x3000)
    events = gap(interleave(streams[:4], idle=1), 0) + gap(interleave(streams[4:], idle=1), 40)
    return config, events, 12


def region_changes(addresses):
    return sum(a >> 6 != b >> 6 for a, b in zip(addresses, addresses[1:]))


def check_crossing(result):
    streams = crossing_streams(0x3000)
    assert result.counters[1] == len(streams), "a crossing stream retrained"
    assert result.counters[2] == sum(region_changes(addresses) for addresses in streams)


# HAZARDS

FILLER = line(region_at(0x4F00, 44), 9)
RETIRE_STEPS = (2, 3, -2, 4, -3, 5, -2, 3)
EVICTED_TAGS = (0x5F00, 0x5F10)


def fillers(count):
    return [(0, 0, FILLER)] * count


def trained_stream(region, offset, stride, count):
    return events_of(walk(line(region, offset), [stride], count), idle=0)


def retire(addr):
    """Deltas that no stride of one line matches: the stream loses its confidence and frees its slot."""
    return gap(events_of(walk(addr, RETIRE_STEPS, len(RETIRE_STEPS) + 1)[1:], idle=1), 8)


def case_hazards():
    config = model.Config(distance=15)
    events = [(0, 0, FILLER)]
    tag = 0x5000

    # after an allocation: same stream, same line, same set, next set
    for distance in range(1, 5):
        for probe in ("stream", "line", "set", "next_set"):
            tag += 1
            region = region_at(tag, 12)
            target = {"stream": line(region, 11), "line": line(region, 10),
                      "set": line(region_at(tag + 0x100, 12), 30), "next_set": line(region + 1, 3)}[probe]
            events += [(24, 0, line(region, 10))] + fillers(distance - 1) + [(0, 0, target)]

    # a dropped event does not hold the crossing of a stream into the next set behind it
    for distance in range(1, 3):
        tag += 1
        region = region_at(tag, 14)
        events += gap(trained_stream(region, 50, 1, 14), 24)
        events += [(24, 1, line(region_at(tag + 0x100, 16), 8))] + fillers(distance - 1) + [(0, 0, line(region + 1, 0))]
        events += retire(line(region + 1, 0))

    # after a migration: new region, old region, region of the link it makes
    for distance in range(1, 5):
        for probe in ("new", "old", "next"):
            tag += 1
            region = region_at(tag, 16)
            events += gap(trained_stream(region, 52, 1, 12), 24)
            target = {"new": line(region + 1, 1), "old": line(region, 20), "next": line(region + 2, 4)}[probe]
            events += [(6, 0, line(region + 1, 0))] + fillers(distance - 1) + [(0, 0, target)]
            events += retire(line(region + 2, 4) if probe == "next" else line(region + 1, 1 if probe == "new" else 0))

    # after a link creation: the linked region, by a demand miss and by a prefetched-line hit, up and down
    for distance in range(1, 5):
        for probe in ("up", "up_prefetched", "down"):
            tag += 1
            region = region_at(tag, 20)
            stride = -1 if probe == "down" else 1
            events += gap(trained_stream(region, 30, stride, 9), 24)
            target = line(region - 1, 50) if probe == "down" else line(region + 1, 5)
            events += fillers(distance - 1) + [(0, int(probe == "up_prefetched"), target)]
            events += retire(target)

    # two streams converging on one region from both sides
    for entry_offset in (5, 40):
        tag += 1
        below = region_at(tag, 24)
        above = region_at(tag, 26)
        streams = [walk(line(below, 20), [1], 12), walk(line(above, 40), [-1], 12)]
        events += gap(interleave(streams), 24)
        events += [(6, 0, line(below + 1, entry_offset)), (0, 0, line(below + 1, entry_offset + 1))]
        if entry_offset < 32:
            events += retire(line(below + 1, entry_offset + 1)) + retire(line(above, 29))
        else:
            events += retire(line(below + 1, entry_offset + 1)) + retire(line(below, 31))
    tag += 1
    lone = region_at(tag, 28)
    events += gap(trained_stream(lone, 20, 1, 12), 24) + [(6, 0, line(lone + 1, 40))] + retire(line(lone + 1, 40))

    # evict a linked stream, then touch its linked region (plain miss, the new stream untouched)
    for probe_type in (0, 1):
        tag += 1
        linked = region_at(tag, 32 + probe_type * 4)
        events += gap(trained_stream(linked, 10, 1, 12), 24)
        for k in range(1, 9):
            events.append((0, 0, line(region_at(tag + 0x200 * k, 32 + probe_type * 4), 5)))
        events += [(0, probe_type, line(linked + 1, 2))]
        events += events_of(walk(line(region_at(tag + 0x200 * 8, 32 + probe_type * 4), 6), [1], 6), idle=1)

    # misses in adjacent sets back to back: every one is held, the intake fills and tr_ready falls
    burst = [line(region_at(0x5E00 + k, 56 + k % 2), k) for k in range(16)]
    events += gap(events_of(burst, idle=0), 24)

    # evict a confirmed stream with a live slot, by an allocation and by a migration
    evicted = region_at(EVICTED_TAGS[0], 40)
    events += gap(trained_stream(evicted, 4, 1, 10), 24)
    events += [(0, 0, line(region_at(EVICTED_TAGS[0] + 0x200 * k, 40), 7)) for k in range(1, 9)]
    evicted = region_at(EVICTED_TAGS[1], 49)
    mover = region_at(EVICTED_TAGS[1] + 1, 48)
    events += gap(trained_stream(mover, 50, 1, 14), 24)
    events += gap(trained_stream(evicted, 4, 1, 10), 2)
    events += [(0, 0, line(region_at(EVICTED_TAGS[1] + 0x200 * k, 49), 7)) for k in range(1, 8)]
    events += [(0, 0, line(mover + 1, 0)), (0, 0, line(mover + 1, 1))]

    # a hit with delta 0 still touches the PLRU: the ninth region evicts way 4, not way 0
    full = [line(region_at(0x5D00 + 0x200 * k, 60), 9) for k in range(8)]
    events += gap(events_of(full + [full[0], line(region_at(0x5D00 + 0x200 * 8, 60), 9), full[0], full[4]]), 24)

    # six streams of one set link into the next set: the link PLRU picks ways 0 and 2 for the fifth and sixth
    linking = [walk(line(region_at(0x5C00 + 0x200 * k, 61), 20), [1], 9) for k in range(6)]
    events += gap(interleave(linking, idle=1), 24)
    events += [(2, 0, line(region_at(0x5C00 + 0x200 * k, 61) + 1, 40)) for k in range(6)]
    return config, events, 6


def check_hazards(result):
    kinds = [record.kind for record in result.records]
    assert kinds.count(model.MIGRATE) >= 4 * 2 + 4 * 3 + 3, kinds.count(model.MIGRATE)
    assert any(record.kind == model.MIGRATE and record.victim for record in result.records)
    assert result.holds > 0 and result.ready_low > 0
    for tag, set_ in zip(EVICTED_TAGS, (40, 49)):
        region = region_at(tag, set_)
        eviction = next(record for record in result.records if record.victim and record.victim[0] == set_)
        slot_stage = eviction.left_m + model.M_TO_U_CYCLES
        sent = [cycle for cycle, _, addr in result.requests if addr >> 6 == region]
        assert sent and max(sent) >= slot_stage - 3, "the evicted stream had no live slot"
        assert max(sent) <= slot_stage + 2, "a request for an evicted stream after its eviction reached U"


# FILTER AND CREDITS

def case_filter_credit():
    config = model.Config(threshold=1, distance=8, cross_region=True)
    events = []

    # a stream issuing into a region that another stream already covers
    upper = region_at(0x6001, 11)
    events += events_of(walk(line(upper, 0), [1], 6), idle=1)
    events += gap(events_of(walk(line(upper - 1, 50), [1], 16), idle=1), 4)

    # many streams at once: credits run out and the issue side stalls
    streams = [walk(line(region_at(0x6100 + k, 4 * k + 20), 8), [k % 3 + 1], 12) for k in range(6)]
    events += gap(interleave(streams, idle=0), 10)

    # re-anchor behind the lines already sent: duplicates
    again = walk(line(region_at(0x6200, 50), 2), [1], 10)
    again += walk(again[-1] + 2, [1], 3)
    events += gap(events_of(again, idle=4), 60)

    # the same stream re-anchored after more than 32 other inserts: no longer filtered
    late = walk(line(region_at(0x6300, 54), 2), [2], 8)
    events += gap(events_of(late, idle=2), 150)
    others = [walk(line(region_at(0x6400 + k, 58 + k), 2), [1], 10) for k in range(4)]
    events += gap(interleave(others, idle=1), 10)
    events += [(150, 0, late[-1] - 2)]

    # more confirmed streams than slots: the later ones take the slots of streams that went quiet
    crowd = [walk(line(region_at(0x6500 + k, (3 * k) % 64), 10), [1], 6) for k in range(model.NUM_SLOTS + 4)]
    events += gap(interleave(crowd, idle=0), 100)

    # with every slot taken, a slotless stream migrates over the stream in slot 0 and takes that slot in the
    # same U step; the evicted stream's link goes with it, so its next region is a plain miss
    mover = region_at(0x6600, 10)
    events += gap(events_of(walk(line(mover, 50), [1], 14), idle=1), 20)
    events += [(0, 0, line(region_at(0x6600 + 0x200 * k, 11), 3)) for k in range(1, 8)]
    events += [(0, 0, line(mover + 1, 0)), (255, 0, line(mover + 1, 1)), (2, 0, line(upper + 1, 4))]
    return config, events, 40


def check_filter_credit(result):
    assert result.counters[4] > 0, "no duplicate"
    assert result.stall_cycles > 0, "no stall"
    assert result.slots_full > 0, "slots never ran out"


# EDGES

def case_edges():
    config = model.Config(cross_region=True)
    events = []
    events += events_of(walk(line(TOP_REGION, 30), [1], 34), idle=1)
    events += gap(events_of(walk(line(0, 33), [-1], 34), idle=1), 20)

    # evict both so the crossing streams below migrate into the end regions
    for set_ in (63, 0):
        events += gap([(0, 0, line(region_at(0x7000 + k, set_), 1)) for k in range(8)], 20)

    up = walk(line(TOP_REGION - 1, 44), [1], 20 + 64)
    down = walk(line(1, 20), [-1], 21 + 64)
    events += gap(interleave([up, down], idle=0), 30)

    # events on both sides of the set wrap, back to back
    events += gap([(0, 0, line(TOP_REGION, 5)), (0, 0, line(0x40, 5)), (0, 0, line(TOP_REGION - 0x40, 7)),
                   (0, 0, line(0x80, 9))], 20)
    return config, events, 10


def check_edges(result):
    addresses = [addr for _, _, addr in result.requests]
    assert max(addresses) == model.ADDRESS_LIMIT - 1 and min(addresses) == 0
    assert result.counters[2] == 2


# RANDOM MIXES

PATTERNS = ([1], [-1], [2], [-3], [-1, -1, 6], [1, 1, -6], [-1, 3], [1, -3], [2, 2, 1, 4, -3], [4, -1])


def case_random(seed):
    generator = random.Random(seed)
    if seed == 1:
        config = model.Config()
        delay = 12
    else:
        config = model.Config(threshold=1, distance=6, hint_threshold=5, cross_region=True)
        delay = 20
    hot_sets = [20, 21, 22, 40]
    tags = [0x8000 + k for k in range(10)]
    streams = []
    for _ in range(6):
        region = region_at(generator.choice(tags), generator.choice(hot_sets))
        streams.append(iter(walk(line(region, generator.randrange(64)), generator.choice(PATTERNS), 200)))
    events = []
    while len(events) < 400:
        idle = generator.choice((0, 0, 0, 1, 2, 3))
        type_ = int(generator.random() < 0.2)
        if generator.random() < 0.25:
            region = region_at(generator.choice(tags), generator.choice(hot_sets))
            addr = line(region, generator.randrange(64))
        else:
            addr = next(generator.choice(streams)) % model.ADDRESS_LIMIT
        events.append((idle, type_, addr))
    return config, events, delay


# EVERY SLOT WITH A PATTERN

# Each pattern has a steady stride repeated two or three times, so every slot steps its count.
SLOT_PATTERNS = (
    [1, 1, -1], [2, 2, -3], [1, 1, 1, -2], [-1, -1, 1], [1, 1, -3, 2, 2, -3], [2, -1, 1, 1, 1, -2],
    [-2, -2, 3, -1, -1, 4], [3, 3, 3, -8],
)
SLOT_SETS = (5, 9, 13)


def slot_streams(tag, sets, ways_first):
    streams = []
    for k in range(len(sets) * 8):
        set_, way = (sets[k // 8], k % 8) if ways_first else (sets[k % len(sets)], k // len(sets))
        region = region_at(tag + way, set_)
        streams.append(walk(line(region, 30), SLOT_PATTERNS[k % len(SLOT_PATTERNS)], 40))
    return streams


def case_slots():
    config = model.Config()
    events = []

    # 24 streams in three sets, each set filled way by way, two events of a stream back to back
    events += interleave(slot_streams(0xA000, SLOT_SETS, True), chunk=2)

    # evict the streams of the middle set, whose slots the slotless streams of the last set then take
    events += gap([(0, 0, line(region_at(0xA100 + k, SLOT_SETS[1]), 7)) for k in range(8)], 10)
    late = [walk(line(region_at(0xA000 + way, SLOT_SETS[2]), 30), SLOT_PATTERNS[(16 + way) % 8], 60)[40:]
            for way in range(2, 8)]
    events += gap(interleave(late), 4)

    # the same again with three events back to back, each set filled in turn
    for set_ in SLOT_SETS:
        events += gap([(0, 0, line(region_at(0xA200 + k, set_), 7)) for k in range(8)], 30)
    events += gap(interleave(slot_streams(0xA300, (17, 21, 25), False), chunk=3), 30)
    return config, events, 16


def check_slots(result):
    assert result.slots_full > 0, "slots never ran out"


# LINKS IN EVERY SET

def link_streams(target, tag, down_first):
    """Four streams that link into the target set, two from each side. One from each side shares its key with
    the other side, and only one of these two crosses. The crossing one makes the fourth link, in way 3."""
    shared = region_at(tag + 2, target)
    up_own = walk(line(region_at(tag, target) - 1, 40), [4], 9)
    down_own = walk(line(region_at(tag + 1, target) + 1, 23), [-4], 9)
    up_tie = walk(line(shared - 1, 40), [4], 9)
    down_tie = walk(line(shared + 1, 23), [-4], 9)
    first, second = (down_own, up_own) if down_first else (up_own, down_own)
    if target % 2:
        streams = [first, up_tie[:6], second, down_tie]
    else:
        streams = [first, down_tie[:6], second, up_tie]
    crossing = [streams[0], streams[2], streams[3]]
    return streams, crossing


def case_links():
    config = model.Config(threshold=1)
    generator = random.Random(5)
    events = []
    for residue in range(4):
        targets = [t for t in range(model.SETS) if t % 4 == residue]
        generator.shuffle(targets)

        # a few older entries in each set that the streams start from, so that the links name many ways
        fillers = []
        for target in targets:
            for host in ((target - 1) % model.SETS, (target + 1) % model.SETS):
                count = generator.randrange(5)
                fillers += [line(region_at(0xE000 + 0x40 * residue + k, host), 50) for k in range(count)]
        events += gap(events_of(fillers), 20)

        # the order of the streams varies, so the events next to a crossing come from either direction
        streams = []
        entered = []
        for number, target in enumerate(targets):
            own, crossing = link_streams(target, 0xB000 + 0x10 * number + 0x100 * residue, generator.random() < 0.5)
            streams += own
            entered.append((target, crossing))
        events += gap(interleave(streams), 4)

        # the regions the crossing streams left are entered again, through the return links
        for target, crossing in entered:
            events += [(0, 0, addresses[0] + (2 if addresses[1] > addresses[0] else -2)) for addresses in crossing]

        # evict the entries made by the crossings, then touch their regions again: their links were cleared
        for target, crossing in entered:
            events += gap([(0, 0, line(region_at(0xC000 + 0x40 * residue + k, target), 33)) for k in range(8)], 1)
        for target, crossing in entered:
            events += [(0, 0, line(addresses[-1] >> 6, 30)) for addresses in crossing]

        # evict the streams that stayed behind, so that their slots are free for the next targets
        for target, _ in entered:
            for host in ((target - 1) % model.SETS, (target + 1) % model.SETS):
                events += [(0, 0, line(region_at(0xD000 + 0x40 * residue + k, host), 12)) for k in range(8)]
    return config, events, 12


def check_links(result):
    kinds = [record.kind for record in result.records]
    assert kinds.count(model.MIGRATE) >= 3 * 64, kinds.count(model.MIGRATE)


# CROSSING BEHIND A CONFIRMATION AND OVERWRITTEN TAGS AND LINKS

HAZARD_FILLER = line(region_at(0x4E00, 50), 9)
CROSS_BEHIND = ((1, 0), (1, 1), (-1, 0), (-1, 1))


def confirm_and_cross(tag, direction):
    region = region_at(tag, 4)
    if direction > 0:
        return walk(line(region, 55), [1], 9) + walk(line(region + 1, 0), [1], 6)
    return walk(line(region, 8), [-1], 9) + walk(line(region - 1, 63), [-1], 6)


def case_overwrites():
    config = model.Config()
    events = [(0, 0, HAZARD_FILLER)]

    # the event at line 63 confirms the stream and the next line, in the next region, follows in the next cycle
    for number, (direction, type_) in enumerate(CROSS_BEHIND):
        stream = confirm_and_cross(0x4801 + number, direction)
        crossing = events_of(stream)
        crossing[9] = (0, type_, crossing[9][2])
        events += gap(crossing, 30)
        events += retire(stream[-1])

    # an allocation evicts region Y from a full set, and Y is touched 1 to 4 events later: Y must miss
    for distance in range(1, 5):
        set_ = 8 + 6 * distance
        full = [line(region_at(0x4900 + 0x10 * distance + k, set_), 20) for k in range(8)]
        newcomer = region_at(0x4980 + distance, set_)
        events += gap(events_of(full, idle=1), 30)
        events += [(4, 0, line(newcomer, 20))] + [(0, 0, HAZARD_FILLER)] * (distance - 1) + [(0, 0, full[0] + 1)]
        events += events_of(walk(line(newcomer, 21), [1], 9) + walk(full[0] + 2, [1], 9), idle=1)
        events += retire(line(newcomer, 29)) + retire(full[0] + 10)

    # a confirmation writes a link over the oldest of four in a full link set, and the region of the old key
    # is touched 1 to 4 events later: it must be a plain miss, and the old stream keeps its slot
    for distance in range(1, 5):
        set_ = 40 + 5 * distance
        linkers = [walk(line(region_at(0x4A00 + 0x10 * distance + k, set_ - 1), 40), [2], 9) for k in range(5)]
        events += gap(interleave(linkers[:4], idle=1), 30)
        events += gap(events_of(linkers[4][:8], idle=1), 8)
        events += [(4, 0, linkers[4][8])] + [(0, 0, HAZARD_FILLER)] * (distance - 1)
        events += [(0, 0, line(region_at(0x4A00 + 0x10 * distance, set_), 2))]
        events += events_of(walk(linkers[0][-1] + 2, [2], 4), idle=1)
        for stream in linkers:
            events += retire(stream[-1] + 12)
    return config, events, 10


def check_overwrites(result):
    records = result.records
    for number, (direction, _) in enumerate(CROSS_BEHIND):
        addr = confirm_and_cross(0x4801 + number, direction)[9]
        record = next(record for record in records if record.addr == addr)
        assert record.kind == model.MIGRATE and record.match and record.confirmed, "no migration behind a confirmation"
        confirm = records[record.index - 1]
        assert confirm.confirmed and not confirm.was_confirmed, "the event before the crossing did not confirm"
        assert result.accept[record.index] == result.accept[record.index - 1] + 1
    for distance in range(1, 5):
        set_ = 8 + 6 * distance
        evicted = line(region_at(0x4900 + 0x10 * distance, set_), 20)
        newcomer = next(record for record in records if record.addr == line(region_at(0x4980 + distance, set_), 20))
        touch = next(record for record in records if record.addr == evicted + 1)
        assert newcomer.victim == (set_, 0) and touch.index == newcomer.index + distance
        assert touch.kind == model.ALLOCATE, "an overwritten tag was seen"

        set_ = 40 + 5 * distance
        old = next(record for record in records if record.confirmed and record.addr >> 6 == region_at(
            0x4A00 + 0x10 * distance, set_ - 1))
        new = next(record for record in records if record.confirmed and record.addr >> 6 == region_at(
            0x4A04 + 0x10 * distance, set_ - 1))
        touch = next(record for record in records if record.addr == line(region_at(0x4A00 + 0x10 * distance, set_), 2))
        assert old.forward_link == new.forward_link == (set_, 0) and touch.index == new.index + distance
        assert touch.kind == model.ALLOCATE, "an overwritten link was used"


# STEPPING BACK OVER REGION BOUNDARIES

STEP_BACK_PATTERNS = (([-1, -1, 6], 36), ([1, 1, -6], 27), ([-1, 3], 38), ([1, -3], 25))
STEP_BACK_SET = 20


def step_back_streams(tag):
    streams = []
    for number, (pattern, offset) in enumerate(STEP_BACK_PATTERNS):
        region = region_at(tag + number, STEP_BACK_SET + 8 * number)
        streams.append(walk(line(region, offset), pattern, 150 if len(pattern) == 3 else 200))
    return streams


def case_step_back():
    config = model.Config()
    events = []

    # four streams in the set below the first stream's region fill the set where its return links go
    fill_set = STEP_BACK_SET - 1
    events += gap(interleave([walk(line(region_at(0x4B00 + k, fill_set), 10), [1], 10) for k in range(4)]), 0)

    # each pattern once with two idle cycles between events and once back to back, where every crossing and
    # every step back is held behind the event before it
    for tag, idle in ((0x4C00, 2), (0x4D00, 0)):
        for addresses in step_back_streams(tag):
            events += gap(events_of(addresses, idle=idle), 30)
    return config, events, 10


def check_step_back(result):
    records = result.records
    assert result.machine.tables.pair_moves > 0, "no return link moved to the other way of its pair"
    for tag in (0x4C00, 0x4D00):
        for addresses in step_back_streams(tag):
            regions = {addr >> 6 for addr in addresses}
            own = [record for record in records if record.addr >> 6 in regions]
            confirm = next(k for k, record in enumerate(own) if record.confirmed)
            after = own[confirm + 1:]
            assert all(record.kind in (model.HIT, model.MIGRATE) and record.match and record.confirmed
                       for record in after), "a stepping stream retrained"
            pattern = own[confirm].stream.pattern()
            assert all(record.stream.pattern() == pattern for record in after), "strides changed"
            back = [record for record in after if record.kind == model.MIGRATE and record.link_up != record.stream.dir]
            assert len(back) >= 3, "fewer than three step backs"
            last_region = addresses[-1] >> 6
            assert any(addr >> 6 == last_region for _, _, addr in result.requests), "requests stopped"


# A SLOT OVERTAKEN BY DEMAND ACROSS A BOUNDARY

OVERTAKEN_REGION = region_at(0x4F10, 30)
OVERTAKEN_DELAY = 240


def case_overtaken():
    config = model.Config()
    stream = walk(line(OVERTAKEN_REGION, 10), [1], 54 + 20)
    return config, events_of(stream, idle=1, first_idle=0), OVERTAKEN_DELAY


def check_overtaken(result):
    last = line(OVERTAKEN_REGION + 1, 19)
    last_accept = result.accept[-1]
    first_return = result.requests[0][0] + OVERTAKEN_DELAY
    assert last_accept < first_return, "credits came back before demand crossed"
    assert sum(cycle < first_return for cycle, _, _ in result.requests) == model.PF_CREDITS
    later = [addr for cycle, _, addr in result.requests if cycle >= first_return]
    queued = [addr for addr in later if addr <= last]
    assert queued == later[:len(queued)] and len(queued) <= 2, "a request behind demand after the queue drained"
    ahead = later[len(queued):]
    assert ahead == [last + k for k in range(1, 5)], [hex(addr) for addr in ahead]


# MORE CONFIRMED STREAMS THAN SLOTS

def replacement_streams():
    return [walk(line(region_at(0x4F40 + k, 2 * k), 10), [1], 9) for k in range(model.NUM_SLOTS + 3)]


def case_replacement():
    config = model.Config()
    streams = replacement_streams()
    events = []
    for stream in streams[:model.NUM_SLOTS]:
        events += gap(events_of(stream), 4)

    # slot 0 is re-anchored and starts issuing, the 19th stream confirms with every slot referenced (all are
    # cleared), and its next event replaces slot 0 in a cycle in which slot 0 is granted
    first, nineteenth, twentieth, last = streams[0], streams[18], streams[19], streams[20]
    events += gap(events_of(nineteenth[:8]), 40)
    events += [(0, 0, first[-1] + 6), (0, 0, nineteenth[8]), (0, 0, nineteenth[8] + 1)]

    # the 20th takes slot 1, the lowest unreferenced; then slots 2 and 3 are referenced and the 21st takes slot 4
    events += gap(events_of(twentieth), 40)
    events += gap(events_of(last[:8]), 40)
    events += [(4, 0, streams[2][-1] + 1), (4, 0, streams[3][-1] + 1), (4, 0, last[8])]
    events += events_of(walk(last[8] + 1, [1], 6), idle=2)
    return config, events, 10


def check_replacement(result):
    machine = result.machine
    streams = replacement_streams()
    assert result.slots_replaced == 3 and result.referenced_clears == 1, (result.slots_replaced,
                                                                         result.referenced_clears)
    entries = [(2 * k, 0) for k in range(model.NUM_SLOTS + 3)]
    assert [slot.entry for slot in machine.slots[:5]] == [entries[18], entries[19], entries[2], entries[3], entries[20]]
    assert len(machine.replaced_at_grant) == 1 and machine.replaced_at_grant[0][1:] == (0, entries[0], entries[18])
    cycle = machine.replaced_at_grant[0][0]
    sent = [addr >> 6 for when, _, addr in result.requests if cycle < when <= cycle + 3]
    assert streams[0][0] >> 6 in sent, "the grant beside the replacement was not sent on"


# WORKLOAD

WORKLOAD_PATTERNS = (
    ([1], 40), ([-1], 20), ([3], 2), ([-2], 60), ([-1, -1, 6], 7), ([1, 1, -6], 56), ([-1, 3], 35),
    ([1, -3], 30), ([2], 10), ([-3], 50), ([1, 1, 2, 3, 3, 5], 5), ([1], 20), ([-1, 3], 9), ([-1], 44),
    ([1, 1, -6], 60), ([4], 6),
)
WORKLOAD_EVENTS = 10000


def case_workload():
    """The streams' events interleaved as they come: each cycle offers the next event of the stream
    served longest ago, whatever the ordering hold then does."""
    config = model.Config(cross_region=True)
    streams = []
    for k, (pattern, offset) in enumerate(WORKLOAD_PATTERNS):
        region = region_at(0x9000 + 0x40 * k, (k * 37) % 64)
        streams.append(walk(line(region, offset), pattern, WORKLOAD_EVENTS))
    generator = random.Random(3)
    position = [0] * len(streams)
    events = []
    for cycle in range(WORKLOAD_EVENTS):
        chosen = cycle % len(streams)
        addresses = streams[chosen]
        misses = position[chosen] == 0 or addresses[position[chosen]] >> 6 != addresses[position[chosen] - 1] >> 6
        type_ = int(not misses and generator.random() < 0.25)
        events.append((0, type_, addresses[position[chosen]]))
        position[chosen] += 1
    return config, events, 12


def check_workload(result):
    assert result.counters[1] == len(WORKLOAD_PATTERNS), "a workload stream retrained"
    assert result.holds > 0, "the workload never meets the ordering hold"


# A walk with a 4 KB stride from the reset configuration: 600 demand misses, one offered in every
# cycle, at line offset 5 of consecutive regions. Each is the first touch of its region, one set
# above the event before it, and allocates.
WALK_EVENTS = 600


def case_walk():
    base = region_at(0x5000, 0)
    events = [(0, 0, line(base + k, 5)) for k in range(WALK_EVENTS)]
    return model.Config(), events, 4


def check_walk(result):
    assert result.counters[:3] == (WALK_EVENTS, WALK_EVENTS, 0), result.counters
    assert result.holds > 0, "the walk never meets the ordering hold"


# LATENCY ACROSS A REGION BOUNDARY
# One stream of stride +1, confirmed at line 58 with a prefetch distance of 1, runs to line 63 of
# its region; the next event, line 0 of the next region, follows it in the next cycle, misses the
# stream table and migrates. Its latency runs from its acceptance to the request that it releases,
# line 1 of the next region, the last request of the case.
def case_latency_crossing():
    config = model.Config(threshold=1, distance=1, hint_threshold=6, cross_region=True)
    region = region_at(0x7100, 10)
    events = [(0 if k == 0 else 7, 0, line(region, 54 + k)) for k in range(9)]
    events += [(12, 0, line(region, 63)), (0, 0, line(region + 1, 0))]
    return config, events, 4


def check_latency_crossing(result):
    crossing = result.records[-1]
    assert crossing.kind == model.MIGRATE, crossing.kind
    assert result.accept[-1] == result.accept[-2] + 1
    last = result.requests[-1]
    assert last[2] == line(region_at(0x7100, 10) + 1, 1), hex(last[2])


# CASE LIST

CASE_LIST = [
    ("workload", case_workload, check_workload),
    ("latency", case_latency, check_latency),
    ("patterns", case_patterns, None),
    ("patterns_1", case_slots, check_slots),
    ("patterns_2", case_replacement, check_replacement),
    ("crossing", lambda: case_crossing(False), check_crossing),
    ("crossing_cross", lambda: case_crossing(True), check_crossing),
    ("crossing_1", case_links, check_links),
    ("crossing_2", case_step_back, check_step_back),
    ("crossing_3", case_latency_crossing, check_latency_crossing),
    ("hazards", case_hazards, check_hazards),
    ("hazards_1", case_overwrites, check_overwrites),
    ("hazards_2", case_walk, check_walk),
    ("filter_credit", case_filter_credit, check_filter_credit),
    ("filter_credit_1", case_overtaken, check_overtaken),
    ("edges", case_edges, check_edges),
    ("random_1", lambda: case_random(1), None),
    ("random_2", lambda: case_random(2), None),
]


def render(name, config, events, delay, result):
    head = "// written by model/gen_cases.py, case %s\n" % name
    config_word, control_word = config.registers()
    words = [config_word, control_word, len(events), len(result.requests), delay, result.cycles]
    words += list(result.counters) + [result.credits]
    files = {}
    files["config.hex"] = head + "".join("%08x\n" % word for word in words)
    files["events.hex"] = head + "".join("%016x\n" % (idle << 56 | type_ << 48 | addr) for idle, type_, addr in events)
    files["accept.hex"] = head + "".join("%08x\n" % cycle for cycle in result.accept)
    files["requests.hex"] = head + "".join("%024x\n" % (cycle << 64 | hint << 48 | addr)
                                           for cycle, hint, addr in result.requests)
    return files


def build(name, builder, check):
    config, events, delay = builder()
    for idle, type_, addr in events:
        assert 0 <= idle < 256 and type_ in (0, 1) and 0 <= addr < model.ADDRESS_LIMIT
    result = model.run(config, events, delay)
    if check:
        check(result)
    return render(name, config, events, delay, result), result, events


def main():
    parser = argparse.ArgumentParser(description="Write the replay cases of the reference model.")
    parser.add_argument("--check", action="store_true", help="compare with the files in the cases folder")
    parser.add_argument("--root", default=CASES, help="cases folder")
    parser.add_argument("--only", help="one case name")
    args = parser.parse_args()

    failures = 0
    print("%-15s %7s %7s %9s %6s %6s %6s  %s" % ("case", "events", "cycles", "requests", "holds", "stall",
                                                 "dups", "counters/credits"))
    for name, builder, check in CASE_LIST:
        if args.only and name != args.only:
            continue
        files, result, events = build(name, builder, check)
        print("%-15s %7d %7d %9d %6d %6d %6d  %s %d" % (name, len(events), result.cycles, len(result.requests),
                                                        result.holds, result.stall_cycles, result.counters[4],
                                                        result.counters, result.credits))
        folder = os.path.join(args.root, name)
        if args.check:
            present = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
            if present != sorted(files):
                print("FAIL %s: files %s, expected %s" % (name, present, sorted(files)))
                failures += 1
                continue
            for file_name, text in sorted(files.items()):
                with open(os.path.join(folder, file_name)) as handle:
                    if handle.read() != text:
                        print("FAIL %s/%s differs from the generator" % (name, file_name))
                        failures += 1
        else:
            os.makedirs(folder, exist_ok=True)
            for file_name, text in files.items():
                with open(os.path.join(folder, file_name), "w") as handle:
                    handle.write(text)
    if args.only and not any(name == args.only for name, _, _ in CASE_LIST):
        print("FAIL no case named %s" % args.only)
        failures += 1
    if args.check:
        print("check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
