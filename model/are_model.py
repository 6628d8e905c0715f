# ARE cycle model

import argparse
import bisect
import itertools
import os
import random
import sys
from collections import deque
from dataclasses import dataclass, field, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fp32  # noqa: E402

FLOWS = 16
RANKS = 8
BEATS = 8
WEST = 0
EAST = 1


@dataclass(frozen=True)
class Node:
    index: int
    step: int
    rank_a: int
    rank_b: int
    producers: tuple
    result_rank: int


# Operand a is the partial at the even-parity rank (west), b the odd-parity one (east)
NODES = (
    Node(0, 0, 0, 1, (), 0),
    Node(1, 0, 3, 2, (), 2),
    Node(2, 0, 5, 4, (), 4),
    Node(3, 0, 6, 7, (), 6),
    Node(4, 1, 0, 2, (0, 1), 0),
    Node(5, 1, 6, 4, (3, 2), 4),
    Node(6, 2, 0, 4, (4, 5), None),
)
NODES_OF_GROUP = {2: (0,), 4: (0, 1, 4), 8: (0, 1, 2, 3, 4, 5, 6)}
CONSUMER = {0: 4, 1: 4, 2: 5, 3: 5, 4: 6, 5: 6}


@dataclass
class Rules:
    lanes: int = 8
    credits: int = 5
    queue_depth: int = 10
    history: int = 3
    scan: str = "parity-oldest"
    direct_check: str = "beat-first"
    issued_mask: int = 1
    same_check: str = "node"
    queue_wait: int = 1
    wait_for: str = "issued node of another flow"
    direct_wait: bool = False

    @property
    def latency(self):
        return 6 if self.lanes == 8 else 7

    @property
    def cancel_window(self):
        return self.latency - 1


@dataclass
class BeatState:
    accepted: int = 0
    stored: dict = field(default_factory=dict)
    issued: dict = field(default_factory=dict)
    data: dict = field(default_factory=dict)
    results: dict = field(default_factory=dict)
    written: dict = field(default_factory=dict)


@dataclass
class Contribution:
    flow: int
    rank: int
    beat: int
    data: tuple = ()
    round: int = 0
    captured: int = -1


@dataclass
class Candidate:
    flow: int
    beat: int
    node: Node
    final: bool
    reads: tuple


def parity(rank):
    return bin(rank).count("1") & 1


def bank_of(flow, rank, beat):
    return (parity(rank) << 1) | ((flow ^ beat) & 1)


def final_node(group_size):
    return NODES_OF_GROUP[group_size][-1]


