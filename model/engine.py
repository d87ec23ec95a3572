# Tile engine reference model

ROW_COUNT = 512
ROW_BITS = 256
QUARTER_BITS = 64
DATA_BITS = 58
DATA_MASK = (1 << DATA_BITS) - 1
COUNTER_MASK = 0x3F
VALUE_BITS = 15
VALUE_MASK = 0x7FFF
PROB_TOP = 32768
RAW_HALF = 16384

DERIVE_NONE = 0
DERIVE_HORZ = 1
DERIVE_VERT = 2

# Partition types of AV1 (PARTITION_NONE = 0 .. PARTITION_VERT_4 = 9)
PARTITION_HORZ = 1
PARTITION_VERT = 2
PARTITION_SPLIT = 3
PARTITION_HORZ_A = 4
PARTITION_HORZ_B = 5
PARTITION_VERT_A = 6
PARTITION_VERT_B = 7
PARTITION_HORZ_4 = 8
PARTITION_VERT_4 = 9

# AV1 Bitstream and Decoding Process Specification, section 8.3.2,
# split_or_horz and split_or_vert. The 128x128 alphabet (N = 8) has no
# PARTITION_VERT_4 or PARTITION_HORZ_4, so a term is used only below N.
SPLIT_OR_HORZ_TERMS = (PARTITION_VERT, PARTITION_SPLIT, PARTITION_HORZ_A,
                       PARTITION_VERT_A, PARTITION_VERT_B, PARTITION_VERT_4)
SPLIT_OR_VERT_TERMS = (PARTITION_HORZ, PARTITION_SPLIT, PARTITION_HORZ_A,
                       PARTITION_HORZ_B, PARTITION_VERT_A, PARTITION_HORZ_4)


class Symbol:
    """One symbol word with the out-of-range rules applied."""

    def __init__(self, word):
        self.word = word & 0xFFFFFFFF
        self.row = word & 0x1FF
        field_lane = (word >> 9) & 0x3
        field_size = (word >> 11) & 0xF
        field_symbol = (word >> 15) & 0xF
        self.raw = (word >> 19) & 1
        self.last = (word >> 20) & 1
        derive = (word >> 22) & 0x3
        self.derive = DERIVE_NONE if derive == 3 else derive

        self.size = max(field_size + 1, 2)
        if self.size <= 4:
            self.lane = field_lane
        elif self.size <= 8:
            self.lane = field_lane & 1
        else:
            self.lane = 0

        self.bit = field_symbol & 1
        self.value = min(field_symbol, self.size - 1)

    @property
    def kind(self):
        if self.raw:
            return "raw"
        if self.derive:
            return "derive"
        return "normal"


def make_word(row, lane, size, symbol, raw=0, last=0, derive=0, reserved=0):
    word = row & 0x1FF
    word |= (lane & 0x3) << 9
    word |= ((size - 1) & 0xF) << 11
    word |= (symbol & 0xF) << 15
    word |= (raw & 1) << 19
    word |= (last & 1) << 20
    word |= (derive & 0x3) << 22
    word |= reserved
    return word


# Row layout

def lane_quarters(size, lane):
    if size <= 4:
        return [lane]
    if size <= 8:
        return [2 * lane, 2 * lane + 1]
    return [0, 1, 2, 3]


def read_lane(row_value, size, lane):
    quarters = lane_quarters(size, lane)
    data = 0
    for index, quarter in enumerate(quarters):
        data |= ((row_value >> (QUARTER_BITS * quarter)) & DATA_MASK) << (DATA_BITS * index)
    values = [(data >> (VALUE_BITS * i)) & VALUE_MASK for i in range(size - 1)]
    counter = (row_value >> (QUARTER_BITS * quarters[0] + DATA_BITS)) & COUNTER_MASK
    return values, counter


