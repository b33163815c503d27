import filecmp
import os
import random
import subprocess
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from xtc_model import (LINES, ONE, UNSPECIFIED, Canceller, UnknownContents, beat_data, cancel, header,
                       identity_row, pack, sweeps, unpack, COEF_WRITE, COEF_READ, CAPTURE_ARM, CAPTURE_READ,
                       BIST_START, STATUS_READ)


def complex_of(word):
    real, imag = unpack(word)
    return complex(real, imag)


def random_word(rng, bits):
    return pack(rng.randrange(-(1 << bits - 1), 1 << bits - 1), rng.randrange(-(1 << bits - 1), 1 << bits - 1))


def random_rows(rng, g_bits=16):
    return [[random_word(rng, g_bits) for _ in range(LINES)] for _ in range(LINES)]


def write_all_groups(model, rng, groups=28):
    for group in range(groups):
        for line in range(LINES):
            row = [random_word(rng, 16) for _ in range(LINES)]
            assert model.request([header(COEF_WRITE, group, line)] + row) == [header(COEF_WRITE, group, line)]


def status_of(reply):
    return (reply[0] >> 24) & 0xF


def gauss_seidel_on_x(rows, y):
    coef = [[complex_of(word) / ONE for word in row] for row in rows]
    dinv = [coef[k][k] for k in range(LINES)]
    u = [dinv[k] * complex_of(y[k]) for k in range(LINES)]
    x = list(u)
    for sweep in range(2):
        for k in range(LINES):
            x[k] = u[k] - sum(dinv[k] * coef[k][j] / dinv[j] * x[j] for j in range(LINES) if j != k)
    return x, dinv


def test_float_reference():
    rng = random.Random(1)
    worst = 0.0
    for trial in range(200):
        rows = random_rows(rng, g_bits=8)
        for k in range(LINES):
            rows[k][k] = pack(ONE + rng.randrange(-6000, 6000), rng.randrange(-6000, 6000))
        y = [random_word(rng, 14) for _ in range(LINES)]

        x_float, dinv = gauss_seidel_on_x(rows, y)
        z = sweeps(rows, y)
        x = cancel(rows, y)
        for k in range(LINES):
            z_float = x_float[k] / dinv[k]
            for fixed, exact in ((z[k], z_float), (x[k], x_float[k])):
                error = complex_of(fixed) - exact
                worst = max(worst, abs(error.real), abs(error.imag))

    # one rounding of z, a fraction of it carried through the sweeps, then dinv and one more rounding
    assert worst < 2.0, worst


def test_unmapped_tones_pass_through():
    rng = random.Random(2)
    model = Canceller()
    write_all_groups(model, rng)

    for n in range(530):
        y = [random_word(rng, 16) for _ in range(LINES)]
        y[n % LINES] = pack(-32768, 32767)
        x = model.tone(y, sos=int(n == 0))
        if n >= 448:
            assert x == y, n
        else:
            assert x == cancel([model.row(n >> 4, k) for k in range(LINES)], y)

    assert model.next_index == 511
    assert model.unmapped_tones == 530 - 448

    y = [random_word(rng, 16) for _ in range(LINES)]
    assert model.tone(y, sos=1) == cancel([model.row(0, k) for k in range(LINES)], y)
    assert model.unmapped_tones == 530 - 448

    model.unmapped_tones = 0xFFFE
    model.next_index = 500
    for n in range(3):
        model.tone(y)
    assert model.unmapped_tones == 0xFFFF


