import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import l2pf_model as model  # noqa: E402


def line(region, offset):
    return region << 6 | offset


def feed(tables, addresses, type_=0):
    return [tables.process(index, addr, type_) for index, addr in enumerate(addresses)]


def walk(start, strides, count):
    addresses = [start]
    while len(addresses) < count:
        addresses.append(addresses[-1] + strides[(len(addresses) - 1) % len(strides)])
    return addresses


# TESTS

def test_latency_is_eight_cycles():
    # the 9th event of a +1 stream confirms at threshold 2 and is accepted in cycle 8 * 17 = 136
    events = [(0 if k == 0 else 16, 0, line(0x12345, 10 + k)) for k in range(10)]
    result = model.run(model.Config(), events, 10)
    assert result.accept[8] == 136
    assert result.requests[0] == (136 + 8, 1, line(0x12345, 19)), result.requests[0]


def test_threshold_zero_counts_as_one():
    tables = model.Tables(model.Config(threshold=0))
    records = feed(tables, walk(line(0x500, 0), [2], 6))
    assert [record.confirmed for record in records] == [False] * 4 + [True] * 2


def test_plain_stride_confirms_on_ninth_event():
    tables = model.Tables(model.Config())
    records = feed(tables, walk(line(0x500, 0), [1], 9))
    assert [record.confirmed for record in records] == [False] * 8 + [True]
    assert records[-1].stream.conf == 4 and records[-1].stream.dir == 1


def test_multi_stride_directions():
    # net movement per period: -1 -1 +6 is +4, -1 +3 is +2, +1 +1 -6 is -4
    for strides, up in (([-1, -1, 6], 1), ([-1, 3], 1), ([1, 1, -6], 0), ([1, -3], 0)):
        tables = model.Tables(model.Config())
        region = 0x7005
        records = feed(tables, walk(line(region, 30), strides, 12))
        confirm = next(record for record in records if record.confirmed)
        assert confirm.stream.dir == up, strides
        link_set = 6 if up else 4
        keys = [tables.link_key[link_set][j] for j in range(4) if tables.link_valid[link_set][j]]
        assert keys == [(region + (1 if up else -1)) >> 6], (strides, keys)


def test_pattern_fields_of_minus_one_minus_one_plus_six():
    tables = model.Tables(model.Config())
    records = feed(tables, walk(line(0x900, 11), [-1, -1, 6], 7))
    stream = records[-1].stream
    assert (stream.s0, stream.n0, stream.t0, stream.n1) == (-1, 2, 6, 0)
    assert stream.mode == model.CONFIRMED and (stream.phase, stream.count) == (0, 0)
    assert records[4].stream.mode == model.VERIFY and (records[4].stream.phase, records[4].stream.count) == (0, 1)


def test_position_table():
    assert model.advance(0, 0, 3, 0) == (0, 1, False)
    assert model.advance(0, 2, 3, 0) == (1, 0, False)
    assert model.advance(1, 0, 3, 0) == (0, 0, True)
    assert model.advance(1, 0, 1, 2) == (2, 0, False)
    assert model.advance(2, 0, 1, 2) == (2, 1, False)
    assert model.advance(2, 1, 1, 2) == (3, 0, False)
    assert model.advance(3, 0, 1, 2) == (0, 0, True)


def test_tree_plru():
    bits = [0] * 7
    model.plru_touch(bits, 5, 3)
    assert bits == [0, 0, 1, 0, 0, 0, 0]
    bits = [0] * 7
    model.plru_touch(bits, 0, 3)
    assert model.plru_victim(bits, 3) == 4
    bits = [0] * 7
    for way in range(8):
        model.plru_touch(bits, way, 3)
    assert model.plru_victim(bits, 3) == 0


def test_crossing_delta_counts_the_region():
    # the stream ends at offset 63 of region R; offset 0 of R+1 is a delta of +1
    tables = model.Tables(model.Config())
    region = 0x3002
    records = feed(tables, walk(line(region, 50), [1], 15))
    crossing = records[-1]
    assert crossing.kind == model.MIGRATE and crossing.match
    assert crossing.old_entry == (2, 0) and crossing.entry == (3, 0)
    assert crossing.stream.last == 0 and tables.valid[2][0] is False