def write_lane(row_value, size, lane, values, counter):
    quarters = lane_quarters(size, lane)

    # gather lane data
    data = 0
    for index, quarter in enumerate(quarters):
        data |= ((row_value >> (QUARTER_BITS * quarter)) & DATA_MASK) << (DATA_BITS * index)

    # replace the used values only
    for i, value in enumerate(values):
        data &= ~(VALUE_MASK << (VALUE_BITS * i))
        data |= (value & VALUE_MASK) << (VALUE_BITS * i)

    # scatter lane data back
    for index, quarter in enumerate(quarters):
        shift = QUARTER_BITS * quarter
        row_value &= ~(DATA_MASK << shift)
        row_value |= ((data >> (DATA_BITS * index)) & DATA_MASK) << shift

    counter_shift = QUARTER_BITS * quarters[0] + DATA_BITS
    row_value &= ~(COUNTER_MASK << counter_shift)
    row_value |= (counter & COUNTER_MASK) << counter_shift
    return row_value


def clear_counters(row_value):
    for quarter in range(4):
        row_value &= ~(COUNTER_MASK << (QUARTER_BITS * quarter + DATA_BITS))
    return row_value


# Adaptation and derived CDFs

def adapt(values, counter, size, symbol):
    rate = 3 + (counter > 15) + (counter > 31) + min(size.bit_length() - 1, 2)
    updated = []
    for i, value in enumerate(values):
        if i >= symbol:
            value += (PROB_TOP - value) >> rate
        else:
            value -= value >> rate
        updated.append(value)
    return updated, min(counter + 1, 32)


def derive_cdf(values, size, mode):
    terms = SPLIT_OR_HORZ_TERMS if mode == DERIVE_HORZ else SPLIT_OR_VERT_TERMS
    cumulative = list(values) + [PROB_TOP]
    psum = 0
    for term in terms:
        if term < size:
            below = cumulative[term - 1] if term > 0 else 0
            psum += cumulative[term] - below
    return [PROB_TOP - psum]


# Range coder

def split_range(rng, cdf, symbol):
    """u and v of od_ec_encode_q15 for a CDF of N - 1 stored values."""
    last_index = len(cdf)
    inverse = [PROB_TOP - value for value in cdf] + [0]
    high = PROB_TOP if symbol == 0 else inverse[symbol - 1]
    if high < PROB_TOP:
        u = ((rng >> 8) * (high >> 6) >> 1) + 4 * (last_index - (symbol - 1))
    else:
        u = rng
    v = ((rng >> 8) * (inverse[symbol] >> 6) >> 1) + 4 * (last_index - symbol)
    return u, v


class RangeCoder:
    """od_ec_encode_q15, od_ec_enc_normalize and od_ec_enc_done of libaom."""

    def __init__(self):
        self.low = 0
        self.rng = 0x8000
        self.cnt = -9
        self.precarry = []

    def encode(self, cdf, symbol):
        u, v = split_range(self.rng, cdf, symbol)
        rng = u - v
        if not 0 < rng <= 0xFFFF:
            raise ValueError("range out of bounds (invalid CDF %r)" % (cdf,))
        return self.normalize(self.low + self.rng - u, rng)

    def normalize(self, low, rng):
        count = self.cnt
        shift = 16 - rng.bit_length()
        total = count + shift
        emitted = []
        if total >= 0:
            count += 16
            mask = (1 << count) - 1
            if total >= 8:
                emitted.append(low >> count)
                low &= mask
                count -= 8
                mask >>= 8
            emitted.append(low >> count)
            total = count + shift - 24
            low &= mask
        self.low = low << shift
        self.rng = rng << shift
        self.cnt = total
        assert self.low < (1 << 32)
        for entry in emitted:
            assert entry <= 0x1FF
        self.precarry.extend(emitted)
        return emitted

    def done(self):
        count = self.cnt
        total = 10 + count
        mask = 0x3FFF
        end = ((self.low + mask) & ~mask) | (mask + 1)
        emitted = []
        if total > 0:
            keep = (1 << (count + 16)) - 1
            while True:
                emitted.append(end >> (count + 16))
                end &= keep
                total -= 8
                count -= 8
                keep >>= 8
                if total <= 0:
                    break
        for entry in emitted:
            assert entry <= 0x1FF
        self.precarry.extend(emitted)
        return emitted


