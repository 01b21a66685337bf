#!/usr/bin/env python3
"""Writes the testbench cases of Kalausi-RHC from the reference model."""

import argparse
import functools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rhc_model as rm  # noqa: E402

COMMAND = "python3 model/make_cases.py"
RANDOM_PATTERNS = 8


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
def step_sideband(advance, row_advance):
    return (row_advance << rm.ROW_ADVANCE_BIT) | (advance & rm.ADVANCE_MASK)


def advance_in_bin(random, bin_index):
    """An advance whose elapsed time falls into the given bin."""
    if bin_index == 0:
        return 0
    return random.between(1 << (bin_index - 1), min(rm.ADVANCE_MASK, (1 << bin_index) - 1))


def reachable_entries():
    # the north term always has elapsed time 0, and the other records are one step old, so any bin
    for weight_class in range(3):
        for bin_index in range(16):
            yield 16 * weight_class + bin_index
    yield 16 * 3


def kernel_writes(random, ranges, previous=None):
    """Writes of every reachable kernel entry, each within the range of its class.

    With previous given, the low eight bits of each entry are the complement of the earlier value, so
    that every one of those bits is seen both set and clear.
    """
    writes = []
    values = {}
    for entry in reachable_entries():
        low, high = ranges[entry >> 4]
        if previous is None:
            value = random.between(low, high)
        else:
            low_bits = ~previous[entry] & 0xFF
            choices = [(upper << 8) | low_bits for upper in range(low >> 8, (high >> 8) + 1)
                       if low <= (upper << 8) | low_bits <= high]
            value = choices[random.below(len(choices))] if choices else random.between(low, high)
        values[entry] = value
        writes.append((rm.ADDR_KERNEL + entry, value))
    return writes, values


def scale_writes(random, start, step, jitter, stride):
    writes = []
    for index in range(0, 64, stride):
        value = start - step * index + random.between(-jitter, jitter)
        writes.append((rm.ADDR_SCALE + index, max(0, min(0xFFFF, value))))
    return writes


def scenario_main():
    random = Random(1)
    advances = [0, 1, 3, 2, 6, 12, 30, 50, 100, 200, 400, 1023, 700, 5, 9, 17,
                1024, 2048, 4095, 4096, 8191, 8192, 16383, 16384, 32767, 20000, 3000, 1500, 600, 64, 129, 7]
    patterns = [1, 3, 4, 6, 5, 7, 1, 3, 6, 4, 1, 5,
                2, 5, 2, 1,
                3, 1, 4, 6, 1, 7, 3, 5, 2, 1, 4, 3, 6, 1, 5, 1]
    config = {0: [], 12: [], 16: [], 32: []}

    # Scale entries left at 0x8000 between the written ones make the table jagged, so an index error shows.
    config[0].append((rm.ADDR_LEVEL_ENERGY, 0x0100))
    config[0].append((rm.ADDR_COARSE_KERN, 0x069018 | 0xA5000000))
    writes, first_kernel = kernel_writes(random, [(300, 1400), (80, 700), (60, 600), (200, 1100)])
    config[0] += writes
    config[0] += scale_writes(random, 0x9800, 0x1C0, 0x300, 2)

    # saturation of heat sums, accumulator, map and gray
    config[12].append((rm.ADDR_LEVEL_ENERGY, 0xFFFF))
    # the new row takes (WE + 2 WK) / 256 = 257 / 256 of the saturated row before it, so its clamp is visible
    config[12].append((rm.ADDR_COARSE_KERN, 0x4081FF))

    # fast decay, so that base temperatures come back into the table's range
    config[16].append((rm.ADDR_LEVEL_ENERGY, 0x0140))
    config[16].append((rm.ADDR_COARSE_KERN, 0x010410))
    config[16] += kernel_writes(random, [(100, 900), (200, 1200), (40, 500), (500, 1500)], first_kernel)[0]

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
            advance = advance_in_bin(random, step % 16)
        if group == 1:
            row_advance = 0
        else:
            row_advance = 1 if step % 4 == group % 4 or random.below(100) < 25 else 0
        steps.append((pattern, step_sideband(advance, row_advance)))
    return config, steps