class Engine:
    def __init__(self, rules, group_sizes, out_ready=None, check_data=False):
        self.rules = rules
        self.group_sizes = group_sizes
        self.out_ready = out_ready or (lambda edge: True)
        self.check_data = check_data
        self.beats = {}
        self.queues = [deque(), deque()]
        self.ingress = None
        self.in_ready = True
        self.result_writes = {}
        self.egress = deque()
        self.egress_pending = deque()
        self.credits = rules.credits
        self.credit_returns = deque()
        self.planned_writes = {}
        self.ingress_side = None
        self.dropped = None
        self.round_robin = 0
        self.issue_register = None
        self.last_issue_edge = -10
        self.pending_release = []
        self.oldest = {}
        self.edge = 0

        # Statistics
        self.reads = [0, 0]
        self.ingress_writes = [0, 0]
        self.result_writes_done = [0, 0]
        self.bypassed = 0
        self.cancelled = 0
        self.forwarded = 0
        self.bank_use = [0, 0, 0, 0]
        self.queue_peak = [0, 0]
        self.queue_levels = {}
        self.in_ready_low = 0
        self.captures = []
        self.results = []
        self.drops = {"disabled": 0, "rank": 0, "duplicate": 0}
        self.ops_issued = 0
        self.lost = {}
        self.waited = 0

    def beat_state(self, flow, beat):
        key = (flow, beat)
        if key not in self.beats:
            self.beats[key] = BeatState()
        return self.beats[key]

    # Node ready from tracker bits set two edges before the issue edge
    def ready(self, flow, beat, state, node, edge):
        rules = self.rules
        if node.index in state.issued and state.issued[node.index] <= edge - 1 - self.rules.issued_mask:
            return None
        if node.step == 0:
            a = state.stored.get(node.rank_a)
            b = state.stored.get(node.rank_b)
            if a is None or b is None or a > edge - 2 or b > edge - 2:
                return None
            return (WEST, EAST)
        reads = []
        for producer, side in zip(node.producers, (WEST, EAST)):
            issued = state.issued.get(producer)
            if issued is None or issued + rules.latency - 4 > edge - 2:
                return None
            if issued + rules.latency <= edge - 2:
                reads.append(side)
        return tuple(reads)

    # Two registered candidates of one flow, from both ends of the scan
    def candidates(self, flow, edge):
        group_size = self.group_sizes[flow]
        nodes = [NODES[i] for i in NODES_OF_GROUP[group_size]]
        final = final_node(group_size)
        if self.rules.scan == "oldest":
            return self.first_two(flow, nodes, final, edge)
        if self.rules.scan in ("parity", "parity-oldest"):
            return self.parity_ends(flow, nodes, final, edge)
        found = []
        for beats, node_order in ((range(BEATS), nodes[::-1]), (range(BEATS - 1, -1, -1), nodes)):
            for beat in beats:
                state = self.beats.get((flow, beat))
                if state is None or not state.stored:
                    continue
                hit = None
                for node in node_order:
                    reads = self.ready(flow, beat, state, node, edge)
                    if reads is not None:
                        hit = Candidate(flow, beat, node, node.index == final, self.banks(flow, beat, node, reads))
                        break
                if hit is not None:
                    found.append(hit)
                    break
        if len(found) == 2 and (found[0].beat, found[0].node) == (found[1].beat, found[1].node):
            found.pop()
        return found

    # Per beat parity, the first ready node (earliest beat, highest node) and the last (latest beat, lowest node),
    # the beats taken in order from beat 0, or from the beat after the last one released
    def parity_ends(self, flow, nodes, final, edge):
        start = self.oldest.get(flow, 0) if self.rules.scan == "parity-oldest" else 0
        firsts = []
        lasts = []
        for p in (0, 1):
            ready = []
            for beat in sorted(range(p, BEATS, 2), key=lambda b: (b - start) % BEATS):
                state = self.beats.get((flow, beat))
                if state is None or not state.stored:
                    continue
                for node in nodes:
                    reads = self.ready(flow, beat, state, node, edge)
                    if reads is not None:
                        ready.append(Candidate(flow, beat, node, node.index == final,
                                               self.banks(flow, beat, node, reads)))
            if not ready:
                continue
            first = max((c for c in ready if c.beat == ready[0].beat), key=lambda c: c.node.index)
            last = min((c for c in ready if c.beat == ready[-1].beat), key=lambda c: c.node.index)
            firsts.append(first)
            if (last.beat, last.node.index) != (first.beat, first.node.index):
                lasts.append(last)
        return firsts + lasts

    def banks(self, flow, beat, node, reads):
        return tuple((side, bank_of(flow, (node.rank_a, node.rank_b)[side], beat)) for side in reads)

    # First two ready nodes, scanning from the beat after the last one released
    def first_two(self, flow, nodes, final, edge):
        found = []
        start = self.oldest.get(flow, 0)
        for beat in [(start + i) % BEATS for i in range(BEATS)]:
            state = self.beats.get((flow, beat))
            if state is None or not state.stored:
                continue
            for node in nodes[::-1]:
                reads = self.ready(flow, beat, state, node, edge)
                if reads is not None:
                    found.append(Candidate(flow, beat, node, node.index == final,
                                           self.banks(flow, beat, node, reads)))
                    if len(found) == 2:
                        return found
        return found

    def eligible(self, candidate, edge, credits_free, write_banks, held_banks=()):
        state = self.beats[(candidate.flow, candidate.beat)]
        if any((bank, candidate.final, candidate.flow) in held_banks for _, bank in candidate.reads):
            return False
        if candidate.node.index in state.issued:
            return False
        if self.rules.same_check == "parity" and self.last_issue_edge == edge - 1 and \
                self.issue_register[0] == candidate.flow and self.issue_register[1] % 2 == candidate.beat % 2:
            return False
        if candidate.final and credits_free <= 0:
            return False
        return not any(bank in write_banks for _, bank in candidate.reads)

    # in_ready for the next cycle: a worst-case walk over the next three edges on each side
    def room(self, edge):
        for side in (WEST, EAST):
            level = len(self.queues[side])
            for k in range(3):
                if k == 0:
                    arrive = self.ingress_side == side
                elif k == 1:
                    arrive = self.in_ready
                else:
                    arrive = True
                if self.rules.wait_for != "none" and level <= self.rules.queue_wait and \
                        (level > 0 or self.rules.direct_wait):
                    leave = False
                else:
                    leave = (level > 0 or arrive) and self.planned_writes.get(edge + k) != side
                if level + arrive > self.rules.queue_depth:
                    return False
                level += arrive - leave
        return True

    def step(self, offer):
        edge = self.edge
        rules = self.rules
        next_in_ready = self.room(edge)

        # Egress transfer, credit usable two edges later
        while self.credit_returns and self.credit_returns[0] <= edge:
            self.credit_returns.popleft()
            self.credits += 1
        credits_free = self.credits
        while self.egress_pending and self.egress_pending[0][0] <= edge:
            self.egress.append(self.egress_pending.popleft()[1])
        if self.egress and self.egress[0]["entered"] < edge and self.out_ready(edge):
            result = self.egress.popleft()
            result["sent"] = edge
            self.results.append(result)
            self.credit_returns.append(edge + 2)
            self.pending_release.append((result["flow"], result["beat"]))

        # Reserved result write first
        write_banks = set()
        write_kinds = {}
        side_busy = [False, False]
        self.planned_writes.pop(edge, None)
        reserved = self.result_writes.pop(edge, None)
        if reserved is not None:
            side, bank = reserved
            side_busy[side] = True
            write_banks.add(bank)
            write_kinds[bank] = "result write"
            self.result_writes_done[side] += 1
            self.bank_use[bank] += 1

        # Registered candidates of every enabled flow, round robin order from the flow after the last issue
        spacing = 1 if rules.lanes == 8 else 2
        listing = []
        for offset in range(FLOWS):
            flow = (self.round_robin + offset) % FLOWS
            if flow in self.group_sizes:
                listing.append(self.candidates(flow, edge))
        listed = [candidate for candidates in listing for candidate in candidates]
        final_banks = set()
        if credits_free > 0:
            final_banks = {bank for candidate in listed if candidate.final for _, bank in candidate.reads}

        # Queue heads next, ahead of node reads. A queue short enough to wait lets a final node read the head's
        # bank first (rule "final candidate"), or lets the issued node read first (the other rules).
        waiting = [None, None]
        for side in (WEST, EAST):
            queue = self.queues[side]
            if not queue or side_busy[side]:
                continue
            head_bank = bank_of(queue[0].flow, queue[0].rank, queue[0].beat)
            if rules.wait_for == "issued node of another flow":
                self.mark(queue[0], edge)
            if rules.wait_for != "none" and len(queue) <= rules.queue_wait:
                if rules.wait_for != "final candidate":
                    waiting[side] = "queue"
                    side_busy[side] = True
                    continue
                if head_bank in final_banks:
                    self.waited += 1
                    side_busy[side] = True
                    continue
            self.write(queue.popleft(), edge)
            side_busy[side] = True
            write_banks.add(head_bank)
            write_kinds[head_bank] = "queue write"

        # A beat in the ingress register with its side free writes ahead of node reads; a dropped one still
        # holds its bank
        if rules.direct_check == "beat-first":
            entry = self.ingress or self.dropped
            if entry is not None and not side_busy[parity(entry.rank)] and rules.direct_wait:
                if self.ingress is not None:
                    waiting[parity(entry.rank)] = "direct"
                    side_busy[parity(entry.rank)] = True
            elif entry is not None and not side_busy[parity(entry.rank)]:
                write_banks.add(bank_of(entry.flow, entry.rank, entry.beat))
                write_kinds[bank_of(entry.flow, entry.rank, entry.beat)] = \
                    "direct write" if self.ingress is not None else "dropped beat"
                if self.ingress is not None:
                    self.write(entry, edge)
                    self.bypassed += 1
                    side_busy[parity(entry.rank)] = True
                    self.ingress = None
        self.dropped = None

        # A head that may wait, or that was marked stored and has not written yet, holds its bank against its own
        # flow (rule "issued node of another flow"). A head held for an issued final node holds its bank against
        # every node that is not final.
        held_banks = set()
        for side in (WEST, EAST):
            if rules.wait_for == "issued node of another flow":
                queue = self.queues[side]
                entry = None
                if queue:
                    state = self.beat_state(queue[0].flow, queue[0].beat)
                    marked = queue[0].rank in state.stored and queue[0].rank not in state.written
                    if marked or waiting[side] == "queue":
                        entry = queue[0]
            else:
                entry = self.queues[side][0] if waiting[side] == "queue" else self.ingress if waiting[side] else None
            if entry is None:
                continue
            bank = bank_of(entry.flow, entry.rank, entry.beat)
            for flow in range(FLOWS):
                if rules.wait_for == "issued final node":
                    held_banks.add((bank, False, flow))
                if rules.wait_for == "issued node of another flow" and flow == entry.flow:
                    held_banks |= {(bank, False, flow), (bank, True, flow)}

        # Each flow picks its first eligible candidate, round robin over flows
        picks = []
        for candidates in listing:
            for candidate in candidates:
                if edge - self.last_issue_edge >= spacing and \
                        self.eligible(candidate, edge, credits_free, write_banks, held_banks):
                    picks.append(candidate)
                    break
        if picks:
            self.round_robin = (picks[0].flow + 1) % FLOWS
            self.issue(picks[0], edge)
        elif listed and edge - self.last_issue_edge >= spacing:
            self.lost_issue(listed, edge, credits_free, write_kinds)

        # A head or beat held for the issued node writes unless that node reads its bank
        read_banks = set()
        if picks and rules.wait_for != "final candidate":
            read_banks = {bank for _, bank in picks[0].reads}
        issued_banks = {bank for _, bank in picks[0].reads} if picks else set()
        if issued_banks & write_banks:
            raise RuntimeError(f"bank read and written at edge {edge}")
        for side in (WEST, EAST):
            if waiting[side] == "queue":
                queue = self.queues[side]
                if bank_of(queue[0].flow, queue[0].rank, queue[0].beat) in read_banks:
                    self.waited += 1
                else:
                    if bank_of(queue[0].flow, queue[0].rank, queue[0].beat) in issued_banks:
                        raise RuntimeError(f"bank read and written at edge {edge}")
                    self.write(queue.popleft(), edge)
            elif waiting[side] == "direct":
                entry = self.ingress
                if bank_of(entry.flow, entry.rank, entry.beat) in read_banks:
                    self.waited += 1
                else:
                    if bank_of(entry.flow, entry.rank, entry.beat) in issued_banks:
                        raise RuntimeError(f"bank read and written at edge {edge}")
                    self.write(entry, edge)
                    self.bypassed += 1
                    self.ingress = None

        # Write the beat directly unless a candidate reads its bank
        if self.ingress is not None:
            entry = self.ingress
            side = parity(entry.rank)
            bank = bank_of(entry.flow, entry.rank, entry.beat)
            readers = picks if rules.direct_check == "picks" else listed
            blocked = any(bank == b for c in readers for _, b in c.reads)
            if not side_busy[side] and not blocked:
                self.write(entry, edge)
                self.bypassed += 1
            else:
                self.queues[side].append(entry)
                if len(self.queues[side]) > rules.queue_depth:
                    raise RuntimeError(f"ingress queue {side} overflow at edge {edge}")
            self.ingress = None

        # Capture and tag check
        captured = None
        self.ingress_side = None
        if self.in_ready:
            captured = offer(edge)
        if captured is not None:
            captured.captured = edge
            self.captures.append(edge)
            self.ingress_side = parity(captured.rank)
            self.check(captured)

        # Release after the capture of this edge
        for flow, beat in self.pending_release:
            del self.beats[(flow, beat)]
            self.oldest[flow] = (beat + 1) % BEATS
        self.pending_release = []

        for side in (WEST, EAST):
            level = len(self.queues[side])
            self.queue_peak[side] = max(self.queue_peak[side], level)
            self.queue_levels[level] = self.queue_levels.get(level, 0) + 1
        self.in_ready = next_in_ready
        if not next_in_ready:
            self.in_ready_low += 1
        self.edge += 1
        return captured

    # Edges without an issue although candidates were listed, by the writes that held their banks on each side
    def lost_issue(self, listed, edge, credits_free, write_kinds):
        blockers = []
        for candidate in listed:
            state = self.beats[(candidate.flow, candidate.beat)]
            if candidate.node.index in state.issued:
                blockers.append({"node in the issue register"})
            elif candidate.final and credits_free <= 0:
                blockers.append({"no egress credit"})
            else:
                causes = {f"{('west', 'east')[side]} {write_kinds[bank]}"
                          for side, bank in candidate.reads if bank in write_kinds}
                blockers.append(causes or {"a queue head of its own flow"})
        self.lost["edges without issue"] = self.lost.get("edges without issue", 0) + 1
        for kind in sorted(set().union(*blockers)):
            self.lost["a candidate held by " + kind] = self.lost.get("a candidate held by " + kind, 0) + 1
        for kind in ("queue write", "direct write", "result write"):
            if any(causes and all(cause.endswith(kind) for cause in causes) for causes in blockers):
                key = f"a candidate held only by {kind}s"
                self.lost[key] = self.lost.get(key, 0) + 1

    # Stored bit of a queue head, set at the first edge at which it may write
    def mark(self, entry, edge):
        state = self.beat_state(entry.flow, entry.beat)
        if entry.rank not in state.stored:
            state.stored[entry.rank] = edge
            state.data[entry.rank] = entry.data

    def write(self, entry, edge):
        state = self.beat_state(entry.flow, entry.beat)
        state.written[entry.rank] = edge
        if entry.rank not in state.stored:
            state.stored[entry.rank] = edge
        state.data[entry.rank] = entry.data
        self.ingress_writes[parity(entry.rank)] += 1
        self.bank_use[bank_of(entry.flow, entry.rank, entry.beat)] += 1

    def issue(self, candidate, edge):
        rules = self.rules
        node = candidate.node
        state = self.beats[(candidate.flow, candidate.beat)]
        state.issued[node.index] = edge
        if node.step == 0 and not all(state.written.get(rank, edge) < edge for rank in (node.rank_a, node.rank_b)):
            raise RuntimeError(f"flow {candidate.flow} beat {candidate.beat} node {node.index} issued at edge {edge} "
                               f"before its contributions were written")
        self.issue_register = (candidate.flow, candidate.beat, node.index)
        self.last_issue_edge = edge
        self.ops_issued += 1
        for side, bank in candidate.reads:
            self.reads[side] += 1
            self.bank_use[bank] += 1
        if node.step > 0:
            self.forwarded += 2 - len(candidate.reads)

        # Cancel a producer write whose consumer came early enough
        for producer in node.producers:
            if edge - state.issued[producer] <= rules.cancel_window:
                write_edge = state.issued[producer] + rules.latency + 1
                if self.result_writes.pop(write_edge, None) is not None:
                    self.cancelled += 1

        if self.check_data:
            if node.step == 0:
                a, b = state.data[node.rank_a], state.data[node.rank_b]
            else:
                a, b = state.results[node.producers[0]], state.results[node.producers[1]]
            state.results[node.index] = [fp32.fadd(x, y) for x, y in zip(a, b)]

        if candidate.final:
            self.credits -= 1
            entered = edge + rules.latency + 1
            record = {"flow": candidate.flow, "beat": candidate.beat, "issued": edge, "entered": entered}
            if self.check_data:
                record["data"] = state.results[node.index]
            self.egress_pending.append((entered, record))
        else:
            side = parity(node.result_rank)
            self.planned_writes[edge + rules.latency + 1] = side
            self.result_writes[edge + rules.latency + 1] = (side, bank_of(candidate.flow, node.result_rank,
                                                                           candidate.beat))

    def check(self, beat):
        group_size = self.group_sizes.get(beat.flow)
        self.dropped = beat
        if group_size is None:
            self.drops["disabled"] += 1
            return
        if beat.rank >= group_size:
            self.drops["rank"] += 1
            return
        state = self.beat_state(beat.flow, beat.beat)
        if state.accepted >> beat.rank & 1:
            self.drops["duplicate"] += 1
            return
        self.dropped = None
        state.accepted |= 1 << beat.rank
        self.ingress = beat

    def idle(self):
        return (not self.beats and not self.egress and not self.egress_pending
                and self.ingress is None and not any(self.queues))


