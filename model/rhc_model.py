"""Bit-exact reference model of Kalausi-RHC, independent of cycle timing."""

ROWS = 8
COLUMNS = 512
LANES = 4
LANE_COLUMNS = 128
BEAMLETS = ROWS * COLUMNS
STEP_WORDS = 512
MAP_ROWS = 64
MAP_COLUMNS = 64
PAYLOAD_WORDS = 410

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1

# REGISTER MAP
ADDR_ID = 0x000
ADDR_LEVEL_ENERGY = 0x002
ADDR_COARSE_KERN = 0x003
ADDR_STATUS = 0x004
ADDR_DROPPED = 0x005
ADDR_STEPS = 0x006
ADDR_STAMP = 0x007
ADDR_KERNEL = 0x100
ADDR_SCALE = 0x200

ID_VALUE = 0x52484301
LEVEL_ENERGY_RESET = 0x0100
COARSE_KERN_RESET = 0x081C40
SCALE_RESET = 0x8000

ADVANCE_MASK = 0x7FFF
ROW_ADVANCE_BIT = 15

HEADER_TAG = 0xA7
HEADER_MARK = 0x5A3C

# Faults that the case generator injects to show that its scenarios are sensitive
FAULTS = (
    "no_north",
    "no_lane_edge",
    "stale_block_edge",
    "bin_shift",
    "no_index_clamp",
    "no_gray_clamp",
    "no_accumulator_clamp",
    "no_merge_clamp",
    "no_pass_clamp",
    "ring_without_seam",
    "no_row_clear",
    "no_row_advance",
    "base_one_group_early",
    "base_column_swap",
    "drain_block_stamp",
    "level_energy_byte",
    "corner_as_edge",
    "north_low_bit",
    "heat_bit11",
    "kernel_bit7",
    "centre_product_bit",
)


def time_bin(elapsed):
    elapsed &= MASK32
    if elapsed == 0:
        return 0
    return min(15, elapsed.bit_length())


def decode_doses(words):
    """Input words of one step to doses in plate order (index 512 r + c)."""
    if len(words) != STEP_WORDS:
        raise ValueError("a step has 512 input words")
    doses = [0] * BEAMLETS
    for position, word in enumerate(words):
        row = (position >> 3) & 3
        column_in_lane = 8 * (position >> 5) + (position & 7)
        for lane in range(LANES):
            column = LANE_COLUMNS * lane + column_in_lane
            doses[COLUMNS * row + column] = (word >> (16 * lane)) & 0xFF
            doses[COLUMNS * (row + 4) + column] = (word >> (16 * lane + 8)) & 0xFF
    return doses


def encode_doses(doses):
    """Doses in plate order to the 512 input words of one step."""
    words = []
    for position in range(STEP_WORDS):
        row = (position >> 3) & 3
        column_in_lane = 8 * (position >> 5) + (position & 7)
        word = 0
        for lane in range(LANES):
            column = LANE_COLUMNS * lane + column_in_lane
            word |= doses[COLUMNS * row + column] << (16 * lane)
            word |= doses[COLUMNS * (row + 4) + column] << (16 * lane + 8)
        words.append(word)
    return words


def header_word(step_number):
    return (HEADER_TAG << 32) | ((step_number & MASK16) << 16) | HEADER_MARK


def payload_words(gray):
    """Gray levels in plate order to the 410 payload words."""
    stream = 0
    for index in range(BEAMLETS - 1, -1, -1):
        stream = (stream << 4) | gray[index]
    return [(stream >> (40 * k)) & MASK40 for k in range(PAYLOAD_WORDS)]


def frame_words(step_number, gray):
    return [header_word(step_number)] + payload_words(gray)


class Config:
    """Register contents on clk, as a core reset leaves them."""

    def __init__(self):
        self.level_energy = LEVEL_ENERGY_RESET
        self.coarse_kern = COARSE_KERN_RESET
        self.kernel = [[0] * 16 for _ in range(4)]
        self.scale = [SCALE_RESET] * 64

    @property
    def weights(self):
        return (self.coarse_kern & 0xFF, (self.coarse_kern >> 8) & 0xFF, (self.coarse_kern >> 16) & 0xFF)

    def write(self, address, data):
        data &= MASK32
        if address == ADDR_LEVEL_ENERGY:
            self.level_energy = data & 0xFFFF
        elif address == ADDR_COARSE_KERN:
            self.coarse_kern = data & 0xFFFFFF
        elif ADDR_KERNEL <= address < ADDR_KERNEL + 64:
            offset = address - ADDR_KERNEL
            self.kernel[offset >> 4][offset & 15] = data & 0xFFF
        elif ADDR_SCALE <= address < ADDR_SCALE + 64:
            self.scale[address - ADDR_SCALE] = data & 0xFFFF

    def read(self, address):
        """Read value of a register that does not move with traffic, else None."""
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_LEVEL_ENERGY:
            return self.level_energy
        if address == ADDR_COARSE_KERN:
            return self.coarse_kern
        if address in (ADDR_STATUS, ADDR_DROPPED, ADDR_STEPS, ADDR_STAMP):
            return None
        return 0


