#!/usr/bin/env python3
# ==============================================================================
# reread_issue.py    Edge model of the drop's reread issue rules
# ==============================================================================
"""Pass lengths of the sweep with confirmation on, edge by edge.

Two rule sets are modelled. 'due' is the release's, which issues a due
reread ahead of the clearing while fewer than 256 rereads were issued in the
pass (Interface Specification, section 8.6). 'early' is the second set of
the Plan, section 12.5, which holds a word until its partition fills, its
next clearing nears or the pass ends, and counts every edge without a
clearing against the pass budget.

The model assumes a round trip of 8 edges, notify_ready high, room in the
delete queue and the sweep enabled. A word's expiring entries are known by
the pass in which it is cleared, which is how the testbench aligns them.
"""

import argparse
import itertools
import random
import sys
from collections import deque
from multiprocessing import Pool

WORDS = 1024
ROUND_TRIP = 8
SLOTS = 10
BUDGET = 256
FILL_MARK = 8
NEAR_WORDS = 8


# ------------------------------------------------------------------------------
# Sequencer
# ------------------------------------------------------------------------------

class Sequencer:
    def __init__(self, passes, rules, window=64, dump=None):
        self.passes = passes
        self.rules = rules
        self.window = window
        self.dump = dump

    def run(self):
        lists = [deque() for _ in range(8)]
        in_flight = [0] * 8
        history = {}
        n = 0
        pass_index = -1
        rereads = 0
        spent = 0
        last_reread = 7
        starts = []
        forced = []
        forced_now = 0
        longest_wait = 0
        edge = 0
        limit = (len(self.passes) + 2) * 2 * WORDS
        prev_arrived = [0] * 8

        while edge < limit:
            # The sequencer learns at A + 1 whether a mask is zero, so at A
            # the slot of a zero mask is still reserved. The rules of the
            # second set read the list registers, so an arriving word is
            # neither counted in its list nor seen as waiting at A and A + 1.
            arrived = list(prev_arrived)
            prev_arrived = [0] * 8
            zero = [0] * 8
            arrival = history.get(edge - ROUND_TRIP)
            if arrival and arrival[0] == 3:
                word, expiring = arrival[1], arrival[2]
                in_flight[word & 7] -= 1
                if expiring:
                    arrived[word & 7] += 1
                    prev_arrived[word & 7] = 1
                else:
                    zero[word & 7] = 1
                if expiring:
                    due = edge + (self.window if self.window else 1)
                    lists[word & 7].append((word, due, edge - ROUND_TRIP))

            def at(k):
                return history.get(edge - k)

            p = n & 7
            waits = any(entry[0] == n for entry in lists[p])
            full = len(lists[p]) + in_flight[p] + zero[p] >= SLOTS

            # Rule f
            spaced = True
            five = at(5)
            if five and five[0] == 2 and (five[1] & 15) == (n & 15):
                spaced = False
            for k in range(1, 7):
                old = at(k)
                if old and old[0] == 2 and old[1] == n:
                    spaced = False
            finished = pass_index >= len(self.passes)
            blocked = not spaced or waits or full or finished

            # Rules a, b and d, then c
            allowed = [False] * 8
            candidate = [False] * 8
            for b in range(8):
                if not lists[b] or edge < lists[b][0][1]:
                    continue
                word = lists[b][0][0]
                macro = (word >> 3) & 1
                if any(at(k) and at(k)[0] == 2 and (at(k)[1] & 7) == b for k in range(1, 6)):
                    continue
                if five and five[0] != 0 and (five[1] & 15) == ((macro << 3) | b):
                    continue
                allowed[b] = True
                near = any(((n + d) & 7) == b and (((n + d) >> 3) & 1) == macro for d in range(5))
                candidate[b] = blocked or not near

            choice = None
            if (full or waits) and allowed[p]:
                choice = (p, True)
            elif self.rules == 'due':
                if rereads < BUDGET:
                    choice = self.round_robin(candidate, last_reread, lambda b: True)
            else:
                budget_open = spent < BUDGET

                def early(b):
                    if len(lists[b]) + in_flight[b] + zero[b] >= SLOTS:
                        return True
                    if ((lists[b][0][0] - n) % WORDS) <= NEAR_WORDS:
                        return True
                    return budget_open and len(lists[b]) - arrived[b] >= FILL_MARK

                choice = self.round_robin(candidate, last_reread, early)
                waiting = any(len(lists[b]) > arrived[b] for b in range(8))
                if choice is None and n == 0 and pass_index >= 0 and budget_open and waiting:

                    def closing(b):
                        word = lists[b][0][0]
                        if (word & 15) == 0 and spent >= BUDGET - 5:
                            return False
                        if word == 0 and spent >= BUDGET - 6:
                            return False
                        return True

                    choice = self.round_robin(allowed, last_reread, closing)
                    if choice is None:
                        choice = 'idle'

            if choice == 'idle' or (choice is None and blocked):
                history[edge] = (0, 0, False)
                self.trace(edge, 0, 0)
                spent += 1
            elif choice is not None:
                b = choice[0]
                word, due, cleared = lists[b].popleft()
                history[edge] = (2, word, False)
                self.trace(edge, 2, word)
                last_reread = b
                rereads += 1
                spent += 1
                if choice[1]:
                    forced_now += 1
                longest_wait = max(longest_wait, edge - cleared)
            else:
                if n == 0:
                    pass_index += 1
                    starts.append(edge)
                    forced.append(forced_now)
                    forced_now = 0
                    rereads = 0
                    spent = 0
                    if pass_index >= len(self.passes):
                        break
                expiring = n in self.passes[pass_index]
                history[edge] = (3, n, expiring)
                self.trace(edge, 3, n)
                in_flight[p] += 1
                n = (n + 1) % WORDS
            edge += 1

        lengths = [starts[i + 1] - starts[i] for i in range(len(starts) - 1)]
        return lengths, forced[1:], longest_wait

    @staticmethod
    def round_robin(flags, last, condition):
        for k in range(1, 9):
            b = (last + k) & 7
            if flags[b] and condition(b):
                return (b, False)
        return None

    def trace(self, edge, code, word):
        if self.dump:
            self.dump.write(f"{edge} {code} {word}\n")


