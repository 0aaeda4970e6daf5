import argparse
import collections
import dataclasses
import sys

NUM_SLOTS = 18

ADDRESS_LIMIT = 1 << 46
REGION_LIMIT = 1 << 40
SETS = 64
STREAM_WAYS = 8
LINK_WAYS = 4
INTAKE_DEPTH = 4
FILTER_ENTRIES = 32
PF_CREDITS = 8
M_TO_U_CYCLES = 3
HOLD_DISTANCES = (1, 2, SETS - 2, SETS - 1)

NEW, LEARN_S0, LEARN_S1, LEARN_T1, VERIFY, CONFIRMED = range(6)
DROP, HIT, ALLOCATE, MIGRATE = range(4)
KIND_NAMES = ("drop", "hit", "allocate", "migrate")


# CONFIGURATION

@dataclasses.dataclass(frozen=True)
class Config:
    threshold: int = 2
    distance: int = 4
    hint_threshold: int = 6
    train_en: bool = True
    issue_en: bool = True
    cross_region: bool = False

    @classmethod
    def from_registers(cls, config, control):
        return cls(threshold=config & 7, distance=(config >> 4) & 15, hint_threshold=(config >> 8) & 7,
                   train_en=bool(control & 1), issue_en=bool(control & 2), cross_region=bool(control & 4))

    def registers(self):
        config = self.threshold | self.distance << 4 | self.hint_threshold << 8
        control = int(self.train_en) | int(self.issue_en) << 1 | int(self.cross_region) << 2
        return config, control


# TREE PLRU

def plru_touch(bits, way, levels):
    node = 0
    for level in range(levels):
        bit = (way >> (levels - 1 - level)) & 1
        bits[node] = 1 - bit
        node = 2 * node + 1 + bit


def plru_victim(bits, levels):
    node = 0
    way = 0
    for _ in range(levels):
        bit = bits[node]
        way = 2 * way + bit
        node = 2 * node + 1 + bit
    return way


def choose_way(valid, bits, levels):
    for way, is_valid in enumerate(valid):
        if not is_valid:
            return way
    return plru_victim(bits, levels)


# STREAM STATE AND TRAINING

@dataclasses.dataclass
class Stream:
    last: int = 0
    s0: int = 0
    t0: int = 0
    s1: int = 0
    t1: int = 0
    n0: int = 0
    n1: int = 0
    phase: int = 0
    count: int = 0
    mode: int = NEW
    recur: int = 0
    conf: int = 0
    dir: int = 0
    linked: int = 0

    def stride(self, phase):
        return (self.s0, self.t0, self.s1, self.t1)[phase]

    def pattern(self):
        return (self.s0, self.t0, self.s1, self.t1, self.n0, self.n1)

    def word(self):
        fields = ((self.last, 0, 6), (self.s0 & 255, 6, 8), (self.t0 & 255, 14, 8), (self.s1 & 255, 22, 8),
                  (self.t1 & 255, 30, 8), (self.n0, 38, 2), (self.n1, 40, 2), (self.phase, 42, 2),
                  (self.count, 44, 2), (self.mode, 46, 3), (self.recur, 49, 3), (self.conf, 52, 3),
                  (self.dir, 55, 1), (self.linked, 56, 1))
        word = 0
        for value, low, width in fields:
            assert 0 <= value < (1 << width)
            word |= value << low
        return word


def advance(phase, count, n0, n1):
    if phase == 0:
        return (0, count + 1, False) if count + 1 < n0 else (1, 0, False)
    if phase == 1:
        return (0, 0, True) if n1 == 0 else (2, 0, False)
    if phase == 2:
        return (2, count + 1, False) if count + 1 < n1 else (3, 0, False)
    return (0, 0, True)


def restart(stream, delta):
    stream.s0 = delta
    stream.n0 = 1
    stream.recur = 0
    stream.mode = LEARN_S0


def step_position(stream):
    stream.phase, stream.count, complete = advance(stream.phase, stream.count, stream.n0, stream.n1)
    return complete


