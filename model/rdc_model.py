# RDC reference model

LANES = 2
WORD_MASK = 0xFFFFFFFF
SIGN_BIT = 0x80000000
FP32_CANONICAL_NAN = 0x7FC00000
FP32_INFINITY = 0x7F800000

BANKS = 4
SRAM_WORDS = 256
BUFFER_WORDS = BANKS * SRAM_WORDS

# Compute opcodes
OP_ADD = 0
OP_SUB = 1
OP_AND = 2
OP_OR = 3
OP_XOR = 4
OP_SHL = 5
OP_SHR = 6
OP_SRA = 7
OP_MIN = 8
OP_MAX = 9
OP_CMPLT = 10
OP_CMPEQ = 11
OP_FMUL = 12
OP_FMAC = 13

# Banking modes
BANKING_LINEAR = 0
BANKING_STRIDED = 1
BANKING_DUPLICATED = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# FP32 fields

def fp32_exponent(word):
    return (word >> 23) & 0xFF


def fp32_fraction(word):
    return word & 0x7FFFFF


def fp32_is_nan(word):
    return fp32_exponent(word) == 0xFF and fp32_fraction(word) != 0


def fp32_is_infinity(word):
    return word & 0x7FFFFFFF == FP32_INFINITY


def fp32_is_zero(word):
    return word & 0x7FFFFFFF == 0


def flush_subnormal(word):
    word &= WORD_MASK
    if fp32_exponent(word) == 0:
        return word & SIGN_BIT
    return word


# BF16 multiply

def bf16_multiply(a_word, b_word):
    a = a_word & 0xFFFF
    b = b_word & 0xFFFF
    sign = ((a ^ b) & 0x8000) << 16
    a_exponent = (a >> 7) & 0xFF
    b_exponent = (b >> 7) & 0xFF
    a_fraction = a & 0x7F
    b_fraction = b & 0x7F

    # Classify inputs after flushing subnormals
    if (a_exponent == 0xFF and a_fraction) or (b_exponent == 0xFF and b_fraction):
        return FP32_CANONICAL_NAN
    a_zero = a_exponent == 0
    b_zero = b_exponent == 0
    if a_exponent == 0xFF or b_exponent == 0xFF:
        if a_zero or b_zero:
            return FP32_CANONICAL_NAN
        return sign | FP32_INFINITY
    if a_zero or b_zero:
        return sign

    # Multiply significands, exact in 16 bits
    product = (0x80 | a_fraction) * (0x80 | b_fraction)
    exponent = a_exponent + b_exponent - 127
    if product >= 1 << 15:
        exponent += 1
        significand = product << 8
    else:
        significand = product << 9

    # Saturate or flush out-of-range exponents
    if exponent >= 0xFF:
        return sign | FP32_INFINITY
    if exponent <= 0:
        return sign
    return sign | (exponent << 23) | (significand & 0x7FFFFF)


# FP32 add

