#!/usr/bin/env python3
import argparse
import copy
import os
import random
import zlib

from xtc_model import (LINES, UNSPECIFIED, Canceller, beat_data, header, pack, COEF_WRITE, COEF_READ,
                       CAPTURE_ARM, CAPTURE_READ, BIST_START, STATUS_READ)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FILES = ["setup_cin", "setup_cout", "tin", "tout", "live_cin", "live_cout", "tout_new",
         "after_cin", "after_cout", "post_tin", "post_tout", "post_tout_new", "post_cin", "post_cout"]

TONE_FILES = {"tin", "tout", "tout_new", "post_tin", "post_tout", "post_tout_new"}
BEAT_DIGITS = 33
PACKET_DIGITS = 9
EDGE_VALUES = [-32768, -32767, -16384, -8193, -8192, -1, 0, 1, 8191, 8192, 16384, 32767]

# bit 5 is sram b of partition 2. The fault must sit above word 447, where no coefficient is
# stored, so that the traffic after the test stays exact.
BIST_FAIL_INJECTED = 1 << 5

PHASE_RESETS = 64
STREAM_WRITE_GROUPS = [16, 8, 4, 2]
HELD_WRITE_SYMBOLS = 4
HELD_WRITE_LINE = 5

# groups whose tones make the workload's power window
WINDOW_GROUPS = range(5, 28)


def pick(rng, choices):
    return choices[rng.getrandbits(32) % len(choices)]


def component(rng, bits):
    return rng.getrandbits(bits) - (1 << (bits - 1))


def random_word(rng, bits):
    return pack(component(rng, bits), component(rng, bits))


def edge_word(rng):
    return pack(pick(rng, EDGE_VALUES), pick(rng, EDGE_VALUES))


def random_row(rng, line, g_bits, dinv_bits=None):
    row = [random_word(rng, g_bits) for _ in range(LINES)]
    if dinv_bits is None:
        row[line] = pack(16384 + component(rng, 13), component(rng, 12))
    else:
        row[line] = random_word(rng, dinv_bits)
    return row


def random_samples(rng, bits=16):
    return [random_word(rng, bits) for _ in range(LINES)]


def edge_samples(rng):
    return [edge_word(rng) for _ in range(LINES)]


# bit 33 marks a reply word with unspecified data, of which the bench checks only the last bit
def packet_entries(words):
    return [(int(word is UNSPECIFIED) << 33) | (int(n == len(words) - 1) << 32) | (word or 0)
            for n, word in enumerate(words)]


# bit 130 of an input beat marks a tone of the power window
def tone_entries(words, sos, sync, window=0):
    return [(window << 130) | (sync << 129) | (sos << 128) | beat_data(words, b) for b in range(4)]


class Run:
    def __init__(self, name):
        self.name = name
        self.rng = random.Random(zlib.crc32(name.encode()))
        self.model = Canceller()
        self.files = {name: [] for name in FILES}

    def send(self, part, words):
        reply = self.model.request(words)
        self.files[part + "_cin"] += packet_entries(words)
        self.files[part + "_cout"] += packet_entries(reply)
        return reply

    def write_row(self, part, group, line, row):
        self.send(part, [header(COEF_WRITE, group, line)] + row)

    def write_groups(self, part, groups, g_bits=6, dinv_bits=None):
        for group in groups:
            for line in range(LINES):
                self.write_row(part, group, line, random_row(self.rng, line, g_bits, dinv_bits))

    def read_row(self, part, group, line):
        self.send(part, [header(COEF_READ, group, line)])

    def status(self, part):
        self.send(part, [header(STATUS_READ)])

    def traffic(self, prefix, tones, window=0):
        for y, sos, sync in tones:
            x = self.model.tone(y, sos, sync)
            self.files[prefix + "in"] += tone_entries(y, sos, sync, window)
            self.files[prefix + "out"] += tone_entries(x, sos, sync)

    def symbol(self, count, sync=0, bits=16):
        return [(random_samples(self.rng, bits), int(n == 0), sync) for n in range(count)]

    def save(self, folder):
        os.makedirs(folder, exist_ok=True)
        for name in FILES:
            digits = BEAT_DIGITS if name in TONE_FILES else PACKET_DIGITS
            entries = self.files[name]
            lines = ["%0*x" % (digits, value) for value in [len(entries)] + entries]
            with open(os.path.join(folder, name + ".hex"), "w", newline="\n") as handle:
                handle.write("\n".join(lines) + "\n")


