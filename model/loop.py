# ------------------------------------------------------------------
# loop.py : bit-exact model of MIMO, slicer and LMS
# ------------------------------------------------------------------

"""Cycle-exact model of u_mimo, u_slicer and u_lms.

LoopModel.clock() takes the port values present in the cycle before a
rising edge of core_clk and returns the port values after that edge. The
optional input 'reset' is the synchronized core reset, active high here.
"""

TAPS = 12
SLOTS = 2

# Soft values of the recon inputs presented in cycle c leave clock() in the
# call of cycle c + SOFT_LATENCY.
SOFT_LATENCY = 6
HISTORY_DEPTH = 64
HISTORY_OFFSET = 1
LOCK_WINDOW = 256
MAX_SHIFT = 15
EXTRA_BITS = 8

# Updates in the STALE_CYCLES edges after a tap load would apply steps of
# symbols that met the previous set, so they are dropped. For the same
# reason the lock detector counts no misses in the WINDOW_STALE_CYCLES
# edges after the one that clears its window at a load.
STALE_CYCLES = 13
WINDOW_STALE_CYCLES = 10

# History centering: the running mean of every history value has
# MEAN_SHIFT fraction bits and a time constant of 2^(MEAN_SHIFT - 1)
# valid cycles. The stored value is the history value less the mean, plus
# the mean scaled by 2^-CARRIER_SHIFT (None: no mean term at all).
MEAN_SHIFT = 8
CARRIER_SHIFT = 3

# Carrier trim: the carrier level in use is carrier_level plus a trim that
# integrates the X real decision errors of both slots. Only errors of
# TRIM_WINDOW codes or less count; kkrx_mimo decodes a window of 3 from the
# low bits of the soft value. The trim has 11 fraction bits of a soft code,
# moves by the error sum times 2^TRIM_STEP per cycle and saturates to
# TRIM_BITS (+-4 codes, one level unit).
TRIM_WINDOW = 3
TRIM_STEP = 3
TRIM_BITS = 14

# The taps adapt as the complex matrix [a b; c d] that they apply to
# [w0; w1 - j w2]: tap 0 = Re a, 3 = Im a, 1 = Re b, 5 = -Re b, 2 = Im b,
# 4 = Im b, and likewise c, d in taps 6 to 11. Parameters: a re, a im,
# b re, b im, c re, c im, d re, d im. A term is (error index, history
# index, sign); errors are xr, xi, yr, yi, history c0..c2, s0..s2.
PARAMETERS = 8
GRADIENT_TERMS = []
for real, imag in ((0, 1), (2, 3)):
    GRADIENT_TERMS += [
        [(real, 0, 1), (imag, 3, 1)],
        [(imag, 0, 1), (real, 3, -1)],
        [(real, 1, 1), (imag, 4, 1), (imag, 2, -1), (real, 5, 1)],
        [(real, 2, 1), (imag, 5, 1), (imag, 1, 1), (real, 4, -1)],
    ]

# Tap t follows parameter p with a sign; taps 5 and 11 hold negated parts.
TAP_PARAMETER = [(0, -1), (2, -1), (3, -1), (1, -1), (3, -1), (2, 1),
                 (4, -1), (6, -1), (7, -1), (5, -1), (7, -1), (6, 1)]


# Registers with a synchronous reset in the RTL. The others, the data
# registers and the history memories, keep loading through a reset.
RESET_REGISTERS = [
    'input_valid', 'product_valid', 'sum_valid', 'history_valid', 'u_valid',
    'rotate_valid', 'partial_valid', 'soft_valid', 'err_mode', 'error_valid', 'error',
    'miss', 'count_valid', 'miss_sum', 'window_stale', 'window_count', 'miss_count', 'window_done',
    'window_total', 'lock', 'lock_lost', 'adapt', 'shift', 'write_pointer',
    'read_pointer', 'arrive_valid', 'write_enable', 'read_enable', 'read_valid', 'history',
    'mean', 'offset', 'gradient_products_valid', 'gradient_sum_valid', 'scaled_valid',
    'gradient_valid',
    'accumulator', 'stale_count', 'taps', 'carrier_error', 'carrier_trim',
]


