"""Butare-PS reference model"""

from functools import lru_cache

import numpy as np

USERS = 15
FRAME_HALF_CHIPS = 76_800
FRAME_CHIPS = 38_400
SYMBOL_HALF_CHIPS = 512
SYMBOL_CHIPS = 256
ENERGY_MAX = (1 << 24) - 1
MAX_PATHS = 6
SUMMARY_RANK = 7
COUNTER_MAX = 0xFFFF

# register map
ID = 0x0000
CTRL = 0x0004
DWELL = 0x0008
CFAR = 0x000C
ESHIFT = 0x0010
SMP_DROPS = 0x0014
RPT_DROPS = 0x0018
FRAME_ERRORS = 0x001C
PARTIALS = 0x0020
BIST = 0x0024
HALF_CHIP = 0x0028
USER_BASE = 0x0100
USER_STRIDE = 16
USER_CTRL = 0x0
USER_CODE = 0x4
USER_OFFSET = 0x8
ID_VALUE = 0x4250_0100


def user_ctrl(user):
    return USER_BASE + USER_STRIDE * user + USER_CTRL


def user_code(user):
    return USER_BASE + USER_STRIDE * user + USER_CODE


def user_offset(user):
    return USER_BASE + USER_STRIDE * user + USER_OFFSET


# scrambling code generator

X_TAPS = (0, 3)
Y_TAPS = (0, 1, 2, 3)
X_SHIFT_TAPS = (4, 7, 18)
Y_SHIFT_TAPS = (4, 6, 17)
LFSR_LENGTH = 25
SEQUENCE_LENGTH = FRAME_CHIPS + LFSR_LENGTH


def lfsr_sequence(initial, taps, length):
    sequence = np.zeros(length, dtype=np.uint8)
    sequence[:LFSR_LENGTH] = initial

    # Produce 22 bits per step. The highest tap is 3, so every bit of the
    # block depends only on bits that are already known.
    position = LFSR_LENGTH
    while position < length:
        count = min(LFSR_LENGTH - max(taps), length - position)
        base = position - LFSR_LENGTH
        block = np.zeros(count, dtype=np.uint8)
        for tap in taps:
            block ^= sequence[base + tap:base + tap + count]
        sequence[position:position + count] = block
        position += count
    return sequence


@lru_cache(maxsize=1)
def y_sequence():
    return lfsr_sequence(np.ones(LFSR_LENGTH, dtype=np.uint8), Y_TAPS,
                         SEQUENCE_LENGTH)


def x_initial(code_number):
    bits = [(code_number >> n) & 1 for n in range(24)] + [1]
    return np.array(bits, dtype=np.uint8)


@lru_cache(maxsize=64)
def frame_code(code_number):
    """Sign bits (1 is -1) of the I and Q parts of the frame's 38,400 chips."""
    x = lfsr_sequence(x_initial(code_number & 0xFFFFFF), X_TAPS,
                      SEQUENCE_LENGTH)
    y = y_sequence()
    chips = np.arange(FRAME_CHIPS)

    c1 = x[:FRAME_CHIPS] ^ y[:FRAME_CHIPS]
    c2 = np.zeros(FRAME_CHIPS, dtype=np.uint8)
    for tap in X_SHIFT_TAPS:
        c2 ^= x[tap:tap + FRAME_CHIPS]
    for tap in Y_SHIFT_TAPS:
        c2 ^= y[tap:tap + FRAME_CHIPS]

    i_sign = c1
    q_sign = c1 ^ (chips & 1).astype(np.uint8) ^ c2[chips & ~1]
    i_sign.flags.writeable = False
    q_sign.flags.writeable = False
    return i_sign, q_sign


def long_code(code_number, start_chip, count):
    i_sign, q_sign = frame_code(code_number)
    chips = (start_chip + np.arange(count)) % FRAME_CHIPS
    return list(zip(i_sign[chips].tolist(), q_sign[chips].tolist()))


