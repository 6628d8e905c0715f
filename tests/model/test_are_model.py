# Cycle model tests

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import are_model  # noqa: E402
from are_model import Contribution, Engine, Rules  # noqa: E402


def expect(name, got, want):
    if got != want:
        raise AssertionError(f"{name}: got {got}, expected {want}")
    print(f"are_model: {name} = {got}")


def run_beats(engine, beats, limit=300):
    pending = list(beats)

    def offer(edge):
        return pending.pop(0) if pending else None

    while (pending or not engine.idle()) and engine.edge < limit:
        engine.step(offer)
    return engine


def check_latency():
    rules = Rules()
    expect("latency of order 0 1 2 3 4 5 6 7", are_model.latency([0, 1, 2, 3, 4, 5, 6, 7], rules), 21)
    expect("latency of order 0 2 4 6 1 3 5 7", are_model.latency([0, 2, 4, 6, 1, 3, 5, 7], rules), 21)
    expect("latency of order 0 1 2 3 5 6 4 7", are_model.latency([0, 1, 2, 3, 5, 6, 4, 7], rules), 21)


def check_drops():
    engine = Engine(Rules(), {0: 4})
    beats = [Contribution(0, 0, 0, data=(0x3F800000,) * 8), Contribution(0, 0, 0, data=(0x40000000,) * 8),
             Contribution(0, 5, 0, data=(0,) * 8), Contribution(3, 0, 0, data=(0,) * 8)]
    beats += [Contribution(0, r, 0, data=(0x3F800000,) * 8) for r in (1, 2, 3)]
    run_beats(engine, beats)
    expect("drops", engine.drops, {"disabled": 1, "rank": 1, "duplicate": 1})
    expect("results of a 4-rank flow", len(engine.results), 1)


def check_sums():
    for group_size in (2, 4, 8):
        for pattern in ("beat-major", "rank-major"):
            _, engine = are_model.sustained(Rules(), [0, 1, 5], pattern, 3, group_size=group_size,
                                            out_ready=lambda edge: edge % 7 < 3, check_data=True)
            expect(f"result beats of 3 flows of {group_size} ranks, {pattern}, out_ready toggling",
                   len(engine.results), 3 * 3 * 8)


def check_credits():
    _, engine = are_model.sustained(Rules(), list(range(16)), "beat-major", 2, group_size=4,
                                    out_ready=lambda edge: (edge // 150) % 2 == 1, check_data=True)
    expect("result beats with out_ready low for 150-cycle stretches", len(engine.results), 16 * 2 * 8)


def check_steady_rate():
    # One beat a cycle, results 8 for every 64 cycles, 100 cycles behind
    captures = list(range(6400))
    sent = [100 + 8 * k for k in range(800)]
    rate = are_model.steady_rate(captures, sent, 6336, 8)
    expect("steady rate with completions keeping up", (round(rate.ingress, 2), round(rate.completion, 2)),
           (64.0, 64.0))

    # Completions at 66 cycles an allreduce leave a backlog that only grows
    sent = [100 + 66 * k // 8 for k in range(770)]
    expect("steady window with a growing backlog", are_model.steady_rate(captures, sent, 6336, 8), None)


def check_throughput():
    rate, _ = are_model.sustained(Rules(), list(range(16)), "ports", 6)
    expect("16 flows, ports in turn, cycles per allreduce in steady state", round(rate.cycles, 2), 64.0)
    expect("16 flows, ports in turn, ingress and completion rates", round(rate.ingress - rate.completion, 6), 0)
    rate, _ = are_model.sustained(Rules(), [0], "rank-major", 8)
    expect("1 flow, rank-major, cycles per allreduce in steady state", round(rate.cycles, 2), 88.0)


def check_queue_wait():
    # The random order needs the head's wait, and release 1.1's schedule misses it
    rate, engine = are_model.sustained(Rules(), list(range(16)), "jobs", 20)
    expect("16 flows, two messages open, ranks at random, cycles per allreduce", round(rate.cycles, 2), 64.0)
    expect("queue heads that waited for another flow", engine.waited > 0, True)
    rate, _ = are_model.sustained(Rules(wait_for="none", queue_depth=14), list(range(16)), "jobs", 20)
    expect("the same order under release 1.1's schedule above 64 cycles", round(rate.cycles, 2) > 64, True)


# A head that no longer holds its bank against its own flow lets a node read a slot before its write
class OwnFlowFree(Engine):
    def eligible(self, candidate, edge, credits_free, write_banks, held_banks=()):
        return super().eligible(candidate, edge, credits_free, write_banks, ())


def check_damaged_schedule():
    engine = OwnFlowFree(Rules(), {f: 8 for f in range(16)})
    try:
        are_model.sustained(Rules(), list(range(16)), "jobs", 20, engine=engine)
    except RuntimeError as error:
        print(f"are_model: damaged schedule caught: {error}")
        return
    raise AssertionError("a schedule that lets a node read a slot before its write was not caught")


def main():
    check_latency()
    check_drops()
    check_sums()
    check_credits()
    check_steady_rate()
    check_throughput()
    check_queue_wait()
    check_damaged_schedule()
    print("are_model: PASS")


if __name__ == "__main__":
    try:
        main()
    except (AssertionError, RuntimeError) as error:
        print(f"are_model: FAIL {error}")
        sys.exit(1)
