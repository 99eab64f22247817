"""Byte-level reference of the camera link and of the decode path, for the dec unit tests."""

import random

BLOCK = 238
VIDEO_PAYLOAD = 4098
POINTER_NONE = 0xFF

# GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
EXP = [0] * 512
LOG = [0] * 256
_x = 1
for _i in range(255):
    EXP[_i] = _x
    LOG[_x] = _i
    _x <<= 1
    if _x & 0x100:
        _x ^= 0x11D
for _i in range(255, 512):
    EXP[_i] = EXP[_i - 255]


def gmul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def ginv(a):
    return EXP[255 - LOG[a]]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest power first."""
    result = 0
    for c in reversed(coefficients):
        result = gmul(result, x) ^ c
    return result


# Generator, highest power first, roots alpha^0 to alpha^15
GENERATOR = [1]
for _i in range(16):
    _next = GENERATOR + [0]
    for _j, _c in enumerate(GENERATOR):
        _next[_j + 1] ^= gmul(_c, EXP[_i])
    GENERATOR = _next


def rs_encode(message):
    assert len(message) == 239
    work = list(message) + [0] * 16
    for i in range(239):
        coefficient = work[i]
        if coefficient:
            for j in range(1, 17):
                work[i + j] ^= gmul(GENERATOR[j], coefficient)
    return list(message) + work[239:]


def rs_syndromes(word):
    syndromes = []
    for i in range(16):
        s = 0
        for symbol in word:
            s = gmul(s, EXP[i]) ^ symbol
        syndromes.append(s)
    return syndromes


def rs_decode(word):
    """Decide a received word as the specification does.

    Returns (uncorrectable, output word, corrected symbol count)."""
    syndromes = rs_syndromes(word)
    if not any(syndromes):
        return False, list(word), 0

    # Berlekamp-Massey, polynomials lowest power first
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(16):
        discrepancy = syndromes[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gmul(locator[i], syndromes[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gmul(discrepancy, ginv(previous_discrepancy))
        candidate = list(locator) + [0] * max(0, len(previous) + shift - len(locator))
        for i, c in enumerate(previous):
            candidate[i + shift] ^= gmul(scale, c)
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()

    if length > 8:
        return True, list(word), 0

    positions = []
    for j in range(255):
        x_inverse = EXP[(255 - (254 - j)) % 255]
        if poly_eval(locator, x_inverse) == 0:
            positions.append(j)
    if len(positions) != length:
        return True, list(word), 0

    # Forney with first root alpha^0: e = X * Omega(1/X) / Lambda'(1/X)
    evaluator = [0] * 16
    for i, s in enumerate(syndromes):
        for j, c in enumerate(locator):
            if i + j < 16:
                evaluator[i + j] ^= gmul(s, c)
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = list(word)
    for j in positions:
        x = EXP[254 - j]
        x_inverse = ginv(x)
        value = gmul(x, gmul(poly_eval(evaluator, x_inverse), ginv(poly_eval(derivative, x_inverse))))
        corrected[j] ^= value
    assert not any(rs_syndromes(corrected)), "Forney left a nonzero syndrome"
    return False, corrected, length


class Scrambler:
    """x^21 + x^19 + 1, bits in offset order, least significant bit first."""

    def __init__(self):
        self.history = 0  # bit 20 is the newest line bit

    def _step(self, bit, descramble):
        tap = ((self.history >> 2) ^ self.history) & 1
        if descramble:
            line = bit
            out = bit ^ tap
        else:
            line = bit ^ tap
            out = line
        self.history = (self.history >> 1) | (line << 20)
        return out

    def byte(self, value, descramble=False):
        out = 0
        for b in range(8):
            out |= self._step((value >> b) & 1, descramble) << b
        return out


def length_ok(kind, length):
    if kind == 0:
        return length <= 237
    if kind == 1:
        return length == VIDEO_PAYLOAD
    if kind == 2:
        return 64 <= length <= 1518
    if kind == 3:
        return 4 <= length <= 64 and length % 4 == 0
    return False


class Camera:
    """Container stream with the camera's placement rules and block pointers."""

    def __init__(self, rng, lines_per_frame=5):
        self.rng = rng
        self.stream = bytearray(3)
        self.headers = []
        self.lines_per_frame = lines_per_frame
        self.frame = 0
        self.line = 0
        self.pixels = {}

    def _emit(self, kind, tag, payload):
        self.headers.append(len(self.stream))
        self.stream += bytes([kind, tag, len(payload) & 0xFF, len(payload) >> 8]) + bytes(payload)

    def place(self, kind, tag, payload):
        total = 4 + len(payload)
        p = len(self.stream)
        if (p + total) % BLOCK in (0, 1, 2):
            n = 0
            while (p + 4 + n) % BLOCK in (0, 1, 2) or (p + 4 + n + total) % BLOCK in (0, 1, 2):
                n += 1
            self._emit(0, 0, bytes(n))
        self._emit(kind, tag, payload)

    def idle(self):
        p = len(self.stream)
        n = 12
        while (p + 4 + n) % BLOCK in (0, 1, 2):
            n += 1
        self._emit(0, 0, bytes(n))

    def idle_to(self, offset):
        """An idle container whose end puts the next header at a given block offset. The
        camera never chooses such lengths, but the stream stays legal and reaches every
        header alignment sooner."""
        p = len(self.stream)
        n = (offset - (p + 4)) % BLOCK
        self._emit(0, 0, bytes(n))

    def video_line(self):
        pixels = bytes(self.rng.getrandbits(8) for _ in range(4096))
        key = (self.frame & 0xFF, self.line)
        self.pixels[key] = pixels
        self.place(1, self.frame & 0xFF, bytes([self.line & 0xFF, self.line >> 8]) + pixels)
        self.line += 1
        if self.line == self.lines_per_frame:
            self.line = 0
            self.frame += 1

    def ethernet(self):
        length = self.rng.choice([64, 65, 66, 67, 100, 511, 1517, 1518, self.rng.randint(64, 1518)])
        self.place(2, 0, bytes(self.rng.getrandbits(8) for _ in range(length)))

    def control(self):
        length = 4 * self.rng.randint(1, 16)
        self.place(3, self.rng.getrandbits(8), bytes(self.rng.getrandbits(8) for _ in range(length)))

    def fill(self, blocks, video_share=0.5):
        # every header alignment early on, each followed by the three longer kinds
        for offset in (235, 236, 237, 3, 4, 5, 6):
            for follow in (self.control, self.video_line, self.ethernet):
                self.idle_to(offset)
                follow()
        while len(self.stream) < blocks * BLOCK:
            choice = self.rng.random()
            if choice < video_share:
                self.video_line()
            elif choice < video_share + 0.2:
                self.ethernet()
            elif choice < video_share + 0.4:
                self.control()
            elif choice < video_share + 0.45:
                self.idle_to(self.rng.choice([3, 4, 5, 6, 233, 234, 235, 236, 237]))
            else:
                self.idle()

    def block(self, k):
        start = k * BLOCK
        pointer = POINTER_NONE
        for h in self.headers:
            if start <= h < start + BLOCK:
                pointer = h - start
                break
            if h >= start + BLOCK:
                break
        assert pointer == POINTER_NONE or 3 <= pointer <= 237
        return pointer, bytes(self.stream[start:start + BLOCK])