def train(old, delta, offset, threshold):
    """Return the stream after a nonzero delta and whether the delta was the expected stride."""
    assert delta != 0 and -128 <= delta <= 127
    stream = dataclasses.replace(old)
    match = delta == old.stride(old.phase)

    if stream.mode == NEW:
        stream.s0 = delta
        stream.n0 = 1
        stream.mode = LEARN_S0
    elif stream.mode == LEARN_S0:
        if delta == stream.s0 and stream.n0 < 3:
            stream.n0 += 1
        elif delta == stream.s0:
            stream.t0 = stream.s0
            stream.n1 = 0
            stream.phase = 0
            stream.count = 0
            stream.recur = 1
            stream.mode = VERIFY
        else:
            stream.t0 = delta
            stream.mode = LEARN_S1
    elif stream.mode == LEARN_S1:
        if delta == stream.s0:
            stream.n1 = 0
            stream.recur = 1
            stream.mode = VERIFY
            stream.phase = 0
            stream.count = 0
            step_position(stream)
        else:
            stream.s1 = delta
            stream.n1 = 1
            stream.mode = LEARN_T1
    elif stream.mode == LEARN_T1:
        if delta == stream.s1 and stream.n1 < 3:
            stream.n1 += 1
        else:
            stream.t1 = delta
            stream.recur = 1
            stream.phase = 0
            stream.count = 0
            stream.mode = VERIFY
    elif stream.mode == VERIFY:
        if match:
            if step_position(stream):
                stream.recur = min(stream.recur + 1, 7)
        else:
            restart(stream, delta)
    else:
        step_position(stream)
        if match:
            stream.conf = min(stream.conf + 1, 7)
        else:
            stream.conf -= 1
            if stream.conf == 0:
                restart(stream, delta)

    if stream.mode == VERIFY and stream.recur >= max(threshold, 1):
        stream.mode = CONFIRMED
        stream.conf = 4
        net = stream.n0 * stream.s0 + stream.t0
        if stream.n1 > 0:
            net += stream.n1 * stream.s1 + stream.t1
        stream.dir = int(net > 0) if net != 0 else int(stream.s0 > 0)
    stream.last = offset
    return stream, match


# EVENT RECORD (what the event carries from M through S, T and U)

@dataclasses.dataclass
class Record:
    index: int
    addr: int
    set: int
    kind: int
    entry: tuple = None
    victim: tuple = None
    old_entry: tuple = None
    link_up: int = 0
    forward_link: tuple = None
    return_link: tuple = None
    trained: bool = False
    was_confirmed: bool = False
    confirmed: bool = False
    match: bool = False
    stream: Stream = None
    left_m: int = 0
    confirmed_entries: frozenset = frozenset()


# TABLES (sequential, one event at a time as it leaves M)

