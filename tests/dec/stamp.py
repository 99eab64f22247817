#!/usr/bin/env python3
"""Matrix numbers and arrival words of video headers through the decode path.

Usage: stamp.py [--rtl DIR] [--build DIR] [--fault NAME]
Exits non-zero when any check fails or cannot run.
"""

import argparse
import os
import random
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True

import decmodel as model  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
POSITIONS = os.path.join(ROOT, "tests", "cases", "stamp", "header_positions.tsv")

SOURCES = ["bridge_pkg.sv", "gf256_pkg.sv", "dec_symbol_ram.sv", "deinterleaver.sv", "rs_syndrome.sv",
           "rs_kes.sv", "rs_chien.sv", "rs_decoder.sv", "descrambler.sv", "dec_line_writer.sv",
           "container_demux.sv", "dec_path.sv"]

BLOCK = model.BLOCK
MATRIX_BYTES = 64 * BLOCK
MATRICES = 10
FIRST_NUMBER = 13
CUT_MATRIX, CUT_BEATS = 4, 2222
RESET_MATRIX, RESET_BEATS = 7, (1000, 1400)
LOST = {4, 6, 7}
OPTIONAL = {6}


class Checks:
    def __init__(self, fault):
        self.fault = fault
        self.count = 0
        self.failed = 0

    def check(self, condition, message):
        self.count += 1
        if not condition:
            self.failed += 1
            if self.failed <= 40:
                print(f"FAIL {message}")