# ------------------------------------------------------------------------------
# Distributions
# ------------------------------------------------------------------------------

def partitions(parts, first=0, last=WORDS):
    return {w for w in range(first, last) if w % 8 in parts}


def last_of(parts, count):
    return set(sorted(partitions(parts))[-count:])


QUIET = set()
LATE = set(range(768, WORDS))

TABLE = [
    ('none', [QUIET, QUIET]),
    ('every fourth word (partitions 0 and 4)', [partitions((0, 4))] * 3),
    ('every word of partitions 0 and 1', [partitions((0, 1))] * 3),
    ('every word of partition 0 (128 words)', [partitions((0,))] * 3),
    ('256 words at random', 'random'),
    ('64 words at the start of each quarter of the table', [{w for w in range(WORDS) if w % 256 < 64}] * 3),
    ('worst alignment over all partitions', [LATE, set(range(0, 256))]),
    ('worst alignment over partitions 0 to 3',
     [partitions(range(4), 512, WORDS), partitions(range(4), 0, 512)]),
    ('pass k+1 holding words 0 to 191 and the last 64 words of partition 0',
     [LATE, set(range(192)) | last_of((0,), 64)]),
    ('pass k+1 holding words 0 to 199 and the last 56 words of partition 0',
     [LATE, set(range(200)) | last_of((0,), 56)]),
    ('pass k+1 holding words 0 to 191 and the last 64 words of partitions 0 and 1',
     [LATE, set(range(192)) | last_of((0, 1), 64)]),
    ('pass k+1 holding every word of partitions 0 and 4', [LATE, partitions((0, 4))]),
]