class Tables:
    def __init__(self, config):
        self.config = config
        self.tag = [[0] * STREAM_WAYS for _ in range(SETS)]
        self.valid = [[False] * STREAM_WAYS for _ in range(SETS)]
        self.state = [[Stream() for _ in range(STREAM_WAYS)] for _ in range(SETS)]
        self.plru = [[0] * (STREAM_WAYS - 1) for _ in range(SETS)]
        self.link_key = [[0] * LINK_WAYS for _ in range(SETS)]
        self.link_valid = [[False] * LINK_WAYS for _ in range(SETS)]
        self.link_way = [[0] * LINK_WAYS for _ in range(SETS)]
        self.link_up = [[0] * LINK_WAYS for _ in range(SETS)]
        self.link_plru = [[0] * (LINK_WAYS - 1) for _ in range(SETS)]
        self.confirmed = set()
        self.allocations = 0
        self.migrations = 0
        self.pair_moves = 0

    def lookup(self, set_, tag):
        hits = [way for way in range(STREAM_WAYS) if self.valid[set_][way] and self.tag[set_][way] == tag]
        assert len(hits) <= 1, "one region in two ways"
        return hits[0] if hits else None

    def misses(self, addr):
        return self.lookup((addr >> 6) & 63, addr >> 12) is None

    def find_link(self, set_, tag, offset):
        matches = [j for j in range(LINK_WAYS) if self.link_valid[set_][j] and self.link_key[set_][j] == tag]
        if len(matches) < 2:
            return matches[0] if matches else None
        assert len(matches) == 2 and self.link_up[set_][matches[0]] != self.link_up[set_][matches[1]]
        want_up = int(offset < 32)
        return next(j for j in matches if self.link_up[set_][j] == want_up)

    def clear_links_naming(self, entry):
        set_, way = entry
        for link_set, up in (((set_ + 1) % SETS, 1), ((set_ - 1) % SETS, 0)):
            for j in range(LINK_WAYS):
                if self.link_valid[link_set][j] and self.link_way[link_set][j] == way and self.link_up[link_set][j] == up:
                    self.link_valid[link_set][j] = False

    def write_link(self, key_region, way, up, other_way=None):
        """Link to the entry in way that lies next to key_region: below it (up) or above it (down)."""
        link_set = key_region % SETS
        valid = self.link_valid[link_set]
        j = next((k for k in range(LINK_WAYS) if not valid[k] and k != other_way), None)
        if j is None:
            j = plru_victim(self.link_plru[link_set], 2)
            if j == other_way:
                j ^= 1
                self.pair_moves += 1
        self.link_key[link_set][j] = key_region >> 6
        self.link_valid[link_set][j] = True
        self.link_way[link_set][j] = way
        self.link_up[link_set][j] = up
        plru_touch(self.link_plru[link_set], j, 2)
        return link_set, j

    def make_links(self, record, way, stream, region):
        """Forward link of the stream, and on a migration in its direction the return link."""
        step = 1 if stream.dir else -1
        forward_way = None
        if 0 <= region + step < REGION_LIMIT:
            record.forward_link = self.write_link(region + step, way, stream.dir)
            forward_way = record.forward_link[1]
        if record.kind == MIGRATE and record.link_up == stream.dir:
            record.return_link = self.write_link(region - step, way, 1 - stream.dir, forward_way)

    def take_way(self, set_, tag, record):
        way = choose_way(self.valid[set_], self.plru[set_], 3)
        if self.valid[set_][way]:
            record.victim = (set_, way)
            self.confirmed.discard((set_, way))
        self.valid[set_][way] = True
        self.tag[set_][way] = tag
        plru_touch(self.plru[set_], way, 3)
        return way

    def process(self, index, addr, type_):
        region = addr >> 6
        offset = addr & 63
        set_ = region % SETS
        tag = region >> 6
        record = Record(index=index, addr=addr, set=set_, kind=DROP)
        if not self.config.train_en:
            return self.finish(record)

        way = self.lookup(set_, tag)
        link = None if way is not None else self.find_link(set_, tag, offset)
        if way is not None:
            record.kind = HIT
            plru_touch(self.plru[set_], way, 3)
            old = self.state[set_][way]
            delta = offset - old.last
        elif link is not None:
            record.kind = MIGRATE
            self.migrations += 1
            up = self.link_up[set_][link]
            old_set = (set_ - 1) % SETS if up else (set_ + 1) % SETS
            old_way = self.link_way[set_][link]
            assert self.valid[old_set][old_way], "link names an invalid entry"
            record.old_entry = (old_set, old_way)
            record.link_up = up
            self.valid[old_set][old_way] = False
            self.confirmed.discard((old_set, old_way))
            old = self.state[old_set][old_way]
            assert old.linked
            delta = offset + 64 - old.last if up else offset - 64 - old.last
            way = self.take_way(set_, tag, record)
        elif type_ == 0:
            record.kind = ALLOCATE
            self.allocations += 1
            way = self.take_way(set_, tag, record)
            self.state[set_][way] = Stream(last=offset)
            record.entry = (set_, way)
            record.stream = self.state[set_][way]
            if record.victim:
                self.clear_links_naming(record.victim)
            return self.finish(record)
        else:
            return self.finish(record)

        record.entry = (set_, way)
        record.was_confirmed = old.mode == CONFIRMED
        if delta == 0:
            record.stream = old
            record.confirmed = record.was_confirmed
            return self.finish(record)

        stream, record.match = train(old, delta, offset, self.config.threshold)
        record.trained = True
        record.confirmed = stream.mode == CONFIRMED
        record.stream = stream
        self.state[set_][way] = stream

        # LINK UPDATE (clears first)
        if record.kind == MIGRATE:
            self.link_valid[set_][link] = False
            self.clear_links_naming(record.old_entry)
        if record.victim:
            self.clear_links_naming(record.victim)
        if record.kind == MIGRATE or (record.confirmed and not stream.linked):
            stream.linked = 1
            self.make_links(record, way, stream, region)
        if record.confirmed:
            self.confirmed.add((set_, way))
        else:
            self.confirmed.discard((set_, way))
        return self.finish(record)

    def finish(self, record):
        if record.stream is not None:
            record.stream.word()  # fields fit the state word
        if record.forward_link and record.return_link:
            assert record.forward_link[1] != record.return_link[1], "forward and return link in one way"
        for link_set in range(record.set - 2, record.set + 3):
            link_set %= SETS
            for j in range(LINK_WAYS):
                if self.link_valid[link_set][j]:
                    up = self.link_up[link_set][j]
                    entry_set = (link_set - 1) % SETS if up else (link_set + 1) % SETS
                    entry_way = self.link_way[link_set][j]
                    assert self.valid[entry_set][entry_way], "valid link names an invalid entry"
                    key_region = self.link_key[link_set][j] << 6 | link_set
                    entry_region = self.tag[entry_set][entry_way] << 6 | entry_set
                    assert entry_region == key_region + (-1 if up else 1), "link names a region not next to its key"
            keys = [(self.link_key[link_set][j], self.link_up[link_set][j])
                    for j in range(LINK_WAYS) if self.link_valid[link_set][j]]
            assert len(keys) == len(set(keys)), "two links with one key and direction"
        record.confirmed_entries = frozenset(self.confirmed)
        return record


