#!/usr/bin/env python3
"""Growth core vectors from the reference model, and the comparison of a simulation against them.

vectors: runs the model on a case of tests/cases (or on the graph case made here) and writes, for the growth core alone, the adjacency
table, the inputs it gets from event control, ingest and the seed queue (stimulus.txt), and the model's
claims, decisions, stops, sends, seeds and window counts (expect.txt).
compare: checks a simulation's observed.txt against expect.txt, cycle by cycle.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import nidd_model  # noqa: E402

KINDS = ("CLAIM", "BANK", "STOP", "SEND", "SEED", "WINDOW")


def graph_case(events=3):
    """Every tower classed, neighbours drawn from a fixed random graph, so nearly every claim wins and
    the engines meet the backlog limit, which no lattice case reaches."""
    generator = random.Random(7)
    noise = [0x0100_0100_0100_0100] * 256
    adjacency = []
    for tower in range(1024):
        word = 0
        for index in range(6):
            neighbour = generator.randrange(1024)
            word |= (tower if neighbour == tower else neighbour) << (10 * index)
        adjacency.append(word)
    stimulus = []
    for event in range(events):
        energies = [generator.randrange(20, 400) for _ in range(1024)]
        for seed in generator.sample(range(1024), 6):
            energies[seed] = generator.randrange(2000, 4000)
        for word in range(256):
            data = 0
            for lane in range(4):
                data |= energies[4 * word + lane] << (16 * lane)
            stimulus.append((1, int(word == 0), data))
        stimulus.extend([(0, 0, 0)] * 32)
    config = [1000, 10, len(stimulus)] + [0] * 6 + [4]
    return noise, adjacency, stimulus, config


def vectors(case, out, engines):
    if case == "graph":
        noise, adjacency, stimulus, config = graph_case()
    else:
        noise, adjacency, stimulus, config, _ = nidd_model.load_case(case)
    engines = engines or config[9]
    model = nidd_model.Model(noise, adjacency, config[0], config[1], engines, keep_trace=True)
    inputs = []
    state = {"cycle": 0}

    core_cycle = model.core_cycle
    ingest = model.ingest
    load_table = model.load_table

    def traced_core_cycle(cycle):
        state["cycle"] = cycle
        core_cycle(cycle)

    def traced_ingest(cycle):
        before = [len(buffer) for buffer in model.ingest_buffers]
        ingest(cycle)
        for bank, buffer in enumerate(model.ingest_buffers):
            for address, word in list(buffer)[before[bank]:]:
                inputs.append((cycle, f"A {cycle} {bank} {address} {word}"))

    def traced_load_table(event):
        load_table(event)
        cycle = state["cycle"]
        towers = list(event.seeds) + [0] * (nidd_model.RANKS - len(event.seeds))
        inputs.append((cycle, f"L {cycle} {len(event.seeds)} " + " ".join(str(t) for t in towers)))
        inputs.append((cycle + 2, f"G {cycle + 2} {event.parity}"))

    model.core_cycle = traced_core_cycle
    model.ingest = traced_ingest
    model.load_table = traced_load_table
    model.run(stimulus)

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "adjacency.hex"), "w") as handle:
        for word in adjacency:
            handle.write(f"{word:016x}\n")
    inputs.sort(key=lambda item: item[0])
    with open(os.path.join(out, "stimulus.txt"), "w") as handle:
        handle.write(f"E {engines} {len(stimulus) + nidd_model.TAIL_CYCLES}\n")
        for _, line in inputs:
            handle.write(line + "\n")
    expected = [line for _, line in model.trace.lines if line.split()[1] in KINDS]
    with open(os.path.join(out, "expect.txt"), "w") as handle:
        for line in sorted(expected, key=sort_key):
            handle.write(line + "\n")
    print(f"{case}: engines {engines}, {len(stimulus)} cycles, {len(expected)} expected lines")
    return 0


def sort_key(line):
    fields = line.split()
    return (int(fields[0]), fields[1:])


def read_lines(path):
    with open(path) as handle:
        return sorted((line.strip() for line in handle if line.strip()), key=sort_key)


def compare(expect_path, observed_path):
    expected = read_lines(expect_path)
    observed = read_lines(observed_path)
    counts = {kind: 0 for kind in KINDS}
    for line in expected:
        counts[line.split()[1]] += 1
    for index, (want, got) in enumerate(zip(expected, observed)):
        if want != got:
            print(f"first difference at line {index}:")
            print(f"  model: {want}")
            print(f"  rtl:   {got}")
            context = [line for line in expected[max(0, index - 4):index + 4]]
            print("  model around it: " + " | ".join(context))
            context = [line for line in observed[max(0, index - 4):index + 4]]
            print("  rtl around it:   " + " | ".join(context))
            print("0 passed, 1 failed")
            return 1
    if len(expected) != len(observed):
        print(f"model has {len(expected)} lines, rtl {len(observed)}")
        shorter = min(len(expected), len(observed))
        extra = (expected if len(expected) > len(observed) else observed)[shorter:shorter + 3]
        print("  next lines: " + " | ".join(extra))
        print("0 passed, 1 failed")
        return 1
    print("equal: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    print("1 passed, 0 failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("vectors")
    make.add_argument("case")
    make.add_argument("out")
    make.add_argument("--engines", type=int)
    check = commands.add_parser("compare")
    check.add_argument("expect")
    check.add_argument("observed")
    arguments = parser.parse_args()
    if arguments.command == "vectors":
        return vectors(arguments.case, arguments.out, arguments.engines)
    return compare(arguments.expect, arguments.observed)


if __name__ == "__main__":
    sys.exit(main())
