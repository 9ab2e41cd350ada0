"""Cycle-exact reference model of the Nidd-TOPO core-domain datapath."""

import argparse
import os
import sys
import time
from collections import deque

G = 264
WINDOW = 256
SPACING = 288
SEED_COPY = 262
TABLE_FINAL = 547
RECORD_START = 560
RANKS = 32
BANKS = 8
FIFO_DEPTH = 256
INGEST_CAPACITY = 8
STEAL_CAPACITY = 6
INGEST_BLOCK = 3
STEAL_BLOCK = 2
BACKLOG_LIMIT = 4
EXPANSION_SLOTS = 4
READ_LIMIT = 2
READY_CAPACITY = 2
TAIL_CYCLES = 640

ENERGY_SAT = (1 << 22) - 1
COUNT_SAT = 1023

CLASS_NONE = 0
CLASS_GROWTH = 1
CLASS_SEED = 2
CLASS_UNWRITTEN = 3


class InvariantError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise InvariantError(message)


# Tower geometry

def eta_of(tower):
    return tower >> 5


def phi_of(tower):
    return tower & 31


def bank_of(tower):
    return (2 * eta_of(tower) + phi_of(tower)) & 7


def bank_address(tower, parity):
    return (parity << 7) | (eta_of(tower) << 2) | (phi_of(tower) >> 3)


def wrapped_dphi(phi, seed_phi):
    return ((phi - seed_phi + 16) % 32) - 16


def significance(energy, reciprocal):
    return min(65535, (energy * reciprocal) >> 8)


def classify(sig, seed_threshold, grow_threshold):
    if sig >= seed_threshold:
        return CLASS_SEED
    if sig >= grow_threshold:
        return CLASS_GROWTH
    return CLASS_NONE


# Tables

LATTICE = ((0, 1), (1, 0), (1, 1), (0, -1), (-1, 0), (-1, -1))


def default_adjacency():
    words = []
    for tower in range(1024):
        eta = eta_of(tower)
        phi = phi_of(tower)
        word = 0
        for index, (deta, dphi) in enumerate(LATTICE):
            neta = eta + deta
            if 0 <= neta < 32:
                neighbour = (neta << 5) | ((phi + dphi) & 31)
            else:
                neighbour = tower
            word |= neighbour << (10 * index)
        words.append(word)
    return words


def neighbours_of(word):
    return [(word >> (10 * index)) & 0x3FF for index in range(6)]


# Bank word packing

def bank_word(energy, cls, owner=0, visited=0):
    return (energy & 0xFFFF) | (cls << 16) | (owner << 18) | (visited << 23)


def word_energy(word):
    return word & 0xFFFF


def word_class(word):
    return (word >> 16) & 3


def word_owner(word):
    return (word >> 18) & 31


def word_visited(word):
    return (word >> 23) & 1


def decide(word, rank):
    if word_class(word) in (CLASS_NONE, CLASS_UNWRITTEN):
        return "refused", None
    if not word_visited(word):
        return "won", word | (rank << 18) | (1 << 23)
    if word_owner(word) > rank:
        return "steal", (word & ~(31 << 18)) | (rank << 18)
    return "refused", None