# Latency of one 8-rank, 1-beat flow
def latency(order, rules, gaps=None, beat=0, flow=0):
    engine = Engine(rules, {flow: 8})
    schedule = deque()
    edge = 1
    for index, rank in enumerate(order):
        if gaps:
            edge += gaps[index]
        schedule.append((edge, Contribution(flow, rank, beat)))
        edge += 1

    def offer(now):
        if schedule and schedule[0][0] <= now:
            return schedule.popleft()[1]
        return None

    last_capture = None
    while not engine.results:
        if engine.step(offer) is not None:
            last_capture = engine.edge - 1
        if engine.edge > 500:
            raise RuntimeError(f"no result for order {order}")
    return engine.results[0]["sent"] - last_capture


def message_order(group_size, pattern):
    if pattern == "rank-major":
        return [(r, b) for r in range(group_size) for b in range(BEATS)]
    return [(r, b) for b in range(BEATS) for r in range(group_size)]


# Sustained allreduces, one beat offered a cycle
def sustained(rules, flows, pattern, rounds, group_size=8, out_ready=None, check_data=False, seed=1, engine=None):
    rng = random.Random(seed)
    if engine is None:
        engine = Engine(rules, {f: group_size for f in flows}, out_ready=out_ready, check_data=check_data)
    contributions = {}
    for f in flows:
        for k in range(rounds):
            for rank in range(group_size):
                for beat in range(BEATS):
                    data = tuple(rng.getrandbits(32) & 0xC7FFFFFF for _ in range(8)) if check_data else ()
                    contributions[(f, k, rank, beat)] = Contribution(f, rank, beat, data=data, round=k)

    # Flows take turns, or the ports (ranks) take turns sending their messages flow after flow
    streams = {}
    if pattern == "ports":
        for rank in range(group_size):
            streams[rank] = deque(contributions[(f, k, rank, beat)]
                                  for k in range(rounds) for f in flows for beat in range(BEATS))
    else:
        for f in flows:
            streams[f] = deque(contributions[(f, k, rank, beat)]
                               for k in range(rounds) for rank, beat in message_order(group_size, pattern))
    if pattern == "jobs":
        # Two messages open at a time, flows in turn; ranks at random, each rank's beats in order
        streams = {}
        jobs = deque()
        for k in range(rounds):
            for f in flows:
                next_beat = [0] * group_size
                job = deque()
                for _ in range(group_size * BEATS):
                    rank = rng.choice([r for r in range(group_size) if next_beat[r] < BEATS])
                    job.append(contributions[(f, k, rank, next_beat[rank])])
                    next_beat[rank] += 1
                jobs.append(job)
    order = list(streams)
    completed = {}
    rounds_sent = {(f, b): 0 for f in flows for b in range(BEATS)}
    pointer = [0]

    # A rank sends its next contribution of a beat after that beat's result has left
    def allowed(beat, now):
        previous = completed.get((beat.flow, beat.beat, beat.round - 1), -1)
        return beat.round == 0 or 0 <= previous < now

    def offer_jobs(now):
        open_jobs = [jobs[i] for i in range(min(2, len(jobs)))]
        for job in open_jobs:
            if allowed(job[0], now):
                beat = job.popleft()
                if not job:
                    jobs.remove(job)
                return beat
        return None

    def offer(now):
        if pattern == "jobs":
            return offer_jobs(now)
        for offset in range(len(order)):
            f = order[(pointer[0] + offset) % len(order)]
            stream = streams[f]
            if stream and allowed(stream[0], now):
                pointer[0] = (pointer[0] + offset + 1) % len(order)
                return stream.popleft()
        return None

    seen = 0
    while any(streams.values()) or (pattern == "jobs" and jobs) or not engine.idle():
        engine.step(offer)
        for result in engine.results[seen:]:
            key = (result["flow"], result["beat"])
            k = rounds_sent[key]
            completed[key + (k,)] = result["sent"]
            rounds_sent[key] += 1
            if check_data:
                want = fp32.reduce_beat([contributions[(key[0], k, r, key[1])].data for r in range(group_size)])
                if result["data"] != want:
                    raise RuntimeError(f"flow {key[0]} beat {key[1]} round {k}: wrong sum")
        seen = len(engine.results)
        if engine.edge > 500000:
            raise RuntimeError("sustained run does not finish")

    # Steady rate over a window with as many contributions held at its end as at its start
    last_start = max(min(contributions[(f, k, rank, beat)].captured for rank in range(group_size)
                         for beat in range(BEATS)) for f in flows for k in range(rounds))
    sent = [result["sent"] for result in engine.results]
    return steady_rate(engine.captures, sent, last_start, group_size), engine