def test_hand_computed():
    rows = [identity_row(k) for k in range(LINES)]
    rows[0][1] = pack(4096, 0)
    rows[1][0] = pack(0, 8192)
    rows[1][1] = pack(12288, 0)
    rows[2][0] = pack(-32768, 0)
    rows[3][0] = pack(32767, 0)
    rows[3][3] = pack(-16384, 0)

    y = [0] * LINES
    y[0] = pack(100, 40)
    y[1] = pack(8, -12)
    y[2] = pack(32600, 0)
    y[3] = pack(-32700, 0)

    # sweep 1: z0 = 100+40j - 0.25 (8-12j) = 98+43j
    #          z1 = 8-12j - 0.5j (98+43j) = 29.5-61j, rounded to 30-61j
    # sweep 2: z0 = 100+40j - 0.25 (30-61j) = 92.5+55.25j, rounded to 93+55j
    #          z1 = 8-12j - 0.5j (93+55j) = 35.5-58.5j, rounded to 36-58j
    #          z2 = 32600 + 2 (93+55j) = 32786+110j, saturated to 32767+110j
    #          z3 = -32700 - 1.99994 (93+55j) = -32885.99-109.497j, to -32768-110j
    # x1 = 0.75 (36-58j) = 27-43.5j, rounded to 27-43j
    # x3 = -1 (-32768-110j) = 32768+110j, saturated to 32767+110j
    expected = [0] * LINES
    expected[0] = pack(93, 55)
    expected[1] = pack(27, -43)
    expected[2] = pack(32767, 110)
    expected[3] = pack(32767, 110)
    assert cancel(rows, y) == expected

    model = Canceller()
    for line in range(LINES):
        model.request([header(COEF_WRITE, 2, line)] + rows[line])
    model.next_index = 32
    assert model.tone(y) == expected


def test_packet_errors():
    rng = random.Random(4)
    model = Canceller()
    row = [random_word(rng, 16) for _ in range(LINES)]
    other = [random_word(rng, 16) for _ in range(LINES)]
    assert model.request([header(COEF_WRITE, 3, 7)] + row) == [header(COEF_WRITE, 3, 7)]

    spare = (0xF << 24) | (0x7 << 21) | (0xF << 12) | (1 << 7)
    cases = [
        ([header(0)], 1),
        ([header(7)], 1),
        ([header(15) | spare] + [0] * 5, 1),
        ([header(COEF_WRITE, 3, 7)] + other[:15], 2),
        ([header(COEF_WRITE, 3, 7)] + other + [0], 2),
        ([header(COEF_READ, 3, 7), 0], 2),
        ([header(STATUS_READ), 0], 2),
        ([header(COEF_WRITE, 30, 7)] + other[:3], 2),
        ([header(COEF_WRITE, 28, 7)] + other, 3),
        ([header(COEF_READ, 31, 7) | spare], 3),
        ([header(CAPTURE_READ, slot=112)], 3),
        ([header(CAPTURE_READ, slot=127)], 3),
        ([header(CAPTURE_READ, slot=0)], 4),
    ]
    for count, (words, status) in enumerate(cases, 1):
        reply = model.request(words)
        assert reply == [(words[0] & 0xF0FFFFFF) | (status << 24)], (words[0], reply)
        assert model.status()[0] == count << 16

    assert model.request([header(COEF_READ, 3, 7) | spare]) == [header(COEF_READ, 3, 7) | (spare & ~(0xF << 24))] + row
    assert status_of(model.request([header(STATUS_READ, group=31, slot=127)])) == 0
    assert status_of(model.request([header(CAPTURE_ARM, group=29)])) == 0

    model.request([header(BIST_START)])
    for words in ([header(COEF_READ, 3, 7)], [header(COEF_WRITE, 3, 7)] + other, [header(CAPTURE_ARM)],
                  [header(CAPTURE_READ)], [header(BIST_START)]):
        assert status_of(model.request(words)) == 4
    assert status_of(model.request([header(COEF_READ, 28, 7)])) == 3
    assert status_of(model.request([header(STATUS_READ)])) == 0
    assert model.status()[1] == (1 << 2) | 1

    model.error_replies = 0xFFFF
    model.request([header(9)])
    assert model.status()[0] >> 16 == 0xFFFF