# ------------------------------------------------------------------
# Fixed-point helpers
# ------------------------------------------------------------------

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def low_part(value, bits):
    return value & ((1 << bits) - 1)


def high_part(value, bits):
    return value >> bits


# ------------------------------------------------------------------
# Slicer table
# ------------------------------------------------------------------

def decision(soft):
    if soft < -8:
        return -12
    if soft < 0:
        return -4
    if soft < 8:
        return 4
    return 12


def folded_modulus_error(soft):
    # The fold v' = v - 2 sgn(v) puts the 16QAM levels on a modulus of 1.
    # The error is 2 v' (v'^2 - 1) in quarter levels, or q (q^2 - 16) / 32
    # with q = 4 v'. Its magnitude is rounded up, so that only a level or
    # a fold point gives zero.
    sign = 1 if soft >= 0 else -1
    folded = soft - 8 * sign
    numerator = folded * (folded * folded - 16)
    magnitude = (abs(numerator) + 31) // 32
    error = magnitude if numerator >= 0 else -magnitude
    return saturate(error, 4)


def decision_error(soft):
    return saturate(soft - decision(soft), 4)


def trim_error(soft):
    error = soft - decision(soft)
    return error if abs(error) <= TRIM_WINDOW else 0


def decision_distance(soft):
    return min(abs(soft - decision(soft)), 7)


def error_table():
    """Rows (soft, folded-modulus error, decision error, distance)."""
    return [(soft, folded_modulus_error(soft), decision_error(soft),
             decision_distance(soft)) for soft in range(-32, 32)]


# ------------------------------------------------------------------
# Bus packing
# ------------------------------------------------------------------

def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def unpack(word, bits, count):
    return [to_signed(word >> (bits * index), bits) for index in range(count)]


def pack_recon_w(w):
    return pack(w[0] + w[1], 12)


def pack_soft(soft):
    return pack(soft[0] + soft[1], 6)


def pack_taps(taps):
    return pack(taps, 16)


def unpack_taps(word):
    return unpack(word, 16, TAPS)


# ------------------------------------------------------------------
# Loop model
# ------------------------------------------------------------------