def word_by_formula(block, offset):
    j = offset + 1
    return 97 * (j // 3) + 1 + ((j % 3) * 64 + block) // 2


def word_by_order(block, offset):
    """Transmission order: payload word p of frame f carries matrix symbols 192 f + 2 p and
    the next, and symbol j of codeword i is matrix symbol 64 j + i."""
    t = 64 * (offset + 1) + block
    return 97 * (t // 192) + 1 + (t % 192) // 2


def read_positions():
    rows = []
    with open(POSITIONS) as handle:
        for text in handle:
            if text.startswith("#") or text.startswith("matrix") or not text.strip():
                continue
            fields = text.rstrip("\n").split("\t")
            rows.append(tuple(int(v) for v in fields[:4]))
    return rows


class Stream:
    """The camera's container stream with every video header on a chosen byte."""

    def __init__(self, rng):
        self.rng = rng
        self.data = bytearray(3)
        self.headers = []
        self.lines = []

    def _emit(self, kind, tag, payload):
        self.headers.append(len(self.data))
        self.data += bytes([kind, tag, len(payload) & 0xFF, len(payload) >> 8]) + bytes(payload)

    def fill_to(self, target):
        """Idle containers of 0 to 237 bytes so that the next header begins at target."""
        while len(self.data) != target:
            p = len(self.data)
            gap = target - p
            if gap < 4:
                raise ValueError(f"no room for an idle header before byte {target}")
            n = gap - 4
            if n > 237:
                n = 237
                while (p + 4 + n) % BLOCK < 3 or target - (p + 4 + n) < 4:
                    n -= 1
            self._emit(0, 0, bytes(n))

    def video(self, frame, line):
        pixels = bytes(self.rng.getrandbits(8) for _ in range(4096))
        self.lines.append((len(self.data), frame & 0xFF, line))
        self._emit(1, frame & 0xFF, bytes([line & 0xFF, line >> 8]) + pixels)

    def tail(self, total):
        """Idle containers up to at least total bytes."""
        while len(self.data) < total:
            p = len(self.data)
            n = 237
            while (p + 4 + n) % BLOCK < 3:
                n -= 1
            self._emit(0, 0, bytes(n))

    def legal(self):
        return all(h % BLOCK >= 3 for h in self.headers)

    def block(self, k):
        pointer = model.POINTER_NONE
        for h in self.headers:
            if k * BLOCK <= h < (k + 1) * BLOCK:
                pointer = h - k * BLOCK
                break
        return pointer, bytes(self.data[k * BLOCK:(k + 1) * BLOCK])


def build_stimulus(rng, positions, directory):
    stream = Stream(rng)
    for index, (matrix, block, offset, _) in enumerate(positions):
        stream.fill_to(matrix * MATRIX_BYTES + block * BLOCK + offset)
        stream.video(index // 2, index % 2)
    stream.tail(MATRICES * MATRIX_BYTES)
    if not stream.legal():
        raise ValueError("a header falls on block offset 0, 1 or 2")

    scrambler = model.Scrambler()
    codewords = []
    for k in range(64 * MATRICES):
        pointer, plain = stream.block(k)
        codewords.append(model.rs_encode([pointer] + [scrambler.byte(b) for b in plain]))

    # beats at the link's rate: 48 to each 97-word lane frame, 0.6 dec_clk cycles a lane cycle
    lines = []
    reset = None
    for m in range(MATRICES):
        number = (FIRST_NUMBER + m) % 16
        for b in range(4080):
            if m == CUT_MATRIX and b >= CUT_BEATS:
                break
            word = 0
            for s in range(4):
                t = 4 * b + s
                word |= codewords[64 * m + t % 64][t // 64] << (8 * s)
            if b == 0:
                word |= 1 << 32 | (number & 3) << 34 | int(m == 0) << 33
            elif b == 1:
                word |= (number >> 2) << 34
            k = 4080 * m + b
            frame, index = divmod(k, 48)
            arrival = 10 + int((97 * frame + 2 + 2 * index) * 0.6) + 6
            if m == RESET_MATRIX and b == RESET_BEATS[0]:
                reset = [arrival]
            if m == RESET_MATRIX and b == RESET_BEATS[1]:
                reset.append(arrival)
            lines.append(f"{arrival} {word:09x}")
    with open(os.path.join(directory, "beats.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(directory, "resets.txt"), "w") as handle:
        handle.write(f"{reset[0]} {reset[1]}\n")
    return stream


def run(command, log, timeout=1800):
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-15:]
        raise RuntimeError(f"{command[0]} exited with {result.returncode}:\n  " + "\n  ".join(tail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "dec", "stamp"))
    parser.add_argument("--fault", default="", help="plant a wrong expectation to see a check fail")
    args = parser.parse_args()
    checks = Checks(args.fault)
    directory = os.path.abspath(args.build)
    os.makedirs(directory, exist_ok=True)

    try:
        for tool in ("verilator",):
            if shutil.which(tool) is None:
                raise RuntimeError(f"{tool} not found")
        positions = read_positions()
        if len(positions) != 27:
            raise RuntimeError(f"{POSITIONS}: {len(positions)} rows, expected 27")

        # the table's hand-worked words against the formula and the transmission order
        for matrix, block, offset, word in positions:
            want = word + (1 if args.fault == "table" and block == 63 else 0)
            checks.check(word_by_formula(block, offset) == want and word_by_order(block, offset) == want,
                         f"stamp: block {block} offset {offset}: formula {word_by_formula(block, offset)}, "
                         f"transmission order {word_by_order(block, offset)}, table {want}")

        stream = build_stimulus(random.Random("stamp"), positions, directory)
        sources = [os.path.join(os.path.abspath(args.rtl), name) for name in SOURCES]
        for path in sources:
            if not os.path.isfile(path):
                raise RuntimeError(f"missing source {path}")
        run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "-I" + HERE,
             "--top-module", "tb_dec_stamp", "-Mdir", os.path.join(directory, "obj")]
            + sources + [os.path.join(HERE, "tb_dec_stamp.sv")], os.path.join(directory, "build.log"))
        run([os.path.join(directory, "obj", "Vtb_dec_stamp"), f"+dir={directory}"],
            os.path.join(directory, "sim.log"))
    except (RuntimeError, ValueError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL stamp: {error}")
        return 1

    # expected commit of every line: the number of the matrix that holds its header's
    # first byte and that byte's arrival word
    expected = {}
    required = set()
    for position, (header, frame, line) in zip(positions, stream.lines):
        matrix, block, offset, word = position
        last = (header + 4 + 4098 - 1) // MATRIX_BYTES
        number = (FIRST_NUMBER + matrix) % 16
        if args.fault == "matrix" and matrix == 5:
            number = (number + 15) % 16
        if args.fault == "word" and (block, offset) == (63, 237):
            word += 1
        expected[(frame, line)] = (number, word, matrix, block, offset)
        touched = set(range(matrix, last + 1))
        if not touched & LOST:
            required.add((frame, line))
        elif touched & LOST <= OPTIONAL:
            pass
        else:
            expected[(frame, line)] += ("lost",)
    if args.fault == "lost":
        required.add((6, 1))
    if args.fault == "ghost":
        del expected[(0, 0)]
    if args.fault == "optional":
        for key, want in expected.items():
            if want[2] == 5:
                expected[key] = want + ("lost",)

    committed = set()
    with open(os.path.join(directory, "events.txt")) as handle:
        for text in handle:
            fields = text.split()
            if fields[1] != "C":
                continue
            line, frame, flagged, matrix, word = (int(v) for v in fields[2:7])
            key = (frame, line)
            want = expected.get(key)
            if want is None:
                checks.check(False, f"stamp: commit of line {line} of frame {frame}, which was never sent")
                continue
            committed.add(key)
            where = f"block {want[3]} offset {want[4]} of matrix {want[2]}"
            checks.check(len(want) == 5, f"stamp: line {line} of frame {frame} at {where} committed, "
                         f"but it touches a matrix that was lost")
            checks.check(flagged == 0 and matrix == want[0] and word == want[1],
                         f"stamp: line {line} of frame {frame} at {where}: flagged {flagged}, "
                         f"lb_matrix {matrix} lb_offset {word}, expected 0, {want[0]} and {want[1]}")
    for key in sorted(required - committed):
        checks.check(False, f"stamp: line {key[1]} of frame {key[0]} was never committed")
    checks.check(len(committed) >= len(required),
                 f"stamp: {len(committed)} lines committed, {len(required)} required")

    verdict = "PASS" if checks.failed == 0 else "FAIL"
    print(f"{verdict} stamp: {checks.count} checks, {checks.failed} failed, {len(committed)} lines committed "
          f"({len(required)} required) over {MATRICES} matrices numbered {FIRST_NUMBER} on"
          + (f", planted fault {args.fault}" if args.fault else ""))
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
