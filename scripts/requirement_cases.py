"""Training throughput and latency of the replay cases that the sign-off figures leave out.

The sign-off figures come from the bench cases workload and latency. Two more replay cases
measure what the requirements ask of all traffic:

  hazards_2   a walk with a 4 KB stride of first touches, one demand miss offered in every
              cycle: events accepted per 1000 cycles from the first offer to the last
              acceptance, against one event per cycle (1000)
  crossing_3  an event that enters the next region in the cycle after its stream's last event:
              cycles from its acceptance to the last request of the case, which it releases,
              against at most 9

The figures are read from the case files that model/gen_cases.py writes. The bench replays both
cases (runs crossing and hazards) and fails on any cycle in which the RTL accepts an event or
sends a request other than the files say, so the files hold the RTL's cycles; make model-check
compares the files with the generator.

A figure that misses its bound passes only while the pending list holds its row, with the key
given below; a row whose figure is met fails, so that the list stays true.
"""
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
PENDING = os.path.join(ROOT, "signoff", "pending")


def read_words(case, name):
    path = os.path.join(CASES, case, name)
    if not os.path.isfile(path):
        raise SystemExit("FAIL %s is missing" % path)
    words = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise SystemExit("FAIL %s line %d unreadable: %r" % (path, number, text))
    if not words:
        raise SystemExit("FAIL %s holds no word" % path)
    return words


def walk_events_per_kcycle():
    events = read_words("hazards_2", "events.hex")
    accept = read_words("hazards_2", "accept.hex")
    if len(accept) != len(events):
        raise SystemExit("FAIL hazards_2: %d acceptances for %d events" % (len(accept), len(events)))
    if any(event >> 56 for event in events[1:]):
        raise SystemExit("FAIL hazards_2: an event is not offered back to back")
    first_offer = events[0] >> 56
    span = accept[-1] - first_offer + 1
    detail = "%d events accepted over %d cycles" % (len(events), span)
    return len(events) * 1000 // span, detail


def crossing_to_request_cycles():
    events = read_words("crossing_3", "events.hex")
    accept = read_words("crossing_3", "accept.hex")
    requests = read_words("crossing_3", "requests.hex")
    if len(accept) != len(events):
        raise SystemExit("FAIL crossing_3: %d acceptances for %d events" % (len(accept), len(events)))
    last_request = requests[-1] >> 64
    if last_request <= accept[-1]:
        raise SystemExit("FAIL crossing_3: the last request comes before the last event")
    detail = "last event accepted in cycle %d, last request (%x) in cycle %d" % (
        accept[-1], requests[-1] & ((1 << 46) - 1), last_request)
    return last_request - accept[-1], detail


CHECKS = (
    ("project:requirements:walk_events_per_kcycle", walk_events_per_kcycle, lambda value: value >= 1000,
     "at least 1000"),
    ("project:requirements:crossing_to_request_cycles", crossing_to_request_cycles, lambda value: value <= 9,
     "at most 9"),
)


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for text in handle:
            if text.strip() and not text.startswith("#"):
                keys.add(text.split()[0])
    return keys


def main():
    global CASES
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", default=PENDING, help="pending list")
    parser.add_argument("--cases", default=CASES, help="cases folder")
    args = parser.parse_args()
    CASES = args.cases
    listed = pending_keys(args.pending)
    failures = 0
    for key, measure, meets, bound in CHECKS:
        value, detail = measure()
        name = key.rsplit(":", 1)[1]
        if meets(value) and key in listed:
            print("FAIL %s %d (%s) meets %s, but the pending list holds %s" % (name, value, detail, bound, key))
            failures += 1
        elif meets(value):
            print("PASS %s %d (%s), %s" % (name, value, detail, bound))
        elif key in listed:
            print("MISS %s %d (%s), %s; listed as %s" % (name, value, detail, bound, key))
        else:
            print("FAIL %s %d (%s), %s, and the pending list does not hold %s" % (name, value, detail, bound, key))
            failures += 1
    print("requirement cases: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