# ISSUE SLOTS

@dataclasses.dataclass
class Slot:
    valid: bool = False
    entry: tuple = None
    addr: int = 0
    pattern: tuple = (0, 0, 0, 0, 0, 0)
    phase: int = 0
    count: int = 0
    lead: int = 0
    rel: int = 0
    dir: int = 0
    hint: int = 1
    stop: bool = False
    referenced: bool = False

    def stride(self):
        return self.pattern[self.phase]


def saturate_rel(value):
    return max(-3, min(3, value))


def next_address(addr, stride):
    total = addr + stride
    return total % ADDRESS_LIMIT, ((addr & 63) + stride) >> 6, not 0 <= total < ADDRESS_LIMIT


def anchor(record, hint):
    stream = record.stream
    stride = stream.stride(stream.phase)
    addr, rel, stop = next_address(record.addr, stride)
    phase, count, _ = advance(stream.phase, stream.count, stream.n0, stream.n1)
    return Slot(valid=True, entry=record.entry, addr=addr, pattern=stream.pattern(), phase=phase, count=count,
                lead=0, rel=rel, dir=stream.dir, hint=hint, stop=stop, referenced=True)


@dataclasses.dataclass
class SlotAction:
    """What the slot stage does to one slot: replace it whole, or update it beside a grant."""
    replace: Slot = None
    entry: tuple = None
    rel_step: int = 0
    lead_step: int = 0
    hint: int = None
    referenced: bool = False
    takes_over: bool = False


# CYCLE MODEL AT THE PORTS

