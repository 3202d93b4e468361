from collections import deque

import numpy as np

DPD_TAPS = 3
UNITY = 16384
RESET_RATIO = 0xC0000000
WORD_MASK = 0xFFFFFFFF
EPOCH_FLAG = 0x10
DAC_TOP_BITS = (1 << 27) | (1 << 13)
CAPTURE_LENGTH = 1024

HALFBAND_TAPS = (-27, 93, -218, 428, -755, 1243, -1956, 3002, -4600, 7322, -13273, 41509)
HALFBAND_CENTRE = 65536
HALFBAND_LENGTH = 47
FARROW_SIXTH = 10923

PHASE_TO_IQ = (
    (1024, 0),
    (724, 724),
    (0, 1024),
    (-724, 724),
    (-1024, 0),
    (-724, -724),
    (0, -1024),
    (724, -724),
)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clip_unsigned(value, bits):
    return min(value, (1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_complex(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_dac(i, q, offset_binary=0):
    word = ((q & 0x3FFF) << 14) | (i & 0x3FFF)
    return word ^ DAC_TOP_BITS if offset_binary else word


def power_index(x_i, x_q):
    return clip_unsigned((x_i * x_i + x_q * x_q) >> 17, 9)


def unity_tables(taps=DPD_TAPS):
    return [[(UNITY if k == 0 else 0, 0)] * 512 for k in range(taps)]


class Settings:
    def __init__(self, ratio=RESET_RATIO, start_phase=0, bank=0, dpd_enable=0, offset_binary=0):
        self.ratio = ratio
        self.start_phase = start_phase
        self.bank = bank
        self.dpd_enable = dpd_enable
        self.offset_binary = offset_binary

    def copy(self):
        return Settings(self.ratio, self.start_phase, self.bank, self.dpd_enable, self.offset_binary)


class PhaseAccumulator:
    def __init__(self, acc, adv, step):
        self.acc = acc
        self.adv = adv
        self.mu = ((acc - step) & WORD_MASK) >> 16
        self.mu_square = (self.mu * self.mu) >> 16

    def clock(self, epoch_load, step, start_phase):
        self.mu = self.acc >> 16
        self.mu_square = (self.mu * self.mu) >> 16

        if epoch_load:
            self.acc = start_phase
            self.adv = True
        else:
            total = self.acc + step
            self.adv = bool(total >> 32)
            self.acc = total & WORD_MASK


class ChipCrossing:
    def __init__(self, words, visible_cycles):
        self.arrivals = deque(zip(visible_cycles, words))
        self.fifo = deque()
        self.synced = False
        self.epoch_load = False
        self.epoch_pop = False
        self.mute_request = False

    def arrive(self, t):
        while self.arrivals and self.arrivals[0][0] <= t:
            self.fifo.append(self.arrivals.popleft())

    def head_is_flagged(self):
        return bool(self.fifo) and bool(self.fifo[0][1] & EPOCH_FLAG)

    def offer(self, pop_request):
        if self.epoch_pop:
            flagged = next(word for _, word in self.fifo if word & EPOCH_FLAG)
            return True, flagged & 0xF
        if pop_request and self.synced and self.fifo and not self.head_is_flagged():
            return True, self.fifo[0][1] & 0xF
        return False, 0

    def clock(self, t, pop_request):
        newly_flagged = any(cycle == t and word & EPOCH_FLAG for cycle, word in self.fifo)
        underflow = False

        # the epoch pop drops every word ahead of the flagged one
        if self.epoch_pop:
            while not self.fifo.popleft()[1] & EPOCH_FLAG:
                pass
        elif self.synced and pop_request:
            if not self.fifo:
                underflow = True
            elif not self.head_is_flagged():
                self.fifo.popleft()
        elif not self.synced:
            if self.fifo and not self.head_is_flagged() and self.fifo[0][0] < t:
                self.fifo.popleft()

        self.synced = (self.synced and not underflow) or self.epoch_load
        self.mute_request = underflow
        self.epoch_pop = self.epoch_load
        self.epoch_load = newly_flagged


class Mapper:
    def __init__(self, phase_table):
        self.table = phase_table
        self.chip = 0
        self.step = 0
        self.subcarrier = 0
        self.r1 = (0, 0, False, False)
        self.r2 = (0, 0, False, False)
        self.r3 = (0, 0, 0, 0, False)

    def pop_request(self, adv):
        return adv and self.step == 0

    def clock(self, adv, epoch_load, synced, epoch_pop, head_valid, head_word, bank):
        if adv:
            p0, p1, valid, mark = self.r2
            if valid:
                a_i, a_q = PHASE_TO_IQ[p0]
                b_i, b_q = PHASE_TO_IQ[p1]
                self.r3 = (a_i, a_q, b_i, b_q, mark)
            else:
                self.r3 = (0, 0, 0, 0, mark)

            chip, s, valid, mark = self.r1
            entry = chip << 3 | s
            self.r2 = (self.table[bank][entry], self.table[bank][entry + 1], valid, mark)

            chip = head_word if head_valid else self.chip
            self.r1 = (chip, self.subcarrier, synced, epoch_pop)
            self.chip = chip

        # k and s restart at the epoch load edge whether or not that cycle advances
        if epoch_load:
            self.step = 0
            self.subcarrier = 0
        elif adv:
            self.step = (self.step + 1) % 6
            self.subcarrier = (self.subcarrier + 2) % 8


class Halfband:
    def __init__(self, taps=HALFBAND_TAPS):
        self.weights = tuple(taps) + (HALFBAND_CENTRE,)
        self.line = ([0] * HALFBAND_LENGTH, [0] * HALFBAND_LENGTH)
        self.line_mark = False
        self.pre = ([0] * 13, [0] * 13)
        self.pre_mark = False
        self.products = ([0] * 13, [0] * 13)
        self.products_mark = False
        self.sum = (0, 0)
        self.sum_mark = False

    @staticmethod
    def preadd(line):
        pairs = [line[2 * m] + line[HALFBAND_LENGTH - 1 - 2 * m] for m in range(12)]
        return pairs + [line[23]]

    def multiply(self, pre):
        return [weight * value for weight, value in zip(self.weights, pre)]

    @staticmethod
    def round(products):
        return saturate((sum(products) + (1 << 14)) >> 15, 14)

    def clock(self, adv, pair):
        if not adv:
            return

        self.sum = (self.round(self.products[0]), self.round(self.products[1]))
        self.sum_mark = self.products_mark

        self.products = (self.multiply(self.pre[0]), self.multiply(self.pre[1]))
        self.products_mark = self.pre_mark

        self.pre = (self.preadd(self.line[0]), self.preadd(self.line[1]))
        self.pre_mark = self.line_mark

        a_i, a_q, b_i, b_q, mark = pair
        self.line = ([b_i, a_i] + self.line[0][:-2], [b_q, a_q] + self.line[1][:-2])
        self.line_mark = mark


def farrow_coefficients(x0, x1, x2, x3):
    c3 = -x0 + 3 * x1 - 3 * x2 + x3
    c2 = 3 * x0 - 6 * x1 + 3 * x2
    c1 = -2 * x0 - 3 * x1 + 6 * x2 - x3
    c0 = 6 * x1
    return c0, c1, c2, c3


class Farrow:
    def __init__(self):
        self.window = [(0, 0)] * 4
        self.window_mark = False
        self.loaded = False
        self.mu_cube = 0
        self.f1 = (((0, 0, 0, 0), (0, 0, 0, 0)), (0, 0), False)
        self.f2 = (((0, 0, 0, 0), (0, 0, 0, 0)), False)
        self.f3 = ((0, 0), False)
        self.f4 = ((0, 0), False)
        self.x = (0, 0)
        self.x_mark = False

    def clock(self, adv, sample, sample_mark, mu, mu_square):
        self.x = tuple(saturate((g + (1 << 15)) >> 16, 14) for g in self.f4[0])
        self.x_mark = self.f4[1]

        sums, mark = self.f3
        self.f4 = (tuple(h * FARROW_SIXTH for h in sums), mark)

        rails, mark = self.f2
        self.f3 = (tuple(((c0 << 16) + p1 + p2 + p3) >> 16 for c0, p1, p2, p3 in rails), mark)

        rails, (f1_mu, f1_square), mark = self.f1
        self.f2 = (tuple((c0, c1 * f1_mu, c2 * f1_square, c3 * self.mu_cube) for c0, c1, c2, c3 in rails), mark)

        # the cube is formed beside F1 from the square and fraction of the window's cycle
        self.mu_cube = (mu_square * mu) >> 16

        # the window mark is a pulse only in the first cycle after the marked load
        pulse = self.window_mark and self.loaded
        rails = tuple(farrow_coefficients(*(x[rail] for x in self.window)) for rail in (0, 1))
        self.f1 = (rails, (mu, mu_square), pulse)

        self.loaded = adv
        if adv:
            self.window = self.window[1:] + [sample]
            self.window_mark = sample_mark


class Predistorter:
    def __init__(self, gain_tables):
        self.tables = gain_tables
        taps = len(gain_tables)
        self.unity = tuple((UNITY if k == 0 else 0, 0) for k in range(taps))
        zeros = ((0, 0),) * taps
        self.d1 = ((0, 0), (0, 0), False)
        self.d2 = (zeros, (0,) * taps, False)
        self.d3 = (zeros, zeros, False)
        self.d4 = (zeros, zeros, False)
        self.d5 = (((0, 0, 0, 0),) * taps, False)
        self.d5a = (((0, 0, 0, 0),) * taps, False)
        self.d6 = (zeros, False)
        self.d7 = ((0, 0), False)
        self.d8 = ((0, 0), False)

    def clock(self, x, x_mark, dpd_enable):
        total, mark = self.d7
        self.d8 = (tuple(saturate((value + (1 << 13)) >> 14, 14) for value in total), mark)

        taps, mark = self.d6
        self.d7 = ((sum(i for i, _ in taps), sum(q for _, q in taps)), mark)

        products, mark = self.d5
        self.d6 = (tuple((gi_xi - gq_xq, gi_xq + gq_xi) for gi_xi, gq_xq, gi_xq, gq_xi in products), mark)

        # the products take two stages; their split is the RTL's own
        self.d5 = self.d5a

        samples, gains, mark = self.d4
        self.d5a = (
            tuple((g_i * x_i, g_q * x_q, g_i * x_q, g_q * x_i) for (x_i, x_q), (g_i, g_q) in zip(samples, gains)),
            mark,
        )

        self.d4 = self.d3

        # the bypass gains are chosen at the SRAM edge, from the enable of the address cycle
        samples, addresses, mark = self.d2
        data = tuple(table[address] for table, address in zip(self.tables, addresses))
        self.d3 = (samples, data if dpd_enable else self.unity, mark)

        sample, squares, mark = self.d1
        samples, addresses, _ = self.d2
        index = clip_unsigned((squares[0] + squares[1]) >> 17, 9)
        self.d2 = ((sample,) + samples[:-1], (index,) + addresses[:-1], mark)

        self.d1 = (x, (x[0] * x[0], x[1] * x[1]), x_mark)

    @property
    def y(self):
        return self.d8


class OutputStage:
    def __init__(self):
        self.dac = (0, 0)
        self.muted = True
        self.offset_binary = 0
        self.marks_in_flight = 0
        self.stale_marks = 0

    def clock(self, y, y_mark, mark_set, mute_request, offset_binary):
        # the format follows every marked sample, muted or not
        if y_mark:
            self.offset_binary = offset_binary

        # marks in the pipeline at a fault clear nothing
        fresh_mark = y_mark and self.stale_marks == 0
        self.marks_in_flight += int(mark_set) - int(y_mark)
        if mute_request:
            self.stale_marks = self.marks_in_flight
        elif y_mark and self.stale_marks:
            self.stale_marks -= 1

        if mute_request:
            self.muted = True
            self.dac = (0, 0)
        elif fresh_mark or not self.muted:
            self.muted = False
            self.dac = y
        else:
            self.dac = (0, 0)


class Tributary:
    # cycle 0 is the retimed epoch E, the first clk_core cycle in which the first
    # epoch word is visible to the read side. every register holds its reset value
    # then except acc and adv, which run freely from reset and are given as the
    # origin values. the default places E so that the first reload keeps the 3:4
    # pattern, which is what exact 8:1 clocks give at every later epoch.
    def __init__(self, phase_table, gain_tables, chips, visible_cycles, settings,
                 writes=(), origin_acc=0x80000000, origin_adv=True):
        self.shadow = settings.copy()
        self.active = Settings()
        self.writes = {}
        for cycle, name, value in writes:
            self.writes.setdefault(cycle, []).append((name, value))

        self.accumulator = PhaseAccumulator(origin_acc, origin_adv, self.active.ratio)
        self.crossing = ChipCrossing(chips, visible_cycles)
        self.mapper = Mapper(phase_table)
        self.halfband = Halfband()
        self.farrow = Farrow()
        self.predistorter = Predistorter(gain_tables)
        self.output = OutputStage()
        self.t = 0

    def cycle(self):
        t = self.t
        for name, value in self.writes.get(t, ()):
            setattr(self.shadow, name, value)
        self.crossing.arrive(t)

        adv = self.accumulator.adv
        mu = self.accumulator.mu
        mu_square = self.accumulator.mu_square
        epoch_load = self.crossing.epoch_load
        epoch_pop = self.crossing.epoch_pop
        synced = self.crossing.synced
        mute_request = self.crossing.mute_request
        pop_request = self.mapper.pop_request(adv)
        head_valid, head_word = self.crossing.offer(pop_request)
        pair = self.mapper.r3
        sample, sample_mark = self.halfband.sum, self.halfband.sum_mark
        x, x_mark = self.farrow.x, self.farrow.x_mark
        y, y_mark = self.predistorter.y
        observed = (adv, x, x_mark, self.output.dac, self.output.muted, self.output.offset_binary)

        # edge t+1
        self.output.clock(y, y_mark, adv and epoch_pop, mute_request, self.active.offset_binary)
        self.predistorter.clock(x, x_mark, self.active.dpd_enable)
        self.farrow.clock(adv, sample, sample_mark, mu, mu_square)
        self.halfband.clock(adv, pair)
        self.mapper.clock(adv, epoch_load, synced, epoch_pop, head_valid, head_word, self.active.bank)
        self.crossing.clock(t, pop_request)
        self.accumulator.clock(epoch_load, self.active.ratio, self.shadow.start_phase)
        if epoch_load:
            self.active = self.shadow.copy()

        self.t += 1
        return observed

    def run(self, cycles):
        adv = np.zeros(cycles, dtype=np.int64)
        x = np.zeros((cycles, 2), dtype=np.int64)
        x_mark = np.zeros(cycles, dtype=np.int64)
        dac = np.zeros((cycles, 2), dtype=np.int64)
        muted = np.zeros(cycles, dtype=np.int64)
        offset_binary = np.zeros(cycles, dtype=np.int64)
        for j in range(cycles):
            adv[j], x[j], x_mark[j], dac[j], muted[j], offset_binary[j] = self.cycle()
        return {"adv": adv, "x": x, "x_mark": x_mark, "dac": dac, "muted": muted, "offset_binary": offset_binary}


def port_words(trace):
    return [pack_dac(int(i), int(q), int(f)) for (i, q), f in zip(trace["dac"], trace["offset_binary"])]


def epoch_latency(trace):
    unmuted = np.flatnonzero(trace["muted"] == 0)
    return int(unmuted[0]) if unmuted.size else None


def capture_start(adv, epoch, capture_delay):
    t = epoch + 2 + capture_delay
    while not adv[t]:
        t += 1
    return t


def lms_pass(cap_tx, cap_obs, gain_tables, g_obs, shift, taps=DPD_TAPS):
    tables = [list(table) for table in gain_tables[:taps]]
    g_i, g_q = g_obs
    indices = [power_index(x_i, x_q) for x_i, x_q in cap_tx]
    rounding = (1 << (shift - 1)) if shift else 0

    for n in range(taps - 1, len(cap_tx)):
        x_i, x_q = cap_tx[n]
        z_i, z_q = cap_obs[n]
        gz_i = (g_i * z_i - g_q * z_q + (1 << 13)) >> 14
        gz_q = (g_i * z_q + g_q * z_i + (1 << 13)) >> 14
        e_i = saturate(x_i - gz_i, 16)
        e_q = saturate(x_q - gz_q, 16)

        for k in range(taps):
            xk_i, xk_q = cap_tx[n - k]
            u_i = e_i * xk_i + e_q * xk_q
            u_q = e_q * xk_i - e_i * xk_q
            d_i = (u_i + rounding) >> shift
            d_q = (u_q + rounding) >> shift
            address = indices[n - k]
            old_i, old_q = tables[k][address]
            tables[k][address] = (saturate(old_i + d_i, 16), saturate(old_q + d_q, 16))

    return tables
