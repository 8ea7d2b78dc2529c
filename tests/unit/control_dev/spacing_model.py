#!/usr/bin/env python3
"""Check window spacing, report latency and the record rule on an event model of extraction, engines and search."""
import argparse
import random
import sys

CYCLES_PER_SAMPLE = 11250 / 256
WINDOW = 2048
SLACK = 512
TRANSFORM = 1056
FIRST_STREAM = 4224
RECORD_EXTRA = 5625
GROUP_SKEW = 1280

# search and report, with the slowest rounds (Ncs = 1) and 64 entries
PIPELINE = 1100
ROUND = 1241
EMPTY_ROUND = 2
PASS_SETUP = 260
REPORT = 2766


def search_pass(offsets, engines):
    cycles = PASS_SETUP
    for root in range(2):
        first = 0 if root == 0 else offsets // 4
        last = (offsets - 1) // 4 if root == 0 else (2 * offsets - 1) // 4
        for slot in range(first, last + 1):
            owned = [4 * slot + engine for engine in engines]
            read = any(root * offsets <= h < (root + 1) * offsets for h in owned)
            cycles += ROUND if read else EMPTY_ROUND
    return cycles


def derived(offsets):
    hypotheses = 2 * offsets
    stream_cycles = -(-hypotheses // 4) * TRANSFORM
    spacing = -(-(8 * stream_cycles * 256) // 11250)
    record_term = -(-((FIRST_STREAM + 9 * stream_cycles + RECORD_EXTRA) * 256) // 11250)
    search = PIPELINE + search_pass(offsets, (0, 1)) + search_pass(offsets, (2, 3)) + REPORT - stream_cycles
    bound = (FIRST_STREAM + 9 * stream_cycles + search) / CYCLES_PER_SAMPLE
    return stream_cycles, spacing, record_term, bound


def run(windows, skew, offsets):
    hypotheses = 2 * offsets
    busy_cycles = -(-hypotheses // 4) * TRANSFORM
    light_cycles = (hypotheses // 4) * TRANSFORM
    front_pass = search_pass(offsets, (0, 1))
    back_pass = search_pass(offsets, (2, 3))
    _, _, record_term, _ = derived(offsets)
    allowance = (GROUP_SKEW + record_term) * CYCLES_PER_SAMPLE
    starts_of = [0.0, float(skew)]
    extractor_free = 0.0
    bins_free = [0.0] * 8
    engines_front = 0.0
    engines_back = 0.0
    search_free = 0.0
    worst_slack = float("inf")
    worst_latency = 0.0
    worst_record = float("inf")
    for number, (ms, delay) in enumerate(windows):
        start = [(2560 * ms + delay + offset) * CYCLES_PER_SAMPLE for offset in starts_of]
        end = [value + WINDOW * CYCLES_PER_SAMPLE for value in start]
        following = None
        if number + 1 < len(windows):
            next_ms, next_delay = windows[number + 1]
            following = [(2560 * next_ms + next_delay + offset) * CYCLES_PER_SAMPLE for offset in starts_of]
        order = sorted(range(2), key=lambda group: end[group])
        streams = [group * 4 + stream for group in order for stream in range(4)]

        pending = list(streams)
        extracted = {}
        clock = extractor_free
        while pending:
            candidates = [(max(clock, end[s // 4], bins_free[s]), place, s) for place, s in enumerate(pending)]
            ready = [c for c in candidates if c[0] <= clock]
            chosen = min(ready, key=lambda c: c[1]) if ready else min(candidates)
            extracted[chosen[2]] = chosen[0]
            clock = chosen[0] + WINDOW
            pending.remove(chosen[2])
        extractor_free = clock

        if following:
            for s in streams:
                slack = following[s // 4] + SLACK * CYCLES_PER_SAMPLE - extracted[s]
                worst_slack = min(worst_slack, slack)

        for s in sorted(streams, key=lambda s: extracted[s]):
            ready = extracted[s] + FIRST_STREAM
            engines_front = max(engines_front, ready) + busy_cycles
            engines_back = max(engines_back, engines_front) + light_cycles
            bins_free[s] = engines_back

        # front pass, back pass, report builder
        front_done = max(search_free, engines_front + PIPELINE) + front_pass
        report = max(front_done, engines_back + PIPELINE) + back_pass + REPORT
        search_free = report
        worst_latency = max(worst_latency, report - max(end))
        worst_record = min(worst_record, min(end) + allowance - report)
    return (worst_slack / CYCLES_PER_SAMPLE, worst_latency / CYCLES_PER_SAMPLE,
            worst_record / CYCLES_PER_SAMPLE)


def patterns(spacing, count, seed):
    rng = random.Random(seed)
    drop = 2560 - spacing
    result = []
    for top in (2559, 2400, 2000, 1000):
        run_down = []
        delay = top
        while delay >= 0:
            run_down.append(delay)
            delay -= drop
        result.append(list(enumerate(run_down * 3)))
    for delay in (0, 511, 512, 1000, 2559):
        result.append([(ms, delay) for ms in range(12)])
    for _ in range(count):
        delays = [rng.randrange(2560)]
        while len(delays) < 20:
            lowest = max(0, delays[-1] - drop)
            delays.append(lowest if rng.random() < 0.5 else rng.randrange(lowest, 2560))
        result.append(list(enumerate(delays)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--offsets", type=int, nargs="+", default=[21, 23])
    parser.add_argument("--spacing", type=int, help="spacing to test instead of the derived one")
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--skews", type=int, nargs="+", default=[0, 320, 640, 960, 1280, -640, -1280],
                        help="group skews in samples")
    args = parser.parse_args()

    failed = False
    print("offsets  spacing    bound  ring slack  worst latency  record slack")
    for offsets in args.offsets:
        _, spacing, _, bound = derived(offsets)
        tested = args.spacing if args.spacing else spacing
        slack = float("inf")
        worst = 0.0
        record = float("inf")
        for skew in args.skews:
            for windows in patterns(tested, args.count, offsets):
                pattern_slack, pattern_latency, pattern_record = run(windows, skew, offsets)
                slack = min(slack, pattern_slack)
                worst = max(worst, pattern_latency)
                record = min(record, pattern_record)
        # the engines reach the bound exactly at zero skew, so allow for float rounding
        ok = slack > 0 and worst <= bound + 1e-6 and record >= 0
        failed |= not ok
        print(f"{offsets:7d}  {tested:7d}  {bound:7.1f}  {slack:10.1f}  {worst:13.1f}  {record:12.1f}  "
              f"{'PASS' if ok else 'FAIL'}")
    print("RESULT", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