@lru_cache(maxsize=64)
def segment_tables(code_number, filter_chips):
    """Chip values (+1/-1) of the I and Q parts, one row per segment."""
    i_sign, q_sign = frame_code(code_number)
    shape = (FRAME_CHIPS // filter_chips, filter_chips)
    real = (1.0 - 2.0 * i_sign).reshape(shape)
    imag = (1.0 - 2.0 * q_sign).reshape(shape)
    return real, imag


# sample words

def pack_word(a0_i, a0_q, a1_i, a1_q):
    return ((a0_i & 0xF) | (a0_q & 0xF) << 4 | (a1_i & 0xF) << 8
            | (a1_q & 0xF) << 12)


def unpack_word(word):
    fields = [(word >> shift) & 0xF for shift in (0, 4, 8, 12)]
    return [field - 16 if field & 8 else field for field in fields]


def make_samples(n_words, users, noise_rms, seed, frame_at=0):
    index = np.arange(n_words)
    half_chip = (index - frame_at) % FRAME_HALF_CHIPS
    antenna = np.zeros((2, n_words), dtype=complex)

    # add every path as a rectangular pulse of two samples per chip
    for user in users:
        i_sign, q_sign = frame_code(user["code"])
        chip_value = (1.0 - 2.0 * i_sign) + 1j * (1.0 - 2.0 * q_sign)
        for delay, amplitude, gains in user["paths"]:
            chip = ((half_chip - user["offset"] - delay)
                    % FRAME_HALF_CHIPS) // 2
            signal = amplitude * chip_value[chip]
            antenna[0] += gains[0] * signal
            antenna[1] += gains[1] * signal

    if noise_rms:
        rng = np.random.default_rng(seed)
        noise = rng.normal(0.0, noise_rms, size=(2, 2, n_words))
        antenna += noise[:, 0] + 1j * noise[:, 1]

    # round half to even and clip to the 4-bit range
    real = np.clip(np.rint(antenna.real), -8, 7).astype(int)
    imag = np.clip(np.rint(antenna.imag), -8, 7).astype(int)
    words = ((real[0] & 0xF) | (imag[0] & 0xF) << 4 | (real[1] & 0xF) << 8
             | (imag[1] & 0xF) << 12)
    flags = (half_chip == 0) & (index >= frame_at)
    return list(zip(flags.astype(int).tolist(), words.tolist()))


# path search

def symbol_energy(i0, q0, i1, q1, eshift):
    return min((i0 * i0 + q0 * q0 + i1 * i1 + q1 * q1) >> eshift, ENERGY_MAX)


def search_paths(profile, cfar):
    """Return the mean and up to six (delay, energy) paths in rank order."""
    delays = len(profile)
    mean = sum(profile) >> (delays.bit_length() - 1)
    threshold = (mean * cfar) >> 4

    paths = []
    for delay, energy in enumerate(profile):
        if energy <= threshold:
            continue
        if delay >= 1 and energy <= profile[delay - 1]:
            continue
        if delay >= 2 and energy <= profile[delay - 2]:
            continue
        if delay + 1 < delays and energy < profile[delay + 1]:
            continue
        if delay + 2 < delays and energy < profile[delay + 2]:
            continue
        paths.append((delay, energy))

    paths.sort(key=lambda path: (-path[1], path[0]))
    return mean, paths[:MAX_PATHS]


def report_word(user, rank, field, energy):
    return ((user & 0xF) << 28 | (rank & 0x7) << 25 | (field & 0x7F) << 18
            | (energy >> 6) & 0x3FFFF)


def report_words(user, profile, cfar):
    mean, paths = search_paths(profile, cfar)
    words = [report_word(user, rank, delay, energy)
             for rank, (delay, energy) in enumerate(paths)]
    words.append(report_word(user, SUMMARY_RANK, len(paths), mean))
    return words


# block model

class ButareModel:
    def __init__(self, filter_chips=64):
        if filter_chips not in (8, 16, 32, 64):
            raise ValueError("filter_chips must be 8, 16, 32 or 64")
        self.filter_chips = filter_chips
        self.delays = 2 * filter_chips
        self.segments = FRAME_CHIPS // filter_chips
        self.partials_per_symbol = SYMBOL_CHIPS // filter_chips
        self.phase_lag = 2 * filter_chips - 2
        self.tap_positions = self.phase_lag - 2 * np.arange(filter_chips)
        self.lists = []
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.dwell = 150
        self.cfar = 0x40
        self.eshift = 0
        self.smp_drops = 0
        self.rpt_drops = 0
        self.frame_errors = 0
        self.partials = 0
        self.half_chip = 0
        self.aligned = False
        self.enable = [0] * USERS
        self.code = [0] * USERS
        self.offset = [0] * USERS
        self.active = [False] * USERS
        self.dwell_count = [0] * USERS
        self.dwell_length = [1] * USERS
        self.length_pending = [False] * USERS
        self.dwell_index = [0] * USERS
        self.coherent = [[None] * self.delays for _ in range(USERS)]
        self.profile = [[0] * self.delays for _ in range(USERS)]
        self.code_real = np.zeros((USERS, self.segments, self.filter_chips))
        self.code_imag = np.zeros((USERS, self.segments, self.filter_chips))
        self.window = np.zeros((4, self.delays))
        self.sample_count = 0

    # register port

    def write(self, addr, data):
        addr &= 0xFFFC
        data &= 0xFFFF_FFFF
        if addr == CTRL:
            self.ctrl = data & 1
        elif addr == DWELL:
            self.dwell = data & 0x7FF
        elif addr == CFAR:
            self.cfar = data & 0xFF
        elif addr == ESHIFT:
            self.eshift = data & 0xF
        elif addr == SMP_DROPS:
            self.smp_drops = 0
        elif addr == RPT_DROPS:
            self.rpt_drops = 0
        elif addr == FRAME_ERRORS:
            self.frame_errors = 0
        elif USER_BASE <= addr < USER_BASE + USER_STRIDE * USERS:
            user, field = divmod(addr - USER_BASE, USER_STRIDE)
            self._write_user(user, field, data)

    def _write_user(self, user, field, data):
        locked = self.enable[user] or self.active[user]
        if field == USER_CTRL:
            if not (self.active[user] and data & 1):
                self.enable[user] = data & 1
        elif field == USER_CODE and not locked:
            self.code[user] = data & 0xFF_FFFF
        elif field == USER_OFFSET and not locked:
            if data & 0x1_FFFF < FRAME_HALF_CHIPS:
                self.offset[user] = data & 0x1_FFFF

    def read(self, addr):
        addr &= 0xFFFC
        registers = {
            ID: ID_VALUE,
            CTRL: self.ctrl,
            DWELL: self.dwell,
            CFAR: self.cfar,
            ESHIFT: self.eshift,
            SMP_DROPS: self.smp_drops,
            RPT_DROPS: self.rpt_drops,
            FRAME_ERRORS: self.frame_errors,
            PARTIALS: self.partials,
            BIST: 0,
            HALF_CHIP: self.half_chip | self.aligned << 31,
        }
        if addr in registers:
            return registers[addr]
        if USER_BASE <= addr < USER_BASE + USER_STRIDE * USERS:
            user, field = divmod(addr - USER_BASE, USER_STRIDE)
            if field == USER_CTRL:
                return self.enable[user] | self.active[user] << 1
            if field == USER_CODE:
                return self.code[user]
            if field == USER_OFFSET:
                return self.offset[user]
        return 0

    # sample stream

    def drop_word(self):
        self.smp_drops = min(self.smp_drops + 1, COUNTER_MAX)

    def sample(self, frame_flag, word):
        index = self.sample_count
        self.sample_count += 1
        frame_error = self._count(bool(frame_flag))
        self._shift_window(word)

        # decide start and stop in slot order
        processed = []
        for user in range(USERS):
            enabled = self.ctrl and self.enable[user]
            phase = ((self.half_chip - self.offset[user] - self.phase_lag)
                     % FRAME_HALF_CHIPS)
            if self.active[user]:
                if frame_error or not enabled:
                    self.active[user] = False
                    continue
            elif frame_error or not (self.aligned and enabled and phase == 0):
                continue
            else:
                self._start(user)
            processed.append((user, phase))
        if not processed:
            return

        for (user, phase), partial in zip(processed,
                                          self._partials(processed)):
            self.partials = (self.partials + 2) & 0xFFFF_FFFF
            self._accumulate(user, phase, partial, index)

    def _count(self, frame_flag):
        if not self.aligned:
            self.half_chip = 0 if frame_flag else self._next_half_chip()
            self.aligned = frame_flag
            return False
        wraps = self.half_chip == FRAME_HALF_CHIPS - 1
        self.half_chip = 0 if frame_flag else self._next_half_chip()
        if frame_flag != wraps:
            self.frame_errors = min(self.frame_errors + 1, COUNTER_MAX)
            return True
        return False

    def _next_half_chip(self):
        return (self.half_chip + 1) % FRAME_HALF_CHIPS

    def _shift_window(self, word):
        self.window[:, 1:] = self.window[:, :-1]
        self.window[:, 0] = unpack_word(word)

    def _start(self, user):
        self.active[user] = True
        self.dwell_count[user] = 0
        self.dwell_index[user] = 0
        self.length_pending[user] = True
        real, imag = segment_tables(self.code[user], self.filter_chips)
        self.code_real[user] = real
        self.code_imag[user] = imag

    def _partials(self, processed):
        users = [user for user, _ in processed]
        segments = [phase // self.delays for _, phase in processed]
        real = self.code_real[users, segments]
        imag = self.code_imag[users, segments]
        taps = self.window[:, self.tap_positions].T

        # multiply by the conjugate chip: (I + jQ)(a - jb)
        by_real = real @ taps
        by_imag = imag @ taps
        i0 = by_real[:, 0] + by_imag[:, 1]
        q0 = by_real[:, 1] - by_imag[:, 0]
        i1 = by_real[:, 2] + by_imag[:, 3]
        q1 = by_real[:, 3] - by_imag[:, 2]
        return np.stack([i0, q0, i1, q1], axis=1).astype(np.int64).tolist()

    def _accumulate(self, user, phase, partial, index):
        delay = phase % self.delays
        part = (phase // self.delays) % self.partials_per_symbol

        # take the dwell length in the first slot of every dwell
        if self.length_pending[user]:
            self.dwell_length[user] = max(self.dwell, 1)
            self.length_pending[user] = False

        coherent = self.coherent[user]
        if part == 0:
            coherent[delay] = partial
        else:
            coherent[delay] = [a + b for a, b in zip(coherent[delay], partial)]

        if part == self.partials_per_symbol - 1:
            energy = symbol_energy(*coherent[delay], self.eshift)
            profile = self.profile[user]
            if self.dwell_count[user] == 0:
                profile[delay] = energy
            else:
                profile[delay] = min(profile[delay] + energy, ENERGY_MAX)

        if phase % SYMBOL_HALF_CHIPS == SYMBOL_HALF_CHIPS - 1:
            self.dwell_count[user] += 1
            if self.dwell_count[user] == self.dwell_length[user]:
                self._end_dwell(user, index)

    def _end_dwell(self, user, index):
        self.dwell_count[user] = 0
        self.length_pending[user] = True
        self.lists.append({
            "user": user,
            "dwell": self.dwell_index[user],
            "end_sample": index,
            "words": report_words(user, self.profile[user], self.cfar),
        })
        self.dwell_index[user] += 1
