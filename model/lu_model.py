# ----------------------------------------------------------------------------
# lu_model.py    Bit-exact Twine-LU arithmetic and panel factorization
# ----------------------------------------------------------------------------

import struct

F32_SIGN       = 0x80000000
F32_MAGNITUDE  = 0x7FFFFFFF
F32_FRACTION   = 0x007FFFFF
BF16_SIGN      = 0x8000

F32_SIGNIFICAND_BITS = 24
F32_EXPONENT_OFFSET  = 150      # value = significand * 2^(exponent - 150)
BF16_EXPONENT_OFFSET = 134      # value = significand * 2^(exponent - 134)
MIN_NORMAL_EXPONENT  = -126
RANGE_LIMIT_EXPONENT = 127      # every value stays below 2^127
RANGE_LIMIT_FIELD    = 254

LEAF_COLUMNS = 8
BEAT_LANES   = 8
SCHUR_DEPTH  = 32
SCHUR_WIDTH  = 32

RECIP_FRACTION_BITS = 26
RECIP_NEWTON_STEPS  = 2


class RangeError(ArithmeticError):
    """Operand or result at or above 2^127, outside the operating range."""


# ============================================================================
# Fields, flush and range
# ============================================================================

def f32_exponent(x):
    return (x >> 23) & 0xFF


def bf16_exponent(b):
    return (b >> 7) & 0xFF


def f32_flush(x):
    if f32_exponent(x) == 0:
        return x & F32_SIGN
    return x


def bf16_flush(b):
    if bf16_exponent(b) == 0:
        return b & BF16_SIGN
    return b


def f32_magnitude(x):
    return f32_flush(x) & F32_MAGNITUDE


def f32_check_range(x):
    if f32_exponent(x) >= RANGE_LIMIT_FIELD:
        raise RangeError(f"FP32 operand {x:08x} outside the operating range")


def bf16_check_range(b):
    if bf16_exponent(b) >= RANGE_LIMIT_FIELD:
        raise RangeError(f"BF16 operand {b:04x} outside the operating range")


# ============================================================================
# Exact values
# ============================================================================
# An exact value is (sign, significand, exponent) standing for
# (-1)^sign * significand * 2^exponent.  A zero has significand 0.

def f32_decode(x):
    f32_check_range(x)
    x = f32_flush(x)
    sign = x >> 31
    exponent = f32_exponent(x)
    if exponent == 0:
        return sign, 0, 0
    return sign, (1 << 23) | (x & F32_FRACTION), exponent - F32_EXPONENT_OFFSET


def bf16_decode(b):
    bf16_check_range(b)
    b = bf16_flush(b)
    sign = b >> 15
    exponent = bf16_exponent(b)
    if exponent == 0:
        return sign, 0, 0
    return sign, (1 << 7) | (b & 0x7F), exponent - BF16_EXPONENT_OFFSET


def leading_exponent(significand, exponent):
    return significand.bit_length() - 1 + exponent


def f32_round(sign, significand, exponent):
    """Round a non-zero exact value once to FP32, nearest even, unbounded exponent."""

    # round to 24 significand bits
    width = significand.bit_length()
    if width > F32_SIGNIFICAND_BITS:
        shift = width - F32_SIGNIFICAND_BITS
        kept = significand >> shift
        dropped = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if dropped > half or (dropped == half and kept & 1):
            kept += 1
        if kept >> F32_SIGNIFICAND_BITS:
            kept >>= 1
            shift += 1
        significand = kept
        exponent += shift
    else:
        significand <<= F32_SIGNIFICAND_BITS - width
        exponent -= F32_SIGNIFICAND_BITS - width

    # flush tiny results, refuse out-of-range ones
    biased = exponent + F32_EXPONENT_OFFSET
    if biased < 1:
        return sign << 31
    if biased >= RANGE_LIMIT_FIELD:
        raise RangeError("FP32 result outside the operating range")
    return (sign << 31) | (biased << 23) | (significand & F32_FRACTION)


