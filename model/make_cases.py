#!/usr/bin/env python3
"""Writes the testbench cases of Kalausi-RHC from the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rhc_model as rm  # noqa: E402

COMMAND = "python3 model/make_cases.py"
PATTERN_COUNT = 8


class Random:
    """Xorshift generator, so that the cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 1) & ((1 << 64) - 1) or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & ((1 << 64) - 1)
        x ^= x >> 7
        x ^= (x << 17) & ((1 << 64) - 1)
        self.state = x
        return x >> 32

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)


# DOSE PATTERNS
def dose_pattern(index):
    random = Random(1000 + index)
    doses = [0] * rm.BEAMLETS
    for row in range(rm.ROWS):
        for column in range(rm.COLUMNS):
            block = column >> 3
            if index == 0:
                value = 0
            elif index == 1:
                value = random.below(256)
            elif index == 2:
                value = 255
            elif index == 3:
                # contrast between neighbouring blocks and lanes
                value = random.between(160, 255) if (block + row) % 2 else random.below(80)
            elif index == 4:
                value = random.below(128)
            elif index == 5:
                value = random.between(128, 255)
            elif index == 6:
                value = ((row * 37 + column * 11) * 13) & 0xFF
            else:
                value = random.between(1, 255) if random.below(100) < 15 else 0
            doses[rm.COLUMNS * row + column] = value
    return rm.encode_doses(doses)


# SCENARIOS
def step_sideband(random, advance, row_advance):
    reserved = random.below(32) << 11
    return reserved | (row_advance << 10) | (advance & 0x3FF)


def kernel_writes(random, ranges):
    """Writes of the kernel entries that a port sequence can reach."""
    writes = []
    for weight_class in range(4):
        low, high = ranges[weight_class]
        # the north term always has elapsed time 0, and every other record is one step old
        bins = [0] if weight_class == 3 else range(11)
        for bin_index in bins:
            writes.append((rm.ADDR_KERNEL + 16 * weight_class + bin_index, random.between(low, high)))
    return writes


def scale_writes(random, start, step, jitter, stride):
    writes = []
    for index in range(0, 64, stride):
        value = start - step * index + random.between(-jitter, jitter)
        writes.append((rm.ADDR_SCALE + index, max(0, min(0xFFFF, value))))
    return writes


def scenario_main():
    random = Random(1)
    advances = [0, 1, 3, 2, 6, 12, 30, 50, 100, 200, 400, 1023, 700, 5, 9, 17,
                64, 129, 255, 600, 4, 7, 1, 2, 33, 500, 1000, 15, 8, 3, 300, 90]
    patterns = [1, 3, 4, 6, 5, 7, 1, 3, 6, 4, 1, 5,
                2, 5, 2, 1,
                3, 1, 4, 6, 1, 7, 3, 5, 2, 1, 4, 3, 6, 1, 5, 1]
    config = {0: [], 12: [], 16: [], 32: []}

    # Scale entries left at 0x8000 between the written ones make the table jagged, so an index error shows.
    config[0].append((rm.ADDR_LEVEL_ENERGY, 0x0100))
    config[0].append((rm.ADDR_COARSE_KERN, 0x069018 | 0xA5000000))
    config[0] += kernel_writes(random, [(300, 1400), (80, 700), (60, 600), (200, 1100)])
    config[0] += scale_writes(random, 0x9800, 0x1C0, 0x300, 2)

    # saturation of heat sums, accumulator, map and gray
    config[12].append((rm.ADDR_LEVEL_ENERGY, 0xFFFF))
    # the new row takes (WE + 2 WK) / 256 = 257 / 256 of the saturated row before it, so its clamp is visible
    config[12].append((rm.ADDR_COARSE_KERN, 0x4081FF))

    # fast decay, so that base temperatures come back into the table's range
    config[16].append((rm.ADDR_LEVEL_ENERGY, 0x0140))
    config[16].append((rm.ADDR_COARSE_KERN, 0x010410))
    config[16] += kernel_writes(random, [(100, 900), (200, 1200), (40, 500), (500, 1500)])

    # a kernel of total weight 256 keeps heat in the map until its rows reach the seam
    config[32].append((rm.ADDR_LEVEL_ENERGY, 0x0180))
    config[32].append((rm.ADDR_COARSE_KERN, 0x041C80))

    # Every group but group 1 advances the map, so the ring wraps at the end of group 64 and
    # step 264 is the first to use a base set from the wrapped ring.
    steps = []
    for step in range(268):
        group = step >> 2
        if step < len(patterns):
            pattern = patterns[step]
            advance = advances[step]
        else:
            pattern = [1, 3, 4, 5, 6, 7][random.below(6)]
            advance = random.below(1024)
        if group == 1:
            row_advance = 0
        else:
            row_advance = 1 if step % 4 == group % 4 or random.below(100) < 25 else 0
        steps.append((pattern, step_sideband(random, advance, row_advance)))
    return config, steps