class Model:
    def __init__(self, config, num_slots=NUM_SLOTS):
        self.config = config
        self.num_slots = num_slots
        self.tables = Tables(config)
        self.intake = collections.deque()
        self.m = None
        self.s = None
        self.t = None
        self.u = None
        self.accepted_count = 0
        self.slots = [Slot() for _ in range(num_slots)]
        self.last_grant = num_slots - 1
        self.f = None
        self.o = None
        self.filter = collections.deque(maxlen=FILTER_ENTRIES)
        self.credits = PF_CREDITS
        self.credit_error = False
        self.issued = 0
        self.duplicates = 0
        self.holds = 0
        self.stall_cycles = 0
        self.slots_full = 0
        self.slots_replaced = 0
        self.referenced_clears = 0
        self.replaced_at_grant = []
        self.held = False
        self.records = []
        self.cycle = 0

    def tr_ready(self):
        return len(self.intake) < INTAKE_DEPTH

    def eligible(self, slot):
        config = self.config
        if not (slot.valid and not slot.stop and slot.lead < config.distance and config.issue_en):
            return False
        return slot.rel == 0 or (config.cross_region and slot.rel == (1 if slot.dir else -1))

    def must_hold(self, addr):
        if not self.config.train_en or not self.tables.misses(addr):
            return False
        set_ = (addr >> 6) % SETS
        return any(older is not None and older.kind != DROP and (older.set - set_) % SETS in HOLD_DISTANCES
                   for older in (self.s, self.t))

    def slot_stage(self, record):
        """U actions of one event: ({slot: SlotAction}, whether every referenced bit is cleared)."""
        actions = {}
        holder = {slot.entry: i for i, slot in enumerate(self.slots) if slot.valid}
        assert len(holder) == sum(slot.valid for slot in self.slots), "two slots share an id"
        freed = set()
        if record.victim in holder:
            i = holder.pop(record.victim)
            actions[i] = SlotAction(replace=Slot())
            freed.add(i)
        if record.kind == MIGRATE and record.old_entry in holder:
            i = holder.pop(record.old_entry)
            holder[record.entry] = i
            actions[i] = SlotAction(entry=record.entry, rel_step=-1 if record.link_up else 1)
        clear_referenced = False
        if record.trained:
            hint = 0 if record.stream.conf >= self.config.hint_threshold else 1
            i = holder.get(record.entry)
            if record.confirmed and i is not None:
                if record.was_confirmed and record.match and self.slots[i].lead > 0:
                    action = actions.get(i, SlotAction(entry=record.entry))
                    action.lead_step = -1
                    action.hint = hint
                    action.referenced = True
                    actions[i] = action
                else:
                    actions[i] = SlotAction(replace=anchor(record, hint))
            elif record.confirmed:
                free = [j for j, slot in enumerate(self.slots) if not slot.valid or j in freed]
                unreferenced = [j for j, slot in enumerate(self.slots) if not slot.referenced]
                self.slots_full += int(not free)
                if free:
                    actions[free[0]] = SlotAction(replace=anchor(record, hint))
                elif unreferenced:
                    actions[unreferenced[0]] = SlotAction(replace=anchor(record, hint), takes_over=True)
                    self.slots_replaced += 1
                else:
                    clear_referenced = True
                    self.referenced_clears += 1
            elif i is not None:
                actions[i] = SlotAction(replace=Slot())
        return actions, clear_referenced

    def step(self, offer, credit_return):
        """One clk cycle. offer is (addr, type) or None. Returns (accepted, request or None)."""
        accepted = offer is not None and self.tr_ready()

        # OUTPUT AND CREDITS
        sent = self.o is not None and self.credits > 0
        stall = self.o is not None and self.credits == 0
        request = self.o if sent else None
        if credit_return and self.credits == PF_CREDITS and not sent:
            self.credit_error = True
            credit_return = False
        next_credits = self.credits - int(sent) + int(credit_return)
        assert 0 <= next_credits <= PF_CREDITS
        self.issued += int(sent)

        # FILTER AND ARBITER
        grant = None
        if stall:
            self.stall_cycles += 1
            next_o = self.o
            next_f = self.f
        else:
            next_o = None
            if self.f is not None:
                if self.f[0] in self.filter:
                    self.duplicates += 1
                else:
                    next_o = self.f
                    self.filter.append(self.f[0])
            next_f = None
            for k in range(1, self.num_slots + 1):
                i = (self.last_grant + k) % self.num_slots
                if self.eligible(self.slots[i]):
                    grant = i
                    break
            if grant is not None:
                self.last_grant = grant
                next_f = (self.slots[grant].addr, self.slots[grant].hint)

        # SLOTS (grant and U in one cycle)
        actions, clear_referenced = self.slot_stage(self.u) if self.u is not None else ({}, False)
        next_slots = []
        for i, slot in enumerate(self.slots):
            action = actions.get(i)
            if action and action.replace is not None:
                if i == grant and action.takes_over:
                    self.replaced_at_grant.append((self.cycle, i, slot.entry, action.replace.entry))
                next_slots.append(action.replace)
                continue
            new = dataclasses.replace(slot)
            if clear_referenced:
                new.referenced = False
            grant_step = 0
            retarget_step = 0
            if i == grant:
                new.addr, grant_step, new.stop = next_address(slot.addr, slot.stride())
                new.phase, new.count, _ = advance(slot.phase, slot.count, slot.pattern[4], slot.pattern[5])
                new.lead = min(slot.lead + 1, 15)
            if action:
                new.entry = action.entry
                retarget_step = action.rel_step
                new.lead += action.lead_step
                assert 0 <= new.lead <= 15
                if action.hint is not None:
                    new.hint = action.hint
                new.referenced = new.referenced or action.referenced
            new.rel = saturate_rel(slot.rel + grant_step + retarget_step)
            next_slots.append(new)
        if self.u is not None:
            entries = [slot.entry for slot in next_slots if slot.valid]
            assert len(entries) == len(set(entries)), "two slots share an id"
            assert set(entries) <= self.u.confirmed_entries, "slot names an entry that is not a confirmed stream"
            assert not any(slot.referenced and not slot.valid for slot in next_slots), "free slot referenced"

        # TABLE PIPELINE
        leaving = None
        self.held = False
        if self.m is not None:
            index, addr, type_ = self.m
            if self.must_hold(addr):
                self.held = True
                self.holds += 1
            else:
                leaving = self.tables.process(index, addr, type_)
                leaving.left_m = self.cycle
                self.records.append(leaving)
        self.u, self.t, self.s = self.t, self.s, leaving
        if self.m is None or leaving is not None:
            self.m = self.intake.popleft() if self.intake else None
        if accepted:
            self.intake.append((self.accepted_count, offer[0], offer[1]))
            self.accepted_count += 1

        self.slots = next_slots
        self.f = next_f
        self.o = next_o
        self.credits = next_credits
        self.cycle += 1
        return accepted, request

    def busy(self):
        return bool(self.intake) or any(x is not None for x in (self.m, self.s, self.t, self.u))

    def issue_idle(self):
        if self.o is not None and self.credits == 0:
            return True
        return self.f is None and self.o is None and not any(self.eligible(slot) for slot in self.slots)

    def counters(self):
        return (self.accepted_count, self.tables.allocations, self.tables.migrations, self.issued, self.duplicates)


