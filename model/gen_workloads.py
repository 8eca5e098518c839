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
REFERENCE_WINDOW_CHIP = 8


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


def pair_retire(generator):
    # Mix the sustained load with short bursts, mostly of carriers 0 and 2
    # Two carriers of a pair then retire in one cycle while the lower one has a second chip pending,
    # the one cycle in which the arrival order of the pair depends on ahead[p][1].
    cycles = 1700
    last = cycles - TAIL_CYCLES
    used = set()
    schedule = []
    for k in range(model.CARRIERS):
        phase = generator.randrange(PERIOD)
        for cycle in range(phase, last, PERIOD):
            if generator.random() < 0.85 and cycle not in used:
                schedule.append((cycle, k))
                used.add(cycle)
    for _ in range(25):
        k = generator.choice((0, 2, 0, 2, 1, 3))
        start = generator.randrange(500, last - 60)
        for cycle in range(start, start + generator.randrange(2, 9)):
            if cycle not in used:
                schedule.append((cycle, k))
                used.add(cycle)
    delays = [generator.randrange(8) for _ in range(model.CARRIERS)]
    config = random_config(generator, delays=delays, gains=(10, 10, 10, 10))
    words = place_words(generator, cycles, schedule, frame_markers(30, 60))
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


def fill_free(schedule, k, start, size):
    taken = {cycle for cycle, _ in schedule}
    cycles = []
    cycle = start
    while len(cycles) < size:
        if cycle not in taken:
            cycles.append(cycle)
        cycle += 1
    return [(cycle, k) for cycle in cycles]


def first_drop(config, words, k):
    run = model.ChipEqModel(config).run(words)
    sent = 0
    for cycle, (valid, user, _) in enumerate(words[:-1]):
        if valid and user & 3 == k:
            if run.arrived[cycle + 1] != k:
                return sent
            sent += 1
    raise ValueError(f"carrier {k} drops no word")