def workload(run):
    rng = run.rng
    run.status("setup")
    run.write_groups("setup", [0], g_bits=16, dinv_bits=16)
    run.write_groups("setup", [1], g_bits=12, dinv_bits=16)
    run.write_groups("setup", [2], g_bits=8)
    for line in range(LINES):
        run.write_row("setup", 3, line, [edge_word(rng) for _ in range(LINES)])
    run.write_groups("setup", [4], g_bits=10)

    tones = []
    for n in range(80):
        kind = rng.getrandbits(3)
        samples = edge_samples(rng) if kind == 0 else random_samples(rng, 16 if kind < 6 else 10)
        tones.append((samples, int(n == 0), rng.getrandbits(1)))
    tones[1] = ([pack(-32768, -32768)] * LINES, 0, 1)
    tones[2] = ([pack(32767, 32767)] * LINES, 0, 0)
    run.traffic("t", tones)

    # the rest of the symbol is the power window, full-scale samples on full-scale rows
    run.write_groups("setup", WINDOW_GROUPS, g_bits=16, dinv_bits=16)
    window = [(random_samples(rng), 0, rng.getrandbits(1)) for _ in range(16 * len(WINDOW_GROUPS))]
    run.traffic("t", window, window=1)
    run.traffic("t", run.symbol(16, sync=1))

    run.read_row("live", 2, 6)
    run.send("live", [header(7)])
    run.read_row("live", 0, 15)

    run.read_row("after", 3, 0)
    run.read_row("after", 4, 9)
    run.status("after")


def backpressure(run):
    run.write_groups("setup", [0, 1, 2], g_bits=9)
    tones = run.symbol(40) + run.symbol(36)
    for n in range(len(tones)):
        tones[n] = (tones[n][0], tones[n][1], run.rng.getrandbits(1))

    # the last symbol is held back for the bursts that fill the return path
    tones += run.symbol(24)
    run.traffic("t", tones)
    run.read_row("after", 1, 4)
    run.status("after")


def stall(run):
    run.write_groups("setup", [0, 1], g_bits=9)
    run.traffic("t", run.symbol(24, sync=1))
    run.read_row("live", 1, 11)
    run.read_row("after", 0, 3)
    run.status("after")