class LoopModel:
    """Registers of u_mimo, u_slicer and u_lms, named after the RTL."""

    def __init__(self):
        self.table = {soft: (fm, dd, distance)
                      for soft, fm, dd, distance in error_table()}
        self.reset()

    def reset(self):
        zero_slots = [[0, 0, 0], [0, 0, 0]]

        # MIMO input and control registers
        self.input_valid = 0
        self.input_w = [list(slot) for slot in zero_slots]
        self.input_cos = [0, 0]
        self.input_sin = [0, 0]
        self.carrier = 0

        # MIMO products and sums
        self.slot_taps = [0] * TAPS
        self.product_valid = 0
        self.product_cos = [0, 0]
        self.product_sin = [0, 0]
        self.product_low = [[0] * TAPS for _ in range(SLOTS)]
        self.product_high = [[0] * TAPS for _ in range(SLOTS)]
        self.trig_low = [[0] * 6 for _ in range(SLOTS)]
        self.trig_high = [[0] * 6 for _ in range(SLOTS)]
        self.sum_valid = 0
        self.sum_cos = [0, 0]
        self.sum_sin = [0, 0]
        self.rounded = [[0] * 4 for _ in range(SLOTS)]
        self.u_valid = 0
        self.u_cos = [0, 0]
        self.u_sin = [0, 0]
        self.u = [[0] * 4 for _ in range(SLOTS)]
        self.history_valid = 0
        self.history_data = [[0] * 6 for _ in range(SLOTS)]

        # Rotation and soft values
        self.rotate_valid = 0
        self.rotate_terms = [[[0] * 4 for _ in range(4)] for _ in range(SLOTS)]
        self.partial_valid = 0
        self.coarse = [[0] * 4 for _ in range(SLOTS)]
        self.fine = [[0] * 4 for _ in range(SLOTS)]
        self.soft_valid = 0
        self.soft = [[0] * 4 for _ in range(SLOTS)]

        # Carrier trim
        self.carrier_error = 0
        self.carrier_trim = 0
        self.carrier_offset = 0

        # Slicer
        self.err_mode = 0
        self.lock_limit = 0
        self.unlock_limit = 0
        self.miss_distance = 0
        self.error_valid = 0
        self.error = [[0] * 4 for _ in range(SLOTS)]
        self.miss = [0] * 8
        self.count_valid = 0
        self.miss_sum = 0
        self.window_stale = 0
        self.window_count = 0
        self.miss_count = 0
        self.window_done = 0
        self.window_total = 0
        self.lock = 0
        self.lock_lost = 0

        # LMS history
        self.memory = [[[0] * 6 for _ in range(HISTORY_DEPTH)] for _ in range(SLOTS)]
        self.write_pointer = 0
        self.read_pointer = (-HISTORY_OFFSET) % HISTORY_DEPTH
        self.arrive_valid = 0
        self.arrive_data = [[0] * 6 for _ in range(SLOTS)]
        self.write_enable = 0
        self.write_data = [[0] * 6 for _ in range(SLOTS)]
        self.mean = [0] * 6
        self.offset = [0] * 6
        self.read_enable = 0
        self.read_valid = 0
        self.read_data = [[0] * 6 for _ in range(SLOTS)]
        self.history = [[0] * 6 for _ in range(SLOTS)]

        # LMS gradient, update and broadcast
        self.adapt = 0
        self.shift = 0
        self.gradient_products = [[0] * len(GRADIENT_TERMS[p]) * SLOTS for p in range(PARAMETERS)]
        self.gradient_products_valid = 0
        self.slot_sums = [[0, 0] for _ in range(PARAMETERS)]
        self.gradient_sum_valid = 0
        self.scaled = [0] * PARAMETERS
        self.scaled_valid = 0
        self.step = [0] * PARAMETERS
        self.gradient_valid = 0
        self.accumulator = [0] * TAPS
        self.stale_count = 0
        self.taps = [0] * TAPS

    # --------------------------------------------------------------
    # One rising edge
    # --------------------------------------------------------------

    def clock(self, inputs):
        """Advance one edge. inputs holds the port values before it."""
        nxt = {}

        # MIMO input register
        nxt['input_valid'] = int(inputs['recon_valid'])
        nxt['input_w'] = [list(slot) for slot in inputs['recon_w']]
        nxt['input_cos'] = list(inputs['recon_cos'])
        nxt['input_sin'] = list(inputs['recon_sin'])
        nxt['carrier'] = inputs['carrier_level']

        # Product halves. The MIMO takes w to 5 and the taps to 9 fraction
        # bits and splits the tap at bit 6. The history takes w to 4 and
        # cos, sin to 6 fraction bits and splits w at bit 4.
        product_low = [[0] * TAPS for _ in range(SLOTS)]
        product_high = [[0] * TAPS for _ in range(SLOTS)]
        trig_low = [[0] * 6 for _ in range(SLOTS)]
        trig_high = [[0] * 6 for _ in range(SLOTS)]
        for slot in range(SLOTS):
            w = self.input_w[slot]
            for tap in range(TAPS):
                w_mimo = w[tap % 3] >> 2
                tap_mimo = self.slot_taps[tap] >> 3
                product_low[slot][tap] = w_mimo * low_part(tap_mimo, 6)
                product_high[slot][tap] = w_mimo * high_part(tap_mimo, 6)
            trig = [self.input_cos[slot]] * 3 + [self.input_sin[slot]] * 3
            for index in range(6):
                w_history = w[index % 3] >> 3
                trig_history = trig[index] >> 2
                trig_low[slot][index] = trig_history * low_part(w_history, 4)
                trig_high[slot][index] = trig_history * high_part(w_history, 4)
        nxt['product_valid'] = self.input_valid
        nxt['product_cos'] = list(self.input_cos)
        nxt['product_sin'] = list(self.input_sin)
        nxt['product_low'] = product_low
        nxt['product_high'] = product_high
        nxt['trig_low'] = trig_low
        nxt['trig_high'] = trig_high

        # Sum of products, history data
        rounded = [[0] * 4 for _ in range(SLOTS)]
        history_data = [[0] * 6 for _ in range(SLOTS)]
        for slot in range(SLOTS):
            for row in range(4):
                total = 1 << 8
                for k in range(3):
                    tap = 3 * row + k
                    total += (self.product_high[slot][tap] << 6) + self.product_low[slot][tap]
                rounded[slot][row] = total >> 9
            for index in range(6):
                value = (self.trig_high[slot][index] << 4) + self.trig_low[slot][index]
                history_data[slot][index] = saturate((value + (1 << 6)) >> 7, 8)
        nxt['sum_valid'] = self.product_valid
        nxt['sum_cos'] = list(self.product_cos)
        nxt['sum_sin'] = list(self.product_sin)
        nxt['rounded'] = rounded
        nxt['history_valid'] = self.product_valid
        nxt['history_data'] = history_data

        # Saturation of u
        nxt['u_valid'] = self.sum_valid
        nxt['u_cos'] = list(self.sum_cos)
        nxt['u_sin'] = list(self.sum_sin)
        nxt['u'] = [[saturate(value, 12) for value in slot] for slot in self.rounded]

        # Rotation terms: cos and sin times the halves of u
        rotate_terms = [[[0] * 4 for _ in range(4)] for _ in range(SLOTS)]
        for slot in range(SLOTS):
            cos = self.u_cos[slot]
            sin = self.u_sin[slot]
            for row in range(4):
                value = self.u[slot][row]
                rotate_terms[slot][row] = [cos * low_part(value, 6), cos * high_part(value, 6),
                                           sin * low_part(value, 6), sin * high_part(value, 6)]
        nxt['rotate_valid'] = self.u_valid
        nxt['rotate_terms'] = rotate_terms

        # Rotation X = (c + js)(ur + j ui), Y likewise, as coarse sums of
        # the high halves (weight 2^6) and fine sums of the low halves.
        # terms per row: cos low, cos high, sin low, sin high
        coarse = [[0] * 4 for _ in range(SLOTS)]
        fine = [[0] * 4 for _ in range(SLOTS)]
        for slot in range(SLOTS):
            terms = self.rotate_terms[slot]
            for pol in range(2):
                real_terms = terms[2 * pol]
                imag_terms = terms[2 * pol + 1]
                coarse[slot][2 * pol] = real_terms[1] - imag_terms[3]
                fine[slot][2 * pol] = real_terms[0] - imag_terms[2]
                coarse[slot][2 * pol + 1] = real_terms[3] + imag_terms[1]
                fine[slot][2 * pol + 1] = real_terms[2] + imag_terms[0]
        nxt['partial_valid'] = self.rotate_valid
        nxt['coarse'] = coarse
        nxt['fine'] = fine

        # Carrier removal and soft values. The rotated value has 13 fraction
        # bits; floor(rotated / 2^9) lies within 13 bits for every input. The
        # offset of X real holds the rounding constant, the carrier level and
        # the trim.
        soft = [[0] * 4 for _ in range(SLOTS)]
        for slot in range(SLOTS):
            for index in range(4):
                value = (self.coarse[slot][index] << 6) + self.fine[slot][index]
                assert -4096 <= value >> 9 < 4096
                offset = self.carrier_offset if index == 0 else 2 << 9
                soft[slot][index] = saturate((value + offset) >> 11, 6)
        nxt['soft_valid'] = self.partial_valid
        nxt['soft'] = soft

        # Carrier trim from the X real errors of both slots
        error_sum = 0
        if self.soft_valid:
            error_sum = sum(trim_error(self.soft[slot][0]) for slot in range(SLOTS))
        nxt['carrier_error'] = error_sum
        nxt['carrier_trim'] = saturate(self.carrier_trim + (self.carrier_error << TRIM_STEP), TRIM_BITS)
        nxt['carrier_offset'] = (2 << 9) - (self.carrier << 9) - self.carrier_trim

        # Slicer: error table and misses
        nxt['err_mode'] = int(inputs['err_mode'])
        nxt['lock_limit'] = inputs['lock_limit']
        nxt['unlock_limit'] = inputs['unlock_limit']
        nxt['miss_distance'] = inputs['miss_distance']
        error = [[0] * 4 for _ in range(SLOTS)]
        miss = [0] * 8
        if self.soft_valid:
            for slot in range(SLOTS):
                for index in range(4):
                    fm, dd, distance = self.table[self.soft[slot][index]]
                    error[slot][index] = dd if self.err_mode else fm
                    miss[4 * slot + index] = int(distance >= self.miss_distance)
        nxt['error_valid'] = self.soft_valid
        nxt['error'] = error
        nxt['miss'] = miss

        # Lock detector
        nxt['count_valid'] = self.error_valid
        nxt['miss_sum'] = sum(self.miss)
        tap_load = int(inputs['tap_load'])
        nxt['window_count'] = self.window_count
        nxt['miss_count'] = self.miss_count
        nxt['window_done'] = 0
        nxt['window_total'] = self.window_total
        if tap_load:
            nxt['window_stale'] = WINDOW_STALE_CYCLES
        else:
            nxt['window_stale'] = max(self.window_stale - 1, 0)
        if tap_load or self.window_stale:
            nxt['window_count'] = 0
            nxt['miss_count'] = 0
        elif self.count_valid:
            if self.window_count == LOCK_WINDOW - 1:
                nxt['window_total'] = self.miss_count + self.miss_sum
                nxt['window_done'] = 1
                nxt['window_count'] = 0
                nxt['miss_count'] = 0
            else:
                nxt['window_count'] = self.window_count + 1
                nxt['miss_count'] = self.miss_count + self.miss_sum
        nxt['lock'] = self.lock
        nxt['lock_lost'] = 0
        if tap_load:
            nxt['lock'] = 0
        elif self.window_done:
            if not self.lock and self.window_total <= self.lock_limit:
                nxt['lock'] = 1
            if self.lock and self.window_total > self.unlock_limit:
                nxt['lock'] = 0
                nxt['lock_lost'] = 1

        # History memories: write at wptr, read at wptr - offset
        memory_writes = []
        if self.write_enable:
            for slot in range(SLOTS):
                memory_writes.append((slot, self.write_pointer, list(self.write_data[slot])))
        read_data = self.read_data
        if self.read_enable:
            read_data = [list(self.memory[slot][self.read_pointer]) for slot in range(SLOTS)]
        nxt['read_data'] = read_data
        nxt['write_pointer'] = (self.write_pointer + 1) % HISTORY_DEPTH
        nxt['read_pointer'] = (self.read_pointer + 1) % HISTORY_DEPTH
        nxt['arrive_valid'] = self.history_valid
        nxt['arrive_data'] = [list(slot) for slot in self.history_data]
        nxt['write_enable'] = self.arrive_valid
        nxt['write_data'] = [[saturate(value - offset, 8) for value, offset in zip(slot, self.offset)]
                             for slot in self.arrive_data]

        # Running mean of the history values over both slots
        mean = list(self.mean)
        if self.arrive_valid:
            for index in range(6):
                mean[index] = (self.mean[index] + self.arrive_data[0][index] + self.arrive_data[1][index]
                               - (self.mean[index] >> (MEAN_SHIFT - 1)))
        nxt['mean'] = mean
        offset = []
        for value in self.mean:
            kept = value - (value >> CARRIER_SHIFT) if CARRIER_SHIFT is not None else value
            offset.append((kept + (1 << (MEAN_SHIFT - 1))) >> MEAN_SHIFT)
        nxt['offset'] = offset
        nxt['read_enable'] = self.write_enable
        nxt['read_valid'] = self.read_enable
        nxt['history'] = self.history
        if self.read_valid:
            nxt['history'] = [list(slot) for slot in self.read_data]

        # Gradient products: error x c_k and error x s_k
        nxt['adapt'] = int(inputs['adapt_enable'])
        nxt['shift'] = min(inputs['step_shift'], MAX_SHIFT)
        gradient_products = [[] for _ in range(PARAMETERS)]
        for slot in range(SLOTS):
            e = self.error[slot]
            h = self.history[slot]
            for parameter in range(PARAMETERS):
                for error_index, value_index, sign in GRADIENT_TERMS[parameter]:
                    gradient_products[parameter].append(sign * e[error_index] * h[value_index])
        nxt['gradient_products'] = gradient_products
        nxt['gradient_products_valid'] = self.error_valid

        # Gradient sum per slot, then over both slots
        slot_sums = []
        for products in self.gradient_products:
            half = len(products) // 2
            slot_sums.append([sum(products[:half]), sum(products[half:])])
        nxt['slot_sums'] = slot_sums
        nxt['gradient_sum_valid'] = self.gradient_products_valid

        # Gradient scaled by 2^(9 - shift), whose low bit is the rounding
        # bit of the step in accumulator units
        nxt['scaled'] = [(sum(sums) << (EXTRA_BITS + 1)) >> self.shift for sums in self.slot_sums]
        nxt['scaled_valid'] = self.gradient_sum_valid

        # Step: gradient 2^8 / 2^shift, rounded half up
        nxt['step'] = [(scaled >> 1) + (scaled & 1) for scaled in self.scaled]
        nxt['gradient_valid'] = self.scaled_valid

        # Tap update, load and broadcast
        accumulator = list(self.accumulator)
        if int(inputs['tap_load']):
            accumulator = [value << EXTRA_BITS for value in unpack_taps(inputs['tap_load_value'])]
        elif self.adapt and self.gradient_valid and self.stale_count == 0:
            for t in range(TAPS):
                parameter, sign = TAP_PARAMETER[t]
                accumulator[t] = saturate(self.accumulator[t] + sign * self.step[parameter], 16 + EXTRA_BITS)
        nxt['accumulator'] = accumulator
        if int(inputs['tap_load']):
            nxt['stale_count'] = STALE_CYCLES
        else:
            nxt['stale_count'] = max(self.stale_count - 1, 0)
        nxt['taps'] = [value >> EXTRA_BITS for value in self.accumulator]
        nxt['slot_taps'] = list(self.taps)

        # Commit
        for slot, address, data in memory_writes:
            self.memory[slot][address] = data
        for name, value in nxt.items():
            setattr(self, name, value)

        # Synchronous reset of the registers that have one
        if inputs.get('reset', 0):
            cleared = LoopModel()
            for name in RESET_REGISTERS:
                setattr(self, name, getattr(cleared, name))
        return self.outputs()

    def outputs(self):
        return {
            'soft_valid': self.soft_valid,
            'soft': [list(slot) for slot in self.soft],
            'error_valid': self.error_valid,
            'error': [list(slot) for slot in self.error],
            'taps': list(self.taps),
            'lock': self.lock,
            'lock_lost': self.lock_lost,
        }