def record_word(entry):
    total = entry["energy"]
    seed = entry["seed"]
    if total == 0:
        eta = 16 * eta_of(seed)
        phi = 16 * phi_of(seed)
    else:
        eta = (16 * entry["eta"] + total // 2) // total
        phi = (16 * phi_of(seed) + (16 * (entry["dphi"] + 16 * total) + total // 2) // total - 256) % 512
    check(0 <= eta < 512, "record eta outside 9 bits")
    data = (min(total, ENERGY_SAT) << 42) | (eta << 33) | (phi << 24) | (seed << 14)
    data |= min(entry["count"], COUNT_SAT) << 4
    data |= int(entry["truncated"]) << 3
    data |= int(total > ENERGY_SAT) << 2
    data |= int(entry["lost"]) << 1
    return data


def record_fields(data):
    return dict(energy=data >> 42, eta=(data >> 33) & 0x1FF, phi=(data >> 24) & 0x1FF, seed=(data >> 14) & 0x3FF,
                count=(data >> 4) & 0x3FF, truncated=(data >> 3) & 1, saturated=(data >> 2) & 1,
                lost=(data >> 1) & 1)


class Trace:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def add(self, cycle, kind, *fields):
        self.lines.append((cycle, " ".join([str(cycle), kind] + [str(field) for field in fields])))

    def write(self):
        os.makedirs(os.path.dirname(self.path) or ".", exist_ok=True)
        self.lines.sort(key=lambda line: line[0])
        with open(self.path, "w") as handle:
            for _, line in self.lines:
                handle.write(line + "\n")


class Event:
    def __init__(self, start, parity):
        self.start = start
        self.parity = parity
        self.dropped = False
        self.words = {}
        self.energy = [0] * 1024
        self.cls = [CLASS_NONE] * 1024
        self.sig = [0] * 1024
        self.queue = []
        self.seeds = []
        self.expanded = 0
        self.issued = 0
        self.unissued = 0
        self.records = []
        self.claimants = {}
        self.holdings = {}


class Claim:
    __slots__ = ("cycle", "engine", "slot", "bank", "tower", "rank", "parity", "read_word", "address")

    def __init__(self, cycle, engine, slot, bank, tower, rank, parity):
        self.cycle = cycle
        self.engine = engine
        self.slot = slot
        self.bank = bank
        self.tower = tower
        self.rank = rank
        self.parity = parity
        self.read_word = None
        self.address = bank_address(tower, parity)


class Response:
    __slots__ = ("slot", "won", "steal", "tower", "rank", "energy")

    def __init__(self, slot, won, steal, tower, rank, energy):
        self.slot = slot
        self.won = won
        self.steal = steal
        self.tower = tower
        self.rank = rank
        self.energy = energy


class ClusterSet:
    def __init__(self):
        self.active = False
        self.rank = 0
        self.seed = 0
        self.seed_phi = 0
        self.stopped = False
        self.seed_pending = False
        self.energy = 0
        self.eta_sum = 0
        self.dphi_sum = 0
        self.count = 0
        self.in_flight = 0
        self.truncated = False
        self.seed_lost = False
        self.seed_cycle = None

    def begin(self, rank, seed):
        self.__init__()
        self.active = True
        self.rank = rank
        self.seed = seed
        self.seed_phi = phi_of(seed)
        self.seed_pending = True

    def add(self, tower, energy):
        self.energy += energy
        self.eta_sum += energy * eta_of(tower)
        self.dphi_sum += energy * wrapped_dphi(phi_of(tower), self.seed_phi)
        self.count += 1


class ExpansionSlot:
    __slots__ = ("tower", "owner", "neighbours", "pending", "filled")

    def __init__(self, tower, owner, neighbours, filled):
        self.tower = tower
        self.owner = owner
        self.neighbours = neighbours
        self.pending = [neighbour != tower for neighbour in neighbours]
        self.filled = filled


class Engine:
    def __init__(self, index, model):
        self.index = index
        self.model = model
        self.usage = dict(issued=0, blocked=0, backlog=0, empty=0, waiting=0)
        self.clear()

    def clear(self):
        self.sets = [ClusterSet(), ClusterSet()]
        self.current = None
        self.fifo = deque()
        self.ready = deque()
        self.reads = []
        self.slots = [None] * EXPANSION_SLOTS
        self.seed_register = None
        self.backlog = 0
        self.expanded = 0

    def set_of_rank(self, rank):
        for index, cluster in enumerate(self.sets):
            if cluster.active and cluster.rank == rank:
                return index
        raise InvariantError(f"engine {self.index}: no active set of rank {rank}")

    def has_entries(self, index):
        if self.seed_register is not None and self.seed_register[1] == index:
            return True
        if any(owner == index for _, owner in self.fifo):
            return True
        if any(entry[1] == index for entry in self.ready):
            return True
        if any(entry[1] == index for entry in self.reads):
            return True
        return any(slot is not None and slot.owner == index for slot in self.slots)

    def is_done(self, index):
        cluster = self.sets[index]
        return (cluster.active and not cluster.seed_pending and cluster.in_flight == 0
                and not self.has_entries(index))

    def is_free(self):
        if all(cluster.active for cluster in self.sets):
            return False
        if self.current is None:
            return True
        cluster = self.sets[self.current]
        return not cluster.seed_pending and not self.has_entries(self.current)

    def step(self, cycle, g, notices, responses, blocked, seed):
        model = self.model
        window = g < WINDOW
        fifo_occupied = len(self.fifo) > 0
        ready_before = len(self.ready)
        reads_before = len(self.reads)
        backlog_before = self.backlog
        finished = [index for index in (0, 1) if self.is_done(index)]

        # stop notices
        for index, cluster in enumerate(self.sets):
            if cluster.active and cluster.rank in notices and not cluster.stopped:
                cluster.stopped = True
                for number, slot in enumerate(self.slots):
                    if slot is not None and slot.owner == index:
                        self.slots[number] = None

        # responses, slot 0 first
        pushes = 0
        for response in sorted(responses, key=lambda item: item.slot):
            index = self.set_of_rank(response.rank)
            cluster = self.sets[index]
            cluster.in_flight -= 1
            check(cluster.in_flight >= 0, f"engine {self.index}: in_flight below zero")
            if response.won:
                cluster.add(response.tower, response.energy)
                if cluster.seed_pending:
                    pass
                elif window and not cluster.stopped:
                    if len(self.fifo) >= FIFO_DEPTH:
                        cluster.truncated = True
                    else:
                        self.fifo.append((response.tower, index))
                        pushes += 1
            if cluster.seed_pending:
                if not response.won:
                    cluster.stopped = True
                    cluster.seed_lost = True
                    for number, slot in enumerate(self.slots):
                        if slot is not None and slot.owner == index:
                            self.slots[number] = None
                cluster.seed_pending = False

        # claim issue
        cleared = []
        for lane in (0, 1):
            if not window:
                break
            slot_number = 2 * self.index + lane
            bank = model.owned_bank(slot_number, g)
            if bank is None:
                continue
            if backlog_before >= BACKLOG_LIMIT or blocked[bank]:
                self.usage["backlog" if backlog_before >= BACKLOG_LIMIT else "blocked"] += 1
                continue
            if self.seed_register is not None and bank_of(self.seed_register[0]) == bank:
                tower, index = self.seed_register
                self.seed_register = None
                self.sets[index].seed_cycle = cycle
                self.issue(cycle, lane, bank, tower, index)
                self.usage["issued"] += 1
                continue
            order = sorted((slot.filled, number) for number, slot in enumerate(self.slots)
                           if slot is not None)
            for _, number in order:
                slot = self.slots[number]
                seed_cycle = self.sets[slot.owner].seed_cycle
                if seed_cycle is None or seed_cycle >= cycle:
                    continue
                choice = None
                for position, neighbour in enumerate(slot.neighbours):
                    if slot.pending[position] and bank_of(neighbour) == bank:
                        choice = position
                        break
                if choice is None:
                    continue
                slot.pending[choice] = False
                self.issue(cycle, lane, bank, slot.neighbours[choice], slot.owner)
                self.usage["issued"] += 1
                if not any(slot.pending):
                    cleared.append(number)
                break
            else:
                filled = any(slot is not None for slot in self.slots)
                self.usage["waiting" if filled else "empty"] += 1

        # expanded towers leave their slots
        for number in cleared:
            self.slots[number] = None
            self.expanded += 1

        # slot fill from the ready queue
        if window and ready_before > 0:
            tower, index, neighbours = self.ready[0]
            if self.sets[index].stopped:
                self.ready.popleft()
            elif all(neighbour == tower for neighbour in neighbours):
                self.ready.popleft()
                self.expanded += 1
            else:
                for number in range(EXPANSION_SLOTS):
                    if self.slots[number] is None:
                        self.ready.popleft()
                        self.slots[number] = ExpansionSlot(tower, index, neighbours, cycle)
                        model.log(cycle, "SLOT", self.index, number, tower, self.sets[index].rank)
                        break

        # neighbour fetch
        if fifo_occupied:
            tower, index = self.fifo[0]
            if self.sets[index].stopped:
                self.fifo.popleft()
            elif ready_before + reads_before < READ_LIMIT and model.adjacency_serves(tower & 1, self.index, g):
                self.fifo.popleft()
                self.reads.append((tower, index, cycle))
        arrived = [entry for entry in self.reads if entry[2] == cycle - 1]
        self.reads = [entry for entry in self.reads if entry[2] != cycle - 1]
        for tower, index, _ in arrived:
            self.ready.append((tower, index, model.neighbours[tower]))
        check(len(self.ready) <= READY_CAPACITY, f"engine {self.index}: ready queue above {READY_CAPACITY}")

        # completion
        for index in finished:
            cluster = self.sets[index]
            model.engine_send(cycle, self.index, cluster)
            cluster.active = False
            if self.current == index:
                other = 1 - index
                self.current = other if self.sets[other].active else None

        # seed take
        if seed is not None:
            rank, tower = seed
            index = None
            for candidate in (0, 1):
                if candidate not in finished and not self.sets[candidate].active:
                    index = candidate
                    break
            check(index is not None, f"engine {self.index}: seed given without an inactive set")
            self.sets[index].begin(rank, tower)
            self.seed_register = (tower, index)
            self.current = index
            self.fifo.append((tower, index))

        # backlog
        self.backlog = max(0, backlog_before + pushes - 1)

        # window end
        if g == WINDOW - 1:
            for index, cluster in enumerate(self.sets):
                if not cluster.active:
                    continue
                if cluster.seed_pending or cluster.in_flight > 0 or self.has_entries(index):
                    cluster.truncated = True
                if self.seed_register is not None and self.seed_register[1] == index:
                    cluster.seed_pending = False
            self.fifo.clear()
            self.ready.clear()
            self.reads = []
            self.slots = [None] * EXPANSION_SLOTS
            self.seed_register = None

    def issue(self, cycle, lane, bank, tower, index):
        cluster = self.sets[index]
        cluster.in_flight += 1
        self.model.issue_claim(Claim(cycle, self.index, lane, bank, tower, cluster.rank,
                                     self.model.growth_event.parity))


class Model:
    def __init__(self, noise, adjacency, seed_threshold, grow_threshold, engines=4, trace_path=None, keep_trace=False):
        check(engines in (3, 4, 5), "ENGINES must be 3, 4 or 5")
        self.noise = list(noise)
        self.adjacency = list(adjacency)
        self.neighbours = [neighbours_of(word) for word in self.adjacency]
        self.seed_threshold = seed_threshold
        self.grow_threshold = grow_threshold
        self.engine_count = engines
        self.rotation = 10 if engines == 5 else 8
        self.adjacency_period = max(engines, 4)
        self.trace = Trace(trace_path) if trace_path or keep_trace else None

        self.memory = [[bank_word(0, CLASS_UNWRITTEN)] * 256 for _ in range(BANKS)]
        self.live = [[bank_word(0, CLASS_UNWRITTEN)] * 256 for _ in range(BANKS)]
        self.ingest_buffers = [deque() for _ in range(BANKS)]
        self.steal_buffers = [deque() for _ in range(BANKS)]
        self.recent_writes = [dict() for _ in range(BANKS)]
        self.engines = [Engine(index, self) for index in range(engines)]
        self.tables = [[None] * RANKS, [None] * RANKS]
        self.claims = {}
        self.responses = {}
        self.notices = {}

        self.counters = dict(EVENTS=0, DROPPED=0, RECORDS=0, TRUNCATED=0, UNISSUED=0, EXPANDED=0)
        self.events = []
        self.last_start = None
        self.next_parity = 0
        self.ingesting = None
        self.growth_event = None
        self.max_ingest = 0
        self.max_steal = 0
        self.skips = dict(ingest=0, steal=0)

    # Rotation and adjacency service

    def owned_bank(self, slot, g):
        bank = (slot + 2 * g) % self.rotation
        return bank if bank < BANKS else None

    def adjacency_serves(self, macro, engine, g):
        return (g + macro) % self.adjacency_period == engine

    def log(self, cycle, kind, *fields):
        if self.trace is not None:
            self.trace.add(cycle, kind, *fields)

    # Input port and event control

    def input_port(self, cycle, valid, sop, data, enable):
        event = self.ingesting
        if event is not None and not event.dropped and 1 <= cycle - event.start <= 255:
            if not valid:
                self.drop(cycle, event, "valid")
                event = None
            elif sop:
                self.drop(cycle, event, "sop")
                event = None
            else:
                event.words[cycle - event.start] = data
                return
        if valid and sop and enable:
            if self.last_start is None or cycle - self.last_start >= SPACING:
                event = Event(cycle, self.next_parity)
                self.next_parity ^= 1
                self.last_start = cycle
                event.words[0] = data
                self.events.append(event)
                self.ingesting = event
                self.log(cycle, "START", event.parity)
            else:
                self.counters["DROPPED"] += 1
                self.log(cycle, "REFUSED")

    def drop(self, cycle, event, reason):
        event.dropped = True
        self.counters["DROPPED"] += 1
        self.log(cycle, "DROP", reason)

    # Ingest

    def ingest(self, cycle):
        event = self.ingesting
        if event is None:
            return
        word_index = cycle - event.start - 6
        if not 0 <= word_index <= 255 or word_index not in event.words:
            return
        data = event.words[word_index]
        reciprocals = self.noise[word_index]
        offers = []
        for lane in range(4):
            tower = 4 * word_index + lane
            energy = (data >> (16 * lane)) & 0xFFFF
            reciprocal = (reciprocals >> (16 * lane)) & 0xFFFF
            sig = significance(energy, reciprocal)
            cls = classify(sig, self.seed_threshold, self.grow_threshold)
            event.energy[tower] = energy
            event.sig[tower] = sig
            event.cls[tower] = cls
            self.ingest_buffers[bank_of(tower)].append((bank_address(tower, event.parity),
                                                        bank_word(energy, cls)))
            if cls == CLASS_SEED:
                offers.append((-sig, tower))
        if offers:
            event.queue = sorted(event.queue + offers)[:RANKS]

    # Claims

    def issue_claim(self, claim):
        self.claims.setdefault(claim.cycle, []).append(claim)
        self.log(claim.cycle, "CLAIM", claim.engine, 2 * claim.engine + claim.slot, claim.tower, claim.rank)

    def bank_cycle(self, cycle):
        event = self.growth_event
        writes = [None] * BANKS

        # port A reads sampled at the end of c+2
        for claim in self.claims.get(cycle - 2, ()):
            claim.read_word = self.memory[claim.bank][claim.address]

        # decisions in c+4, with bypass from c+2 and c+3
        decided = set()
        for claim in self.claims.get(cycle - 4, ()):
            bank = claim.bank
            check(bank not in decided, f"bank {bank}: two decisions in cycle {cycle}")
            decided.add(bank)
            check(claim.parity == event.parity, f"claim parity {claim.parity} in window of parity {event.parity}")
            word = claim.read_word
            for age in (2, 1):
                write = self.recent_writes[bank].get(cycle - age)
                if write is not None and write[0] == claim.address:
                    word = write[1]
            check(word == self.live[bank][claim.address], f"bank {bank}: bypass disagrees with the stored word")
            energy = word_energy(word)
            rank = claim.rank
            result, new_word = decide(word, rank)
            won = result in ("won", "steal")
            steal = result == "steal"
            if steal:
                old = word_owner(word)
                self.steal_buffers[bank].append((old, energy, claim.tower))
            self.log(cycle, "BANK", bank, claim.tower, rank, result)

            if word_class(word) in (CLASS_GROWTH, CLASS_SEED):
                best = event.claimants.get(claim.tower)
                event.claimants[claim.tower] = rank if best is None else min(best, rank)
            if won:
                if steal:
                    event.holdings.setdefault(old, set()).discard(claim.tower)
                event.holdings.setdefault(rank, set()).add(claim.tower)
            if new_word is not None:
                writes[bank] = (claim.address, new_word)
            response = Response(claim.slot, won, steal, claim.tower, rank, energy)
            self.responses.setdefault((cycle + 2, claim.engine), []).append(response)

        # port B: claim write, else the ingest buffer head
        for bank in range(BANKS):
            self.recent_writes[bank].pop(cycle - 2, None)
            if writes[bank] is not None:
                self.recent_writes[bank][cycle] = writes[bank]
            elif self.ingest_buffers[bank]:
                writes[bank] = self.ingest_buffers[bank].popleft()
                self.log(cycle, "INGEST", bank, writes[bank][0])
        for bank in range(BANKS):
            if writes[bank] is not None:
                address, word = writes[bank]
                self.memory[bank][address] = word
                self.live[bank][address] = word

    def steal_drain(self, cycle, g):
        drained = []
        for offset in range(BANKS):
            bank = (g + offset) % BANKS
            if self.steal_buffers[bank]:
                drained.append(bank)
                if len(drained) == 2:
                    break
        notices = set()
        for bank in drained:
            rank, energy, tower = self.steal_buffers[bank].popleft()
            notices.add(rank)
            self.log(cycle, "STOP", bank, rank, tower)
            self.table_correction(cycle, rank, energy, tower)
        if notices:
            self.notices[cycle + 1] = notices

    # Cluster table

    def table_entry(self, rank):
        entry = self.tables[self.growth_event.parity][rank]
        check(entry is not None, f"rank {rank} not loaded in table copy {self.growth_event.parity}")
        return entry

    def table_deadline(self, cycle):
        check(cycle - self.growth_event.start <= TABLE_FINAL,
              f"table update in cycle {cycle - self.growth_event.start} of the event")

    def engine_send(self, cycle, engine, cluster):
        self.table_deadline(cycle)
        entry = self.table_entry(cluster.rank)
        entry["energy"] += cluster.energy
        entry["eta"] += cluster.eta_sum
        entry["dphi"] += cluster.dphi_sum
        entry["count"] += cluster.count
        entry["truncated"] |= cluster.truncated
        entry["seed_lost"] |= cluster.seed_lost
        self.log(cycle, "SEND", engine, cluster.rank, cluster.count, cluster.energy,
                 cluster.eta_sum, cluster.dphi_sum, int(cluster.truncated), int(cluster.seed_lost))

    def table_correction(self, cycle, rank, energy, tower):
        self.table_deadline(cycle)
        entry = self.table_entry(rank)
        seed_phi = phi_of(entry["seed"])
        entry["energy"] -= energy
        entry["eta"] -= energy * eta_of(tower)
        entry["dphi"] -= energy * wrapped_dphi(phi_of(tower), seed_phi)
        entry["count"] -= 1
        entry["lost"] = True

    def load_table(self, event):
        table = [None] * RANKS
        for rank, tower in enumerate(event.seeds):
            table[rank] = dict(seed=tower, energy=0, eta=0, dphi=0, count=0, truncated=False, lost=False,
                               seed_lost=False)
        self.tables[event.parity] = table

    # Records

    def make_records(self, event):
        records = []
        for rank, entry in enumerate(self.tables[event.parity]):
            if entry is None or entry["count"] <= 0 or entry["seed_lost"]:
                check(entry is None or entry["count"] >= 0, f"rank {rank}: negative count")
                continue
            check(0 <= entry["energy"] < (1 << 26), f"rank {rank}: energy sum outside 26 bits")
            check(0 <= entry["eta"] < (1 << 31), f"rank {rank}: eta sum outside 31 bits")
            check(-(1 << 30) <= entry["dphi"] < (1 << 30), f"rank {rank}: dphi sum outside 31 bits")
            check(entry["count"] < (1 << 11), f"rank {rank}: count outside 11 bits")
            data = record_word(entry)
            records.append(dict(rank=rank, data=data, truncated=entry["truncated"], energy=entry["energy"],
                                count=entry["count"]))
        event.records = records

    # Event-end checks

    def check_event(self, event):
        table = self.tables[event.parity]
        owners = {}
        for rank, towers in event.holdings.items():
            for tower in towers:
                check(tower not in owners, f"tower {tower} held by ranks {owners.get(tower)} and {rank}")
                owners[tower] = rank
        for tower in range(1024):
            word = self.live[bank_of(tower)][bank_address(tower, event.parity)]
            if word_visited(word):
                check(owners.get(tower) == word_owner(word), f"tower {tower}: bank owner {word_owner(word)}"
                      f" against claims {owners.get(tower)}")
                check(event.claimants.get(tower) == word_owner(word),
                      f"tower {tower}: owner {word_owner(word)} but rank {event.claimants.get(tower)} claimed it")
            else:
                check(tower not in owners, f"tower {tower}: held by {owners.get(tower)} but not visited")
        classed = sum(event.energy[tower] for tower in range(1024) if event.cls[tower] != CLASS_NONE)
        clustered = sum(entry["energy"] for entry in table if entry is not None)
        unowned = sum(event.energy[tower] for tower in range(1024)
                      if event.cls[tower] != CLASS_NONE and tower not in owners)
        check(clustered + unowned == classed, f"energy {clustered} + {unowned} against classed {classed}")
        for rank, entry in enumerate(table):
            if entry is None:
                continue
            held = event.holdings.get(rank, set())
            check(entry["count"] == len(held), f"rank {rank}: table count {entry['count']} against {len(held)}")
            check(entry["energy"] == sum(event.energy[tower] for tower in held),
                  f"rank {rank}: table energy disagrees with its towers")

    # Main loop

    def run(self, stimulus, enable=None, tail=TAIL_CYCLES):
        started = time.time()
        total = len(stimulus) + tail
        outputs = [(0, 0, 0, 0)] * total
        record_slots = {}
        for cycle in range(total):
            valid, sop, data = stimulus[cycle] if cycle < len(stimulus) else (0, 0, 0)
            enabled = 1 if enable is None else enable[cycle] if cycle < len(enable) else enable[-1]
            self.input_port(cycle, valid, sop, data, enabled)
            self.event_phase(cycle, record_slots)
            self.core_cycle(cycle)
            if cycle in record_slots:
                outputs[cycle] = record_slots.pop(cycle)
                self.counters["RECORDS"] += 1
                if outputs[cycle][3] & 8:
                    self.counters["TRUNCATED"] += 1
        self.runtime = time.time() - started
        if self.trace is not None and self.trace.path:
            self.trace.write()
        return outputs

    def expanded_history(self):
        values = []
        previous = 0
        for event in self.events:
            previous = previous if event.dropped else event.expanded
            values.append(previous)
        return values

    def event_phase(self, cycle, record_slots):
        for event in self.events[-3:]:
            age = cycle - event.start
            if age == 256 and not event.dropped:
                self.counters["EVENTS"] += 1
            if event.dropped:
                continue
            if age == G:
                for bank in range(BANKS):
                    check(not self.ingest_buffers[bank], f"bank {bank}: ingest buffer not empty at G")
                self.growth_event = event
                for engine in self.engines:
                    for cluster in engine.sets:
                        check(not cluster.active or cluster.in_flight == 0, "engine set still busy at G")
                    engine.clear()
            if age == TABLE_FINAL + 1:
                self.make_records(event)
                self.check_event(event)
                for position, record in enumerate(event.records):
                    first = int(position == 0)
                    last = int(position == len(event.records) - 1)
                    record_slots[event.start + RECORD_START + position] = (1, first, last, record["data"])
                    self.log(event.start + RECORD_START + position, "RECORD", record["rank"],
                             f"{record['data']:016x}")

    def core_cycle(self, cycle):
        event = self.growth_event
        g = cycle - event.start - G if event is not None else 0

        # blocking from the buffer state at the start of the cycle
        ingest_full = [len(self.ingest_buffers[bank]) >= INGEST_BLOCK for bank in range(BANKS)]
        steal_full = [len(self.steal_buffers[bank]) >= STEAL_BLOCK for bank in range(BANKS)]
        blocked = [ingest_full[bank] or steal_full[bank] for bank in range(BANKS)]
        if event is not None and 0 <= g < WINDOW:
            self.skips["ingest"] += sum(ingest_full)
            self.skips["steal"] += sum(steal_full)

        # seed issue
        if event is not None and 0 <= g < WINDOW + 24:
            seed_for = {}
            if g < WINDOW and event.issued < len(event.seeds):
                for engine in self.engines:
                    if engine.is_free():
                        rank = event.issued
                        seed_for[engine.index] = (rank, event.seeds[rank])
                        event.issued += 1
                        self.log(cycle, "SEED", engine.index, rank, event.seeds[rank])
                        break
            notices = self.notices.pop(cycle, set())
            for engine in self.engines:
                responses = self.responses.pop((cycle, engine.index), [])
                engine.step(cycle, g, notices, responses, blocked, seed_for.get(engine.index))
            if g == WINDOW - 1:
                event.expanded = sum(engine.expanded for engine in self.engines)
                event.unissued = len(event.seeds) - event.issued
                self.counters["EXPANDED"] = event.expanded
                self.counters["UNISSUED"] += event.unissued
                self.log(cycle, "WINDOW", event.expanded, event.unissued)

        # steal drain and banks
        self.steal_drain(cycle, g)
        self.bank_cycle(cycle)
        self.claims.pop(cycle - 4, None)

        # ingest appends and seed copy
        self.ingest(cycle)
        ingest_event = self.ingesting
        if ingest_event is not None and not ingest_event.dropped and cycle - ingest_event.start == SEED_COPY:
            ingest_event.seeds = [tower for _, tower in ingest_event.queue]
            self.load_table(ingest_event)
            self.log(cycle, "SEEDS", len(ingest_event.seeds))

        for bank in range(BANKS):
            self.max_ingest = max(self.max_ingest, len(self.ingest_buffers[bank]))
            self.max_steal = max(self.max_steal, len(self.steal_buffers[bank]))
            check(len(self.ingest_buffers[bank]) <= INGEST_CAPACITY, f"bank {bank}: ingest buffer overflow")
            check(len(self.steal_buffers[bank]) <= STEAL_CAPACITY, f"bank {bank}: steal buffer overflow")


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def load_case(directory):
    noise = read_hex(os.path.join(directory, "noise.hex"))
    adjacency = read_hex(os.path.join(directory, "adjacency.hex"))
    stimulus = [((value >> 65) & 1, (value >> 64) & 1, value & ((1 << 64) - 1))
                for value in read_hex(os.path.join(directory, "stim.hex"))]
    config = read_hex(os.path.join(directory, "config.hex"))
    expect = read_hex(os.path.join(directory, "expect.hex"))
    return noise, adjacency, stimulus, config, expect


def output_word(output):
    valid, first, last, data = output
    return (valid << 66) | (first << 65) | (last << 64) | data


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case directory")
    parser.add_argument("case")
    parser.add_argument("--engines", type=int)
    parser.add_argument("--trace", help="trace file")
    arguments = parser.parse_args()

    noise, adjacency, stimulus, config, expect = load_case(arguments.case)
    check(len(stimulus) == config[2], "stim.hex length differs from config.hex")
    engines = arguments.engines or config[9]
    model = Model(noise, adjacency, config[0], config[1], engines, arguments.trace)
    outputs = model.run(stimulus)
    failures = []
    if len(expect) != len(outputs):
        failures.append(f"expect.hex has {len(expect)} lines, the model gives {len(outputs)}")
    differing = [cycle for cycle, output in enumerate(outputs)
                 if cycle < len(expect) and output_word(output) != expect[cycle]]
    if differing:
        failures.append(f"{len(differing)} output cycles differ, first {differing[0]}")
    names = ("EVENTS", "DROPPED", "RECORDS", "TRUNCATED", "UNISSUED")
    for position, name in enumerate(names, start=3):
        if model.counters[name] != config[position]:
            failures.append(f"{name} {model.counters[name]} against {config[position]}")
    accepted = config[8]
    starts = [event.start for event in model.events]
    if starts != config[16:16 + accepted]:
        failures.append("accepted starts differ")
    if model.expanded_history() != config[16 + accepted:16 + 2 * accepted]:
        failures.append("EXPANDED values differ")

    print(" ".join(f"{name}={value}" for name, value in model.counters.items()))
    print(f"records={sum(1 for output in outputs if output[0])} runtime={model.runtime:.2f}s")
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
