#!/usr/bin/env python3
# chip_eq workload generator

import argparse
import os
import random
import sys

# Keep bytecode caches out of the source folder
sys.dont_write_bytecode = True

import chip_eq_model as model

PERIOD = 20
CODE_NUMBERS = (0, 16, 4096, 8176)
TAIL_CYCLES = 200


def random_config(generator, delays, gains):
    config = model.Config()
    config.delay = list(delays)
    config.gain_shift = list(gains)
    config.scramble_x = [model.scramble_x_for_code(n) for n in CODE_NUMBERS]
    for k in range(model.CARRIERS):
        config.coef[k] = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047))
                          for _ in range(model.TAPS)]
    return config


def place_words(generator, cycles, schedule, markers):
    words = [(0, 0, 0)] * cycles
    sent = [0] * model.CARRIERS
    for cycle, k in sorted(schedule):
        if words[cycle][0]:
            raise ValueError(f"two words in cycle {cycle}")
        marker = 4 if sent[k] in markers[k] else 0
        words[cycle] = (1, k | marker, generator.getrandbits(32))
        sent[k] += 1
    return words


def periodic(k, phase, first_period, last_cycle):
    return [(cycle, k) for cycle in range(PERIOD * first_period + phase, last_cycle, PERIOD)]


def frame_markers(first, second):
    return [(first + 4 * k, second + 3 * k) for k in range(model.CARRIERS)]


# Workloads

def sustained(generator):
    cycles = 4000
    phases = (0, 10, 13, 16)
    schedule = []
    for k, phase in enumerate(phases):
        schedule += periodic(k, phase, 0, cycles - TAIL_CYCLES)
    config = random_config(generator, delays=(6, 7, 2, 4), gains=(10, 9, 11, 10))
    words = place_words(generator, cycles, schedule, frame_markers(40, 120))
    return config, words


