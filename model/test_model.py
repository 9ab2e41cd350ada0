import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as gc  # noqa: E402
import nidd_model as nm  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def run_events(energy_sets, seed_threshold, grow_threshold, engines=4, noise=None, lead=0, keep_trace=True):
    stimulus = gc.Stimulus()
    stimulus.idle(lead)
    for energies in energy_sets:
        stimulus.event(energies)
    model = nm.Model(noise or gc.flat_noise(), nm.default_adjacency(), seed_threshold, grow_threshold, engines,
                     keep_trace=keep_trace)
    outputs = model.run(stimulus.cycles)
    return model, outputs


def trace_text(model):
    return [line for _, line in model.trace.lines]


# Geometry and schedules

def test_neighbours_lie_in_six_other_banks():
    adjacency = nm.default_adjacency()
    for tower in range(1024):
        neighbours = [n for n in nm.neighbours_of(adjacency[tower]) if n != tower]
        banks = {nm.bank_of(n) for n in neighbours}
        assert len(banks) == len(neighbours)
        assert nm.bank_of(tower) not in banks
        if 0 < nm.eta_of(tower) < 31:
            assert len(neighbours) == 6


def test_bank_addresses_are_unique():
    for parity in (0, 1):
        seen = set()
        for tower in range(1024):
            key = (nm.bank_of(tower), nm.bank_address(tower, parity))
            assert key not in seen
            seen.add(key)
        assert all(sum(1 for bank, _ in seen if bank == b) == 128 for b in range(8))