# ============================================================================
# Feeder conversion
# ============================================================================

def f32_to_bf16(x):
    f32_check_range(x)
    x = f32_flush(x)
    rounded = (x + 0x7FFF + ((x >> 16) & 1)) >> 16
    bf16_check_range(rounded)
    return rounded


def bf16_negate(b):
    return b ^ BF16_SIGN


def f32_from_bf16(b):
    return b << 16


# ============================================================================
# Processing element
# ============================================================================

def bf16_product(a, b):
    """Exact product of two BF16 operands, flushed below 2^-126."""
    sign_a, significand_a, exponent_a = bf16_decode(a)
    sign_b, significand_b, exponent_b = bf16_decode(b)
    sign = sign_a ^ sign_b
    if significand_a == 0 or significand_b == 0:
        return sign, 0, 0

    significand = significand_a * significand_b
    exponent = exponent_a + exponent_b
    lead = leading_exponent(significand, exponent)
    if lead < MIN_NORMAL_EXPONENT:
        return sign, 0, 0
    if lead >= RANGE_LIMIT_EXPONENT:
        raise RangeError("product outside the operating range")
    return sign, significand, exponent


def exact_sum(terms):
    """Signed integer sum of non-zero exact terms, on the finest exponent."""
    exponent = min(term_exponent for _, _, term_exponent in terms)
    total = 0
    for sign, significand, term_exponent in terms:
        aligned = significand << (term_exponent - exponent)
        total += -aligned if sign else aligned
    return total, exponent


def fma_acc(acc, a_bf16, b_bf16):
    """round_rne(acc + a * b); the A operand arrives already negated."""
    acc_value = f32_decode(acc)
    product = bf16_product(a_bf16, b_bf16)

    # zero operands
    terms = [value for value in (acc_value, product) if value[1] != 0]
    if not terms:
        both_negative = acc_value[0] == 1 and product[0] == 1
        return F32_SIGN if both_negative else 0

    # exact sum, then one rounding
    total, exponent = exact_sum(terms)
    if total == 0:
        return 0
    if leading_exponent(abs(total), exponent) >= RANGE_LIMIT_EXPONENT:
        raise RangeError("sum outside the operating range")
    return f32_round(int(total < 0), abs(total), exponent)


# ============================================================================
# Reciprocal and scale
# ============================================================================

def recip_table_entry(index):
    """floor(2^16 / (2 * index + 257) + 0.5), the Q0.8 estimate of 1/(1 + (2i+1)/256)."""
    divisor = 2 * index + 257
    return ((1 << 17) + divisor) // (2 * divisor)


RECIP_TABLE = [recip_table_entry(index) for index in range(128)]


def fmul(a, r):
    """FP32 scale multiply, round_rne(a * r) with flushed inputs and results."""
    sign_a, significand_a, exponent_a = f32_decode(a)
    sign_r, significand_r, exponent_r = f32_decode(r)
    sign = sign_a ^ sign_r
    if significand_a == 0 or significand_r == 0:
        return sign << 31
    return f32_round(sign, significand_a * significand_r, exponent_a + exponent_r)


def recip_fixed(fraction):
    """Table seed and Newton steps on the Q1.26 significand; returns y2."""
    index = fraction >> 16
    one = 1 << RECIP_FRACTION_BITS

    # Q1.26 significand and seed
    m = ((1 << 23) | fraction) << 3
    y = RECIP_TABLE[index] << 18

    # Newton steps y = y * (2 - m * y)
    for _ in range(RECIP_NEWTON_STEPS):
        product = (m * y) >> RECIP_FRACTION_BITS
        correction = 2 * one - product
        y = (y * correction) >> RECIP_FRACTION_BITS
    return y