def burst(generator):
    cycles = 2400
    phases = (0, 10, 13, 16)
    last = cycles - TAIL_CYCLES
    schedule = []
    for k in (1, 2, 3):
        schedule += periodic(k, phases[k], 0, last)

    # Skip carrier 0 for a few periods, then send the missed words back to back
    bursts = {20: 3, 50: 5, 90: 8}
    skipped = {period - lag for period, size in bursts.items() for lag in range(1, size)}
    for period in range(last // PERIOD):
        if period in bursts:
            schedule += [(PERIOD * period + i, 0) for i in range(bursts[period])]
        elif period not in skipped:
            schedule.append((PERIOD * period, 0))

    config = random_config(generator, delays=(6, 7, 2, 4), gains=(10, 9, 11, 10))
    words = place_words(generator, cycles, schedule, frame_markers(40, 80))
    return config, words


def latency_uncontended(generator):
    cycles = 1000
    schedule = []
    for k, phase in enumerate((0, 5, 10, 15)):
        schedule += periodic(k, phase, 0, cycles - TAIL_CYCLES)
    config = random_config(generator, delays=(0, 0, 0, 0), gains=(10, 10, 10, 10))
    words = place_words(generator, cycles, schedule, frame_markers(20, 30))
    return config, words


def latency_collision(generator):
    cycles = 1000
    last = cycles - TAIL_CYCLES

    # Start carrier 1 five chips ahead so that its reads meet carrier 0's banks
    schedule = periodic(0, 0, 5, last) + periodic(1, 4, 0, last)
    config = random_config(generator, delays=(0, 0, 0, 0), gains=(10, 10, 10, 10))
    words = place_words(generator, cycles, schedule, frame_markers(20, 30))
    return config, words


def latency_delay(generator):
    cycles = 1000
    schedule = []
    for k, phase in enumerate((0, 5, 10, 15)):
        schedule += periodic(k, phase, 0, cycles - TAIL_CYCLES)
    config = random_config(generator, delays=(2, 0, 1, 3), gains=(10, 10, 10, 10))
    words = place_words(generator, cycles, schedule, frame_markers(20, 30))
    return config, words


def latency_dual_retire(generator):
    cycles = 1100
    last = cycles - TAIL_CYCLES

    # Fill every window with 24 chips per carrier, a multiple of 8 that keeps the bank offsets
    warm = 24 * PERIOD
    schedule = []
    for k, phase in enumerate((4, 19, 15, 11)):
        schedule += [(cycle, k) for cycle in range(phase, warm, PERIOD)]

    # Send carrier 0 a burst of 8 after a gap, so that two chips finish in one cycle
    schedule += periodic(1, warm + 19, 0, last) + periodic(2, warm + 15, 0, last) + periodic(3, warm + 11, 0, last)
    schedule += [(warm + cycle, 0) for cycle in range(22, 30)] + periodic(0, warm + 4, 2, last)
    config = random_config(generator, delays=(6, 3, 5, 3), gains=(10, 10, 10, 10))
    words = place_words(generator, cycles, schedule, frame_markers(20, 30))
    return config, words


WORKLOADS = {
    "sustained": (sustained, "four carriers, one word every 20 cycles, bank collisions, frame markers"),
    "burst": (burst, "sustained plus carrier 0 bursts of 3, 5 and 8 words after gaps"),
    "latency_uncontended": (latency_uncontended, "four carriers 5 cycles apart, DELAY 0"),
    "latency_collision": (latency_collision, "carriers 0 and 1, 4 cycles apart, colliding banks, DELAY 0"),
    "latency_delay": (latency_delay, "four carriers 5 cycles apart, DELAY 2, 0, 1, 3"),
    "latency_dual_retire": (latency_dual_retire, "carrier 0 burst of 8 among three periodic carriers, two chips in one cycle"),
}


# Checks on the model results

def latencies(run):
    return [(chip["carrier"], chip["cycle"] - chip["input_cycle"])
            for chip in run.chips if chip["input_cycle"] is not None]


def check_runs(name, config, runs):
    problems = []
    base = runs["base"]
    eco = runs["eco"]
    for revision, run in runs.items():
        if not run.drained():
            problems.append(f"{revision} run not drained at the end")
        if run.stats["read_write_hazards"]:
            problems.append(f"{revision} run reads an address while it is written")
        if sum(run.input_drops):
            problems.append(f"{revision} run drops words {run.input_drops}")

    # Check the facts that each workload exists to show
    if name == "sustained":
        if max(base.stats["max_pending"]) > 2:
            problems.append("more than two chips pending")
        if base.trace != eco.trace:
            problems.append("revisions differ on the sustained workload")
        if base.stats["collision_cycles"] == 0:
            problems.append("no bank collision")
    if name == "burst":
        if base.stats["max_pending"][0] < 3:
            problems.append("carrier 0 never reaches three pending chips")
        if base.trace == eco.trace:
            problems.append("revision traces are equal on the burst workload")
    if name == "latency_uncontended":
        if {value for _, value in latencies(base)} != {14}:
            problems.append("uncontended latency is not 14 for every chip")
    if name == "latency_collision":
        if base.stats["collision_cycles"] == 0 or max(value for _, value in latencies(base)) <= 14:
            problems.append("no collision that delays a chip")
    if name == "latency_dual_retire":
        cycles = [chip["cycle"] for chip in base.chips if not chip["unknown"]]
        if not any(cycles.count(cycle) > 1 for cycle in cycles):
            problems.append("no cycle with two known chips")
    if name == "latency_delay":
        if any(value != 14 + PERIOD * config.delay[k] for k, value in latencies(base)):
            problems.append("latency is not 14 + 20 * DELAY for every chip")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the chip_eq workloads and their expected results.")
    parser.add_argument("--output", default="tests/cases", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    failures = 0
    for name, (build, description) in WORKLOADS.items():
        generator = random.Random(f"{arguments.seed}-{name}")
        config, words = build(generator)
        vector_path = os.path.join(arguments.output, f"{name}.vec")
        model.write_vectors(vector_path, f"model/gen_workloads.py --seed {arguments.seed}: {name}, {description}",
                            config, words)

        # Run both revisions and write what each must produce
        runs = {}
        for revision in model.REVISIONS:
            run = model.ChipEqModel(config, revision).run(words)
            runs[revision] = run
            title = f"model/gen_workloads.py --seed {arguments.seed}: model/chip_eq_model.py --revision {revision} {name}.vec"
            prefix = os.path.join(arguments.output, f"{name}_{revision}")
            model.write_chips(prefix + ".chips", title, run)
            if not name.startswith("latency"):
                model.write_trace(prefix + ".trace", title, run)
                model.write_symbols(prefix + ".symbols", title, run)

        base = runs["base"]
        worst = max(value for _, value in latencies(base))
        known = sum(1 for chip in base.chips if not chip["unknown"])
        print(f"{name}: {len(words)} cycles, {len(base.chips)} chips ({known} known), "
              f"pending up to {base.stats['max_pending']}, {base.stats['collision_cycles']} collision cycles, "
              f"{base.stats['dual_retire_cycles']} dual retirements, "
              f"{base.stats['descrambler_overflows']} descrambler saturations, largest latency {worst}")
        if base.trace != runs["eco"].trace:
            first = next(t for t, (a, b) in enumerate(zip(base.trace, runs["eco"].trace)) if a != b)
            print(f"{name}: revision traces differ from cycle {first}, "
                  f"{runs['eco'].stats['priority_cycles']} cycles with carrier 0 put first, "
                  f"{runs['eco'].stats['dual_retire_cycles']} dual retirements in revision B")

        problems = check_runs(name, config, runs)
        for problem in problems:
            print(f"{name}: FAIL {problem}")
        failures += len(problems)

    print(f"{len(WORKLOADS)} workloads written, {failures} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