def scenario_plain():
    random = Random(3)
    # no pattern whose payload has zero words, so a cut frame never looks whole
    order = [1, 3, 4, 5, 6, 2, 4, 1]
    steps = []
    for step in range(160):
        pattern = order[(3 * step + step // 8) % 8]
        row_advance = 1 if random.below(100) < 50 else 0
        steps.append((pattern, step_sideband(random, random.below(1024), row_advance)))
    return {}, steps


SCENARIOS = {
    "main": scenario_main,
    "plain": scenario_plain,
}

# steps whose payload words are kept; the others are checked by CRC
FULL_STEPS = {"main": 16, "plain": 160}


# EXPECTED RESULTS
def run_scenario(name, patterns, faults=()):
    config, steps = SCENARIOS[name]()
    model = rm.Model(faults)
    payloads = []
    stamps = []
    for step, (pattern, sideband) in enumerate(steps):
        for address, data in config.get(step, []):
            model.write_register(address, data)
        gray = model.flash_step(patterns[pattern], sideband)
        payloads.append(rm.payload_words(gray))
        stamps.append(model.now)
    return config, steps, payloads, stamps, model


def write_hex(path, width_digits, lines):
    with open(path, "w") as handle:
        handle.write("// Generated by %s\n" % COMMAND)
        for value in lines:
            handle.write("%0*x\n" % (width_digits, value))


def payload_crc(words):
    """CRC-32 (reflected 0xEDB88320) over the payload, each word's 40 bits from bit 0."""
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(40):
            feedback = (crc ^ (word >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= 0xEDB88320
    return crc ^ 0xFFFFFFFF


def write_scenario(directory, name, patterns):
    config, steps, payloads, stamps, model = run_scenario(name, patterns)
    os.makedirs(directory, exist_ok=True)

    entries = []
    for step in sorted(config):
        for address, data in config[step]:
            entries.append((step << 48) | (address << 32) | (data & rm.MASK32))
    write_hex(os.path.join(directory, "config.hex"), 16, [len(entries)] + entries)

    unique = {}
    payload_lines = []
    step_lines = []
    for step, (pattern, sideband) in enumerate(steps):
        if step < FULL_STEPS[name]:
            key = tuple(payloads[step])
            if key not in unique:
                unique[key] = len(unique)
                payload_lines += payloads[step]
            index = unique[key]
        else:
            index = 0xFFFF
        crc = payload_crc(payloads[step])
        step_lines.append((crc << 80) | (stamps[step] << 48) | (index << 32) | (pattern << 16) | sideband)
    write_hex(os.path.join(directory, "steps.hex"), 28, [len(steps)] + step_lines)
    write_hex(os.path.join(directory, "payloads.hex"), 10, [len(unique)] + payload_lines)
    if name == "plain" and any(word == 0 for words in payloads for word in words):
        raise SystemExit("plain has a zero payload word")
    return model, len(unique)


def coverage_summary(model):
    counts = model.coverage.counts
    bins = sorted({key.split("_")[0] for key in counts if key.startswith("bin") and counts[key]})
    indices = len([key for key in counts if key.startswith("index") and key[5:].isdigit()])
    keys = ["index_clamp", "gray_clamp", "heat_clamp", "accumulator_clamp", "merge_clamp",
            "pass_clamp", "ring_wrap", "seam_row_nonzero", "base_nonzero", "base_set_nonzero"]
    parts = ["%s=%d" % (key, counts.get(key, 0)) for key in keys]
    return "bins %s, %d scale indices, %s" % (",".join(bins), indices, " ".join(parts))


def check_faults(patterns):
    """Every fault of the model must change the expected frames of some scenario."""
    reference = {name: run_scenario(name, patterns)[2] for name in SCENARIOS}
    missed = []
    for fault in rm.FAULTS:
        caught = []
        for name in SCENARIOS:
            payloads = run_scenario(name, patterns, [fault])[2]
            differing = [step for step in range(len(payloads)) if payloads[step] != reference[name][step]]
            if differing:
                caught.append("%s from step %d" % (name, differing[0]))
        print("%-22s %s" % (fault, ", ".join(caught) if caught else "NOT CAUGHT"))
        if not caught:
            missed.append(fault)
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="case directory")
    parser.add_argument("--check", action="store_true", help="also run every model fault against the cases")
    parser.add_argument("--history", metavar="DIR", help="write the final history of each scenario here")
    arguments = parser.parse_args()

    patterns = [dose_pattern(index) for index in range(PATTERN_COUNT)]
    os.makedirs(arguments.out, exist_ok=True)
    write_hex(os.path.join(arguments.out, "dose_patterns.hex"), 16,
              [PATTERN_COUNT] + [word for pattern in patterns for word in pattern])

    for name in SCENARIOS:
        model, unique = write_scenario(os.path.join(arguments.out, name), name, patterns)
        print("%-6s %3d steps, %2d payloads, %s" % (name, model.step, unique, coverage_summary(model)))
        if arguments.history:
            os.makedirs(arguments.history, exist_ok=True)
            with open(os.path.join(arguments.history, name + "_history.hex"), "w") as handle:
                for row in range(rm.ROWS):
                    for column in range(rm.COLUMNS):
                        handle.write("%016x\n" % model.history_record(row, column))

    if arguments.check:
        missed = check_faults(patterns)
        if missed:
            print("faults not caught: %s" % ", ".join(missed))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
