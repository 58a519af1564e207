from .lattice import (
    ADDRESS, BOUNDARY, BOUNDARY_KEY, BOUNDARY_SLOT, CHECKS, EAST, NONE, SEAM, SLOTS, SPACE_NEIGHBOURS,
    WEST, WINDOW, boundary_path, home_key, pair_path,
)

FREE = 0
GROW = 1
PAIRED = 2
RETIRED = 3

REGIONS = 256
BUCKET_SIZE = 256
PHASE_LIMIT = 30
COUNTER_MAX = 0xFFFF

EVENT_KIND = 3
GROWN_KIND = 2

COUNTERS = ("ROUNDS_RETIRED", "EARLY_RETIRE", "STALL_PAIRS", "BUCKET_OVERFLOW", "SEARCH_FAIL")


LOCATION = {ADDRESS[w][s]: (w, s) for w in range(WINDOW) for s in range(SLOTS)}


def packet_beats(round_number, patch, pairs, mask):
    beat0 = (round_number & 0xFFFF) | ((patch & 7) << 16) | (min(pairs, 255) << 24)
    return [beat0, mask & (2**64 - 1), (mask >> 64) & (2**64 - 1), mask >> 128]


class Tile:
    def __init__(self, index=0, shuffle=None, trace=None):
        self.index = index
        self.shuffle = shuffle
        self.trace = trace
        self.bank = [[0] * 256 for _ in range(8)]
        self.counters = dict.fromkeys(COUNTERS, 0)

        # region table
        self.state = [FREE] * REGIONS
        self.event_address = [0] * REGIONS
        self.event_window_slot = [0] * REGIONS
        self.event_slot = [0] * REGIONS
        self.partner = [None] * REGIONS
        self.parent = [None] * REGIONS
        self.growing = set()

        self.oldest = 0
        self.newest = -1
        self.stamp = 0
        self.phase = 0
        self.merged = set()
        self.bucket = []
        self.seam_pairs = 0
        self.tie_triples = 0
        self.retire_log = []
        self.changed = set()

    # MEMORY ACCESS

    def read(self, address):
        return self.bank[address >> 8][address & 0xFF]

    def write(self, address, word):
        self.bank[address >> 8][address & 0xFF] = word

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def pointer(self, link):
        if link is None:
            return NONE
        if link[0] == "region":
            return self.event_address[link[1]]
        if link[0] == "boundary":
            return BOUNDARY
        return SEAM

    def write_event_word(self, region):
        word = (EVENT_KIND << 30) | (region << 22)
        word |= self.pointer(self.partner[region]) << 11
        word |= self.pointer(self.parent[region])
        self.write(self.event_address[region], word)

    def read_event(self, address):
        word = self.read(address)
        assert word >> 30 == EVENT_KIND, "pointer to a vertex that holds no event"
        return (word >> 22) & 0xFF, (word >> 11) & 0x7FF, word & 0x7FF

    # WINDOW

    def held(self):
        return self.newest - self.oldest + 1

    def round_of_slot(self, window_slot):
        return self.newest - ((self.newest - window_slot) % WINDOW)

    def slot_held(self, window_slot):
        return self.held() > 0 and self.round_of_slot(window_slot) >= self.oldest

    def boundary_address(self, window_slot):
        return ADDRESS[window_slot][BOUNDARY_SLOT]

    def free_ids(self):
        return sum(1 for state in self.state if state == FREE)

    def intake(self, round_number, events, merged=()):
        packets = []
        self.retire_log = []
        slots = [s for s in range(CHECKS) if (events >> s) & 1]

        if self.held() == WINDOW:
            packets.append(self.retire())
        while self.free_ids() < len(slots):
            packets.append(self.retire())
            self.count("EARLY_RETIRE")

        self.merged = set(merged)
        self.newest += 1
        window_slot = self.newest % WINDOW
        assert all(self.read(ADDRESS[window_slot][s]) == 0 for s in range(SLOTS))
        self.write(self.boundary_address(window_slot), (round_number & 0xFFFF) << 14)

        free = [r for r in range(REGIONS) if self.state[r] == FREE]
        self.bucket = []
        for region, slot in zip(free, slots):
            self.state[region] = GROW
            self.event_address[region] = ADDRESS[window_slot][slot]
            self.event_window_slot[region] = window_slot
            self.event_slot[region] = slot
            self.partner[region] = None
            self.parent[region] = None
            self.growing.add(region)
            self.write_event_word(region)
            self.bucket.append(self.event_address[region])

        self.phase = 0
        if self.trace is not None:
            self.trace.append({"events": len(slots), "retire": self.retire_log, "phases": []})
        return packets

    # RETIREMENT

    def retire(self):
        assert self.held() > 0
        window_slot = self.oldest % WINDOW
        round_number = (self.read(self.boundary_address(window_slot)) >> 14) & 0xFFFF
        regions = [r for r in range(REGIONS) if self.state[r] != FREE and self.event_window_slot[r] == window_slot]

        mask = 0
        pairs = 0
        steps = 0
        for region in regions:
            state = self.state[region]
            if state == RETIRED:
                continue
            assert state == PAIRED, "unpaired region at retirement"
            link = self.partner[region]
            if link[0] == "region":
                other = link[1]
                assert self.state[other] == PAIRED
                if self.event_window_slot[other] == window_slot:
                    if other < region:
                        continue
                else:
                    self.state[other] = RETIRED
                path, length = pair_path(self.event_slot[region], self.event_slot[other])
            else:
                path, length = boundary_path(self.event_slot[region], link[1], link[2])
            mask ^= path
            steps += length
            pairs += 1

        for region in regions:
            self.state[region] = FREE
            self.partner[region] = None
            self.parent[region] = None
            self.growing.discard(region)
        for s in range(SLOTS):
            self.write(ADDRESS[window_slot][s], 0)
        self.oldest += 1
        self.count("ROUNDS_RETIRED")
        self.retire_log.append({"regions": len(regions), "steps": steps})
        return round_number, pairs, mask

    # GROWTH PHASE

    def neighbours(self, address):
        window_slot, slot = LOCATION[address]
        result = [ADDRESS[window_slot][s] for s, _ in SPACE_NEIGHBOURS[slot]]
        n = self.round_of_slot(window_slot)
        if n - 1 >= self.oldest:
            result.append(ADDRESS[(n - 1) % WINDOW][slot])
        if n + 1 <= self.newest:
            result.append(ADDRESS[(n + 1) % WINDOW][slot])
        return window_slot, slot, result

    def begin_phase(self):
        self.phase += 1
        self.stamp = (self.stamp + 1) & 0x7FF

    def grow(self):
        stamp = self.stamp
        claimers = {}
        touches = {}
        boundary_touch = {}
        reached = {}
        work = []

        order = list(self.bucket)
        if self.shuffle is not None:
            self.shuffle.shuffle(order)

        # claims against the state at the start of the phase
        for v in order:
            word = self.read(v)
            owner = (word >> 22) & 0xFF
            if word >> 30 not in (EVENT_KIND, GROWN_KIND) or self.state[owner] != GROW:
                work.append((v, None, False))
                continue
            window_slot, slot, around = self.neighbours(v)
            if self.shuffle is not None:
                self.shuffle.shuffle(around)
            work.append((v, around, BOUNDARY_KEY[slot] is not None))

            for n in around:
                neighbour = self.read(n)
                if neighbour == 0:
                    claimers.setdefault(n, set()).add(owner)
                    continue
                other = (neighbour >> 22) & 0xFF
                assert neighbour >> 30 in (EVENT_KIND, GROWN_KIND)
                assert not (neighbour >> 30 == GROWN_KIND and ((neighbour >> 11) & 0x7FF) == stamp)
                assert self.state[other] != FREE, "vertex names a free region"
                if other == owner or self.state[other] == RETIRED:
                    continue
                touches.setdefault(owner, set()).add(other)

            key = BOUNDARY_KEY[slot]
            if key is None:
                continue
            side, row = key
            if side in self.merged:
                bits = self.read(self.boundary_address(window_slot))
                eligible = bool((bits >> (row + 7 * side)) & 1)
                reached[(side, row, window_slot)] = (owner, eligible)
            else:
                best = boundary_touch.get(owner)
                if best is None or key < best:
                    boundary_touch[owner] = key

        # same-phase ties, the lowest ID owns and every claimer touches the lowest other one
        next_bucket = []
        for n in sorted(claimers):
            group = claimers[n]
            owner = min(group)
            self.write(n, (GROWN_KIND << 30) | (owner << 22) | (stamp << 11) | self.event_address[owner])
            next_bucket.append(n)
            if len(group) > 1:
                if len(group) > 2:
                    self.tie_triples += 1
                for region in group:
                    touches.setdefault(region, set()).add(min(group - {region}))

        self.touch_min = {region: min(others) for region, others in touches.items()}
        self.boundary_touch = boundary_touch
        self.reached = reached
        self.claimed = len(next_bucket)
        self.next_bucket = next_bucket
        self.searches = []
        self.changed = set()
        if self.trace is not None:
            self.trace[-1]["phases"].append({
                "work": work, "claimed": self.claimed,
                "touches": sum(len(t) for t in touches.values()) + len(boundary_touch),
                "records": len(set(touches) | set(boundary_touch)),
                "searches": self.searches, "pairs": 0})

    # LOCAL RESOLUTION

    def pair(self, region, link):
        self.changed.add(region)
        self.partner[region] = link
        self.state[region] = PAIRED
        self.growing.discard(region)
        self.write_event_word(region)
        if self.trace is not None:
            self.trace[-1]["phases"][-1]["pairs"] += 1

    def pair_regions(self, a, b):
        self.pair(a, ("region", b))
        self.pair(b, ("region", a))

    def resolve(self):
        for region in sorted(set(self.touch_min) | set(self.boundary_touch)):
            if self.state[region] != GROW:
                continue
            other = self.touch_min.get(region)
            failed = False
            if other is not None and self.state[other] in (GROW, PAIRED):
                if self.search(region, other):
                    if region in self.boundary_touch and self.parent[region] is None:
                        self.parent[region] = ("boundary",) + self.boundary_touch[region]
                        self.write_event_word(region)
                else:
                    failed = True
                    self.count("SEARCH_FAIL")
            if self.state[region] == GROW and region in self.boundary_touch:
                self.pair(region, ("boundary",) + self.boundary_touch[region])
            if failed and self.parent[other] is None:
                self.parent[other] = ("region", region)
                self.write_event_word(other)

    def log_search(self, hops, changed_before):
        rerun = bool(changed_before.intersection(self.search_reads))
        self.searches.append((hops, rerun))

    def search(self, r, s):
        r_address = self.event_address[r]
        s_address = self.event_address[s]

        self.search_reads = [s]
        changed_before = set(self.changed)

        # hop 1
        _, partner, _ = self.read_event(s_address)
        if partner == NONE or partner == BOUNDARY:
            self.log_search(1, changed_before)
            self.pair_regions(r, s)
            return True
        if partner == SEAM:
            self.log_search(1, changed_before)
            return False
        t_address = partner

        # hop 2
        t, _, parent = self.read_event(t_address)
        self.search_reads.append(t)
        if parent == BOUNDARY:
            self.log_search(2, changed_before)
            self.pair_regions(r, s)
            self.pair(t, self.parent[t])
            return True
        if parent in (NONE, r_address, s_address):
            self.log_search(2, changed_before)
            return False
        u_address = parent

        # hop 3
        u, partner, _ = self.read_event(u_address)
        self.search_reads.append(u)
        if self.state[u] == RETIRED or partner == SEAM:
            self.log_search(3, changed_before)
            return False
        if partner == NONE or partner == BOUNDARY:
            self.log_search(3, changed_before)
            self.pair_regions(r, s)
            self.pair_regions(t, u)
            return True
        w_address = partner
        if w_address in (r_address, s_address, t_address):
            self.log_search(3, changed_before)
            return False

        # hop 4
        w, _, parent = self.read_event(w_address)
        self.search_reads.append(w)
        self.log_search(4, changed_before)
        if parent != BOUNDARY:
            return False
        self.pair_regions(r, s)
        self.pair_regions(t, u)
        self.pair(w, self.parent[w])
        return True

    # SEAMS

    def claims_out(self):
        claims = {WEST: set(), EAST: set()}
        for side, row, window_slot in self.reached:
            claims[side].add((row, window_slot))
        return claims

    def settle(self, claims_in):
        eligible = []
        for key, (owner, marked) in self.reached.items():
            side, row, window_slot = key
            if marked or (row, window_slot) in claims_in.get(side, ()):
                eligible.append(key)
        for key in sorted(eligible):
            owner = self.reached[key][0]
            if self.state[owner] == GROW:
                self.pair(owner, ("seam", key[0], key[1]))
                self.seam_pairs += 1

    def write_remote(self, claims_in):
        for side, claims in claims_in.items():
            for row, window_slot in claims:
                if not self.slot_held(window_slot):
                    continue
                address = self.boundary_address(window_slot)
                self.write(address, self.read(address) | (1 << (row + 7 * side)))

    # END OF PHASE

    def end_phase(self):
        force = False
        if self.claimed > BUCKET_SIZE:
            self.count("BUCKET_OVERFLOW")
            force = True
        if self.growing and (self.claimed == 0 or self.phase >= PHASE_LIMIT):
            force = True
        if force:
            for region in sorted(self.growing):
                side, row = home_key(self.event_slot[region])
                self.pair(region, ("boundary", side, row))
                self.count("STALL_PAIRS")
        self.bucket = self.next_bucket

    def run_alone(self):
        while self.growing:
            self.begin_phase()
            self.grow()
            self.resolve()
            self.end_phase()
        self.bucket = []