def propagate_carries(precarry):
    """Carry propagation of od_ec_enc_done over the precarry buffer."""
    output = [0] * len(precarry)
    carry = 0
    for index in range(len(precarry) - 1, -1, -1):
        carry += precarry[index]
        output[index] = carry & 0xFF
        carry >>= 8
    return bytes(output)


# Byte packer

class BytePacker:
    """Hold the last byte that is not 0xFF and count the 0xFF bytes after it."""

    def __init__(self):
        self.held = None
        self.count = 0
        self.output = bytearray()
        self.longest_carried_run = 0
        self.carries = 0

    def push(self, entry):
        byte = entry & 0xFF
        if entry >> 8:
            if self.held is None:
                raise AssertionError("carry with no held byte")
            self.output.append(self.held + 1)
            self.output.extend(b"\x00" * self.count)
            self.carries += 1
            self.longest_carried_run = max(self.longest_carried_run, self.count)
            self.held = None
            self.count = 0
        if byte == 0xFF:
            self.count += 1
            return
        if self.held is not None:
            self.output.append(self.held)
        self.output.extend(b"\xff" * self.count)
        self.held = byte
        self.count = 0

    def finish(self):
        if self.held is not None:
            self.output.append(self.held)
        self.output.extend(b"\xff" * self.count)
        self.held = None
        self.count = 0
        return bytes(self.output)


# Engine

class TileResult:
    def __init__(self):
        self.data = b""
        self.precarry = []
        self.flush_low = 0
        self.symbols = []
        self.trace = []
        self.longest_carried_run = 0
        self.carries = 0


class Engine:
    def __init__(self, rows=None):
        self.rows = list(rows) if rows is not None else [0] * ROW_COUNT

    def load(self, rows):
        for row, value in rows:
            self.rows[row] = value

    def save(self):
        return list(self.rows)

    def code_symbol(self, coder, symbol):
        """Code one symbol; returns (coded value, CDF, row written or None)."""
        if symbol.raw:
            coder.encode([RAW_HALF], symbol.bit)
            return symbol.bit, [RAW_HALF], None

        row_value = self.rows[symbol.row]
        values, counter = read_lane(row_value, symbol.size, symbol.lane)

        if symbol.derive:
            cdf = derive_cdf(values, symbol.size, symbol.derive)
            coder.encode(cdf, symbol.bit)
            return symbol.bit, cdf, None

        coder.encode(values, symbol.value)
        updated, counter = adapt(values, counter, symbol.size, symbol.value)
        merged = write_lane(row_value, symbol.size, symbol.lane, updated, counter)
        self.rows[symbol.row] = merged
        return symbol.value, values, merged

    def run_tile(self, words):
        """Code one tile; the last word must carry the last bit."""
        result = TileResult()
        coder = RangeCoder()
        packer = BytePacker()
        symbols = [Symbol(word) for word in words]
        if not symbols or not symbols[-1].last or any(s.last for s in symbols[:-1]):
            raise ValueError("a tile must end with exactly one last symbol")

        for symbol in symbols:
            start = len(coder.precarry)
            coded, _, merged = self.code_symbol(coder, symbol)
            for entry in coder.precarry[start:]:
                packer.push(entry)
            result.symbols.append(coded)
            written = merged is not None
            result.trace.append((written, symbol.row, self.rows[symbol.row]))

        result.flush_low = coder.low
        for entry in coder.done():
            packer.push(entry)
        result.data = packer.finish()
        result.precarry = list(coder.precarry)
        result.longest_carried_run = packer.longest_carried_run
        result.carries = packer.carries

        # check packer against libaom carry propagation
        reference = propagate_carries(coder.precarry)
        assert result.data == reference, "byte packer differs from carry propagation"
        return result