def test_converging_links_tie_break():
    for entry_offset, winner_set in ((5, 10), (40, 12)):
        tables = model.Tables(model.Config())
        below = 0x4000 << 6 | 10
        above = 0x4000 << 6 | 12
        addresses = []
        for k in range(12):
            addresses += [line(below, 20 + k), line(above, 40 - k)]
        feed(tables, addresses)
        assert sum(tables.link_valid[11]) == 2
        record = tables.process(99, line(below + 1, entry_offset), 0)
        assert record.kind == model.MIGRATE and record.old_entry == (winner_set, 0), record


def test_evicted_stream_loses_its_link():
    tables = model.Tables(model.Config())
    linked = 0x6000 << 6 | 20
    feed(tables, walk(line(linked, 10), [1], 12))
    assert any(tables.link_valid[21])
    feed(tables, [line((0x6000 + 0x200 * k) << 6 | 20, 5) for k in range(1, 9)])
    assert not any(tables.link_valid[21])
    record = tables.process(99, line(linked + 1, 2), 0)
    assert record.kind == model.ALLOCATE


def test_miss_behind_own_event_is_held_two_cycles():
    # a +1 stream reaches offset 63, then its next event (offset 0 of R+1) follows directly
    region = 0x3002
    events = [(0, 0, addr) for addr in walk(line(region, 50), [1], 15)]
    result = model.run(model.Config(), events, 10)
    crossing = result.records[-1]
    assert crossing.kind == model.MIGRATE
    assert crossing.left_m - result.accept[14] == 4 and result.holds == 2


def test_anchor_past_the_top_stops():
    stream = model.Stream(s0=1, t0=1, n0=3, mode=model.CONFIRMED, conf=4, dir=1)
    record = model.Record(index=0, addr=model.ADDRESS_LIMIT - 1, set=63, kind=model.HIT, entry=(63, 0), stream=stream)
    slot = model.anchor(record, 1)
    assert slot.stop and slot.rel == 1 and (slot.phase, slot.count) == (0, 1)


def test_credit_return_at_eight_sets_error():
    machine = model.Model(model.Config())
    machine.step(None, True)
    assert machine.credits == 8 and machine.credit_error


def test_credit_return_in_send_cycle_keeps_count():
    machine = model.Model(model.Config())
    machine.credits = 3
    machine.o = (0x100, 1)
    accepted, request = machine.step(None, True)
    assert request == (0x100, 1) and machine.credits == 3


def test_filter_drops_duplicate():
    machine = model.Model(model.Config())
    machine.filter.append(0x100)
    machine.f = (0x100, 1)
    machine.step(None, False)
    assert machine.duplicates == 1 and machine.o is None
    machine.f = (0x101, 0)
    machine.step(None, False)
    assert machine.o == (0x101, 0) and list(machine.filter) == [0x100, 0x101]


def test_tr_ready_falls_with_four_in_intake():
    machine = model.Model(model.Config())
    machine.intake.extend([(k, line(0x10, k), 0) for k in range(4)])
    machine.m = (9, line(0x20, 0), 0)
    assert not machine.tr_ready()
    accepted, _ = machine.step((line(0x30, 0), 0), False)
    assert not accepted and len(machine.intake) == 3 and machine.tr_ready()


def region_at(tag, set_):
    return tag << 6 | set_


def record_at(result, addr):
    return next(record for record in result.records if record.addr == addr)


def test_crossing_right_behind_the_confirming_event():
    # line 63 confirms a +1 stream and line 64 follows in the next cycle: the link made at the end of the
    # first event's T is found, because the second is held until then
    region = region_at(0x3100, 5)
    events = [(0, 0, addr) for addr in walk(line(region, 55), [1], 10)]
    result = model.run(model.Config(), events, 10)
    confirm, crossing = result.records[8], result.records[9]
    assert confirm.confirmed and not confirm.was_confirmed and confirm.forward_link == (6, 0)
    assert result.accept[9] == result.accept[8] + 1
    assert crossing.kind == model.MIGRATE and crossing.old_entry == confirm.entry
    assert crossing.match and crossing.confirmed and crossing.stream.pattern() == confirm.stream.pattern()
    assert crossing.left_m == confirm.left_m + 3 and result.counters[1] == 1