def recip(p):
    """Reciprocal of a normal, non-zero FP32 pivot."""
    f32_check_range(p)
    p = f32_flush(p)
    exponent = f32_exponent(p)
    if exponent == 0:
        raise ValueError("a zero pivot has no reciprocal")
    sign = p >> 31

    y = recip_fixed(p & F32_FRACTION)

    # normalise and pack
    lead = y.bit_length() - 1
    significand = y >> (lead - 23)
    biased = 254 - exponent - (RECIP_FRACTION_BITS - lead)
    if biased < 1:
        return sign << 31
    return (sign << 31) | (biased << 23) | (significand & F32_FRACTION)


# ============================================================================
# Panel factorization
# ============================================================================

class FactorState:
    def __init__(self, width, trace):
        self.pivots = [0] * width
        self.singular = False
        self.first_singular = 0
        self.trace = trace


def factor(panel, rows, width, trace=None):
    """Recursive LU of a rows x width panel of FP32 patterns, in place on a copy.

    Returns (panel_out, pivots, singular, first_singular).  When trace is a
    list, every leaf column appends (column, candidates, pivot_row) with the
    candidates as seen by the pivot search (rows column..rows-1).
    """
    if width not in (8, 16, 32, 64):
        raise ValueError(f"width {width} not supported")
    if rows % 8 or not width <= rows <= 256:
        raise ValueError(f"rows {rows} not supported for width {width}")

    a = [list(row[:width]) for row in panel[:rows]]
    state = FactorState(width, trace)
    factor_node(a, rows, 0, width, state)
    return a, state.pivots, state.singular, state.first_singular


def factor_node(a, rows, first, count, state):
    if count == LEAF_COLUMNS:
        factor_leaf(a, rows, first, state)
        return

    half = count // 2
    factor_node(a, rows, first, half, state)
    solve_triangular(a, first, half)
    update_schur(a, rows, first, half)
    factor_node(a, rows, first + half, half, state)


def search_pivot(a, rows, column):
    """Largest flushed magnitude in rows column..rows-1, ties to the lowest row."""
    pivot_row = column
    largest = f32_magnitude(a[column][column])
    for row in range(column + 1, rows):
        magnitude = f32_magnitude(a[row][column])
        if magnitude > largest:
            pivot_row = row
            largest = magnitude
    return pivot_row, largest


def factor_leaf(a, rows, first, state):
    last = first + LEAF_COLUMNS
    for k in range(first, last):

        # pivot search
        pivot_row, largest = search_pivot(a, rows, k)
        state.pivots[k] = pivot_row
        if state.trace is not None:
            candidates = [a[row][k] for row in range(k, rows)]
            state.trace.append((k, candidates, pivot_row))

        # row swap across the full panel width
        if pivot_row != k:
            a[k], a[pivot_row] = a[pivot_row], a[k]

        # zero pivot: column left unscaled, no rank-one update
        if largest == 0:
            if not state.singular:
                state.singular = True
                state.first_singular = k
            continue

        # reciprocal and scale
        reciprocal = recip(a[k][k])
        for row in range(k + 1, rows):
            a[row][k] = fmul(a[row][k], reciprocal)

        # rank-one update of the leaf
        u_operands = [f32_to_bf16(a[k][column]) for column in range(k + 1, last)]
        for row in range(k + 1, rows):
            l_operand = bf16_negate(f32_to_bf16(a[row][k]))
            for offset, u_operand in enumerate(u_operands):
                column = k + 1 + offset
                a[row][column] = fma_acc(a[row][column], l_operand, u_operand)


def solve_triangular(a, first, half):
    """U12 = L11^-1 A12, row by row so that every u[t][j] used is finished."""
    right = range(first + half, first + 2 * half)
    for row in range(first, first + half):
        l_operands = [bf16_negate(f32_to_bf16(a[row][t])) for t in range(first, row)]
        for column in right:
            value = a[row][column]
            for offset, l_operand in enumerate(l_operands):
                value = fma_acc(value, l_operand, f32_to_bf16(a[first + offset][column]))
            a[row][column] = value