@dataclass
class Throughput:
    cycles: float
    ingress: float
    completion: float
    first: int
    last: int
    results: int
    held: int
    held_peak: int


# Cycles per allreduce in steady state. Open allreduces are counted in contributions held, the beats taken less G
# for every result beat. The window runs from one result to a later one with as many contributions held, in the
# second half of the results and before the last allreduce starts, so over it the ingress and completion rates
# agree. The slower of the two is taken. A window shorter than a quarter of the results means that the backlog has
# not settled, and gives None.
def steady_rate(captures, sent, last_start, group_size):
    held = [bisect.bisect_right(captures, edge) - group_size * (index + 1) for index, edge in enumerate(sent)]
    best = None
    first_seen = {}
    for index in range(len(sent) // 2, len(sent)):
        if sent[index] >= last_start:
            break
        level = held[index]
        if level not in first_seen:
            first_seen[level] = index
        elif best is None or index - first_seen[level] > best[1] - best[0]:
            best = (first_seen[level], index)
    if best is None or best[1] - best[0] < len(sent) // 4:
        return None
    first, last = best
    span = sent[last] - sent[first]
    beats = bisect.bisect_right(captures, sent[last]) - bisect.bisect_right(captures, sent[first])
    ingress = span * group_size * BEATS / beats
    completion = span * BEATS / (last - first)
    return Throughput(max(ingress, completion), ingress, completion, sent[first], sent[last], last - first,
                      held[first], max(held[first:last + 1]))


def usage(engine):
    edges = engine.edge
    west = [engine.reads[0], engine.ingress_writes[0] + engine.result_writes_done[0]]
    east = [engine.reads[1], engine.ingress_writes[1] + engine.result_writes_done[1]]
    return (f"bus use: west read {west[0] / edges:.1%} write {west[1] / edges:.1%}, "
            f"east read {east[0] / edges:.1%} write {east[1] / edges:.1%}; port use by bank "
            + " ".join(f"{b}: {engine.bank_use[b] / edges:.1%}" for b in range(4)))


def report_latency(rules, threads):
    print("Latency, one 8-rank 1-beat flow alone, out_ready high", flush=True)
    named = {
        "0 1 2 3 4 5 6 7": [0, 1, 2, 3, 4, 5, 6, 7],
        "0 2 4 6 1 3 5 7": [0, 2, 4, 6, 1, 3, 5, 7],
        "0 1 2 3 4 5 7 6": [0, 1, 2, 3, 4, 5, 7, 6],
        "7 6 5 4 3 2 1 0": [7, 6, 5, 4, 3, 2, 1, 0],
    }
    for name, order in named.items():
        print(f"  order {name}: {latency(order, rules)} cycles")

    # Every order, back to back
    orders = list(itertools.permutations(range(RANKS)))
    if threads > 1:
        import multiprocessing
        with multiprocessing.Pool(threads) as pool:
            values = pool.starmap(latency, [(o, rules) for o in orders], chunksize=1000)
    else:
        values = [latency(o, rules) for o in orders]
    histogram = {}
    for value in values:
        histogram[value] = histogram.get(value, 0) + 1
    worst = max(values)
    worst_orders = [o for o, v in zip(orders, values) if v == worst]
    print(f"  all {len(orders)} orders back to back: "
          + ", ".join(f"{v} cycles x{histogram[v]}" for v in sorted(histogram)))
    print(f"  worst {worst} cycles in {len(worst_orders)} orders, first "
          + " ".join(str(r) for r in worst_orders[0]))

    # Random orders with gaps
    rng = random.Random(7)
    gap_worst = (0, None, None)
    for _ in range(1000):
        order = list(range(RANKS))
        rng.shuffle(order)
        gaps = [rng.choice((0, 0, 0, 1, 2, 3, 5, 9)) for _ in order]
        value = latency(order, rules, gaps)
        if value > gap_worst[0]:
            gap_worst = (value, order, gaps)
    print(f"  1000 random orders with gaps of 0 to 9 cycles: worst {gap_worst[0]} cycles "
          f"(order {' '.join(map(str, gap_worst[1]))}, gaps {' '.join(map(str, gap_worst[2]))})")

    # A wider search, and the order with gaps that takes 23 cycles
    rng = random.Random(11)
    cases = []
    for _ in range(50000):
        order = list(range(RANKS))
        rng.shuffle(order)
        cases.append((order, rules, [rng.randrange(10) for _ in order]))
    if threads > 1:
        import multiprocessing
        with multiprocessing.Pool(threads) as pool:
            values = pool.starmap(latency, cases, chunksize=1000)
    else:
        values = [latency(*case) for case in cases]
    wide = max(values)
    first = cases[values.index(wide)]
    print(f"  50000 random orders with gaps drawn from 0 to 9 cycles: worst {wide} cycles in "
          f"{values.count(wide)} orders, first {' '.join(map(str, first[0]))}, gaps {' '.join(map(str, first[2]))}")
    known = latency([3, 7, 5, 2, 6, 4, 1, 0], rules, [0, 4, 0, 0, 0, 0, 3, 0])
    print(f"  order 3 7 5 2 6 4 1 0 with gaps 0 4 0 0 0 0 3 0: {known} cycles")
    gap_worst = max(gap_worst, (wide, first[0], first[2]), (known, [3, 7, 5, 2, 6, 4, 1, 0], None),
                    key=lambda item: item[0])

    # Step-0 partners stored long before
    late = latency([0, 1, 2, 3, 4, 5, 6, 7], rules, [0, 0, 0, 0, 0, 0, 0, 30])
    print(f"  ranks 0 to 6 stored 30 cycles before rank 7: {late} cycles")
    other = max(latency(o, rules, beat=b, flow=f) for o in named.values() for f in (0, 1) for b in (0, 1, 7))
    print(f"  named orders on beats 0, 1, 7 of flows 0, 1: worst {other} cycles")
    if gap_worst[0] > worst:
        return max(gap_worst[0], late, other), gap_worst[1]
    return max(worst, late, other), worst_orders[0]


# The held workloads are the crossbar's order: each cycle the next port (rank) sends its next beat, and each
# rank sends its messages flow after flow. With one flow that is beat-major. The others are reported only. The
# random order needs about 300 allreduces before the sender's rule holds its ingress to the completion rate, so it
# runs 640, as the testbench's workload_random does.
WORKLOADS = (
    ([0], "beat-major", 32, "1 flow, beat-major", True),
    (list(range(16)), "ports", 11, "16 flows, ports in turn", True),
    ([0], "rank-major", 16, "1 flow, rank-major", False),
    (list(range(16)), "beat-major", 8, "16 flows in turn, beat-major", False),
    (list(range(16)), "rank-major", 8, "16 flows in turn, rank-major", False),
    (list(range(16)), "jobs", 40, "16 flows, two messages open, ranks at random", False),
)


def report_throughput(rules):
    print("Sustained 8-rank 8-beat allreduces, out_ready high, one beat offered a cycle", flush=True)
    results = {}
    for flows, pattern, rounds, label, held in WORKLOADS:
        rate, engine = sustained(rules, flows, pattern, rounds, check_data=True)
        if rate is None:
            raise RuntimeError(f"{label}: no steady window, the contributions held never return to an earlier count")
        results[label] = (rate.cycles, held)
        allreduces = len(flows) * rounds
        print(f"  {label}{'' if held else ' (not held to the limit)'}: {rate.cycles:.2f} cycles per allreduce, "
              f"{allreduces} allreduces, {len(engine.results)} result beats equal to the FP32 reduction")
        print(f"    steady window from edge {rate.first} to {rate.last}, {rate.results} result beats, "
              f"{rate.held} contributions held at both ends, at most {rate.held_peak}: ingress {rate.ingress:.2f}, "
              f"completions {rate.completion:.2f} cycles per allreduce")
        print(f"    {usage(engine)}")
        print(f"    per allreduce: {engine.ops_issued / allreduces:.0f} ops, "
              f"{sum(engine.reads) / allreduces:.1f} bank reads, "
              f"{sum(engine.ingress_writes) / allreduces:.1f} ingress writes "
              f"({engine.bypassed / allreduces:.1f} written directly), "
              f"{sum(engine.result_writes_done) / allreduces:.1f} result writes, "
              f"{engine.cancelled / allreduces:.1f} cancelled, {engine.forwarded / allreduces:.1f} operands forwarded")
        total = sum(engine.queue_levels.values())
        levels = " ".join(f"{level}: {count / total:.1%}" for level, count in sorted(engine.queue_levels.items()))
        print(f"    ingress queue peak west {engine.queue_peak[0]} east {engine.queue_peak[1]}, "
              f"entries by share of side-cycles {levels}, "
              f"in_ready low {engine.in_ready_low} of {engine.edge} cycles", flush=True)
    return results


ORDERS = {
    "jobs": (40, "two messages open, ranks at random"),
    "ports": (11, "ports in turn"),
    "beat-major": (8, "in turn, beat-major"),
    "rank-major": (8, "in turn, rank-major"),
}


def report_diagnosis(rules, order=None, rounds=None):
    print("Diagnosis: edges without an issue, per allreduce in 16 flows of 8 ranks", flush=True)
    runs = [(pattern, ORDERS[pattern][0]) for pattern in ("jobs", "ports")]
    if order:
        runs = [(order, rounds or ORDERS[order][0])]
    for pattern, rounds in runs:
        label = ORDERS[pattern][1]
        rate, engine = sustained(rules, list(range(16)), pattern, rounds)
        if rate is None:
            raise RuntimeError(f"{label}: no steady window, the contributions held never return to an earlier count")
        allreduces = 16 * rounds
        print(f"  {label}: {rate.cycles:.2f} cycles per allreduce, {sum(engine.reads) / allreduces:.1f} bank reads, "
              f"{sum(engine.result_writes_done) / allreduces:.1f} result writes, {engine.cancelled / allreduces:.1f} "
              f"cancelled, {engine.forwarded / allreduces:.1f} operands forwarded, "
              f"{engine.waited / allreduces:.1f} queue writes waited")

        # Queue figures only for a chosen order, so the default output stays as it was
        if order:
            idle = (engine.edge - engine.ops_issued - engine.lost.get("edges without issue", 0)) / allreduces
            print(f"    {allreduces} allreduces, ingress queue peak west {engine.queue_peak[0]} east "
                  f"{engine.queue_peak[1]}, in_ready low {engine.in_ready_low} of {engine.edge} cycles, "
                  f"{idle:.2f} edges per allreduce without a candidate")
        for key, count in sorted(engine.lost.items()):
            print(f"    {key}: {count / allreduces:.2f}")


def report_queue(rules):
    print("Ingress queue depth a side", flush=True)
    needed = None
    for depth in (4, 8, 10, 12, 14):
        limited = replace(rules, queue_depth=depth)
        rates = [sustained(limited, flows, pattern, rounds)[0] for flows, pattern, rounds, _, held in WORKLOADS if held]
        if None in rates:
            raise RuntimeError(f"depth {depth}: no steady window in a held workload")
        figures = [rate.cycles for rate in rates]
        print(f"  depth {depth}: " + ", ".join(f"{cycles:.1f}" for cycles in figures)
              + " cycles per allreduce in the held workloads", flush=True)
        if needed is None and round(max(figures), 2) <= 64:
            needed = depth

    # Even flows only load one bank of each side, with out_ready low for stretches
    _, engine = sustained(rules, list(range(0, 16, 2)), "rank-major", 3,
                          out_ready=lambda edge: (edge // 200) % 2 == 1, check_data=True)
    print(f"  even flows, out_ready low 200 of every 400 cycles, depth {rules.queue_depth}: no overflow, "
          f"queue peak {max(engine.queue_peak)}, sums equal")
    return needed


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the ARE core.")
    parser.add_argument("--report", action="store_true", help="print latency, throughput and queue figures")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--lanes", type=int, default=8, choices=(4, 8))
    parser.add_argument("--queue-depth", type=int, default=Rules.queue_depth)
    parser.add_argument("--scan", default=Rules.scan, choices=("parity-oldest", "parity", "ends", "oldest"),
                        help="candidates of a flow: per beat parity the first and last ready node, the beats "
                             "taken from the beat after the last one released (parity-oldest) or from beat 0 "
                             "(parity); or the first ready from each end of the beat scan (ends), or the first "
                             "two ready from the beat after the last one released (oldest)")
    parser.add_argument("--wait-for", default=Rules.wait_for,
                        choices=("final candidate", "issued final node", "issued node", "issued node of another flow", "none"),
                        help="a queue head with at most --queue-wait entries behind it waits while a registered "
                             "final candidate reads its bank, or while the issued (final) node does; none: the "
                             "head always writes first, as in release 1.1")
    parser.add_argument("--queue-wait", type=int, default=Rules.queue_wait)
    parser.add_argument("--diagnose", action="store_true", help="print why edges pass without an issue, and exit")
    parser.add_argument("--order", choices=tuple(ORDERS),
                        help="with --diagnose, run only this order of 16 flows and add its queue figures")
    parser.add_argument("--rounds", type=int, help="with --order, allreduces per flow (default: the order's own)")
    parser.add_argument("--direct-wait", action="store_true",
                        help="a beat arriving at an empty queue also waits for the issued node's read")
    args = parser.parse_args()
    if not args.report and not args.diagnose:
        parser.print_help()
        return 0
    if (args.order or args.rounds is not None) and (not args.diagnose or not args.order):
        parser.error("--order applies to --diagnose only, and --rounds to --order")
    if args.rounds is not None and args.rounds < 1:
        parser.error("--rounds must be at least 1")

    rules = Rules(lanes=args.lanes, queue_depth=args.queue_depth, scan=args.scan, queue_wait=args.queue_wait,
                  wait_for=args.wait_for, direct_wait=args.direct_wait)
    print(f"Rules: {rules.lanes} lanes, result register at I+{rules.latency}, {rules.credits} egress credits, "
          f"{rules.queue_depth}-entry ingress queue a side, {rules.history}-deep history, writes cancelled when "
          f"the consumer issues within {rules.cancel_window} cycles, candidate scan {rules.scan}, "
          f"ingress beat {'ahead of' if rules.direct_check == 'beat-first' else 'after'} node reads, "
          + (f"a queue head with at most {rules.queue_wait} entries waits for {rules.wait_for} reads of its bank"
             if rules.wait_for != "none" else "queue heads ahead of node reads"))
    if args.diagnose:
        report_diagnosis(rules, args.order, args.rounds)
        return 0
    worst, worst_order = report_latency(rules, args.threads)
    results = report_throughput(rules)
    needed = report_queue(rules)

    # Verdict against the limits
    limit = 64 if rules.lanes == 8 else 112
    misses = []
    if worst > 24:
        misses.append(f"latency {worst} cycles against 24 (order {' '.join(map(str, worst_order))})")
    elif worst > 22:
        print(f"  latency margin below the planned 2 cycles: {worst} cycles against 24 "
              f"(order {' '.join(map(str, worst_order))})")
    above = []
    for label, (cycles, held) in results.items():
        if held and round(cycles, 2) > limit:
            misses.append(f"{label}: {cycles:.1f} cycles per allreduce against {limit}")
        elif not held and round(cycles, 2) > limit:
            above.append(f"{label} {cycles:.2f}")
    print(f"Summary: worst latency {worst} cycles, ingress queue for {limit} cycles needs "
          f"{needed if needed else 'more than 7'} entries a side")
    print("  1 flow, rank-major is bounded by the rank rule: beat 0 of the next round waits for the result of "
          "beat 0, whose last contribution is the 57th beat of the round")
    if above:
        print(f"  orders other than the sustained one above {limit} cycles per allreduce: " + ", ".join(above))
    if misses:
        print("Limits missed: " + "; ".join(misses))
        return 1
    print(f"Limits met: latency at most {worst} cycles against 24, {limit} cycles per allreduce")
    return 0


if __name__ == "__main__":
    sys.exit(main())