def test_return_link_way_choice():
    tables = model.Tables(model.Config())
    key = region_at(0x3600, 7)
    tables.link_valid[7] = [False, False, True, True]
    assert tables.write_link(key, 5, 0, 0) == (7, 1)
    tables.link_valid[7] = [True] * 4
    tables.link_plru[7] = [0, 0, 0]
    assert tables.write_link(key, 5, 0, 0) == (7, 1) and tables.link_plru[7] == [1, 0, 0]
    tables.link_plru[7] = [1, 0, 1]
    assert tables.write_link(key, 5, 0, 3) == (7, 2)
    assert tables.write_link(key, 5, 0, None) == (7, 0)


def test_miss_two_sets_from_an_older_event_is_held():
    # a miss two sets from an event in S or T waits until that event has left T; three sets away it does not
    for distance, held in ((2, True), (-2, True), (3, False)):
        older = line(region_at(0x3500, 10), 4)
        events = [(0, 0, older), (20, 0, older + 1), (0, 0, line(region_at(0x3501, 10 + distance), 7))]
        result = model.run(model.Config(), events, 10)
        first, second = result.records[1], result.records[2]
        assert second.kind == model.ALLOCATE and first.kind == model.HIT
        assert second.left_m == first.left_m + (3 if held else 1), distance


def test_overwritten_tag_and_link_are_not_seen():
    filler = line(region_at(0x900, 40), 3)
    for distance in range(1, 5):
        # way 0 of a full set holds Y; X evicts it and Y is touched distance events later
        events = [(0, 0, filler)]
        full = [line(region_at(0x100 + k, 9), 20) for k in range(8)]
        newcomer = line(region_at(0x180, 9), 20)
        events += [(1, 0, addr) for addr in full] + [(0, 0, newcomer)] + [(0, 0, filler)] * (distance - 1)
        events += [(0, 0, full[0] + 1)]
        result = model.run(model.Config(), events, 10)
        evict, touch = record_at(result, newcomer), record_at(result, full[0] + 1)
        assert evict.victim == (9, 0) and touch.left_m == evict.left_m + distance
        assert touch.kind == model.ALLOCATE and touch.entry != (9, 0), distance
        assert result.machine.tables.tag[9][0] == newcomer >> 12

        # four links fill set 30; the fifth replaces the oldest, whose key is touched distance events later
        events = [(0, 0, filler)]
        linkers = [walk(line(region_at(0x200 + k, 29), 40), [2], 9) for k in range(5)]
        for addresses in linkers:
            events += [(1, 0, addr) for addr in addresses]
        events += [(0, 0, filler)] * (distance - 1) + [(0, 0, line(region_at(0x200, 30), 2))]
        result = model.run(model.Config(), events, 10)
        first, fifth = record_at(result, linkers[0][-1]), record_at(result, linkers[4][-1])
        touch = record_at(result, line(region_at(0x200, 30), 2))
        assert first.forward_link == fifth.forward_link == (30, 0) and touch.index == fifth.index + distance
        assert touch.kind == model.ALLOCATE and result.machine.tables.valid[29][first.entry[1]], distance