def drop(generator):
    cycles = 3600
    phases = (0, 10, 13, 16)
    last = cycles - TAIL_CYCLES
    size = 24
    burst_periods = (40, 90)

    # Skip 23 periods of carriers 0 and 1, then send the missed words back to back in free cycles
    schedule = periodic(2, phases[2], 0, last) + periodic(3, phases[3], 0, last)
    for k, period in enumerate(burst_periods):
        schedule += [(cycle, k) for cycle, _ in periodic(k, phases[k], 0, last)
                     if not period - size < cycle // PERIOD <= period]
    schedule += fill_free(schedule, 0, burst_periods[0] * PERIOD, size)

    # Mute carrier 0 from its gap until the marker of word 80
    # Repeat the marker of carrier 2 three words later, so that only the second starts a frame.
    markers = [(20, 80), (24,), (30, 33), (36,)]
    config = random_config(generator, delays=(6, 7, 2, 4), gains=(10, 9, 11, 10))

    # End the burst of carrier 1 at its first drop and mark the next word, the first chip after the gap
    first_word = burst_periods[1] - size + 1
    trial = schedule + fill_free(schedule, 1, burst_periods[1] * PERIOD, size)
    dropped = first_drop(config, place_words(random.Random(0), cycles, trial, markers), 1)
    schedule += fill_free(schedule, 1, burst_periods[1] * PERIOD, dropped - first_word + 1)
    markers[1] += (dropped + 1,)
    words = place_words(generator, cycles, schedule, markers)
    return config, words


WORKLOADS = {
    "sustained": (sustained, "four carriers, one word every 20 cycles, bank collisions, frame markers"),
    "burst": (burst, "sustained plus carrier 0 bursts of 3, 5 and 8 words after gaps"),
    "latency_uncontended": (latency_uncontended, "four carriers 5 cycles apart, DELAY 0"),
    "latency_collision": (latency_collision, "carriers 0 and 1, 4 cycles apart, colliding banks, DELAY 0"),
    "latency_delay": (latency_delay, "four carriers 5 cycles apart, DELAY 2, 0, 1, 3"),
    "latency_dual_retire": (latency_dual_retire, "carrier 0 burst of 8 among three periodic carriers, two chips in one cycle"),
    "drop": (drop, "carriers 0 and 1 burst past the pending limit, carrier 0 muted until its next marker, "
                   "carrier 1 marked at its gap, carrier 2 with a repeated marker"),
    "pair_retire": (pair_retire, "random periodic load with bursts of carriers 0 and 2, pairs retiring together"),
}

# Draws other than the first
# The fourth draw of pair_retire is the first, with seed 1, that retires two carriers of a pair in the
# cycle where ahead[p][1] decides their order. It was found by simulating the RTL with that compare
# stuck and comparing the bank pins.
DRAWS = {"pair_retire": "-3"}


# Checks on the model results

def latencies(run):
    return [(chip["carrier"], chip["cycle"] - chip["input_cycle"])
            for chip in run.chips if chip["input_cycle"] is not None]


def marked_chips(words, run):
    chips = [[] for _ in range(model.CARRIERS)]
    written = [0] * model.CARRIERS
    for cycle, (valid, user, _) in enumerate(words[:-1]):
        k = user & 3
        if valid and run.arrived[cycle + 1] == k:
            if user & 4:
                chips[k].append(written[k] % model.CHIP_MODULUS)
            written[k] += 1
    return chips


def frame_chips(run):
    chips = [[] for _ in range(model.CARRIERS)]
    for chip in run.chips:
        if chip.get("frame"):
            chips[chip["carrier"]].append((chip["window_end"] - 15 + REFERENCE_WINDOW_CHIP) % model.CHIP_MODULUS)
    return chips


def check_mute(run, problems):
    chips = [chip for chip in run.chips if chip["carrier"] == 0]
    muted = [i for i, chip in enumerate(chips) if chip["muted"]]
    if not muted or muted != list(range(muted[0], muted[-1] + 1)):
        problems.append(f"carrier 0 is not muted in one run of chips ({len(muted)} muted)")
        return
    if muted[-1] + 1 >= len(chips) or not chips[muted[-1] + 1].get("frame"):
        problems.append("the mute of carrier 0 does not end at a frame start")
        return
    restart = chips[muted[-1] + 1]["window_end"]
    if not any(symbol["first_chip"] == restart for symbol in run.symbols[0]):
        problems.append("carrier 0 sends no symbol from the frame start that ends its mute")
    if not run.stats["muted_symbols"][0]:
        problems.append("carrier 0 holds back no symbol")


def check_runs(name, config, words, runs):
    problems = []
    base = runs["base"]
    eco = runs["eco"]
    for revision, run in runs.items():
        if not run.drained():
            problems.append(f"{revision} run not drained at the end")
        if run.stats["read_write_hazards"]:
            problems.append(f"{revision} run reads an address while it is written")
        if sum(run.input_drops) and name != "drop":
            problems.append(f"{revision} run drops words {run.input_drops}")

    # Start a frame at every marked chip where symbols are compared
    marked = marked_chips(words, base)
    started = frame_chips(base)
    if name in ("sustained", "burst") and started != marked:
        problems.append(f"frames start at chips {started}, the marked chips are {marked}")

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
    if name == "drop":
        if not all(base.input_drops[:2]) or any(base.input_drops[2:]):
            problems.append(f"drops {base.input_drops}, expected on carriers 0 and 1 only")
        if base.stats["gaps"] != [1, 1, 0, 0]:
            problems.append(f"gaps held {base.stats['gaps']}, expected one on carriers 0 and 1")
        check_mute(base, problems)
        if any(base.stats["muted_chips"][1:]):
            problems.append(f"muted chips {base.stats['muted_chips']} on carriers other than 0")
        if started[:2] != marked[:2] or started[3] != marked[3]:
            problems.append(f"frames start at chips {started}, the marked chips are {marked}")
        if len(marked[2]) != 2 or started[2] != marked[2][1:]:
            problems.append(f"carrier 2 starts frames at chips {started[2]}, not at the second of {marked[2]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the chip_eq workloads and their expected results.")
    parser.add_argument("--output", default="tests/cases", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    failures = 0
    for name, (build, description) in WORKLOADS.items():
        generator = random.Random(f"{arguments.seed}-{name}{DRAWS.get(name, '')}")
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
        print(f"{name}: frame starts {base.stats['frame_starts']}, drops {base.input_drops}, "
              f"muted chips {base.stats['muted_chips']}, muted symbols {base.stats['muted_symbols']}")
        if base.trace != runs["eco"].trace:
            first = next(t for t, (a, b) in enumerate(zip(base.trace, runs["eco"].trace)) if a != b)
            print(f"{name}: revision traces differ from cycle {first}, "
                  f"{runs['eco'].stats['priority_cycles']} cycles with carrier 0 put first, "
                  f"{runs['eco'].stats['dual_retire_cycles']} dual retirements in revision B")

        problems = check_runs(name, config, words, runs)
        for problem in problems:
            print(f"{name}: FAIL {problem}")
        failures += len(problems)

    print(f"{len(WORKLOADS)} workloads written, {failures} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
