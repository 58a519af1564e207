import argparse
from collections import deque

import numpy

from .lattice import ADDRESS, BOUNDARY_SLOT, SLOTS, WINDOW
from .noise import PatchNoise
from .tile import LOCATION
from .top import TILES, Decoder, syndrome_beat

DISPATCH_BEATS = 2
PACKET_BEATS = 4
PHASE_OVERHEAD = 4
TOUCH_TABLE_CYCLES = 2
HOP_CYCLES = 2
WARMUP_ROUNDS = WINDOW


def bank_of(address):
    return address >> 8


def clear_cycles():
    worst = 0
    for w in range(WINDOW):
        per_bank = [0] * 8
        for s in range(SLOTS):
            per_bank[bank_of(ADDRESS[w][s])] += 1
        worst = max(worst, max(per_bank))
    return 2 * worst


CLEAR_CYCLES = clear_cycles()


def lane_accesses(entry):
    v, around, on_boundary = entry
    accesses = [bank_of(v)]
    if around is None:
        return accesses
    for n in around:
        accesses += [bank_of(n), bank_of(n)]
    if on_boundary:
        window_slot, _ = LOCATION[v]
        accesses.append(bank_of(ADDRESS[window_slot][BOUNDARY_SLOT]))
    return accesses


def growth_cycles(work, lanes):
    queue = deque(work)
    pending = [deque() for _ in range(lanes)]
    cycle = 0
    while queue or any(pending):
        # one pop a cycle into an idle lane
        if queue:
            for lane in range(lanes):
                if not pending[lane]:
                    pending[lane].extend(lane_accesses(queue.popleft()))
                    break

        # one access a bank a cycle, rotating priority
        granted = set()
        for k in range(lanes):
            lane = (cycle + k) % lanes
            if pending[lane] and pending[lane][0] not in granted:
                granted.add(pending[lane].popleft())
        cycle += 1
    return cycle


def makespan(durations, lanes):
    finish = [0] * lanes
    for duration in durations:
        lane = finish.index(min(finish))
        finish[lane] += duration
    return max(finish, default=0)


def round_cycles(record, lanes, parts=None):
    if parts is None:
        parts = {}
    retire = 0
    for retired in record["retire"]:
        retire += CLEAR_CYCLES + 2 * retired["regions"] + retired["steps"] + PACKET_BEATS
    intake = DISPATCH_BEATS + record["events"] + 1

    growth = search = commit = 0
    for phase in record["phases"]:
        lane_time = growth_cycles(phase["work"], lanes)
        growth += max(lane_time, phase["claimed"], TOUCH_TABLE_CYCLES * phase["touches"])
        durations = [HOP_CYCLES * hops * (2 if rerun else 1) for hops, rerun in phase["searches"]]
        search += makespan(durations, lanes)
        commit += phase["records"] + 2 * phase["pairs"] + PHASE_OVERHEAD

    for name, value in (("retire", retire), ("intake", intake), ("growth", growth),
                        ("search", search), ("commit", commit), ("phases", len(record["phases"]))):
        parts[name] = parts.get(name, 0) + value
    return retire + intake + growth + search + commit


def simulate(probability, rounds, seed, lane_options):
    rng = numpy.random.default_rng(seed)
    noises = [PatchNoise(probability, rng) for _ in range(TILES)]
    beats = []
    for r in range(rounds):
        for patch in range(TILES):
            beats.append(syndrome_beat(patch, r, noises[patch].measure()))
    decoder = Decoder(trace=True).run(beats)

    results = {}
    for lanes in lane_options:
        samples = []
        parts = {}
        for tile in decoder.tiles:
            for record in tile.trace[WARMUP_ROUNDS:]:
                samples.append(round_cycles(record, lanes, parts))
        results[lanes] = (samples, {name: value / len(samples) for name, value in parts.items()})
    return results


def main():
    """Cycles a round per tile: python3 -m model.estimate [--rounds N] [--seed S]"""
    parser = argparse.ArgumentParser()
    parser.add_argument("--rounds", type=int, default=224)
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()

    names = ("retire", "intake", "growth", "search", "commit", "phases")
    print(f"{'p':>6} {'lanes':>5} {'mean':>7} {'p95':>6} {'max':>6}  " + " ".join(f"{n:>7}" for n in names))
    for probability in (0.005, 0.01):
        results = simulate(probability, arguments.rounds, arguments.seed, (3, 4, 5))
        for lanes, (samples, parts) in results.items():
            samples = numpy.array(samples)
            print(f"{probability:6.3f} {lanes:5d} {samples.mean():7.1f} "
                  f"{numpy.percentile(samples, 95):6.0f} {samples.max():6d}  "
                  + " ".join(f"{parts[n]:7.1f}" for n in names))


if __name__ == "__main__":
    main()