def coef_live(run):
    rng = run.rng
    run.write_groups("setup", range(28), g_bits=9)
    tones = run.symbol(448)

    # one row for each group, so that a tone sees either the old or the new version. Group 1 is
    # rewritten before its tones arrive and group 2 while they stream. The write to group 2 is held
    # until its tones have passed, too late for group 3, so every group from 4 on is rewritten just
    # ahead of its first tone, turning through the partitions and their four lines.
    rewrites = [(1, 2), (2, 13)] + [(group, 4 * (group % 4) + (group // 4) % 4) for group in range(4, 28)]
    rewrites = [(group, line, random_row(rng, line, 9)) for group, line in rewrites]
    new_model = copy.deepcopy(run.model)
    for group, line, row in rewrites:
        new_model.request([header(COEF_WRITE, group, line)] + row)
    for y, sos, sync in tones:
        run.files["tout_new"] += tone_entries(new_model.tone(y, sos, sync), sos, sync)
    run.traffic("t", tones)

    for group, line, row in rewrites:
        run.write_row("live", group, line, row)
        run.read_row("live", group, line)
    run.read_row("live", 0, 7)

    # symbols of 16 tones keep group 0 in the ring without a break while one of its rows is
    # written. The stream and the row are drawn last so that the other files keep their values.
    stream = []
    for _ in range(HELD_WRITE_SYMBOLS):
        stream += run.symbol(16)
    row = random_row(rng, HELD_WRITE_LINE, 9)
    new_model = copy.deepcopy(run.model)
    new_model.request([header(COEF_WRITE, 0, HELD_WRITE_LINE)] + row)
    for y, sos, sync in stream:
        run.files["post_tout_new"] += tone_entries(new_model.tone(y, sos, sync), sos, sync)
    run.traffic("post_t", stream)
    run.write_row("post", 0, HELD_WRITE_LINE, row)

    for group, line, _ in rewrites:
        run.read_row("after", group, line)
    run.read_row("after", 1, 3)
    run.read_row("after", 0, HELD_WRITE_LINE)
    run.status("after")


def packets(run):
    rng = run.rng
    run.write_groups("setup", range(28), g_bits=9)
    run.traffic("t", run.symbol(460))

    # bits 27:24 of a request are replaced by the status, the other spare bits are echoed
    spare = (0xF << 24) | (0x5 << 21) | (0xA << 12) | (1 << 7)
    for group, line in [(0, 0), (5, 9), (27, 15)]:
        run.read_row("after", group, line)
    run.send("after", [header(COEF_READ, 13, 6) | spare])

    run.send("after", [header(COEF_WRITE, 0, 0)] + random_samples(rng)[:5])
    run.read_row("after", 0, 0)
    run.send("after", [header(COEF_WRITE, 0, 1)] + random_samples(rng) + [0x12345678, 0x9abcdef0])
    run.read_row("after", 0, 1)
    run.send("after", [header(COEF_READ, 2, 2), 0])
    run.send("after", [header(STATUS_READ), 0, 0])

    run.send("after", [header(0) | spare])
    run.send("after", [header(7, 3, 4)])
    run.send("after", [header(15)] + [0] * 3)

    for group in (28, 31):
        run.send("after", [header(COEF_WRITE, group, 3)] + random_samples(rng))
        run.send("after", [header(COEF_READ, group, 3)])
    run.send("after", [header(COEF_WRITE, 30, 3)])

    run.send("after", [header(CAPTURE_READ, slot=0)])
    run.send("after", [header(CAPTURE_READ, slot=112)])
    run.send("after", [header(STATUS_READ, group=31) | spare])

    written = random_samples(rng)
    run.write_row("after", 27, 4, written)
    run.read_row("after", 27, 4)
    run.status("after")


def capture(run):
    rng = run.rng
    run.send("setup", [header(CAPTURE_ARM)])
    run.send("setup", [header(CAPTURE_READ, slot=0)])
    run.status("setup")
    run.write_groups("setup", range(8), g_bits=9)

    first = run.symbol(20)
    for n in (5, 6, 13):
        first[n] = (first[n][0], 0, 1)
    last = [(random_samples(rng), 1, 0)]
    run.traffic("t", first + run.symbol(120, sync=1) + last)

    for slot in list(range(30)) + [30, 111]:
        run.send("after", [header(CAPTURE_READ, slot=slot)])
    run.send("after", [header(CAPTURE_READ, slot=112)])
    run.send("after", [header(CAPTURE_READ, slot=127)])
    run.status("after")
    run.send("after", [header(CAPTURE_ARM)])
    run.send("after", [header(CAPTURE_READ, slot=0)])
    run.status("after")


def bist(run, fail=0):
    run.write_groups("setup", [0, 1], g_bits=9)
    run.traffic("t", run.symbol(30))

    # send bist start only once every tone of tin is accepted, because a tone held back by the
    # bist state would be computed with lost coefficients
    run.send("live", [header(BIST_START)])
    run.model.finish_bist(fail)

    run.write_groups("post", [0], g_bits=9)
    run.read_row("post", 0, 10)
    run.status("post")
    run.traffic("post_t", run.symbol(8))


def bist_fail(run):
    bist(run, BIST_FAIL_INJECTED)


def reset(run, tones=30, post_tones=8):
    run.send("setup", [header(0)])
    run.send("setup", [header(CAPTURE_ARM)])
    run.status("setup")
    run.write_groups("setup", [0, 1], g_bits=9)
    run.traffic("t", run.symbol(tones, sync=1))

    # coefficients and capture contents are lost at reset, so group 0 is written again and
    # group 1 is left unwritten
    run.model.reset()
    run.status("post")
    run.write_groups("post", [0], g_bits=9)
    run.read_row("post", 0, 5)
    run.read_row("post", 1, 5)
    run.send("post", [header(CAPTURE_READ, slot=0)])
    run.send("post", [header(CAPTURE_ARM)])
    run.traffic("post_t", run.symbol(post_tones, sync=1) + run.symbol(1))

    for slot in range(4):
        run.send("after", [header(CAPTURE_READ, slot=slot)])
    run.status("after")


def reset_min(run):
    run.status("setup")
    reset(run, tones=12, post_tones=6)


def phases(run):
    rng = run.rng
    run.write_groups("setup", [0], g_bits=12)

    # each symbol enters a drained ring: one tone alone for each of the 64 phases, pairs whose
    # second tone arrives while the first is inside, and streams of one tone every 64 cycles
    tones = []
    for _ in range(64):
        tones += run.symbol(1, sync=rng.getrandbits(1))
    for _ in range(8):
        tones += run.symbol(2)
    for _ in range(4):
        tones += run.symbol(8, sync=1)
    run.traffic("t", tones)
    run.status("after")

    # one tone after each reset, once group 0 is written again
    run.model.reset()
    run.write_groups("post", [0], g_bits=12)
    post = []
    for _ in range(PHASE_RESETS):
        post += run.symbol(1)
    run.traffic("post_t", post)

    # stream s passes while the rows of partition 3 - s are rewritten for a group one bit away from
    # its group 0. The rows are drawn last so that the other files keep their values.
    for stream, group in enumerate(STREAM_WRITE_GROUPS):
        for line in reversed(range(4 * (3 - stream), 4 * (4 - stream))):
            run.write_row("live", group, line, random_row(rng, line, 12))


def shift(run):
    pass


RUNS = {function.__name__: function for function in
        [workload, backpressure, stall, coef_live, packets, capture, bist, bist_fail, reset, reset_min, phases,
         shift]}

MARKER = ("The run folders here are written by model/gen_cases.py and must not be edited by hand. "
          "flat_sdc holds the hand-written case of the flat timing checks.\n")


def generate(out):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "GENERATED"), "w", newline="\n") as handle:
        handle.write(MARKER)
    for name, function in RUNS.items():
        run = Run(name)
        function(run)
        run.save(os.path.join(out, name))


def main():
    parser = argparse.ArgumentParser(description="write the testbench case files")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder to write (default: tests/cases)")
    generate(parser.parse_args().out)


if __name__ == "__main__":
    main()