def container_at(camera, position):
    """Type and payload range of the container that holds a stream position."""
    import bisect
    index = bisect.bisect_right(camera.headers, position) - 1
    start = camera.headers[index]
    kind = camera.stream[start]
    length = camera.stream[start + 2] | camera.stream[start + 3] << 8
    return kind, start + 4, start + 4 + length


def header_coverage(camera, blocks):
    """Where headers fall: lane of the packed beat, and headers that span blocks."""
    seen = set()
    for h in camera.headers:
        if h >= blocks * BLOCK:
            break
        offset = h % BLOCK
        seen.add(("lane", (offset + 1) % 4))
        if offset > BLOCK - 4:
            seen.add(("span", offset))
    return seen


def arrival_word(codeword, offset):
    """Link word of a matrix in which the container byte at a block offset of a codeword arrives."""
    j = offset + 1
    return 97 * (j // 3) + 1 + ((j % 3) * 64 + codeword) // 2


class Line:
    def __init__(self, frame, place):
        self.frame = frame
        self.place = place
        self.number = 0
        self.flagged = False
        self.gather = []
        self.address = 0


class DemuxReference:
    """The demultiplexer rules, one byte at a time."""

    COUNTERS = ("sync_losses", "pointer_mismatches", "lines_committed", "lines_aborted",
                "line_overflows", "ethernet_frames", "control_messages")

    RULES = ("break drop", "pointer restart", "pointer hunt", "hunt to pointer",
             "header hunt", "bad block end", "line number drop", "line overflow",
             "pointer below 3")

    def __init__(self, ready):
        self.ready = ready
        self.events = []
        self.hits = {rule: 0 for rule in self.RULES}
        self.places = []
        self.reset()

    def reset(self):
        self.starts = 0
        self.mode = "hunt"
        self.remaining = 0
        self.header = []
        self.header_flags = []
        self.kind = None
        self.target = None
        self.payload_index = 0
        self.line = None
        self.count = {name: 0 for name in self.COUNTERS}
        self.containers = []
        self.carried = None
        self.tag = (0, 0)
        self.header_place = None

    def _abort(self):
        self.events.append(("A",))
        self.count["lines_aborted"] += 1
        self.line = None

    def _drop_open(self):
        if self.mode == "payload" and self.kind == 1 and self.line is not None:
            self._abort()
        # the payload stream shows an abort only for a container that has shown bytes
        if self.mode == "payload" and self.carried is not None and self.carried["bytes"]:
            self._close_carried("X")
        self.carried = None

    def _close_carried(self, how):
        c = self.carried
        self.containers.append((how, c["control"], c["tag"], c["length"], tuple(c["bytes"]),
                                tuple(c["flags"])))
        self.carried = None

    def _hunt(self):
        self.mode = "hunt"
        self.count["sync_losses"] += 1

    def _expected(self, data):
        if self.mode == "payload":
            return self.remaining if self.remaining < BLOCK else None
        assert self.mode == "header", self.mode
        k = len(self.header)
        if k == 0:
            return 0
        header = self.header + list(data[:4 - k])
        offset = 4 - k + (header[2] | header[3] << 8)
        return offset if offset < BLOCK else None

    def _video_start(self, tag):
        ready = self.ready(self.starts)
        self.starts += 1
        self.events.append(("S", int(ready)))
        if ready:
            self.line = Line(tag, self.header_place)
        else:
            self.count["line_overflows"] += 1
            self.hits["line overflow"] += 1
            self.line = None

    def _video_byte(self, index, value, flag):
        line = self.line
        if line is None:
            return
        if index < 2:
            line.number |= value << (8 * index)
            if flag:
                self.hits["line number drop"] += 1
                self._abort()
            return
        line.flagged |= flag
        line.gather.append(value)
        if len(line.gather) == 4:
            word = line.gather[0] | line.gather[1] << 8 | line.gather[2] << 16 | line.gather[3] << 24
            self.events.append(("W", line.address, word))
            line.address += 1
            line.gather = []

    def _container_end(self, bad):
        if self.kind == 1 and self.line is not None:
            line = self.line
            matrix, codeword, offset = line.place
            self.events.append(("C", line.number & 0x7FF, line.frame, int(line.flagged), matrix,
                                arrival_word(codeword, offset)))
            self.places.append(line.place)
            self.count["lines_committed"] += 1
            self.line = None
        elif self.kind == 2:
            self.count["ethernet_frames"] += 1
        elif self.kind == 3:
            self.count["control_messages"] += 1
        if self.carried is not None:
            self._close_carried("E")
        if bad:
            self.hits["bad block end"] += 1
            self._hunt()
        else:
            self.mode = "header"
            self.header = []
            self.header_flags = []

    def _byte(self, offset, value, flag, bad):
        if self.mode == "hunt":
            return
        if self.mode == "skip":
            if offset < self.target:
                return
            self.mode = "header"
            self.header = []
            self.header_flags = []
        if self.mode == "header":
            if not self.header:
                self.header_place = self.tag + (offset,)
            self.header.append(value)
            self.header_flags.append(flag)
            if len(self.header) < 4:
                return
            kind, tag, length = self.header[0], self.header[1], self.header[2] | self.header[3] << 8
            if any(self.header_flags) or not length_ok(kind, length):
                self.hits["header hunt"] += 1
                self._hunt()
                return
            self.kind = kind
            self.remaining = length
            self.payload_index = 0
            if kind == 1:
                self._video_start(tag)
            if kind in (2, 3):
                self.carried = dict(control=int(kind == 3), tag=tag, length=length, bytes=[],
                                    flags=[])
            if length == 0:
                self._container_end(bad)
            else:
                self.mode = "payload"
            return
        if self.kind == 1:
            self._video_byte(self.payload_index, value, flag)
        if self.carried is not None:
            self.carried["bytes"].append(value)
            self.carried["flags"].append(int(flag))
        self.payload_index += 1
        self.remaining -= 1
        if self.remaining == 0:
            self._container_end(bad)

    def block(self, pointer, data, flags, bad, mark, tag=(0, 0)):
        """One block; tag is the matrix number and codeword index that the block's codeword carries."""
        self.tag = tag
        if mark and self.mode != "hunt":
            self.hits["break drop"] += 1
            self._drop_open()
            self._hunt()
        # 238 to 254 only come from a miscorrected block and count as no pointer
        usable = pointer < BLOCK
        if not bad and usable and pointer < 3:
            self.hits["pointer below 3"] += 1
        if not bad:
            if self.mode != "hunt":
                expected = self._expected(data)
                match = expected == pointer if usable else expected is None
                if not match:
                    self.count["pointer_mismatches"] += 1
                    self._drop_open()
                    if usable:
                        self.hits["pointer restart"] += 1
                        self.mode, self.target = "skip", pointer
                    else:
                        self.hits["pointer hunt"] += 1
                        self._hunt()
            elif usable:
                self.hits["hunt to pointer"] += 1
                self.mode, self.target = "skip", pointer
        for offset in range(BLOCK):
            self._byte(offset, data[offset], flags[offset], bad)


def descrambled_beats(pointer, data, flags, bad, mark, parity, tag=(0, 0)):
    """The 64 beats of one block on the descrambled stream: (first, tag, data, mask, flag, bad)."""
    number, codeword = tag
    tag_bits = number << 7 | int(mark) << 6 | codeword
    symbols = [pointer] + list(data) + list(parity) + [0]
    symbol_flags = [0] + list(flags) + [0] * 17
    beats = []
    for r in range(64):
        word = 0
        mask = 0
        flag = 0
        for s in range(4):
            j = 4 * r + s
            word |= symbols[j] << (8 * s)
            if 1 <= j <= 238:
                mask |= 1 << s
                flag |= symbol_flags[j] << s
        beats.append((int(r == 0), tag_bits, word, mask, flag, int(bad)))
    return beats


def matrix_beats(codewords):
    """Beats of one interleaver matrix: symbol t = 4b + s is symbol t div 64 of codeword t mod 64."""
    beats = []
    for b in range(4080):
        word = 0
        for s in range(4):
            t = 4 * b + s
            word |= codewords[t % 64][t // 64] << (8 * s)
        beats.append(word)
    return beats


def ready_pattern(seed, low_share):
    rng = random.Random(seed)
    bits = [rng.random() >= low_share for _ in range(100000)]
    return bits