def test_capture():
    rng = random.Random(5)
    model = Canceller()
    write_all_groups(model, rng)
    tones = [[random_word(rng, 16) for _ in range(LINES)] for _ in range(140)]

    model.request([header(CAPTURE_ARM)])
    assert model.status()[1] == 1
    for n in range(20):
        model.tone(tones[n], sos=int(n == 0), sync=int(n in (5, 7)))
    assert model.capture_state == 1
    for n in range(20, 140):
        model.tone(tones[n], sos=int(n == 20), sync=1)
        assert status_of(model.request([header(CAPTURE_READ)])) == 4
    assert model.status()[1] == 2
    model.tone(tones[0], sos=1, sync=1)
    assert model.status()[1] == 3

    for slot in range(30):
        reply = model.request([header(CAPTURE_READ, slot=slot)])
        assert reply[1:] == tones[20 + 4 * slot]
    assert model.request([header(CAPTURE_READ, slot=30)])[1:] == [UNSPECIFIED] * LINES

    model.request([header(CAPTURE_ARM)])
    assert status_of(model.request([header(CAPTURE_READ)])) == 4
    model.tone(tones[1], sos=1, sync=1)
    for n in range(1, 460):
        model.tone(tones[n % 140])
        assert model.capture_state == (3 if n >= 447 else 2)
    assert model.slot(111) == tones[444 % 140]


def test_bist_and_reset():
    rng = random.Random(6)
    model = Canceller()
    write_all_groups(model, rng, groups=2)
    model.request([header(CAPTURE_ARM)])
    model.request([header(0)])
    model.tone([0] * LINES, sos=1)
    row = model.row(1, 4)

    model.reset()
    assert model.status() == [0, 0, 0] and model.next_index == 0
    assert model.request([header(COEF_READ, 1, 4)])[1:] == [UNSPECIFIED] * LINES
    try:
        model.tone([0] * LINES, sos=1)
    except UnknownContents:
        pass
    else:
        assert False, "coefficients must be unknown after reset"
    write_all_groups(model, rng, groups=1)
    model.request([header(COEF_WRITE, 1, 4)] + row)
    assert model.request([header(COEF_READ, 1, 4)])[1:] == row
    assert model.tone([0] * LINES, sos=1) is not None and model.next_index == 1

    assert model.request([header(BIST_START)]) == [header(BIST_START)]
    assert model.status()[1] == 1 << 2
    model.finish_bist(fail=1 << 9)
    assert model.status() == [0, 3 << 2, 1 << 9]
    try:
        model.tone([0] * LINES, sos=1)
    except UnknownContents:
        pass
    else:
        assert False, "coefficients must be unknown after bist"

    model.reset()
    assert model.status() == [0, 0, 0]


def test_beats():
    rng = random.Random(7)
    model = Canceller()
    write_all_groups(model, rng, groups=1)
    y = [random_word(rng, 16) for _ in range(LINES)]
    expected = cancel([model.row(0, k) for k in range(LINES)], y)

    out = []
    for b, (sos, sync) in enumerate([(1, 1), (0, 0), (1, 0), (0, 1)]):
        out += model.beat(sos, sync, beat_data(y, b))
        assert len(out) == (4 if b == 3 else 0)
    assert out == [(1, 1, beat_data(expected, b)) for b in range(4)]
    assert out[1][2] & 0xFFFFFFFF == expected[4]


def test_cases_up_to_date():
    cases = os.path.join(gen_cases.ROOT, "tests", "cases")
    assert os.path.isdir(cases), "tests/cases is missing"
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.generate(folder)
        for run in list(gen_cases.RUNS) + ["."]:
            names = ["GENERATED"] if run == "." else [name + ".hex" for name in gen_cases.FILES]
            match, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, run), os.path.join(cases, run),
                                                       names, shallow=False)
            assert not mismatch and not errors, (run, mismatch, errors)


def test_power_windows():
    script = os.path.join(gen_cases.ROOT, "scripts", "check_power_window.py")
    result = subprocess.run([sys.executable, script, "--root", gen_cases.ROOT], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


if __name__ == "__main__":
    failed = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("pass", name)
            except Exception:
                failed += 1
                traceback.print_exc()
                print("FAIL", name)
    sys.exit(1 if failed else 0)
