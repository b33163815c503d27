LINES = 16
GROUPS = 28
MAPPED_TONES = 448
LAST_INDEX = 511
LAST_CAPTURED_TONE = 444
CAPTURE_SLOTS = 112
ONE = 1 << 14
COUNTER_MAX = 0xFFFF

IDLE, ARMED, CAPTURING, DONE = 0, 1, 2, 3
DRAINING, RUNNING = 1, 2

COEF_WRITE, COEF_READ, CAPTURE_ARM, CAPTURE_READ, BIST_START, STATUS_READ = 1, 2, 3, 4, 5, 6
REQUEST_WORDS = {COEF_WRITE: 17, COEF_READ: 1, CAPTURE_ARM: 1, CAPTURE_READ: 1, BIST_START: 1, STATUS_READ: 1}

DONE_STATUS, UNKNOWN_OPCODE, WRONG_LENGTH, OUT_OF_RANGE, BUSY = 0, 1, 2, 3, 4


# a reply word that no write since the last reset or bist has set
UNSPECIFIED = None


class UnknownContents(LookupError):
    pass


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def round14(value):
    return (value + (1 << 13)) >> 14


def unpack(word):
    return signed16(word >> 16), signed16(word)


def pack(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def identity_row(line):
    return [pack(ONE, 0) if j == line else 0 for j in range(LINES)]


IDENTITY = [identity_row(k) for k in range(LINES)]


def sweeps(rows, y):
    coef = [[unpack(word) for word in row] for row in rows]
    received = [unpack(word) for word in y]
    z = list(received)

    for sweep in range(2):
        for k in range(LINES):
            sum_real = sum_imag = 0
            for j in range(LINES):
                if j != k:
                    g_real, g_imag = coef[k][j]
                    z_real, z_imag = z[j]
                    sum_real += g_real * z_real - g_imag * z_imag
                    sum_imag += g_real * z_imag + g_imag * z_real
            y_real, y_imag = received[k]
            z[k] = (sat16(round14(y_real * ONE - sum_real)),
                    sat16(round14(y_imag * ONE - sum_imag)))

    return [pack(*value) for value in z]


def normalize(rows, z):
    x = []
    for k in range(LINES):
        d_real, d_imag = unpack(rows[k][k])
        z_real, z_imag = unpack(z[k])
        x.append(pack(sat16(round14(d_real * z_real - d_imag * z_imag)),
                      sat16(round14(d_real * z_imag + d_imag * z_real))))
    return x


def cancel(rows, y):
    return normalize(rows, sweeps(rows, y))


def beat_data(words, beat):
    return sum(words[4 * beat + m] << (32 * m) for m in range(4))


def beat_words(data):
    return [(data >> (32 * m)) & 0xFFFFFFFF for m in range(4)]


class Canceller:
    def __init__(self):
        self.reset()

    def reset(self):
        # sram contents in line order, missing entries are unknown
        self.rows = {}
        self.capture_slots = {}
        self.next_index = 0
        self.pending_beats = []
        self.unmapped_tones = 0
        self.error_replies = 0
        self.capture_state = IDLE
        self.bist_state = IDLE
        self.bist_fail = 0

    def row(self, group, line):
        if (group, line) not in self.rows:
            raise UnknownContents("row of group %d line %d is unknown" % (group, line))
        return list(self.rows[group, line])

    def slot(self, slot):
        if slot not in self.capture_slots:
            raise UnknownContents("capture slot %d is unknown" % slot)
        return list(self.capture_slots[slot])

    @staticmethod
    def stored(table, key):
        return list(table[key]) if key in table else [UNSPECIFIED] * LINES

    # tone stream

    def tone(self, y, sos=0, sync=0):
        index = 0 if sos else self.next_index
        self.next_index = min(index + 1, LAST_INDEX)
        self.capture(index, sos, sync, y)

        if index >= MAPPED_TONES:
            self.unmapped_tones = min(self.unmapped_tones + 1, COUNTER_MAX)
            return cancel(IDENTITY, y)
        group = index >> 4
        return cancel([self.row(group, k) for k in range(LINES)], y)

    def beat(self, sos, sync, data):
        self.pending_beats.append((sos, sync, data))
        if len(self.pending_beats) < 4:
            return []

        sos, sync, _ = self.pending_beats[0]
        y = [word for _, _, data in self.pending_beats for word in beat_words(data)]
        self.pending_beats = []
        x = self.tone(y, sos, sync)
        return [(sos, sync, beat_data(x, b)) for b in range(4)]

    def capture(self, index, sos, sync, y):
        if self.capture_state == CAPTURING and sos:
            self.capture_state = DONE
        if self.capture_state == ARMED and sos and sync:
            self.capture_state = CAPTURING
        if self.capture_state != CAPTURING:
            return

        if index % 4 == 0 and index <= LAST_CAPTURED_TONE:
            self.capture_slots[index // 4] = list(y)
        if index >= MAPPED_TONES - 1:
            self.capture_state = DONE

    # packets

    def check(self, opcode, length, group, slot):
        if opcode not in REQUEST_WORDS:
            return UNKNOWN_OPCODE
        if length != REQUEST_WORDS[opcode]:
            return WRONG_LENGTH
        if opcode in (COEF_WRITE, COEF_READ) and group >= GROUPS:
            return OUT_OF_RANGE
        if opcode == CAPTURE_READ and slot >= CAPTURE_SLOTS:
            return OUT_OF_RANGE
        if self.bist_state in (DRAINING, RUNNING) and opcode != STATUS_READ:
            return BUSY
        if opcode == CAPTURE_READ and self.capture_state != DONE:
            return BUSY
        return DONE_STATUS

    def request(self, words):
        header = words[0]
        opcode = header >> 28
        group = (header >> 16) & 0x1F
        line = (header >> 8) & 0xF
        slot = header & 0x7F

        status = self.check(opcode, len(words), group, slot)
        reply = [(opcode << 28) | (status << 24) | (header & 0xFFFFFF)]
        if status != DONE_STATUS:
            self.error_replies = min(self.error_replies + 1, COUNTER_MAX)
            return reply

        if opcode == COEF_WRITE:
            self.rows[group, line] = list(words[1:])
        elif opcode == COEF_READ:
            reply += self.stored(self.rows, (group, line))
        elif opcode == CAPTURE_ARM:
            self.capture_state = ARMED
        elif opcode == CAPTURE_READ:
            reply += self.stored(self.capture_slots, slot)
        elif opcode == BIST_START:
            self.bist_state = DRAINING
        elif opcode == STATUS_READ:
            reply += self.status()
        return reply

    def status(self, ring_tones=0):
        return [(self.error_replies << 16) | self.unmapped_tones,
                (ring_tones << 4) | (self.bist_state << 2) | self.capture_state,
                self.bist_fail]

    # memory bist

    def finish_bist(self, fail=0):
        self.rows.clear()
        self.capture_slots.clear()
        self.bist_fail = fail
        self.bist_state = DONE


def header(opcode, group=0, line=0, slot=0):
    return (opcode << 28) | (group << 16) | (line << 8) | slot