class Coverage:
    def __init__(self):
        self.counts = {}

    def add(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount


class Model:
    """State of one chip from the end of a core reset."""

    def __init__(self, faults=()):
        self.faults = set(faults)
        unknown = self.faults - set(FAULTS)
        if unknown:
            raise ValueError("unknown fault %s" % sorted(unknown))
        self.coverage = Coverage()
        self.reset()

    def reset(self):
        self.config = Config()
        self.energy = [0] * BEAMLETS
        self.stamp = [0] * BEAMLETS
        self.now = 0
        self.step = 0
        self.coarse_map = [[0] * MAP_COLUMNS for _ in range(MAP_ROWS)]
        self.current_row = 0
        self.accumulator = [0] * MAP_COLUMNS
        self.group_advance = False
        self.base_sets = {}
        self.sums = [0] * BEAMLETS

    def write_register(self, address, data):
        self.config.write(address, data)

    # LOCAL TEMPERATURE
    def _term(self, energy, stamp, weight_class):
        elapsed = (self.now - stamp) & MASK32
        bin_index = time_bin(elapsed)
        if "bin_shift" in self.faults and bin_index > 0:
            bin_index = min(15, bin_index + 1)
        self.coverage.add("bin%d_class%d" % (bin_index, weight_class), 1 if energy else 0)
        weight = self.config.kernel[weight_class][bin_index]
        if "kernel_bit7" in self.faults and weight_class == 1 and bin_index == 12:
            weight &= ~0x80
        return energy * weight

    def base_for_step(self, step):
        group = (step >> 2) - 2
        if "base_one_group_early" in self.faults:
            group += 1
        if step < 8 or group not in self.base_sets:
            return [0] * MAP_COLUMNS
        return self.base_sets[group]

    def flash_step(self, words, dose_step):
        """Runs one flash step and returns its gray levels in plate order."""
        doses = decode_doses(words)
        coverage = self.coverage
        config = self.config
        faults = self.faults

        previous_now = self.now
        self.now = (self.now + (dose_step & ADVANCE_MASK)) & MASK32
        row_advance = (dose_step >> ROW_ADVANCE_BIT) & 1
        now = self.now
        base = self.base_for_step(self.step)
        if "base_column_swap" in faults:
            base = base[::-1]

        old_energy = self.energy
        old_stamp = self.stamp
        new_energy = [0] * BEAMLETS
        new_stamp = [now] * BEAMLETS
        gray = [0] * BEAMLETS
        self.sums = [0] * BEAMLETS
        level_energy = config.level_energy
        if "level_energy_byte" in faults:
            level_energy &= 0xFF
        scale_table = config.scale
        north_weight = config.kernel[3][0]

        for row in range(ROWS):
            for column in range(COLUMNS):
                index = COLUMNS * row + column
                sum5 = self._term(old_energy[index], old_stamp[index], 0)
                if column > 0:
                    if "no_lane_edge" in faults and column % LANE_COLUMNS == 0:
                        pass
                    elif "stale_block_edge" in faults and column % 8 == 0:
                        sum5 += self._term(old_energy[index], old_stamp[index], 1)
                    else:
                        sum5 += self._term(old_energy[index - 1], old_stamp[index - 1], 1)
                if column < COLUMNS - 1:
                    if not ("no_lane_edge" in faults and column % LANE_COLUMNS == LANE_COLUMNS - 1):
                        sum5 += self._term(old_energy[index + 1], old_stamp[index + 1], 1)
                if row < ROWS - 1:
                    sum5 += self._term(old_energy[index + COLUMNS], old_stamp[index + COLUMNS], 2)
                if row > 0 and "no_north" not in faults:
                    north = new_energy[index - COLUMNS]
                    coverage.add("bin0_class3", 1 if north else 0)
                    sum5 += north * north_weight
                    if "north_low_bit" in faults:
                        # the multiplier's low partial product (weight bits 5:0) with bit 0 inverted
                        sum5 += -1 if (north * (north_weight & 63)) & 1 else 1

                self.sums[index] = sum5
                block_base = base[column >> 3]
                temp = (sum5 >> 12) + block_base
                if block_base:
                    coverage.add("base_nonzero")
                scale_index = temp >> 6
                if scale_index > 63:
                    coverage.add("index_clamp")
                    scale_index = scale_index & 63 if "no_index_clamp" in faults else 63
                coverage.add("index%d" % scale_index)
                corrected = (doses[index] * scale_table[scale_index]) >> 15
                level = (corrected + 8) >> 4
                if level > 15:
                    coverage.add("gray_clamp")
                    level = level & 15 if "no_gray_clamp" in faults else 15
                gray[index] = level
                new_energy[index] = level * level_energy

        if "drain_block_stamp" in faults:
            # Slot B's last block (rows 4 to 7, block 15 of every lane) keeps the old stamp
            for row in range(4, ROWS):
                for lane in range(LANES):
                    for offset in range(8):
                        new_stamp[COLUMNS * row + LANE_COLUMNS * lane + 120 + offset] = previous_now

        self.energy = new_energy
        self.stamp = new_stamp
        self._coarse_step(new_energy, row_advance)
        self.step += 1
        return gray

    # COARSE MAP
    def heat_values(self, energy):
        heat = [0] * MAP_COLUMNS
        for row in range(ROWS):
            offset = COLUMNS * row
            for column in range(COLUMNS):
                heat[column >> 3] += energy[offset + column]
        result = []
        for column, total in enumerate(heat):
            value = total >> 10
            if "heat_bit11" in self.faults and column >> 4 == 2:
                value &= ~0x800
            if value > MASK16:
                self.coverage.add("heat_clamp")
                value = MASK16
            result.append(value)
        return result

    def _coarse_step(self, energy, row_advance):
        for column, value in enumerate(self.heat_values(energy)):
            total = self.accumulator[column] + value
            if total > MASK16:
                self.coverage.add("accumulator_clamp")
                if "no_accumulator_clamp" not in self.faults:
                    total = MASK16
                total &= MASK16
            self.accumulator[column] = total
        if row_advance:
            self.group_advance = True
        if self.step % 4 == 3:
            self._end_group(self.step >> 2)

    def _end_group(self, group):
        cells = self.coarse_map
        row = cells[self.current_row]

        # Merge
        for column in range(MAP_COLUMNS):
            total = row[column] + self.accumulator[column]
            if total > MASK16:
                self.coverage.add("merge_clamp")
                if "no_merge_clamp" not in self.faults:
                    total = MASK16
                total &= MASK16
            row[column] = total
        self.accumulator = [0] * MAP_COLUMNS

        # Advance
        if self.group_advance and "no_row_advance" not in self.faults:
            self.current_row = (self.current_row + 1) % MAP_ROWS
            if self.current_row == 0:
                self.coverage.add("ring_wrap")
            if "no_row_clear" not in self.faults:
                cells[self.current_row] = [0] * MAP_COLUMNS
        self.group_advance = False

        # Pass in age order, oldest first
        centre_weight, edge_weight, corner_weight = self.config.weights
        by_age = [cells[(self.current_row + 1 + age) % MAP_ROWS] for age in range(MAP_ROWS)]
        zero_row = [0] * MAP_COLUMNS
        new_rows = []
        for age in range(MAP_ROWS):
            if "ring_without_seam" in self.faults:
                older = by_age[(age - 1) % MAP_ROWS]
                newer = by_age[(age + 1) % MAP_ROWS]
            else:
                older = by_age[age - 1] if age > 0 else zero_row
                newer = by_age[age + 1] if age < MAP_ROWS - 1 else zero_row
            middle = by_age[age]
            if any(middle) and (age == 0 or age == MAP_ROWS - 1):
                self.coverage.add("seam_row_nonzero")
            new_row = []
            for column in range(MAP_COLUMNS):
                left = column - 1 if column > 0 else None
                right = column + 1 if column < MAP_COLUMNS - 1 else None
                edges = older[column] + newer[column]
                corners = 0
                if left is not None:
                    edges += middle[left]
                    corners += older[left] + newer[left]
                if right is not None:
                    edges += middle[right]
                    corners += older[right] + newer[right]
                centre = centre_weight * middle[column]
                if "centre_product_bit" in self.faults and column % 4 == 2:
                    # the partial product of weight bit 1 loses cell bit 11
                    centre -= (centre_weight & 2) * (middle[column] & 0x800)
                if "corner_as_edge" in self.faults:
                    value = (centre + edge_weight * (edges + corners)) >> 8
                else:
                    value = (centre + edge_weight * edges + corner_weight * corners) >> 8
                if value > MASK16:
                    self.coverage.add("pass_clamp")
                    if "no_pass_clamp" not in self.faults:
                        value = MASK16
                    value &= MASK16
                new_row.append(value)
            new_rows.append(new_row)
        for age in range(MAP_ROWS):
            cells[(self.current_row + 1 + age) % MAP_ROWS] = new_rows[age]

        # Broadcast
        self.base_sets[group] = list(cells[self.current_row])
        if any(self.base_sets[group]):
            self.coverage.add("base_set_nonzero")

    def history_record(self, row, column):
        index = COLUMNS * row + column
        return (self.stamp[index] << 32) | self.energy[index]