# REPLAY WITH THE BENCH'S SOURCE AND CREDIT RULE

@dataclasses.dataclass
class Result:
    accept: list
    requests: list
    cycles: int
    counters: tuple
    credits: int
    credit_error: bool
    holds: int
    stall_cycles: int
    slots_full: int
    slots_replaced: int
    referenced_clears: int
    ready_low: int
    records: list
    machine: object


def run(config, events, delay, cycles=None, margin=8, limit=1_000_000, trace=None, num_slots=NUM_SLOTS):
    """events: list of (idle, type, addr). Runs until idle (plus margin) or for the given number of cycles."""
    model = Model(config, num_slots)
    accept = []
    requests = []
    returns = set()
    ready_low = 0
    next_event = 0
    offer_from = events[0][0] if events else 0
    quiet = None
    cycle = 0
    while cycle < (cycles if cycles is not None else limit):
        offer = None
        if next_event < len(events) and cycle >= offer_from:
            offer = (events[next_event][2], events[next_event][1])
        ready = model.tr_ready()
        ready_low += int(not ready)
        credits = model.credits
        credit_in = cycle in returns
        returns.discard(cycle)
        accepted, request = model.step(offer, credit_in)
        if trace is not None:
            trace.append(trace_line(cycle, model, ready, credits, accepted, request, credit_in))
        if accepted:
            accept.append(cycle)
            next_event += 1
            if next_event < len(events):
                offer_from = cycle + 1 + events[next_event][0]
        if request is not None:
            requests.append((cycle, request[1], request[0]))
            if delay > 0:
                slot = cycle + delay
                while slot in returns:
                    slot += 1
                returns.add(slot)
        cycle += 1
        if cycles is None:
            idle = next_event == len(events) and not model.busy() and not returns and model.issue_idle()
            if not idle:
                quiet = None
            elif quiet is None:
                quiet = cycle
            if quiet is not None and cycle >= quiet + margin:
                break
    else:
        if cycles is None:
            raise RuntimeError("model did not settle within %d cycles" % limit)
    if cycles is None:
        assert next_event == len(events)
    return Result(accept=accept, requests=requests, cycles=cycle, counters=model.counters(), credits=model.credits,
                  credit_error=model.credit_error, holds=model.holds, stall_cycles=model.stall_cycles,
                  slots_full=model.slots_full, slots_replaced=model.slots_replaced,
                  referenced_clears=model.referenced_clears, ready_low=ready_low, records=model.records, machine=model)


