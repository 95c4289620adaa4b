"""Butare-PS reference model tests"""

import os
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import butare_model as bm
from butare_model import ButareModel, long_code, make_samples

SHIFT = 16_777_232
X_POLY = (1 << 25) | (1 << 3) | 1
Y_POLY = (1 << 25) | (1 << 3) | (1 << 2) | (1 << 1) | 1
PHASE_LAG = 126


# independent code reference

def poly_mulmod(a, b, poly):
    degree = poly.bit_length() - 1
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a >> degree & 1:
            a ^= poly
    return result


def poly_powmod(exponent, poly):
    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = poly_mulmod(result, base, poly)
        base = poly_mulmod(base, base, poly)
        exponent >>= 1
    return result


def taps_of(value):
    return [bit for bit in range(value.bit_length()) if value >> bit & 1]


def run_lfsr(initial, poly, length):
    feedback = taps_of(poly ^ (1 << 25))
    bits = list(initial)
    while len(bits) < length:
        base = len(bits) - 25
        bit = 0
        for tap in feedback:
            bit ^= bits[base + tap]
        bits.append(bit)
    return bits


def reference_chips(code_number, count):
    """Complex chips of TS 25.213 4.3.2.2, one LFSR step at a time."""
    x_taps = taps_of(poly_powmod(SHIFT, X_POLY))
    y_taps = taps_of(poly_powmod(SHIFT, Y_POLY))
    length = count + 26
    x = run_lfsr([(code_number >> n) & 1 for n in range(24)] + [1],
                 X_POLY, length)
    y = run_lfsr([1] * 25, Y_POLY, length)
    chips = []
    for i in range(count):
        even = 2 * (i // 2)
        c1 = 1 - 2 * (x[i] ^ y[i])
        z2 = 0
        for tap in x_taps:
            z2 ^= x[even + tap]
        for tap in y_taps:
            z2 ^= y[even + tap]
        c2 = 1 - 2 * z2
        chips.append(c1 * (1 + 1j * (-1) ** i * c2))
    return np.array(chips)


def reference_profile(words, code_number, offset, symbols, eshift=0):
    """Profile from the partial formula of the interface, frame at word 0."""
    samples = np.array([bm.unpack_word(word) for _, word in words], float)
    antenna0 = samples[:, 0] + 1j * samples[:, 1]
    antenna1 = samples[:, 2] + 1j * samples[:, 3]
    code = np.conj(reference_chips(code_number, 256 * symbols))
    profile = np.zeros(128, dtype=np.int64)
    for symbol in range(symbols):
        for delay in range(128):
            sums = [0, 0]
            for segment in range(4 * symbol, 4 * symbol + 4):
                start = offset + 128 * segment + delay
                taps = np.arange(start, start + 128, 2)
                chips = code[64 * segment:64 * segment + 64]
                sums[0] += np.sum(antenna0[taps] * chips)
                sums[1] += np.sum(antenna1[taps] * chips)
            energy = sum(int(round(part.real)) ** 2 + int(round(part.imag)) ** 2
                          for part in sums)
            energy = min(energy >> eshift, bm.ENERGY_MAX)
            if symbol == 0:
                profile[delay] = energy
            else:
                profile[delay] = min(profile[delay] + energy, bm.ENERGY_MAX)
    return profile.tolist()


# helpers

def fields(word):
    return {
        "user": word >> 28,
        "rank": (word >> 25) & 0x7,
        "delay": (word >> 18) & 0x7F,
        "energy": word & 0x3FFFF,
    }


def start_users(model, users, dwell):
    model.write(bm.DWELL, dwell)
    for number, user in enumerate(users):
        model.write(bm.user_code(number), user["code"])
        model.write(bm.user_offset(number), user["offset"])
        model.write(bm.user_ctrl(number), 1)
    model.write(bm.CTRL, 1)


def run(model, words):
    for flag, word in words:
        model.sample(flag, word)


def single_user_lists(paths, dwell=2, offset=300, code=0x1A2B3C, noise=0.0,
                      cfar=0x40, eshift=0, seed=1, dwells=1):
    user = {"code": code, "offset": offset, "paths": paths}
    words = make_samples(offset + PHASE_LAG + 512 * dwell * dwells, [user],
                         noise, seed)
    model = ButareModel()
    model.write(bm.CFAR, cfar)
    model.write(bm.ESHIFT, eshift)
    start_users(model, [user], dwell)
    run(model, words)
    return model, words


# scrambling code

def test_lfsr_jump_matches_brute_force():
    initial = [(0x15A3C7F >> n) & 1 for n in range(25)]
    for poly, feedback in ((X_POLY, bm.X_TAPS), (Y_POLY, bm.Y_TAPS)):
        bits = run_lfsr(initial, poly, 400)
        assert bm.lfsr_sequence(initial, feedback, 400).tolist() == bits
        for shift in (0, 1, 24, 25, 26, 77, 300):
            taps = taps_of(poly_powmod(shift, poly))
            for i in range(30):
                jumped = 0
                for tap in taps:
                    jumped ^= bits[i + tap]
                assert jumped == bits[i + shift]
    print("polynomial jump checked against brute force")


def test_c2_shift_taps():
    x_taps = taps_of(poly_powmod(SHIFT, X_POLY))
    y_taps = taps_of(poly_powmod(SHIFT, Y_POLY))
    print("x taps", x_taps, "y taps", y_taps)
    assert x_taps == list(bm.X_SHIFT_TAPS) == [4, 7, 18]
    assert y_taps == list(bm.Y_SHIFT_TAPS) == [4, 6, 17]


@pytest.mark.parametrize("code_number", [0, 1, 0x123456, 0xFFFFFF])
def test_code_matches_step_by_step_lfsr(code_number):
    count = 3000
    expected = reference_chips(code_number, count)
    pairs = long_code(code_number, 0, count)
    chips = np.array([(1 - 2 * i) + 1j * (1 - 2 * q) for i, q in pairs])
    assert np.array_equal(chips, expected)


def test_code_structure():
    # check y from all ones against x from the code number
    for code_number in (0, 0x5A5A5A, 0xC0FFEE):
        i_signs = [i for i, _ in long_code(code_number, 0, 25)]
        assert i_signs[:24] == [((code_number >> n) & 1) ^ 1 for n in range(24)]
        assert i_signs[24] == 0

    # check that the code restarts at every frame
    code_number = 0x3D2C1B
    assert long_code(code_number, 38_400, 100) == long_code(code_number, 0, 100)
    assert (long_code(code_number, 38_390, 20)
            == long_code(code_number, 38_390, 10) + long_code(code_number, 0, 10))

    # check that c2 is held over each chip pair
    pairs = long_code(code_number, 0, 38_400)
    rotation = [i ^ q for i, q in pairs]
    assert all(rotation[n + 1] == rotation[n] ^ 1 for n in range(0, 38_400, 2))
    print("code structure checked for", hex(code_number))


# sample words

def test_sample_words():
    user = {"code": 7, "offset": 0, "paths": [(0, 3, (1, -1))]}
    words = make_samples(10, [user], 0.0, 0, frame_at=4)
    assert [flag for flag, _ in words] == [0, 0, 0, 0, 1, 0, 0, 0, 0, 0]
    pairs = long_code(7, 0, 3)
    a0_i, a0_q, a1_i, a1_q = bm.unpack_word(words[4][1])
    assert (a0_i, a0_q) == (3 - 6 * pairs[0][0], 3 - 6 * pairs[0][1])
    assert (a1_i, a1_q) == (-a0_i, -a0_q)
    assert words[4][1] == words[5][1]
    assert bm.unpack_word(bm.pack_word(-8, 7, -1, 0)) == [-8, 7, -1, 0]


# path search on hand-built profiles

def test_search_plateaus_and_edges():
    profile = [100] * 128
    profile[0] = 9000
    profile[20] = profile[21] = 5000
    profile[40] = profile[41] = profile[42] = 6000
    profile[127] = 7000
    mean, paths = bm.search_paths(profile, 0x40)
    print("mean", mean, "paths", paths)
    assert mean == (sum(profile) >> 7)
    assert paths == [(0, 9000), (127, 7000), (40, 6000), (20, 5000)]


def test_search_sidelobe_mask():
    profile = [100] * 128
    profile[60] = 8000
    profile[62] = 7999
    profile[58] = 7999
    profile[90] = 4000
    profile[89] = 3999
    profile[92] = 3999
    _, paths = bm.search_paths(profile, 0x40)
    assert paths == [(60, 8000), (90, 4000)]


def test_search_ties_and_limit():
    profile = [10] * 128
    for delay in (100, 30, 70, 10, 50, 90, 120):
        profile[delay] = 3000
    profile[110] = 2000
    _, paths = bm.search_paths(profile, 0x40)
    assert paths == [(d, 3000) for d in (10, 30, 50, 70, 90, 100)]


def test_search_threshold_is_strict():
    profile = [16] * 128
    profile[9] = 64
    mean, paths = bm.search_paths(profile, 0x40)
    assert mean == 16 and paths == []
    profile[9] = 65
    assert bm.search_paths(profile, 0x40)[1] == [(9, 65)]
    assert bm.search_paths(profile, 0xFF)[1] == []
    profile[9] = 300
    assert bm.search_paths(profile, 0xFF)[1] == [(9, 300)]


def test_report_words_with_saturated_entry():
    profile = [1000] * 128
    profile[90] = bm.ENERGY_MAX
    profile[3] = 0x72345
    words = bm.report_words(11, profile, 0x10)
    mean = sum(profile) >> 7
    assert words == [
        0xB << 28 | 0 << 25 | 90 << 18 | 0x3FFFF,
        0xB << 28 | 1 << 25 | 3 << 18 | (0x72345 >> 6),
        0xB << 28 | 7 << 25 | 2 << 18 | (mean >> 6),
    ]


def test_symbol_energy():
    assert bm.symbol_energy(3, -4, 0, 0, 0) == 25
    assert bm.symbol_energy(3, -4, 0, 0, 2) == 6
    assert bm.symbol_energy(4096, 4096, 4096, 4096, 0) == bm.ENERGY_MAX
    assert bm.symbol_energy(4096, 4096, 4096, 4096, 2) == bm.ENERGY_MAX
    assert bm.symbol_energy(4096, 4096, 4096, 4096, 3) == 1 << 23


# block runs

@pytest.mark.parametrize("delay", [0, 37, 126, 127])
def test_single_path(delay):
    model, words = single_user_lists([(delay, 3, (1, 1))], dwells=2)
    assert len(model.lists) == 2
    for number, found in enumerate(model.lists):
        report = [fields(word) for word in found["words"]]
        print("delay", delay, "report", report)
        assert found["user"] == 0 and found["dwell"] == number
        assert found["end_sample"] == 300 + PHASE_LAG + 1023 + 1024 * number
        assert len(report) == 2
        assert report[0] == {"user": 0, "rank": 0, "delay": delay,
                             "energy": (2 * 2 * 1536 ** 2) >> 6}
        assert report[1]["rank"] == 7 and report[1]["delay"] == 1

    # check the plateau the rule has to mask
    if delay < 127:
        assert model.profile[0][delay + 1] == model.profile[0][delay]


@pytest.mark.parametrize("filter_chips", [16, 32])
def test_shorter_filter(filter_chips):
    user = {"code": 0x2468, "offset": 40, "paths": [(9, 3, (1, 1))]}
    start = 40 + 2 * filter_chips - 2
    words = make_samples(start + 512, [user], 0.0, 0)
    model = ButareModel(filter_chips=filter_chips)
    start_users(model, [user], 1)
    run(model, words)
    assert [found["end_sample"] for found in model.lists] == [start + 511]
    report = [fields(word) for word in model.lists[0]["words"]]
    print("filter", filter_chips, "report", report)
    assert report[0] == {"user": 0, "rank": 0, "delay": 9,
                         "energy": (2 * 1536 ** 2) >> 6}
    assert model.read(bm.PARTIALS) == 2 * 512
    assert len(model.profile[0]) == 2 * filter_chips


def test_two_paths_at_even_spacing():
    paths = [(60, 2, (1, 1)), (10, 3, (1, -1))]
    model, words = single_user_lists(paths, dwell=2)
    report = [fields(word) for word in model.lists[0]["words"]]
    print("report", report)
    assert [(entry["rank"], entry["delay"]) for entry in report] == [
        (0, 10), (1, 60), (7, 2)]
    nominal = [(2 * 2 * (a * 512) ** 2) >> 6 for a in (3, 2)]
    assert all(abs(entry["energy"] - value) < value // 20
               for entry, value in zip(report, nominal))
    profile = reference_profile(words, 0x1A2B3C, 300, 2)
    assert model.lists[0]["words"] == bm.report_words(0, profile, 0x40)


def test_three_paths_against_direct_correlation():
    # A path an odd number of half-chips away breaks the two-entry plateau
    # of its neighbour, so the peak may land one half-chip late.
    paths = [(10, 3, (1, 1)), (127, 2, (1, -1)), (60, 1 + 1j, (1, 1j))]
    model, words = single_user_lists(paths, dwell=2, cfar=0x30)
    expected = bm.report_words(0, reference_profile(words, 0x1A2B3C, 300, 2),
                               0x30)
    report = [fields(word) for word in model.lists[0]["words"]]
    print("report", report)
    assert model.lists[0]["words"] == expected
    assert [entry["rank"] for entry in report] == [0, 1, 2, 7]
    assert report[0]["delay"] in (10, 11)
    assert report[1]["delay"] == 127
    assert report[2]["delay"] in (60, 61)
    assert report[3]["delay"] == 3


def test_two_paths_with_noise_against_direct_correlation():
    paths = [(127, 3, (1, 1)), (10, 2, (1, 1))]
    model, words = single_user_lists(paths, dwell=3, offset=1000, noise=1.0,
                                     code=0x000F0F, eshift=1, seed=7)
    profile = reference_profile(words, 0x000F0F, 1000, 3, eshift=1)
    assert model.profile[0] == profile
    report = [fields(word) for word in model.lists[0]["words"]]
    print("report", report)
    assert [(entry["rank"], entry["delay"]) for entry in report[:2]] == [
        (0, 127), (1, 10)]
    assert report[-1]["rank"] == 7


def test_energy_shift_and_saturation():
    strong = [(20, 7, (1, 1))]
    symbol = 2 * (7 * 2 * 256) ** 2

    model, _ = single_user_lists(strong, dwell=1, eshift=0)
    assert fields(model.lists[0]["words"][0])["energy"] == 0x3FFFF
    assert model.profile[0][20] == bm.ENERGY_MAX

    model, _ = single_user_lists(strong, dwell=1, eshift=2)
    assert model.profile[0][20] == symbol >> 2

    model, _ = single_user_lists(strong, dwell=3, eshift=2)
    assert 2 * (symbol >> 2) < bm.ENERGY_MAX < 3 * (symbol >> 2)
    assert model.profile[0][20] == bm.ENERGY_MAX
    print("symbol energy", symbol)


def test_noise_only_user():
    model, _ = single_user_lists([], dwell=4, noise=2.0, seed=3)
    words = model.lists[0]["words"]
    summary = fields(words[0])
    print("summary", summary)
    assert len(words) == 1
    assert summary["rank"] == 7 and summary["delay"] == 0
    assert summary["energy"] == (sum(model.profile[0]) >> 7) >> 6
    assert summary["energy"] > 0


def test_no_start_before_alignment():
    user = {"code": 5, "offset": 0, "paths": [(4, 3, (1, 1))]}
    words = make_samples(2000, [user], 0.0, 0, frame_at=700)
    model = ButareModel()
    start_users(model, [user], 1)
    run(model, words[:600])
    assert model.read(bm.HALF_CHIP) == 600
    assert model.read(bm.user_ctrl(0)) == 1
    run(model, words[600:])
    assert model.read(bm.HALF_CHIP) == (1 << 31) | 1299
    assert [found["end_sample"] for found in model.lists] == [700 + 126 + 511,
                                                            700 + 126 + 1023]


# registers

def test_register_defaults_and_counters():
    model = ButareModel()
    expected = {bm.ID: 0x4250_0100, bm.CTRL: 0, bm.DWELL: 150, bm.CFAR: 0x40,
                bm.ESHIFT: 0, bm.SMP_DROPS: 0, bm.RPT_DROPS: 0,
                bm.FRAME_ERRORS: 0, bm.PARTIALS: 0, bm.BIST: 0,
                bm.HALF_CHIP: 0, 0x002C: 0, 0x010C: 0, 0x01F0: 0}
    for addr, value in expected.items():
        assert model.read(addr) == value, hex(addr)
    model.write(bm.DWELL | 2, 0xFFFF_FFFF)
    model.write(bm.ID, 0)
    assert model.read(bm.DWELL) == 0x7FF and model.read(bm.ID) == 0x4250_0100
    model.write(bm.CFAR, 0x1234)
    model.write(bm.ESHIFT, 0x35)
    assert (model.read(bm.CFAR), model.read(bm.ESHIFT)) == (0x34, 5)

    for _ in range(70_000):
        model.drop_word()
    assert model.read(bm.SMP_DROPS) == 0xFFFF and model.sample_count == 0
    model.write(bm.SMP_DROPS, 0x1234)
    assert model.read(bm.SMP_DROPS) == 0

    model.reset()
    assert model.read(bm.DWELL) == 150 and model.read(bm.CFAR) == 0x40


def test_user_settings_write_protection():
    user = {"code": 0x77, "offset": 10, "paths": [(8, 3, (1, 1))]}
    words = make_samples(600, [user], 0.0, 0)
    model = ButareModel()
    start_users(model, [user], 1)
    code, offset = bm.user_code(0), bm.user_offset(0)

    # check that an enabled user keeps its settings
    model.write(code, 0x99)
    model.write(offset, 20)
    assert (model.read(code), model.read(offset)) == (0x77, 10)
    run(model, words[:200])
    assert model.read(bm.user_ctrl(0)) == 3

    # check that enable 1 is ignored until the active bit falls
    model.write(bm.user_ctrl(0), 0)
    assert model.read(bm.user_ctrl(0)) == 2
    model.write(bm.user_ctrl(0), 1)
    model.write(code, 0x99)
    assert model.read(bm.user_ctrl(0)) == 2 and model.read(code) == 0x77
    run(model, words[200:201])
    assert model.read(bm.user_ctrl(0)) == 0
    assert model.lists == []

    # check the settings of a disabled user
    model.write(code, 0xFF_FFFF_FF)
    model.write(offset, 76_800)
    assert (model.read(code), model.read(offset)) == (0xFF_FFFF, 10)
    model.write(offset, 76_799)
    assert model.read(offset) == 76_799
    model.write(bm.user_ctrl(0), 3)
    assert model.read(bm.user_ctrl(0)) == 1


def test_frame_check():
    users = [{"code": 0x101, "offset": 0, "paths": [(30, 3, (1, 1))]},
             {"code": 0x202, "offset": 76_674, "paths": []},
             {"code": 0x303, "offset": 76_674, "paths": []}]
    words = (make_samples(1000, users, 0.0, 0)
             + make_samples(1200, users, 0.0, 0))
    model = ButareModel()
    start_users(model, users, 1)
    model.write(bm.user_ctrl(2), 0)
    run(model, words[:999])
    assert [model.read(bm.user_ctrl(u)) for u in (0, 1, 2)] == [3, 3, 0]
    assert [found["user"] for found in model.lists] == [1, 0]

    # mark a word off the count where users 1 and 2 have phase 0
    run(model, words[999:1000])
    model.write(bm.user_ctrl(2), 1)
    run(model, words[1000:1001])
    print("after error", hex(model.read(bm.HALF_CHIP)), model.read(bm.FRAME_ERRORS))
    assert model.read(bm.FRAME_ERRORS) == 1
    assert model.read(bm.HALF_CHIP) == (1 << 31) | 0
    assert [model.read(bm.user_ctrl(u)) for u in (0, 1, 2)] == [1, 1, 1]

    # check the restart at the next frame boundary only
    run(model, words[1001:])
    assert model.read(bm.FRAME_ERRORS) == 1
    assert [model.read(bm.user_ctrl(u)) for u in (1, 2)] == [1, 1]
    restarted = model.lists[2:]
    assert [(found["user"], found["dwell"], found["end_sample"])
            for found in restarted] == [(0, 0, 1000 + 126 + 511),
                                        (0, 1, 1000 + 126 + 1023)]
    assert fields(restarted[0]["words"][0])["delay"] == 30
    processed = (1000 - 126) + 1000 + (2200 - 1126)
    assert model.read(bm.PARTIALS) == 2 * processed


def test_frame_error_on_missing_mark():
    model = ButareModel()
    model.sample(1, 0)
    for _ in range(76_799):
        model.sample(0, 0)
    assert model.read(bm.FRAME_ERRORS) == 0
    model.sample(0, 0)
    assert model.read(bm.FRAME_ERRORS) == 1
    assert model.read(bm.HALF_CHIP) == (1 << 31) | 0
    model.write(bm.FRAME_ERRORS, 0)
    assert model.read(bm.FRAME_ERRORS) == 0


def test_dwell_length_change():
    user = {"code": 0x4321, "offset": 0, "paths": [(50, 2, (1, 1))]}
    start = PHASE_LAG
    words = make_samples(start + 512 * 7, [user], 0.5, 11)
    model = ButareModel()
    start_users(model, [user], 1)
    run(model, words[:start + 300])
    model.write(bm.DWELL, 3)
    run(model, words[start + 300:start + 512 + 100])
    model.write(bm.DWELL, 0)
    run(model, words[start + 512 + 100:])
    ends = [found["end_sample"] - start + 1 for found in model.lists]
    print("dwell ends in symbols", [end / 512 for end in ends])
    assert ends == [512, 512 * 4, 512 * 5, 512 * 6, 512 * 7]
    assert [found["dwell"] for found in model.lists] == [0, 1, 2, 3, 4]
    assert all(fields(found["words"][0])["delay"] in (50, 51)
               for found in model.lists)


def test_partials_steady_run_with_15_users():
    users = [{"code": 0x10000 + 77 * u, "offset": 150 * u,
              "paths": [(5 + 8 * u, 1, (1, 1))]} for u in range(15)]
    words = make_samples(4000, users, 0.5, 21)
    model = ButareModel()
    start_users(model, users, 1)
    began = time.perf_counter()
    run(model, words)
    seconds = time.perf_counter() - began
    print(f"4000 samples with 15 users in {seconds:.2f} s")
    starts = [user["offset"] + PHASE_LAG for user in users]
    assert model.read(bm.PARTIALS) == sum(2 * (4000 - s) for s in starts)
    assert all(model.read(bm.user_ctrl(u)) == 3 for u in range(15))

    # check two partials per user in one more period
    before = model.read(bm.PARTIALS)
    model.sample(*make_samples(4001, users, 0.5, 21)[-1])
    assert model.read(bm.PARTIALS) - before == 30

    # check the order and contents of the lists
    ends = [(found["end_sample"], found["user"]) for found in model.lists]
    assert ends == sorted(ends)
    for found in model.lists:
        first = fields(found["words"][0])
        assert first["rank"] == 0
        assert first["delay"] - (5 + 8 * found["user"]) in (0, 1)
    print("lists", len(model.lists))

    # check that clearing CTRL stops every user in the next period
    model.write(bm.CTRL, 0)
    before = model.read(bm.PARTIALS)
    model.sample(0, 0)
    assert model.read(bm.PARTIALS) == before
    assert all(model.read(bm.user_ctrl(u)) == 1 for u in range(15))
    assert seconds < 10