def test_overtaken_slot_reanchors_ahead_in_the_next_region():
    # credits run out while demand passes the slot and the boundary; the slot follows demand at lead 0
    delay = 240
    region = region_at(0x3200, 30)
    events = [(0 if k == 0 else 1, 0, addr) for k, addr in enumerate(walk(line(region, 10), [1], 74))]
    last = events[-1][2]
    assert last == line(region + 1, 19)
    result = model.run(model.Config(), events, delay)
    credit_back = result.requests[0][0] + delay
    assert result.accept[-1] + model.M_TO_U_CYCLES + 2 < credit_back
    stalled = model.run(model.Config(), events, delay, cycles=credit_back).machine
    slot = next(slot for slot in stalled.slots if slot.valid)
    assert (slot.addr, slot.lead, slot.rel) == (last + 1, 0, 0), (hex(slot.addr), slot.lead, slot.rel)
    queued = [entry[0] for entry in (stalled.o, stalled.f) if entry is not None]
    later = [addr for cycle, _, addr in result.requests if cycle >= credit_back]
    assert later == queued + [last + k for k in range(1, 5)], [hex(addr) for addr in later]
    assert all(addr >> 6 == region + 1 for addr in later[len(queued):])


def test_step_back_over_the_boundary_keeps_the_stream():
    # -1 -1 +6 from line 36 reaches lines 60 59 58 64 63 62 68 and so on; +1 +1 -6 is its mirror
    for pattern, offset, up in (([-1, -1, 6], 36, 1), ([1, 1, -6], 27, 0)):
        base = region_at(0x3300, 20)
        addresses = walk(line(base, offset), pattern, 150)
        result = model.run(model.Config(), [(2, 0, addr) for addr in addresses], 10)
        records = result.records
        confirm = next(k for k, record in enumerate(records) if record.confirmed)
        after = records[confirm + 1:]
        assert result.counters[1] == 1, "a step back allocated"
        assert all(record.match and record.confirmed for record in after)
        assert all(record.stream.pattern() == records[confirm].stream.pattern() for record in after)
        assert all(record.stream.dir == up for record in after)
        moves = [record for record in after if record.kind == model.MIGRATE]
        back = [record for record in moves if record.link_up != up]
        ahead = [record for record in moves if record.link_up == up]
        assert len(back) >= 3 and len(ahead) == len(back) * 2
        assert all(record.return_link is None for record in back)
        assert all(record.return_link[1] != record.forward_link[1] for record in ahead)
        last_region = addresses[-1] >> 6
        assert any(addr >> 6 == last_region for _, _, addr in result.requests)


def test_unreferenced_slot_is_replaced():
    streams = [walk(line(region_at(0x3400 + k, 2 * k), 10), [1], 9) for k in range(model.NUM_SLOTS + 3)]
    events = []
    for addresses in streams[:model.NUM_SLOTS + 1]:
        events += [(4, 0, addr) for addr in addresses]
    result = model.run(model.Config(), events, 10)
    slots = result.machine.slots
    assert all(slot.valid and not slot.referenced for slot in slots), "the 19th did not clear the bits"
    assert result.referenced_clears == 1 and result.slots_replaced == 0
    assert [slot.entry for slot in slots] == [(2 * k, 0) for k in range(model.NUM_SLOTS)]

    # slot 0 is re-anchored, the 19th confirms again and replaces it while it is granted; the 20th takes
    # slot 1; after two matching events for slots 2 and 3, the 21st takes slot 4
    events = events[:-1]
    events += [(0, 0, streams[0][-1] + 6), (0, 0, streams[18][8]), (0, 0, streams[18][8] + 1)]
    events += [(4, 0, addr) for addr in streams[19]] + [(4, 0, addr) for addr in streams[20][:8]]
    events += [(4, 0, streams[2][-1] + 1), (4, 0, streams[3][-1] + 1), (4, 0, streams[20][8])]
    result = model.run(model.Config(), events, 10)
    slots = result.machine.slots
    assert result.referenced_clears == 1 and result.slots_replaced == 3
    assert [slot.entry for slot in slots[:5]] == [(36, 0), (38, 0), (4, 0), (6, 0), (40, 0)]
    assert [slot.referenced for slot in slots[:6]] == [True] * 5 + [False]
    cycle, index, old, new = result.machine.replaced_at_grant[0]
    assert (index, old, new) == (0, (0, 0), (36, 0)) and len(result.machine.replaced_at_grant) == 1
    assert any(addr >> 6 == streams[0][0] >> 6 for when, _, addr in result.requests if when > cycle)


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print("FAIL %s" % test.__name__)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