def fp32_add(a_word, b_word):
    a = flush_subnormal(a_word)
    b = flush_subnormal(b_word)

    # Special operands
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_CANONICAL_NAN
    if fp32_is_infinity(a):
        if fp32_is_infinity(b) and (a ^ b) & SIGN_BIT:
            return FP32_CANONICAL_NAN
        return a
    if fp32_is_infinity(b):
        return b
    if fp32_is_zero(a) and fp32_is_zero(b):
        return a & b
    if fp32_is_zero(a):
        return b
    if fp32_is_zero(b):
        return a

    # Exact sum in units of 2^-149
    total = _fp32_units(a) + _fp32_units(b)
    if total == 0:
        return 0
    sign = SIGN_BIT if total < 0 else 0
    magnitude = abs(total)

    # Every normal operand is a multiple of 2^-149, so a sum below
    # 2^-126 is exact and needs no rounding before it is flushed.
    if magnitude < 1 << 23:
        return sign

    # Round to 24 bits, nearest even
    shift = magnitude.bit_length() - 24
    significand = magnitude >> shift
    if shift > 0:
        remainder = magnitude - (significand << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1

    exponent = shift + 1
    if exponent >= 0xFF:
        return sign | FP32_INFINITY
    return sign | (exponent << 23) | (significand & 0x7FFFFF)


def _fp32_units(word):
    exponent = fp32_exponent(word)
    value = (0x800000 | fp32_fraction(word)) << (exponent - 1)
    if word & SIGN_BIT:
        return -value
    return value


# Accumulate and lane operations

def fmac_lane(a_words, b_words):
    partial = [0, 0]
    for k, (a, b) in enumerate(zip(a_words, b_words)):
        partial[k % 2] = fp32_add(partial[k % 2], bf16_multiply(a, b))
    return fp32_add(partial[0], partial[1])


def reduce_lanes(lane_results):
    total = lane_results[0]
    for word in lane_results[1:]:
        total = fp32_add(total, word)
    return total


def rotate_lanes(lane_words, shift):
    lanes = len(lane_words)
    rotated = [0] * lanes
    for lane, word in enumerate(lane_words):
        rotated[(lane + shift) % lanes] = word
    return rotated


# Integer ALU

def alu(opcode, a, b):
    opcode &= 0xF
    a &= WORD_MASK
    b &= WORD_MASK
    amount = b & 0x1F
    if opcode == OP_SUB:
        return (a - b) & WORD_MASK
    if opcode == OP_AND:
        return a & b
    if opcode == OP_OR:
        return a | b
    if opcode == OP_XOR:
        return a ^ b
    if opcode == OP_SHL:
        return (a << amount) & WORD_MASK
    if opcode == OP_SHR:
        return a >> amount
    if opcode == OP_SRA:
        return (signed(a, 32) >> amount) & WORD_MASK
    if opcode == OP_MIN:
        return a if signed(a, 32) <= signed(b, 32) else b
    if opcode == OP_MAX:
        return a if signed(a, 32) >= signed(b, 32) else b
    if opcode == OP_CMPLT:
        return int(signed(a, 32) < signed(b, 32))
    if opcode == OP_CMPEQ:
        return int(a == b)
    if opcode == OP_FMUL:
        return bf16_multiply(a, b)
    if opcode == OP_FMAC:
        raise ValueError("FMAC has no single-firing result, use compute()")
    return (a + b) & WORD_MASK


# Compute unit

def compute(opcode, a_vectors, b_operands, accumulate_count=1, reduce=False,
            shift=0, lanes=LANES):
    """Results of a firing sequence, one list of lane words per result.

    A b operand that is an int is a scalar broadcast to every lane. With
    reduce, lane 0 holds the sum and the other lanes are zero, as in a
    vector flit. An incomplete final accumulation makes no result.
    """
    opcode &= 0xF
    a_vectors = [list(vector) for vector in a_vectors]
    b_vectors = [[operand] * lanes if isinstance(operand, int) else list(operand)
                 for operand in b_operands]
    for vector in a_vectors + b_vectors:
        if len(vector) != lanes:
            raise ValueError("operand vector has the wrong lane count")
    shift %= lanes

    # Lane operations
    if opcode != OP_FMAC:
        return [rotate_lanes([alu(opcode, a, b) for a, b in zip(a_vector, b_vector)], shift)
                for a_vector, b_vector in zip(a_vectors, b_vectors)]

    # Accumulations
    count = accumulate_count & 0xFFFF or 1
    firings = min(len(a_vectors), len(b_vectors))
    results = []
    for start in range(0, firings - count + 1, count):
        a_group = a_vectors[start:start + count]
        b_group = b_vectors[start:start + count]
        lane_results = [fmac_lane([vector[lane] for vector in a_group],
                                  [vector[lane] for vector in b_group])
                        for lane in range(lanes)]
        if reduce:
            results.append([reduce_lanes(lane_results)] + [0] * (lanes - 1))
        else:
            results.append(rotate_lanes(lane_results, shift))
    return results


def pack_lanes(lane_words):
    packed = 0
    for lane, word in enumerate(lane_words):
        packed |= (word & WORD_MASK) << (32 * lane)
    return packed


def unpack_lanes(packed, lanes=LANES):
    return [(packed >> (32 * lane)) & WORD_MASK for lane in range(lanes)]


def result_flits(result, reduce=False, scalar_network=False):
    if not scalar_network:
        return [pack_lanes(result)]
    if reduce:
        return [result[0]]
    return list(result)


# Banking

def buffer_size(banking):
    if banking & 3 == BANKING_DUPLICATED:
        return BUFFER_WORDS // 2
    return BUFFER_WORDS


def lane_addresses(address, banking, lane_stride=0, lanes=LANES):
    banking &= 3
    size = buffer_size(banking)
    if banking == BANKING_DUPLICATED and lanes != 2:
        raise ValueError("duplicated banking is defined for two lanes")
    step = lane_stride & 0xFF if banking == BANKING_STRIDED else 1
    return [(address + lane * step) % size for lane in range(lanes)]


def bank_map(word_address, banking, lane=0):
    banking &= 3
    if banking == BANKING_DUPLICATED:
        return 2 * lane + word_address % 2, word_address // 2
    return word_address % BANKS, word_address // BANKS


class Buffer:
    def __init__(self):
        self.banks = [[0] * SRAM_WORDS for _ in range(BANKS)]

    def write(self, address, lane_words, banking, lane_stride=0):
        banking &= 3
        addresses = lane_addresses(address, banking, lane_stride, len(lane_words))
        claimed = set()

        # Duplicated banking writes both copies of every word
        for lane, (word_address, word) in enumerate(zip(addresses, lane_words)):
            if banking == BANKING_DUPLICATED:
                targets = [bank_map(word_address, banking, copy) for copy in (0, 1)]
            else:
                targets = [bank_map(word_address, banking, lane)]

            # Lower lanes own a shared bank, so the higher lane is dropped
            for bank, row in targets:
                if bank in claimed:
                    continue
                claimed.add(bank)
                self.banks[bank][row] = word & WORD_MASK

    def read(self, address, banking, lane_stride=0, lanes=LANES):
        banking &= 3
        addresses = lane_addresses(address, banking, lane_stride, lanes)
        bank_rows = {}
        lane_words = []
        for lane, word_address in enumerate(addresses):
            bank, row = bank_map(word_address, banking, lane)
            row = bank_rows.setdefault(bank, row)
            lane_words.append(self.banks[bank][row])
        return lane_words


# Address generator

def address_pass(base, counts, strides, banking=BANKING_LINEAR):
    size = buffer_size(banking)
    count0, count1, count2 = [(count & 0x7FF) or 1 for count in counts]
    stride0, stride1, stride2 = [signed(stride, 11) for stride in strides]
    base &= 0x3FF
    addresses = []
    for c2 in range(count2):
        for c1 in range(count1):
            for c0 in range(count0):
                addresses.append((base + c0 * stride0 + c1 * stride1 + c2 * stride2) % size)
    return addresses


# Workload

def workload_tile_results(a_rows, b_blocks, lanes=LANES):
    """C[j][m][lane] for one tile, from A[m][k] and B[j][k][lane]."""
    results = []
    for block in b_blocks:
        block_results = []
        for row in a_rows:
            block_results.append([fmac_lane([b_vector[lane] for b_vector in block], row)
                                  for lane in range(lanes)])
        results.append(block_results)
    return results