def update_schur(a, rows, first, half):
    """A22 -= L21 U12 over the rows below the node's left half."""
    depth = range(first, first + half)
    right = range(first + half, first + 2 * half)
    u_columns = {column: [f32_to_bf16(a[t][column]) for t in depth] for column in right}
    for row in range(first + half, rows):
        l_operands = [bf16_negate(f32_to_bf16(a[row][t])) for t in depth]
        for column in right:
            value = a[row][column]
            for l_operand, u_operand in zip(l_operands, u_columns[column]):
                value = fma_acc(value, l_operand, u_operand)
            a[row][column] = value


# ============================================================================
# Schur update command
# ============================================================================

def schur(l_rows, u_rows, c_rows):
    """C -= L U with L R x 32, U 32 x 32 and C R x 32, accumulated in increasing t."""
    depth = len(u_rows)
    width = len(u_rows[0])
    u_columns = [[f32_to_bf16(u_rows[t][column]) for t in range(depth)]
                 for column in range(width)]
    result = []
    for l_row, c_row in zip(l_rows, c_rows):
        l_operands = [bf16_negate(f32_to_bf16(l_row[t])) for t in range(depth)]
        out_row = []
        for column in range(width):
            value = c_row[column]
            for l_operand, u_operand in zip(l_operands, u_columns[column]):
                value = fma_acc(value, l_operand, u_operand)
            out_row.append(value)
        result.append(out_row)
    return result


# ============================================================================
# Stream beats
# ============================================================================

def pack_beat(lanes):
    """256-bit beat, lane c in bits 32c+31:32c."""
    beat = 0
    for lane, value in enumerate(lanes):
        beat |= (value & 0xFFFFFFFF) << (32 * lane)
    return beat


def unpack_beat(beat):
    return [(beat >> (32 * lane)) & 0xFFFFFFFF for lane in range(BEAT_LANES)]


def panel_beats(panel, rows, width):
    """Load and store order: block by block, rows 0..rows-1 within a block."""
    beats = []
    for block in range(width // BEAT_LANES):
        columns = slice(BEAT_LANES * block, BEAT_LANES * (block + 1))
        for row in range(rows):
            beats.append(pack_beat(panel[row][columns]))
    return beats


def beats_panel(beats, rows, width):
    panel = [[0] * width for _ in range(rows)]
    for index, beat in enumerate(beats):
        block, row = divmod(index, rows)
        panel[row][BEAT_LANES * block:BEAT_LANES * (block + 1)] = unpack_beat(beat)
    return panel


def schur_pass_slots(rows):
    """(row, block) of every beat of a Schur command, in pass order."""
    slots = []
    for row_block in range(rows // 8):
        for column_half in range(2):
            for row in range(8 * row_block, 8 * row_block + 8):
                slots.append((row, 2 * column_half))
                slots.append((row, 2 * column_half + 1))
    return slots


def schur_beats(c_rows, rows):
    return [pack_beat(c_rows[row][BEAT_LANES * block:BEAT_LANES * (block + 1)])
            for row, block in schur_pass_slots(rows)]


def beats_schur(beats, rows):
    c_rows = [[0] * SCHUR_WIDTH for _ in range(rows)]
    for (row, block), beat in zip(schur_pass_slots(rows), beats):
        c_rows[row][BEAT_LANES * block:BEAT_LANES * (block + 1)] = unpack_beat(beat)
    return c_rows


def schur_panel(l_rows, u_rows, rows):
    """64-column panel load holding L in columns 0..31 and U in rows 0..31 of columns 32..63."""
    panel = []
    for row in range(rows):
        right = list(u_rows[row]) if row < SCHUR_DEPTH else [0] * SCHUR_WIDTH
        panel.append(list(l_rows[row]) + right)
    return panel


def status_word(singular, first_singular):
    """STATUS after a factor: busy 0, singular, first singular column, not rejected."""
    return (int(singular) << 1) | ((first_singular & 0x3F) << 2)


# ============================================================================
# Host float conversion for generation and checks
# ============================================================================

def f32_from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_to_float(x):
    return struct.unpack("<f", struct.pack("<I", x & 0xFFFFFFFF))[0]