def families(rng):
    """Passes of at most 256 expiring words, many of them concentrated."""
    kinds = [LATE, set(range(256)), QUIET]
    for a, b in itertools.combinations(range(8), 2):
        kinds.append(partitions((a, b)))
    for a in range(0, 8, 3):
        start = rng.randrange(0, WORDS - 128)
        kinds.append(set(sorted(partitions((a,)) | set(range(start, start + 128)))[:256]))
    for count in range(8, 129, 8):
        for parts in ((0,), (0, 4), (2, 3), (7,), (0, 1), (5,)):
            tail = last_of(parts, count)
            kinds.append(set(range(256 - len(tail))) | tail)
            start = rng.randrange(300, 700)
            kinds.append(set(range(start, start + 256 - len(tail))) | tail)
    for _ in range(20):
        parts = rng.sample(range(8), rng.choice((2, 3, 4)))
        words = sorted(partitions(parts))
        first = rng.randrange(len(words))
        chosen = words[first:first + rng.randrange(32, 257)]
        start = rng.randrange(WORDS)
        chosen += [(start + i) % WORDS for i in range(256)]
        kinds.append(set(list(dict.fromkeys(chosen))[:256]))
    for start in (700, 740, 800, rng.randrange(WORDS), rng.randrange(WORDS)):
        kinds.append({(start + i) % WORDS for i in range(256)})
    kinds.append(partitions(range(4), 512, WORDS))
    kinds.append(partitions(range(4), 0, 512))
    kinds.append(set(rng.sample(range(WORDS), 256)))
    return kinds


def chain_batch(job):
    rules, seed, count, window = job
    rng = random.Random(seed)
    kinds = families(rng)
    worst, worst_chain, over, longest_wait = 0, None, 0, 0
    for _ in range(count):
        picks = [rng.randrange(len(kinds)) for _ in range(rng.randrange(2, 8))]
        chain = [QUIET] + [kinds[i] for i in picks] + [QUIET]
        lengths, forced, wait = Sequencer(chain, rules, window).run()
        longest_wait = max(longest_wait, wait)
        if max(lengths) > 1280:
            over += 1
        if max(lengths) > worst:
            worst, worst_chain = max(lengths), (seed, picks, lengths)
    return worst, over, worst_chain, longest_wait


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def table(rules, window):
    print(f"rules {rules}, window {window}")
    print(f"{'expiring words in each pass':78s} {'longest':>8s} {'forced':>7s} {'wait':>6s}")
    rng = random.Random(1)
    for name, passes in TABLE:
        if passes == 'random':
            runs = [[QUIET] + [set(rng.sample(range(WORDS), 256)) for _ in range(20)] + [QUIET]]
        else:
            runs = [[QUIET] + passes + [QUIET, QUIET]]
        longest, forced, wait = 0, 0, 0
        for chain in runs:
            lengths, forced_list, longest_wait = Sequencer(chain, rules, window).run()
            longest = max(longest, max(lengths))
            forced = max(forced, max(forced_list))
            wait = max(wait, longest_wait)
        print(f"{name:78s} {longest:8d} {forced:7d} {wait:6d}")


def chains(rules, window, seeds, count, processes):
    with Pool(processes) as pool:
        results = pool.map(chain_batch, [(rules, s, count, window) for s in range(seeds)])
    worst = max(results, key=lambda r: r[0])
    print(f"rules {rules}, window {window}: {seeds * count} chains of 2 to 7 passes")
    print(f"  chains with a pass above 1,280 cycles: {sum(r[1] for r in results)}")
    print(f"  longest pass: {worst[0]} cycles (seed {worst[2][0]}, passes {worst[2][2]})")
    print(f"  longest wait from clearing to reread: {max(r[3] for r in results)} cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--rules', choices=('due', 'early'), default='early')
    parser.add_argument('--window', type=int, default=64)
    parser.add_argument('--chains', type=int, default=0, help='seeds of 150 chains each')
    parser.add_argument('--processes', type=int, default=8)
    parser.add_argument('--dump', help='write the edges of one table row as "edge code word"')
    parser.add_argument('--row', type=int, default=0)
    args = parser.parse_args()

    if args.dump:
        name, passes = TABLE[args.row]
        with open(args.dump, 'w') as out:
            Sequencer([QUIET] + passes + [QUIET, QUIET], args.rules, args.window, out).run()
        return 0
    table(args.rules, args.window)
    if args.chains:
        chains(args.rules, args.window, args.chains, 150, args.processes)
    return 0


if __name__ == '__main__':
    sys.exit(main())