def trace_line(cycle, model, ready, credits, accepted, request, credit_in):
    record = model.s
    left = "-"
    if record is not None:
        left = "%s e%d %x" % (KIND_NAMES[record.kind], record.index, record.addr)
        if record.stream is not None:
            left += " mode %d conf %d" % (record.stream.mode, record.stream.conf)
    sent = "sent %x hint %d" % (request[0], request[1]) if request else ""
    return "%6d ready %d acc %d hold %d credits %d return %d | left M: %s | %s" % (
        cycle, int(ready), int(accepted), int(model.held), credits, int(credit_in), left, sent)


# CASE FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def load_case(folder):
    words = read_hex(folder + "/config.hex")
    if len(words) != 12:
        raise ValueError("%s/config.hex has %d words, expected 12" % (folder, len(words)))
    events = [(value >> 56, (value >> 48) & 1, value & (ADDRESS_LIMIT - 1)) for value in read_hex(folder + "/events.hex")]
    if len(events) != words[2]:
        raise ValueError("%s: %d events, config says %d" % (folder, len(events), words[2]))
    return Config.from_registers(words[0], words[1]), events, words


def main():
    parser = argparse.ArgumentParser(description="Replay a case folder through the reference model.")
    parser.add_argument("case")
    parser.add_argument("--trace", action="store_true", help="print one line per cycle")
    args = parser.parse_args()
    config, events, words = load_case(args.case)
    trace = [] if args.trace else None
    result = run(config, events, words[4], cycles=words[5], trace=trace)
    if trace:
        print("\n".join(trace))
    print("cycles %d events %d requests %d holds %d stall %d counters %s credits %d" % (
        result.cycles, len(result.accept), len(result.requests), result.holds, result.stall_cycles,
        result.counters, result.credits))

    requests = [(value >> 64, (value >> 48) & 3, value & (ADDRESS_LIMIT - 1))
                for value in read_hex(args.case + "/requests.hex")]
    differences = []
    if result.accept != read_hex(args.case + "/accept.hex"):
        differences.append("accept cycles")
    if result.requests != requests:
        differences.append("requests")
    if result.counters + (result.credits,) != tuple(words[6:12]):
        differences.append("final counters or credits")
    for difference in differences:
        print("MISMATCH: %s differ from the case files" % difference)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
