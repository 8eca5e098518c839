#!/usr/bin/env python3
# chip_eq reference model

import argparse
import collections
import sys

import numpy

CARRIERS = 4
BANKS = 8
CHIP_MODULUS = 512
TAPS = 32
STEPS = 4
PENDING_LIMIT = 16
RETIRE_TO_OUTPUT = 8
DELAY_LIMIT = 480
SYMBOL_CHIPS = 16
REFERENCE_LAG = 7

GOLD_PERIOD = (1 << 18) - 1
Q_BRANCH_OFFSET = 131072
FRAME_CHIPS = 38400
X_Q_MASK = (1 << 4) | (1 << 6) | (1 << 15)
Y_Q_MASK = (1 << 5) | (1 << 6) | (0xFF << 8)
Y_LOAD = 0x3FFFF

CARRIER_CFG_ADDRESS = 0x010
SCRAMBLE_X_ADDRESS = 0x020
COEF_ADDRESS = 0x400

REVISIONS = ("base", "eco")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parity(value):
    return bin(value).count("1") & 1


def bit_reverse4(value):
    return int(format(value, "04b")[::-1], 2)


def round_and_saturate(total, shift):
    if shift:
        total += 1 << (shift - 1)
    value = total >> shift
    return max(-2048, min(2047, value))


# Gold code generator

def next_x(x):
    return (x >> 1) | (((x ^ (x >> 7)) & 1) << 17)