def scenario_plain():
    random = Random(3)
    # no pattern whose payload has zero words, so a cut frame never looks whole
    order = [1, 3, 4, 5, 6, 2, 4, 1]
    steps = []
    for step in range(160):
        pattern = order[(3 * step + step // 8) % 8]
        row_advance = 1 if random.below(100) < 50 else 0
        steps.append((pattern, step_sideband(advance_in_bin(random, random.below(16)), row_advance)))
    return {}, steps


# DIRECTED STEPS
# Step 6 of the directed scenario puts chosen beamlets one below 2^18 in their five-term sum, so a product
# that comes out one too high moves the scale index from 0 to 1. A product's low partial product (weight
# bits 5:0) is even when the gray level behind it is even, because every weight and the level energy are
# odd, so the targets cycle through the five terms with an even gray level in each. Step 4 deposits
# nothing, so step 5 sees only north terms and its gray levels follow the doses. The base is zero
# before step 8.
CRAFT_LEVEL_ENERGY = 3
CRAFT_BIN = 13
CRAFT_ADVANCE = 1 << (CRAFT_BIN - 1)
CRAFT_WEIGHTS = (1147, 3381, 3381, 3791, 1649)      # self, west, east, south, north
CRAFT_TOTAL = (1 << 18) - 1
CRAFT_SCALE = {0: 0x8000, 1: 0x5000, 2: 0x7000, 3: 0x4000}
CRAFT_PATTERNS = (RANDOM_PATTERNS, RANDOM_PATTERNS + 1)


def craft_gray(dose, scale):
    return min(15, (((dose * scale) >> 15) + 8) >> 4)


def craft_dose(gray, scale):
    for dose in range(256):
        if craft_gray(dose, scale) == gray:
            return dose
    return None


def craft_scale(index):
    return CRAFT_SCALE.get(index, rm.SCALE_RESET)


def craft_combinations():
    """Gray levels (self, west, east, south, north) whose weighted sum is exactly the crafted total."""
    target = CRAFT_TOTAL // CRAFT_LEVEL_ENERGY
    assert target * CRAFT_LEVEL_ENERGY == CRAFT_TOTAL
    found = []
    for own in range(16):
        for west in range(16):
            for south in range(16):
                for north in range(16):
                    rest = target - (own * CRAFT_WEIGHTS[0] + west * CRAFT_WEIGHTS[1]
                                     + south * CRAFT_WEIGHTS[3] + north * CRAFT_WEIGHTS[4])
                    if rest >= 0 and rest % CRAFT_WEIGHTS[2] == 0 and rest // CRAFT_WEIGHTS[2] < 16:
                        found.append((own, west, rest // CRAFT_WEIGHTS[2], south, north))
    return found


@functools.lru_cache(maxsize=None)
def craft_patterns():
    """Doses of the step before the crafted one and of the crafted step, and the crafted beamlets."""
    random = Random(77)
    combinations = craft_combinations()
    before = [0] * rm.BEAMLETS
    crafted = [0] * rm.BEAMLETS
    targets = []
    target_gray = craft_gray(255, craft_scale(CRAFT_TOTAL >> 18))
    for lane in range(rm.LANES):
        for block_column in range(32):
            column = rm.LANE_COLUMNS * lane + 4 * block_column + 1
            above_gray = 0         # crafted step's gray of the target two rows up
            above_south = 0        # previous step's gray of the supplier row
            for row in (1, 3, 5, 7):
                # The supplier row above the target gives the north gray. Its own sum has the target
                # two rows up as north, its previous gray as self and the target's previous gray as south.
                chosen = None
                for attempt in range(5):
                    term = (block_column + 2 * row + attempt) % 5
                    options = [grays for grays in combinations
                               if grays[term] % 2 == 0 and (row < 7 or grays[3] == 0)]
                    start = random.below(len(options)) if options else 0
                    for offset in range(len(options)):
                        grays = options[(start + offset) % len(options)]
                        supplier_total = CRAFT_LEVEL_ENERGY * (above_south * CRAFT_WEIGHTS[0]
                                                               + grays[0] * CRAFT_WEIGHTS[3]
                                                               + above_gray * CRAFT_WEIGHTS[4])
                        supplier_dose = craft_dose(grays[4], craft_scale(min(63, supplier_total >> 18)))
                        if supplier_dose is not None:
                            chosen = (grays, supplier_dose)
                            break
                    if chosen:
                        break
                if chosen is None:
                    raise SystemExit("no crafted sum for row %d column %d" % (row, column))
                grays, supplier_dose = chosen
                own, west, east, south = grays[:4]
                beamlet = rm.COLUMNS * row + column
                before[beamlet] = craft_dose(own, rm.SCALE_RESET)
                before[beamlet - 1] = craft_dose(west, rm.SCALE_RESET)
                before[beamlet + 1] = craft_dose(east, rm.SCALE_RESET)
                if row < 7:
                    before[beamlet + rm.COLUMNS] = craft_dose(south, rm.SCALE_RESET)
                crafted[beamlet - rm.COLUMNS] = supplier_dose
                crafted[beamlet] = 255
                above_gray = target_gray
                above_south = south
                targets.append((row, column, grays))
    return rm.encode_doses(before), rm.encode_doses(crafted), tuple(targets)


def scenario_directed():
    random = Random(5)
    config = {0: [], 4: []}

    # Hot blocks: heat of 1,000 to 5,000 a step sets the upper heat bits without reaching any clamp, and
    # the base of steps 8 to 11 stays inside the scale table. The centre weight (42) has bit 1 set, which
    # no other unsaturated pass uses, and merged cells from 4,000 up carry bit 11 into it.
    config[0].append((rm.ADDR_LEVEL_ENERGY, 6000))
    config[0].append((rm.ADDR_COARSE_KERN, 0x02082A))
    config[0] += kernel_writes(random, [(300, 1400), (80, 700), (60, 600), (200, 1100)])[0]
    for index in range(64):
        value = CRAFT_SCALE.get(index, 0x9000 - 0x180 * (index % 5) - (0x1800 if index % 2 else 0))
        config[0].append((rm.ADDR_SCALE + index, value))

    config[4].append((rm.ADDR_LEVEL_ENERGY, CRAFT_LEVEL_ENERGY))
    values = kernel_writes(random, [(2048, 4095)] * 4)[1]
    for weight_class, weight in zip((0, 1, 2, 3), CRAFT_WEIGHTS[:2] + CRAFT_WEIGHTS[3:]):
        entry = 48 if weight_class == 3 else 16 * weight_class + CRAFT_BIN
        values[entry] = weight
    config[4] += [(rm.ADDR_KERNEL + entry, value) for entry, value in sorted(values.items())]

    patterns = [1, 4, 5, 3, 0, CRAFT_PATTERNS[0], CRAFT_PATTERNS[1], 1, 6, 3, 1, 4, 5, 1, 3, 6]
    advances = [0, 16384, 1024, 2048, 100, 7, CRAFT_ADVANCE, 8192, 30000, 1, 5000, 600, 12000, 3, 20000, 300]
    row_advances = [0, 0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0, 1, 1, 0, 0]
    steps = [(pattern, step_sideband(advance, row_advance))
             for pattern, advance, row_advance in zip(patterns, advances, row_advances)]
    return config, steps


SCENARIOS = {
    "main": scenario_main,
    "plain": scenario_plain,
    "directed": scenario_directed,
}

# steps whose payload words are kept; the others are checked by CRC
FULL_STEPS = {"main": 16, "plain": 160, "directed": 16}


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
        if pattern == CRAFT_PATTERNS[1] and not faults:
            check_crafted_sums(model, step)
        payloads.append(rm.payload_words(gray))
        stamps.append(model.now)
    return config, steps, payloads, stamps, model


def check_crafted_sums(model, step):
    missed = [(row, column) for row, column, grays in craft_patterns()[2]
              if model.sums[rm.COLUMNS * row + column] != CRAFT_TOTAL]
    if missed:
        raise SystemExit("step %d misses %d crafted sums, first at %s" % (step, len(missed), missed[0]))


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

    patterns = [dose_pattern(index) for index in range(RANDOM_PATTERNS)] + list(craft_patterns()[:2])
    os.makedirs(arguments.out, exist_ok=True)
    write_hex(os.path.join(arguments.out, "dose_patterns.hex"), 16,
              [len(patterns)] + [word for pattern in patterns for word in pattern])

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