@pytest.mark.parametrize("engines", [3, 4, 5])
def test_rotation_never_shares_a_bank(engines):
    model = nm.Model(gc.flat_noise(), nm.default_adjacency(), 1, 1, engines)
    for g in range(40):
        owned = [model.owned_bank(slot, g) for slot in range(2 * engines)]
        banks = [bank for bank in owned if bank is not None]
        assert len(banks) == len(set(banks))
        if engines == 4:
            assert owned == [(2 * (slot // 2) + slot % 2 + 2 * g) % 8 for slot in range(8)]


@pytest.mark.parametrize("engines", [3, 4, 5])
def test_adjacency_service_reaches_every_engine(engines):
    model = nm.Model(gc.flat_noise(), nm.default_adjacency(), 1, 1, engines)
    period = max(engines, 4)
    for engine in range(engines):
        for macro in (0, 1):
            served = [g for g in range(period) if model.adjacency_serves(macro, engine, g)]
            assert len(served) == 1


# Hand-worked single tower

def test_single_tower_timeline():
    seed = gc.tower(10, 5)
    energies = [0] * 1024
    energies[seed] = 5000
    model, outputs = run_events([energies], 1000, 500)
    lines = trace_text(model)

    # seed at g 0, issued by lane 1 at g 4 when it owns bank 1 again
    assert "264 SEED 0 0 325" in lines
    assert "268 CLAIM 0 1 325 0" in lines
    assert "272 BANK 1 325 0 won" in lines

    # seed pushed at the take, read on macro 1 at g 3, slot filled at the end of g 5
    claims = [line for line in lines if " CLAIM " in line and not line.startswith("268 ")]
    assert claims == ["270 CLAIM 0 0 358 0", "271 CLAIM 0 0 292 0", "271 CLAIM 0 1 293 0",
                      "272 CLAIM 0 0 324 0", "273 CLAIM 0 0 326 0", "273 CLAIM 0 1 357 0"]
    assert all(line.endswith("refused") for line in lines if " BANK " in line and not line.startswith("272 "))
    assert "280 SEND 0 0 1 5000 50000 0 0 0" in lines

    # record fields
    valid = [(cycle, output) for cycle, output in enumerate(outputs) if output[0]]
    assert len(valid) == 1
    cycle, (_, first, last, data) = valid[0]
    assert (cycle, first, last) == (560, 1, 1)
    assert data == (5000 << 42) | (160 << 33) | (80 << 24) | (seed << 14) | (1 << 4)
    assert model.counters == dict(EVENTS=1, DROPPED=0, RECORDS=1, TRUNCATED=0, UNISSUED=0, EXPANDED=1)


def test_seed_queue_ties_go_to_the_lower_tower():
    energies = [0] * 1024
    for tower in (700, 40, 41, 300, 999):
        energies[tower] = 9000
    energies[512] = 9001
    model, _ = run_events([energies], 5000, 4000)
    assert model.events[0].seeds == [512, 40, 41, 300, 700, 999]


def test_seed_queue_keeps_32():
    energies = [100 + tower for tower in range(1024)]
    model, _ = run_events([energies], 100, 100, keep_trace=False)
    assert model.events[0].seeds == list(range(1023, 991, -1))


# Bank decision

def test_decision_table():
    growth = nm.bank_word(700, nm.CLASS_GROWTH)
    assert nm.decide(nm.bank_word(700, nm.CLASS_NONE), 3) == ("refused", None)
    assert nm.decide(nm.bank_word(700, nm.CLASS_UNWRITTEN), 3) == ("refused", None)
    assert nm.decide(growth, 3) == ("won", nm.bank_word(700, nm.CLASS_GROWTH, 3, 1))
    owned = nm.bank_word(700, nm.CLASS_GROWTH, 3, 1)
    assert nm.decide(owned, 3) == ("refused", None)
    assert nm.decide(owned, 5) == ("refused", None)
    assert nm.decide(owned, 1) == ("steal", nm.bank_word(700, nm.CLASS_GROWTH, 1, 1))


# Record arithmetic

def test_record_rounding_and_zero_sum():
    entry = dict(seed=gc.tower(3, 31), energy=3, eta=3 * 3 + 1, dphi=1, count=2, truncated=False, lost=True)
    fields = nm.record_fields(nm.record_word(entry))
    assert fields["eta"] == (16 * 10 + 1) // 3
    assert fields["phi"] == (16 * 31 + (16 * (1 + 48) + 1) // 3 - 256) % 512
    assert fields["lost"] == 1 and fields["count"] == 2

    empty = dict(seed=gc.tower(7, 9), energy=0, eta=0, dphi=0, count=1, truncated=True, lost=False)
    fields = nm.record_fields(nm.record_word(empty))
    assert (fields["eta"], fields["phi"], fields["truncated"]) == (112, 144, 1)


def test_record_saturation():
    entry = dict(seed=5, energy=(1 << 22) + 7, eta=0, dphi=0, count=1500, truncated=False, lost=False)
    fields = nm.record_fields(nm.record_word(entry))
    assert fields["energy"] == (1 << 22) - 1
    assert fields["saturated"] == 1
    assert fields["count"] == 1023


def test_records_match_an_independent_centroid():
    rng = random.Random(5)
    energy_sets = []
    for layout in ([(10, 31), (0, 12), (31, 0)], [(20, 0), (31, 31), (5, 16)]):
        energies = [0] * 1024
        for eta, phi in layout:
            gc.blob(energies, eta, phi, 30000, 2, rng)
        energy_sets.append(energies)
    model, _ = run_events(energy_sets, 8000, 500, keep_trace=False)
    checked = 0
    for event in model.events:
        for record in event.records:
            fields = nm.record_fields(record["data"])
            towers = event.holdings[record["rank"]]
            total = sum(event.energy[t] for t in towers)
            seed_phi = nm.phi_of(fields["seed"])
            eta = sum(event.energy[t] * nm.eta_of(t) for t in towers) / total
            phi = seed_phi + sum(event.energy[t] * nm.wrapped_dphi(nm.phi_of(t), seed_phi) for t in towers) / total
            assert abs(fields["eta"] / 16 - eta) <= 1 / 32 + 1e-9
            phi_error = (fields["phi"] / 16 - phi + 16) % 32 - 16
            assert abs(phi_error) <= 1 / 32 + 1e-9
            checked += 1
    assert checked >= 6


# Event control

def test_malformed_events_are_counted():
    energies = [0] * 1024
    energies[100] = 9000
    stimulus = gc.Stimulus()
    stimulus.event(energies)

    def gap(words):
        words[7] = (0, 0, 0)
    stimulus.event(energies, mangle=gap)

    def inner(words):
        words[9] = (1, 1, words[9][2])
    stimulus.event(energies, mangle=inner)
    stimulus.event(energies, spacing=287)
    stimulus.cycles.extend([(1, 1, 0)] + [(1, 0, 7)] * 5)
    stimulus.event(energies)
    model = nm.Model(gc.flat_noise(), nm.default_adjacency(), 5000, 1000, 4)
    outputs = model.run(stimulus.cycles)
    assert model.counters["DROPPED"] == 4
    assert model.counters["EVENTS"] == 3
    assert [event.start for event in model.events] == [0, 288, 576, 864, 1157]
    assert [event.parity for event in model.events] == [0, 1, 0, 1, 0]
    assert sum(1 for output in outputs if output[0]) == 3


def test_disabled_input_is_ignored():
    energies = [0] * 1024
    energies[1] = 9000
    stimulus = gc.Stimulus()
    stimulus.event(energies)
    stimulus.event(energies)
    model = nm.Model(gc.flat_noise(), nm.default_adjacency(), 5000, 1000, 4)
    enable = [0] * 288 + [1]
    model.run(stimulus.cycles, enable=enable)
    assert [event.start for event in model.events] == [288]
    assert model.counters["DROPPED"] == 0


# Ownership and stop rule

def test_stop_front_rule_on_adjacent_seeds():
    first, second, energies = gc.find_adjacent_pair(20, 3, 4, 3)
    model, outputs = run_events([energies], 28000, 1000)
    assert model.events[0].seeds == [first, second]
    steal = gc.steal_after_claims(model, first, second)
    assert steal is not None
    lines = trace_text(model)
    stops = [line for line in lines if " STOP " in line and line.split()[3] == "1"]
    assert stops
    records = model.events[0].records
    assert [record["rank"] for record in records] == [0]


@pytest.mark.parametrize("engines", [3, 4, 5])
def test_invariants_hold_for_every_engine_count(engines):
    rng = random.Random(engines)
    energy_sets = [gc.truncation_energies(rng) for _ in range(3)]
    model, _ = run_events(energy_sets, 5000, 100, engines=engines, keep_trace=False)
    assert model.counters["EVENTS"] == 3
    assert model.max_ingest <= nm.INGEST_CAPACITY and model.max_steal <= nm.STEAL_CAPACITY


# Fault injection: every invariant check must fire on a broken model

def virus_events(count=3):
    rng = random.Random(2)
    return [gc.peak_energies(rng, gc.virus_centres(rng, 4)) for _ in range(count)]


def test_missing_bypass_is_caught():
    class NoBypass(nm.Model):
        def core_cycle(self, cycle):
            super().core_cycle(cycle)
            for writes in self.recent_writes:
                writes.clear()

    stimulus = gc.Stimulus()
    for energies in virus_events(2):
        stimulus.event(energies)
    model = NoBypass(gc.flat_noise(), nm.default_adjacency(), 1, 1, 4)
    with pytest.raises(nm.InvariantError, match="bypass"):
        model.run(stimulus.cycles)


def test_lower_rank_winning_is_caught(monkeypatch):
    original = nm.decide

    def any_rank_steals(word, rank):
        if nm.word_visited(word) and nm.word_owner(word) != rank:
            return "steal", (word & ~(31 << 18)) | (rank << 18)
        return original(word, rank)

    monkeypatch.setattr(nm, "decide", any_rank_steals)
    with pytest.raises(nm.InvariantError, match="claimed it"):
        run_events(virus_events(1), 1, 1, keep_trace=False)


def test_wrong_parity_is_caught(monkeypatch):
    original = nm.Model.issue_claim

    def flipped(self, claim):
        claim.parity ^= 1
        original(self, claim)

    monkeypatch.setattr(nm.Model, "issue_claim", flipped)
    with pytest.raises(nm.InvariantError, match="parity"):
        run_events(virus_events(1), 1, 1, keep_trace=False)


def test_uncounted_claim_is_caught(monkeypatch):
    original = nm.Engine.issue

    def uncounted(self, cycle, lane, bank, tower, index):
        original(self, cycle, lane, bank, tower, index)
        self.sets[index].in_flight -= 1

    monkeypatch.setattr(nm.Engine, "issue", uncounted)
    with pytest.raises(nm.InvariantError, match="in_flight"):
        run_events(virus_events(1), 1, 1, keep_trace=False)


def test_ready_queue_limit_is_caught(monkeypatch):
    monkeypatch.setattr(nm, "READY_CAPACITY", 1)
    with pytest.raises(nm.InvariantError, match="ready queue"):
        run_events(virus_events(1), 1, 1, keep_trace=False)


def test_late_ingest_is_caught(monkeypatch):
    monkeypatch.setattr(nm, "G", 258)
    with pytest.raises(nm.InvariantError, match="not empty at G"):
        run_events(virus_events(1), 1, 1, keep_trace=False)


def test_lost_energy_is_caught(monkeypatch):
    original = nm.Model.engine_send

    def short_send(self, cycle, engine, cluster):
        cluster.energy -= 1
        original(self, cycle, engine, cluster)

    monkeypatch.setattr(nm.Model, "engine_send", short_send)
    energies = [0] * 1024
    energies[500] = 9000
    with pytest.raises(nm.InvariantError, match="energy"):
        run_events([energies], 5000, 1000, keep_trace=False)


def test_late_table_update_is_caught(monkeypatch):
    monkeypatch.setattr(nm, "G", 300)
    monkeypatch.setattr(nm.Model, "check_event", lambda self, event: None)
    with pytest.raises(nm.InvariantError, match="table update"):
        run_events(virus_events(1), 1, 1, keep_trace=False)


def test_unbounded_ingest_buffer_is_caught(monkeypatch):
    monkeypatch.setattr(nm, "INGEST_BLOCK", 99)
    monkeypatch.setattr(nm, "INGEST_CAPACITY", 2)
    with pytest.raises(nm.InvariantError, match="ingest buffer"):
        run_events(virus_events(2), 1, 1, keep_trace=False)


def test_steal_buffer_limit_is_caught(monkeypatch):
    monkeypatch.setattr(nm, "STEAL_CAPACITY", 0)
    with pytest.raises(nm.InvariantError, match="steal buffer"):
        run_events([gc.adjacent_energies(gc.tower(8, 0), gc.tower(8, 1), 3, random.Random(3))], 28000, 1000,
                   keep_trace=False)


# Case files

def test_case_files_round_trip(tmp_path, monkeypatch):
    monkeypatch.setattr(gc, "TRACES", str(tmp_path / "traces"))
    gc.case_seam(str(tmp_path), 4)
    folder = tmp_path / "seam"
    command = [sys.executable, os.path.join(HERE, "nidd_model.py"), str(folder)]
    assert subprocess.run(command, capture_output=True).returncode == 0

    lines = (folder / "expect.hex").read_text().splitlines()
    position = next(index for index, line in enumerate(lines) if line.startswith("4") or line.startswith("6"))
    lines[position] = lines[position][:-1] + ("0" if lines[position][-1] != "0" else "2")
    (folder / "expect.hex").write_text("\n".join(lines) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "differ" in result.stdout


def test_case_file_formats(tmp_path, monkeypatch):
    monkeypatch.setattr(gc, "TRACES", str(tmp_path / "traces"))
    gc.case_dense(str(tmp_path), 4)
    folder = tmp_path / "dense"
    widths = {"noise.hex": 16, "adjacency.hex": 16, "stim.hex": 17, "expect.hex": 17, "config.hex": 8}
    for name, width in widths.items():
        lines = (folder / name).read_text().splitlines()
        assert lines[0].startswith("//")
        assert all(len(line) == width and int(line, 16) >= 0 for line in lines[1:])
    config = [int(line, 16) for line in (folder / "config.hex").read_text().splitlines()[1:]]
    stim = (folder / "stim.hex").read_text().splitlines()[1:]
    expect = (folder / "expect.hex").read_text().splitlines()[1:]
    assert len(stim) == config[2] and len(expect) == config[2] + 640
    assert len(config) == 16 + 2 * config[8]


# Seed held by the backlog

def test_backlog_case_holds_a_seed_in_slot_2(tmp_path, monkeypatch):
    monkeypatch.setattr(gc, "TRACES", str(tmp_path / "traces"))
    model = gc.case_backlog(str(tmp_path), 4)
    assert (tmp_path / "backlog" / "adjacency.hex").exists()
    assert model.counters["EXPANDED"] == 255


# Claims held by the backlog count

def test_branching_case_changes_without_the_backlog_limit(tmp_path, monkeypatch):
    monkeypatch.setattr(gc, "TRACES", str(tmp_path / "traces"))
    model = gc.case_branching(str(tmp_path / "held"), 4)
    assert model.counters["EXPANDED"] == 147
    noise, adjacency, stimulus, config, _ = nm.load_case(str(tmp_path / "held" / "branching"))
    monkeypatch.setattr(nm, "BACKLOG_LIMIT", 1 << 20)
    free = nm.Model(noise, adjacency, config[0], config[1], 4)
    free.run(stimulus)
    assert free.counters["EXPANDED"] == 323
    held_records = [record["data"] for record in model.events[0].records]
    free_records = [record["data"] for record in free.events[0].records]
    assert len(held_records) == len(free_records) == 4
    assert all(held != free for held, free in zip(held_records, free_records))


# Dense event

def test_dense_event_reports_every_cluster(tmp_path, monkeypatch):
    monkeypatch.setattr(gc, "TRACES", str(tmp_path / "traces"))
    model = gc.case_dense(str(tmp_path), 4)
    assert len(model.events[0].records) == 32


# Steal corrections

def test_steal_burst_groups_end_in_their_highest_seed(tmp_path, monkeypatch):
    monkeypatch.setattr(gc, "TRACES", str(tmp_path / "traces"))
    model = gc.case_steal_burst(str(tmp_path), 4)
    event = model.events[0]
    assert {83, 297} <= set(event.seeds)
    records = [(event.seeds[record["rank"]], nm.record_fields(record["data"])) for record in event.records]
    assert [seed for seed, _ in records] == [79, 266, 654]
    assert [fields["count"] for _, fields in records] == [25, 22, 13]
    assert all(fields["truncated"] == fields["saturated"] == fields["lost"] == 0 for _, fields in records)
    assert model.counters["RECORDS"] == 3


def test_steal_traffic_drains_two_odd_ranks_a_cycle(tmp_path, monkeypatch):
    monkeypatch.setattr(gc, "TRACES", str(tmp_path / "traces"))
    model = gc.case_steal_traffic(str(tmp_path), 4)
    assert gc.parity_pairs(model, model.events[6])[:2] == [(27, [1, 7]), (28, [1, 7])]


# An engine takes the seven-tower clusters two at a time, one pair about every 65 growth cycles,
# so each engine finishes seven of them in the window and its eighth is still expanding at its end.
@pytest.mark.parametrize("clusters, truncated", [(28, []), (29, [28]), (31, [28, 29, 30])])
def test_dense_event_completes_28_clusters(tmp_path, monkeypatch, clusters, truncated):
    monkeypatch.setattr(gc, "TRACES", str(tmp_path / "traces"))
    model = gc.case_dense(str(tmp_path), 4, clusters=clusters)
    records = model.events[0].records
    assert [record["rank"] for record in records] == list(range(clusters))
    assert all(record["count"] == 7 for record in records)
    assert [record["rank"] for record in records if record["truncated"]] == truncated


# Listed miss (signoff/pending, dense_clusters_complete): ranks 28 to 31 of 32 clusters are truncated.
@pytest.mark.xfail(strict=True, reason="listed miss: ranks 28 to 31 of the dense event are truncated")
def test_dense_event_completes_every_cluster(tmp_path, monkeypatch):
    monkeypatch.setattr(gc, "TRACES", str(tmp_path / "traces"))
    model = gc.case_dense(str(tmp_path), 4)
    incomplete = [record["rank"] for record in model.events[0].records
                  if record["count"] != 7 or record["truncated"]]
    assert incomplete == []