def next_y(y):
    return (y >> 1) | (((y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1) << 17)


def scramble_bits(x, y):
    z_i = (x ^ y) & 1
    z_q = parity(x & X_Q_MASK) ^ parity(y & Y_Q_MASK)
    return z_i, z_q


def scramble_x_for_code(code_number):
    x = 1
    for _ in range(code_number % GOLD_PERIOD):
        x = next_x(x)
    return x


def direct_sequences(length):
    x = numpy.zeros(length, dtype=numpy.uint8)
    y = numpy.ones(length, dtype=numpy.uint8)
    x[0] = 1
    for i in range(length - 18):
        x[i + 18] = x[i + 7] ^ x[i]
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
    return x, y


def check_gold_code(code_numbers=(0, 1, 16, 8176, 8191, 24575)):
    results = []

    # Build both m-sequences far enough for every shift below
    length = 2 * GOLD_PERIOD + Q_BRANCH_OFFSET + 32
    x, y = direct_sequences(length)
    results.append(("x repeats after 2^18-1 chips",
                    numpy.array_equal(x[:GOLD_PERIOD], x[GOLD_PERIOD:2 * GOLD_PERIOD])))

    # Compare the masks with the offset sequences over a whole period
    index = numpy.arange(GOLD_PERIOD)
    x_masked = x[index + 4] ^ x[index + 6] ^ x[index + 15]
    y_masked = y[index + 5]
    for tap in (6, 8, 9, 10, 11, 12, 13, 14, 15):
        y_masked = y_masked ^ y[index + tap]
    x_errors = int(numpy.count_nonzero(x_masked != x[index + Q_BRANCH_OFFSET]))
    y_errors = int(numpy.count_nonzero(y_masked != y[index + Q_BRANCH_OFFSET]))
    results.append((f"x mask equals x(i+131072), {x_errors} of {GOLD_PERIOD} positions differ", x_errors == 0))
    results.append((f"y mask equals y(i+131072), {y_errors} of {GOLD_PERIOD} positions differ", y_errors == 0))

    # Run the state generator against the direct definition per code
    chip = numpy.arange(FRAME_CHIPS)
    for n in code_numbers:
        direct_i = x[(chip + n) % GOLD_PERIOD] ^ y[chip]
        shifted = (chip + Q_BRANCH_OFFSET) % GOLD_PERIOD
        direct_q = x[(shifted + n) % GOLD_PERIOD] ^ y[shifted]
        state_x = scramble_x_for_code(n)
        state_y = Y_LOAD
        mismatches = 0
        for i in range(FRAME_CHIPS):
            z_i, z_q = scramble_bits(state_x, state_y)
            if z_i != direct_i[i] or z_q != direct_q[i]:
                mismatches += 1
            state_x = next_x(state_x)
            state_y = next_y(state_y)
        results.append((f"code {n} equals z_n(i) and z_n(i+131072), {mismatches} of {FRAME_CHIPS} chips differ",
                        mismatches == 0))
    return results


def check_ovsf_rows():
    results = []

    # Build SF16 OVSF codes by the tree rule
    codes = [[1]]
    while len(codes[0]) < SYMBOL_CHIPS:
        grown = []
        for code in codes:
            grown.append(code + code)
            grown.append(code + [-value for value in code])
        codes = grown

    # Compare each with its natural-order Hadamard row
    for n, code in enumerate(codes):
        row = bit_reverse4(n)
        hadamard = [-1 if parity(row & i) else 1 for i in range(SYMBOL_CHIPS)]
        results.append((f"OVSF code {n} is Hadamard row {row}", hadamard == code))
    return results


def scheduler_case(arrivals, delays, revision, cycles=60):
    config = Config()
    config.delay = list(delays)
    words = [(0, 0, 0)] * cycles
    for cycle, k in arrivals:
        words[cycle] = (1, k, 0)
    return ChipEqModel(config, revision).run(words)


def check_scheduler_cases():
    results = []

    # Check a lone carrier against the five-cycle read pattern
    run = scheduler_case([(0, 0)], (0, 0, 0, 0), "base")
    pattern = [[], [], [(0, 0)]] + [[(0, 0), (0, 1)]] * 3 + [[(0, 1)], []]
    results.append(("lone carrier granted in cycles 2 to 6, chip out in cycle 14",
                     run.grants[:8] == pattern and [chip["cycle"] for chip in run.chips] == [14]))

    # Queue three chips of carrier 0 behind carrier 1 (window banks 4 and 0)
    arrivals = [(0, 1), (1, 0), (2, 0), (3, 0)]
    base = scheduler_case(arrivals, (5, 1, 0, 0), "base")
    eco = scheduler_case(arrivals, (5, 1, 0, 0), "eco")
    first = next((t for t, (a, b) in enumerate(zip(base.grants, eco.grants)) if a != b), None)
    results.append((f"carrier 0 at three pending changes the grants from cycle 5 (seen from {first})",
                     first == 5 and base.stats["max_pending"][0] == 3))

    # Finish two carriers in one cycle under revision B (window banks 0, 6, 4 and 1)
    arrivals = [(0, 2), (1, 1), (2, 0), (3, 0), (4, 3), (5, 0)]
    base = scheduler_case(arrivals, (1, 3, 5, 0), "base")
    eco = scheduler_case(arrivals, (1, 3, 5, 0), "eco")
    both = sorted(chip["carrier"] for chip in eco.chips if chip["cycle"] == 14 + RETIRE_TO_OUTPUT)
    results.append(("revision B retires carriers 0 and 1 in cycle 14, the base rule does not",
                    both == [0, 1] and base.stats["dual_retire_cycles"] == 0))
    return results


def check_double_gap():
    config = Config()
    config.delay[0] = 100

    # Find the first drop of a burst, then take two words with the second marked and burst again
    words = [(1, 0, 0)] * 24 + [(0, 0, 0)] * 12 + [(1, 0, 0), (1, 4, 0)] + [(1, 0, 0)] * 24
    run = ChipEqModel(config).run(words + [(0, 0, 0)] * 4)
    first_gap = run.gap_chip[0]
    marker_kept = run.marker_valid[0]

    # Release the gap at the usual rate and look for a frame start of the marked chip
    words += ([(0, 0, 0)] * 19 + [(1, 0, 0)]) * 140
    run = ChipEqModel(config).run(words + [(0, 0, 0)] * 200)
    return [(f"a second drop discards the marker written after the gap before chip {first_gap}, "
             f"{run.stats['frame_starts'][0]} frame starts, muted to the end",
             run.input_drops[0] >= 2 and not marker_kept and run.stats["frame_starts"][0] == 0 and run.muted[0])]


# Configuration

class Config:
    def __init__(self):
        self.delay = [0] * CARRIERS
        self.gain_shift = [0] * CARRIERS
        self.scramble_x = [1] * CARRIERS
        self.coef = [[(0, 0)] * TAPS for _ in range(CARRIERS)]

    def register_writes(self):
        writes = []
        for k in range(CARRIERS):
            writes.append((CARRIER_CFG_ADDRESS + 4 * k, self.delay[k] | (self.gain_shift[k] << 16)))
            writes.append((SCRAMBLE_X_ADDRESS + 4 * k, self.scramble_x[k]))
        for k in range(CARRIERS):
            for t in range(TAPS):
                ci, cq = self.coef[k][t]
                writes.append((COEF_ADDRESS + 4 * (32 * k + t), (ci & 0xFFF) | ((cq & 0xFFF) << 16)))
        return writes

    def apply_write(self, address, data):
        address &= 0xFFC
        if CARRIER_CFG_ADDRESS <= address < CARRIER_CFG_ADDRESS + 16:
            k = (address - CARRIER_CFG_ADDRESS) // 4
            if (data & 0x1FF) <= DELAY_LIMIT:
                self.delay[k] = data & 0x1FF
                self.gain_shift[k] = (data >> 16) & 0xF
        elif SCRAMBLE_X_ADDRESS <= address < SCRAMBLE_X_ADDRESS + 16:
            self.scramble_x[(address - SCRAMBLE_X_ADDRESS) // 4] = data & 0x3FFFF
        elif COEF_ADDRESS <= address < COEF_ADDRESS + 4 * CARRIERS * TAPS:
            index = (address - COEF_ADDRESS) // 4
            self.coef[index // TAPS][index % TAPS] = (signed(data, 12), signed(data >> 16, 12))


# Vector files

def read_vectors(path):
    config = Config()
    words = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "w":
                config.apply_write(int(fields[1], 16), int(fields[2], 16))
            else:
                words.append((int(fields[0], 16), int(fields[1], 16), int(fields[2], 16)))
    return config, words


def write_vectors(path, title, config, words):
    with open(path, "w") as handle:
        handle.write(f"# {title}\n")
        handle.write("# w ADDRESS DATA: AXI4-Lite writes before cycle 0\n")
        for address, data in config.register_writes():
            handle.write(f"w {address:03x} {data:08x}\n")
        handle.write("# TVALID TUSER TDATA: one line per cycle from cycle 0\n")
        for valid, user, data in words:
            handle.write(f"{valid:x} {user:x} {data:08x}\n" if valid else "0 0 0\n")


# Cycle model

class ChipEqModel:
    def __init__(self, config, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.config = config
        self.eco = revision == "eco"

        # Writer
        self.port_word = None
        self.chip_count = [0] * CARRIERS
        self.input_cycle = [[] for _ in range(CARRIERS)]
        self.input_drops = [0] * CARRIERS
        self.marker_chip = [0] * CARRIERS
        self.marker_valid = [False] * CARRIERS
        self.marker_after_gap = [False] * CARRIERS
        self.gap_chip = [0] * CARRIERS
        self.gap_valid = [False] * CARRIERS

        # Scheduler
        self.pending = [0] * CARRIERS
        self.head = [0] * CARRIERS
        self.step = [[0, 0] for _ in range(CARRIERS)]
        self.arrivals = [collections.deque() for _ in range(CARRIERS)]
        self.csb1 = [1] * BANKS
        self.addr1 = [0] * BANKS

        # Memory and reads in flight
        self.memory = [[None] * 256 for _ in range(BANKS)]
        self.writes_due = {}
        self.reads_due = {}
        self.sums = {}
        self.outputs_due = collections.defaultdict(list)

        # Descrambler and transform
        self.x_state = [1] * CARRIERS
        self.y_state = [Y_LOAD] * CARRIERS
        self.symbol_chips = [[] for _ in range(CARRIERS)]
        self.muted = [False] * CARRIERS

        # Results
        self.trace = []
        self.grants = []
        self.arrived = []
        self.chips = []
        self.symbols = [[] for _ in range(CARRIERS)]
        self.stats = {
            "max_pending": [0] * CARRIERS,
            "collision_cycles": 0,
            "dual_retire_cycles": 0,
            "read_write_hazards": 0,
            "descrambler_overflows": 0,
            "priority_cycles": 0,
            "frame_starts": [0] * CARRIERS,
            "gaps": [0] * CARRIERS,
            "muted_chips": [0] * CARRIERS,
            "muted_symbols": [0] * CARRIERS,
        }

    def window_start(self, k):
        return (self.head[k] - 15 - self.config.delay[k]) % CHIP_MODULUS

    def read_banks(self, k, half, g):
        first = (self.window_start(k) + 8 * half + 2 * g) % CHIP_MODULUS
        chips = (first, (first + 1) % CHIP_MODULUS)
        return [(chip % BANKS, (k << 6) | (chip >> 3)) for chip in chips]

    def overlap(self, first, second):
        first_banks = {bank for bank, _ in self.read_banks(first[0], first[1], self.step[first[0]][first[1]])}
        second_banks = {bank for bank, _ in self.read_banks(second[0], second[1], self.step[second[0]][second[1]])}
        return bool(first_banks & second_banks)

    def ranked_requests(self):
        carriers = [k for k in range(CARRIERS) if self.pending[k]]
        carriers.sort(key=lambda k: self.arrivals[k][0])
        requests = []
        for k in carriers:
            for half in (0, 1):
                if self.step[k][half] < STEPS:
                    requests.append((k, half))
        return requests

    def choose_grants(self):
        requests = self.ranked_requests()
        if not requests:
            return []
        first = requests[0]

        # Put carrier 0 first at three or more pending
        if self.eco and self.pending[0] >= 3:
            half = 0 if self.step[0][0] < STEPS else 1
            if (0, half) != first:
                self.stats["priority_cycles"] += 1
            first = (0, half)

        # Count a refused request of another carrier as a bank collision
        grants = [first]
        collided = False
        for request in requests:
            if request[1] == first[1]:
                continue
            if not self.overlap(request, first):
                grants.append(request)
                break
            if request[0] != first[0]:
                collided = True
        if collided:
            self.stats["collision_cycles"] += 1
        return grants

    def accumulate(self, read, words):
        k, half, g, chip = read["carrier"], read["half"], read["step"], read["chip"]
        total = self.sums.setdefault((k, chip), [0, 0, False])
        for j in range(4):
            word = words[j // 2]
            if word is None:
                total[2] = True
                continue
            sample = (word >> (16 * (j % 2))) & 0xFFFF
            xi = signed(sample, 8)
            xq = signed(sample >> 8, 8)
            ci, cq = self.config.coef[k][16 * half + 4 * g + j]
            total[0] += xi * ci - xq * cq
            total[1] += xi * cq + xq * ci
        return total

    def memory_edge(self, cycle):
        write = self.writes_due.pop(cycle, None)
        reads = self.reads_due.pop(cycle, [])

        # Flag a read of the address written at the same edge
        if write is not None:
            bank, address, data = write
            for read in reads:
                if (bank, address) in read["addresses"]:
                    self.stats["read_write_hazards"] += 1
                    read["hazard"] = True
            self.memory[bank][address] = data

        for read in reads:
            words = [self.memory[bank][address] for bank, address in read["addresses"]]
            if read.get("hazard"):
                words = [None, None]
            total = self.accumulate(read, words)
            if read["retire"]:
                del self.sums[(read["carrier"], read["chip"])]
                self.finish_chip(read, total)

    def finish_chip(self, read, total):
        k = read["carrier"]
        shift = self.config.gain_shift[k]
        window_end = read["chip"] - self.config.delay[k]
        source = self.input_cycle[k][window_end] if window_end >= 0 else None
        chip = {
            "cycle": read["granted"] + RETIRE_TO_OUTPUT,
            "slot": read["half"],
            "carrier": k,
            "window_end": window_end % CHIP_MODULUS,
            "i": round_and_saturate(total[0], shift),
            "q": round_and_saturate(total[1], shift),
            "unknown": total[2],
            "input_cycle": source,
        }
        self.outputs_due[chip["cycle"]].append(chip)

    def descramble(self, chip):
        k = chip["carrier"]
        reference = (chip["window_end"] - REFERENCE_LAG) % CHIP_MODULUS

        # Release the gap at the first chip after it and mute the carrier from there
        if self.gap_valid[k] and reference == self.gap_chip[k]:
            self.gap_valid[k] = False
            self.muted[k] = True

        # Load the code and restart the symbol at a frame start, which also ends a mute
        if self.marker_valid[k] and reference == self.marker_chip[k]:
            self.marker_valid[k] = False
            self.x_state[k] = self.config.scramble_x[k]
            self.y_state[k] = Y_LOAD
            self.symbol_chips[k] = []
            self.muted[k] = False
            self.stats["frame_starts"][k] += 1
            chip["frame"] = True
        chip["muted"] = self.muted[k]
        self.stats["muted_chips"][k] += chip["muted"]

        z_i, z_q = scramble_bits(self.x_state[k], self.y_state[k])
        sign_i = -1 if z_i else 1
        sign_q = -1 if z_q else 1
        value_i = chip["i"] * sign_i + chip["q"] * sign_q
        value_q = chip["q"] * sign_i - chip["i"] * sign_q

        # Saturate the one value that leaves 13 bits. Both parts at -2048 with a negated sum give 4096.
        if value_i > 4095 or value_q > 4095:
            self.stats["descrambler_overflows"] += 1
        chip["descrambled"] = (min(value_i, 4095), min(value_q, 4095))
        self.x_state[k] = next_x(self.x_state[k])
        self.y_state[k] = next_y(self.y_state[k])

        # Collect sixteen chips and transform, unless one of them is muted
        self.symbol_chips[k].append(chip)
        if len(self.symbol_chips[k]) == SYMBOL_CHIPS:
            if any(item["muted"] for item in self.symbol_chips[k]):
                self.stats["muted_symbols"][k] += 1
            else:
                self.transform(k, self.symbol_chips[k])
            self.symbol_chips[k] = []

    def transform(self, k, chips):
        codes = []
        for n in range(1, SYMBOL_CHIPS):
            row = bit_reverse4(n)
            total_i = 0
            total_q = 0
            for i, chip in enumerate(chips):
                sign = -1 if parity(row & i) else 1
                total_i += sign * chip["descrambled"][0]
                total_q += sign * chip["descrambled"][1]
            codes.append((n, total_i >> 1, total_q >> 1))
        self.symbols[k].append({
            "first_chip": chips[0]["window_end"],
            "codes": codes,
            "unknown": any(chip["unknown"] for chip in chips),
        })

    def advance(self, cycle, word):
        self.trace.append((sum(bit << b for b, bit in enumerate(self.csb1)), list(self.addr1)))

        # Memory writes and reads at the falling edge
        self.memory_edge(cycle)

        # Equalized chips leaving the accumulator
        outputs = self.outputs_due.pop(cycle, [])
        for chip in sorted(outputs, key=lambda item: item["slot"]):
            self.chips.append(chip)
            self.descramble(chip)

        # Drop at the pending limit, else write
        arrival = None
        if self.port_word is not None:
            valid, user, data = self.port_word
            k = user & 3
            if valid and self.pending[k] == PENDING_LIMIT:
                self.input_drops[k] = min(255, self.input_drops[k] + 1)

                # Hold the first chip after the gap until the carrier is muted there
                if not self.gap_valid[k]:
                    self.gap_chip[k] = self.chip_count[k] % CHIP_MODULUS
                    self.gap_valid[k] = True
                    self.marker_after_gap[k] = False
                    self.stats["gaps"][k] += 1

                # Drop a marker written since the held gap, so that the mute lasts past this drop too
                elif self.marker_valid[k] and self.marker_after_gap[k]:
                    self.marker_valid[k] = False
            elif valid:
                chip = self.chip_count[k] % CHIP_MODULUS
                self.writes_due[cycle + 1] = (chip % BANKS, (k << 6) | (chip >> 3), data)
                self.input_cycle[k].append(cycle - 1)
                if user & 4:
                    self.marker_chip[k] = chip
                    self.marker_valid[k] = True
                    self.marker_after_gap[k] = self.gap_valid[k]
                self.chip_count[k] += 1
                arrival = k

        # Grant from the registered state
        grants = self.choose_grants()
        self.grants.append(grants)
        next_csb1 = [1] * BANKS
        retired = 0
        for k, half in grants:
            g = self.step[k][half]
            addresses = self.read_banks(k, half, g)
            for bank, address in addresses:
                next_csb1[bank] = 0
                self.addr1[bank] = address
            self.step[k][half] += 1
            retire = self.step[k][0] == STEPS and self.step[k][1] == STEPS
            read = {
                "carrier": k, "half": half, "step": g, "chip": self.head[k],
                "addresses": addresses, "retire": retire, "granted": cycle,
            }
            self.reads_due.setdefault(cycle + 2, []).append(read)
            if retire:
                retired += 1
                self.pending[k] -= 1
                self.head[k] += 1
                self.step[k] = [0, 0]
                self.arrivals[k].popleft()
        if retired == 2:
            self.stats["dual_retire_cycles"] += 1
        self.csb1 = next_csb1

        self.arrived.append(arrival)
        if arrival is not None:
            self.pending[arrival] += 1
            self.arrivals[arrival].append(cycle)
            self.stats["max_pending"][arrival] = max(self.stats["max_pending"][arrival], self.pending[arrival])

        # Port register
        self.port_word = word

    def run(self, words):
        for cycle, word in enumerate(words):
            self.advance(cycle, word)
        return self

    def drained(self):
        return not any(self.pending) and not self.outputs_due and not self.reads_due


# Result files

def format_value(value, unknown):
    return "x" if unknown else str(value)


def write_trace(path, title, model):
    with open(path, "w") as handle:
        handle.write(f"# {title}\n")
        handle.write("# CSB1[7:0] ADDR1[7:0][7:0] at the bank macro pins, one line per cycle from cycle 0\n")
        for csb1, addr1 in model.trace:
            handle.write(f"{csb1:02x} " + "".join(f"{addr1[b]:02x}" for b in reversed(range(BANKS))) + "\n")


def write_chips(path, title, model):
    with open(path, "w") as handle:
        handle.write(f"# {title}\n")
        handle.write("# CYCLE SLOT CARRIER WINDOW_END I Q INPUT_CYCLE (x: reads a never-written address, -: no word)\n")
        for chip in model.chips:
            source = "-" if chip["input_cycle"] is None else str(chip["input_cycle"])
            handle.write(f"{chip['cycle']} {chip['slot']} {chip['carrier']} {chip['window_end']} "
                         f"{format_value(chip['i'], chip['unknown'])} {format_value(chip['q'], chip['unknown'])} "
                         f"{source}\n")


def write_symbols(path, title, model):
    with open(path, "w") as handle:
        handle.write(f"# {title}\n")
        handle.write("# CARRIER FIRST_CHIP CODE I Q per carrier in output order (x: contains an unknown chip)\n")
        for k in range(CARRIERS):
            for symbol in model.symbols[k]:
                for n, value_i, value_q in symbol["codes"]:
                    handle.write(f"{k} {symbol['first_chip']} {n} "
                                 f"{format_value(value_i, symbol['unknown'])} "
                                 f"{format_value(value_q, symbol['unknown'])}\n")


def main():
    parser = argparse.ArgumentParser(description="Run the chip_eq reference model.")
    parser.add_argument("vectors", nargs="?", help="vector file")
    parser.add_argument("--revision", choices=REVISIONS, default="base")
    parser.add_argument("--self-test", action="store_true", help="check the Gold code masks and OVSF rows")
    parser.add_argument("--trace", help="write the grant trace here")
    parser.add_argument("--chips", help="write the equalized chips here")
    parser.add_argument("--symbols", help="write the symbols here")
    arguments = parser.parse_args()

    if arguments.self_test:
        results = check_gold_code() + check_ovsf_rows() + check_scheduler_cases() + check_double_gap()
        for name, ok in results:
            print(("PASS " if ok else "FAIL ") + name)
        failed = sum(1 for _, ok in results if not ok)
        print(f"{len(results) - failed} passed, {failed} failed")
        return 1 if failed else 0

    if not arguments.vectors:
        parser.error("give a vector file or --self-test")
    config, words = read_vectors(arguments.vectors)
    model = ChipEqModel(config, arguments.revision).run(words)
    title = f"model/chip_eq_model.py --revision {arguments.revision} {arguments.vectors}"
    if arguments.trace:
        write_trace(arguments.trace, title, model)
    if arguments.chips:
        write_chips(arguments.chips, title, model)
    if arguments.symbols:
        write_symbols(arguments.symbols, title, model)
    print(f"{len(words)} cycles, {len(model.chips)} chips, "
          f"{sum(len(symbols) for symbols in model.symbols)} symbols, stats {model.stats}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
