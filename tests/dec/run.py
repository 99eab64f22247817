#!/usr/bin/env python3
"""Unit tests of the decode path: lint, build, simulate, compare with the reference.

Usage: run.py [unit ...] [--rtl DIR] [--decoder FILE] [--build DIR] [--seed N]
Units: lint descrambler deinterleaver container_demux dec_path xcheck (all by default).
Exits non-zero when any check fails or cannot run.
"""

import argparse
import copy
import os
import random
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True

import decmodel as model  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

SOURCES = {
    "descrambler": ["descrambler.sv"],
    "deinterleaver": ["bridge_pkg.sv", "dec_symbol_ram.sv", "deinterleaver.sv"],
    "container_demux": ["bridge_pkg.sv", "dec_line_writer.sv", "container_demux.sv"],
    "dec_path": ["bridge_pkg.sv", "gf256_pkg.sv", "dec_symbol_ram.sv", "deinterleaver.sv", "DECODER",
                 "descrambler.sv", "dec_line_writer.sv", "container_demux.sv", "dec_path.sv"],
}


class Failure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Failure(message)


def sources(unit, args):
    files = []
    for name in SOURCES[unit]:
        if name == "DECODER":
            files += args.decoder_files
        else:
            files.append(os.path.join(args.rtl, name))
    for path in files:
        check(os.path.isfile(path), f"missing source {path}")
    return files


def run(command, cwd=None, log=None, timeout=1800):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode}:\n  " + "\n  ".join(tail))
    return result


# Lint

def lint(args):
    files = sources("dec_path", args)
    run(["verilator", "--lint-only", "-Wall", os.path.join(HERE, "lint.vlt")] + files
        + ["--top-module", "dec_path"], log=os.path.join(args.build, "lint.log"))
    print("lint: dec_path clean with -Wall")


# Build and simulate

def build(unit, args):
    directory = os.path.join(args.build, unit)
    os.makedirs(directory, exist_ok=True)
    bench = os.path.join(HERE, f"tb_{unit}.sv")
    run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
         "-I" + HERE, "--top-module", f"tb_{unit}", "-Mdir", os.path.join(directory, "obj")]
        + sources(unit, args) + [bench], log=os.path.join(directory, "build.log"))
    return os.path.join(directory, "obj", f"Vtb_{unit}")


def simulate(binary, case_directory):
    run([binary, f"+dir={case_directory}"], log=os.path.join(case_directory, "sim.log"))
    path = os.path.join(case_directory, "events.txt")
    check(os.path.isfile(path), f"simulation wrote no {path}")
    return read_events(path)


def read_events(path):
    """Split the log into segments at each reset and collect the status lines."""
    segments = [[]]
    status = {}
    in_reset = False
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if fields[0] == "status":
                status[fields[1]] = int(fields[2])
                continue
            cycle, kind = int(fields[0]), fields[1]
            if kind == "R":
                # the reset at power-up opens no segment
                if not in_reset and cycle > 10:
                    segments.append([])
                in_reset = True
                continue
            in_reset = False
            segments[-1].append((cycle, kind, fields[2:]))
    return segments, status


def compare_segment(name, actual, expected, exact):
    """Actual events against the reference; a segment cut by reset must be a prefix."""
    for index, (got, want) in enumerate(zip(actual, expected)):
        if got != want:
            raise Failure(f"{name}: event {index} is {got}, expected {want}")
    if exact:
        check(len(actual) == len(expected),
              f"{name}: {len(actual)} events, expected {len(expected)}")
    else:
        check(len(actual) <= len(expected),
              f"{name}: {len(actual)} events, more than the {len(expected)} expected")


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Descrambler

def descrambler_case(rng, directory, blocks, bad_share, jump_share, resets):
    camera = model.Camera(rng)
    camera.fill(4 * blocks)
    scrambler = model.Scrambler()
    transmitted = []
    for k in range(4 * blocks):
        pointer, plain = camera.block(k)
        transmitted.append((pointer, plain, bytes(scrambler.byte(b) for b in plain)))

    reset_points = set(rng.sample(range(20, blocks), resets))
    stimulus = []
    expected = [[]]
    descrambler = model.Scrambler()
    previous_bad = False
    k = 0
    mark = True
    plain_checked = 0
    for n in range(blocks):
        if n in reset_points:
            stimulus += ["1 0 0 0 0 0 0"] * 3
            descrambler = model.Scrambler()
            previous_bad = False
            expected.append([])
            mark = True
        if rng.random() < jump_share:
            k += rng.randint(1, 20)
            mark = True
        pointer, plain, line = transmitted[k]
        k += 1
        bad = rng.random() < bad_share
        received = bytearray(line)
        if bad:
            for _ in range(rng.randint(9, 40)):
                received[rng.randrange(len(received))] ^= rng.randint(1, 255)
        parity = [rng.getrandbits(8) for _ in range(16)]
        symbols = [pointer] + list(received) + parity + [0]
        tag = (n // 64 % 16) << 7 | (int(mark) << 6) | (n % 64)
        seam = previous_bad or mark
        for r in range(64):
            word = 0
            for s in range(4):
                word |= symbols[4 * r + s] << (8 * s)
            stimulus.append(f"0 1 {int(r == 0)} {int(r == 63)} {word:08x} {tag:03x} {int(bad)}")
        # reference output
        out = list(symbols)
        flags = [0] * 256
        for j in range(1, 239):
            out[j] = descrambler.byte(received[j - 1], descramble=True)
            flags[j] = int(bad or (seam and j <= 3))
            if not flags[j]:
                check(out[j] == plain[j - 1], "reference: unflagged byte differs from the camera's")
                plain_checked += 1
        for r in range(64):
            word = mask = flag = 0
            for s in range(4):
                j = 4 * r + s
                word |= out[j] << (8 * s)
                if 1 <= j <= 238:
                    mask |= 1 << s
                    flag |= flags[j] << s
            expected[-1].append(("B", [str(int(r == 0)), str(int(r == 63)), f"{tag:03x}",
                                       f"{word:08x}", f"{mask:x}", f"{flag:x}", str(int(bad))]))
        previous_bad = bad
        mark = False
        for _ in range(rng.choice([0, 0, 1, 3])):
            stimulus.append("0 0 0 0 00000000 00 0")
    stimulus = ["1 0 0 0 0 0 0"] * 3 + stimulus + ["0 0 0 0 00000000 00 0"] * 8
    write_lines(os.path.join(directory, "stimulus.txt"), stimulus)
    return expected, plain_checked


def test_descrambler(args):
    binary = build("descrambler", args)
    cases = {"clean": (120, 0.0, 0.0, 0), "errors": (300, 0.08, 0.03, 2)}
    for name, (blocks, bad_share, jump_share, resets) in cases.items():
        directory = os.path.join(args.build, "descrambler", name)
        os.makedirs(directory, exist_ok=True)
        rng = random.Random(f"{args.seed}-descrambler-{name}")
        expected, plain_checked = descrambler_case(rng, directory, blocks, bad_share, jump_share, resets)
        segments, _ = simulate(binary, directory)
        check(len(segments) == len(expected), f"descrambler {name}: {len(segments)} segments, "
              f"expected {len(expected)}")
        total = 0
        for index, (got, want) in enumerate(zip(segments, expected)):
            compare_segment(f"descrambler {name} segment {index}",
                            [(kind, fields) for _, kind, fields in got], want, exact=True)
            total += len(got)
        print(f"descrambler {name}: {total} beats match, {plain_checked} unflagged bytes equal the camera's")


# Deinterleaver

def lane_arrivals(count, start, dec_per_lane=0.6, latency=6):
    """Arrival cycle of each beat on dec_clk: 48 beats in each 97-cycle lane frame."""
    arrivals = []
    for k in range(count):
        frame, index = divmod(k, 48)
        lane_cycle = 97 * frame + 2 + 2 * index
        arrivals.append(start + int(lane_cycle * dec_per_lane) + latency)
    return arrivals


def random_matrix(rng):
    return [[rng.getrandbits(8) for _ in range(255)] for _ in range(64)]


def deinterleaver_stream(items, arrivals):
    """items: (matrix or None, start bit, break bit, beats, matrix number). Returns beat lines and
    beat records. A matrix's number rides in bits 35:34 of its beats 0 and 1."""
    lines = []
    records = []
    k = 0
    for matrix, start, brk, count, number in items:
        words = model.matrix_beats(matrix) if matrix is not None else None
        for b in range(count):
            word = words[b] if words else 0xA5A5A5A5
            first = start and b == 0
            value = word | (int(first) << 32) | (int(first and brk) << 33)
            if start and b < 2:
                value |= (number >> (2 * b) & 3) << 34
            records.append((arrivals[k], matrix, b, first, brk and first, number))
            lines.append(f"{arrivals[k]} {value:09x}")
            k += 1
    return lines, records


def expected_matrices(records, resets):
    """Replay the write side on the beats that survive resets: completed matrices and marks.

    A beat is lost when it arrives from two cycles before a reset until the reset ends,
    because the FIFO is emptied and the beat registers are cleared."""
    segments = [[]]
    writing = False
    count = 0
    pending = True
    mark = False
    current = None
    reset_index = 0
    reset_seen = False
    for arrival, matrix, b, first, brk, number in records:
        if reset_index < len(resets) and arrival >= resets[reset_index][0] - 2:
            if not reset_seen:
                segments.append([])
                writing, pending, reset_seen = False, True, True
            if arrival < resets[reset_index][1]:
                continue
            reset_index += 1
            reset_seen = False
        if first:
            mark = pending or brk or writing
            pending = False
            writing, count, current, current_number = True, 1, matrix, number
        elif writing:
            count += 1
            if count == 4080:
                segments[-1].append((current, mark, current_number))
                writing = False
    return segments


def matrix_events(matrix, mark, number):
    events = []
    for i in range(64):
        for r in range(64):
            word = 0
            for s in range(4):
                j = 4 * r + s
                if j < 255:
                    word |= matrix[i][j] << (8 * s)
            tag = number << 7 | (int(mark and i == 0) << 6) | i
            events.append(("B", [str(int(r == 0)), str(int(r == 63)), f"{tag:03x}", f"{word:08x}"]))
    return events


def check_codeword_runs(name, segment):
    """Every codeword leaves as 64 beats on consecutive cycles."""
    for index in range(0, len(segment) - 63, 64):
        run_cycles = [segment[index + r][0] for r in range(64)]
        check(run_cycles == list(range(run_cycles[0], run_cycles[0] + 64)),
              f"{name}: codeword at event {index} is not on 64 consecutive cycles")


def test_deinterleaver(args):
    binary = build("deinterleaver", args)
    for name in ("normal", "reset", "overflow"):
        directory = os.path.join(args.build, "deinterleaver", name)
        os.makedirs(directory, exist_ok=True)
        rng = random.Random(f"{args.seed}-deinterleaver-{name}")
        matrices = [random_matrix(rng) for _ in range(6)]
        resets = []
        if name == "normal":
            # lead-in without a start, a break matrix, a cut one, then two whole ones
            items = [(None, False, False, 300, 0), (matrices[0], True, True, 4080, 15),
                     (matrices[1], True, False, 1500, 0), (matrices[2], True, False, 4080, 1),
                     (matrices[3], True, False, 4080, 6), (matrices[4], True, False, 4080, 9)]
            total = sum(item[3] for item in items)
            arrivals = lane_arrivals(total, 10)
        elif name == "reset":
            items = [(m, True, index == 0, 4080, (5 * index + 3) % 16) for index, m in enumerate(matrices)]
            total = sum(item[3] for item in items)
            arrivals = lane_arrivals(total, 10)
            # reset while matrix 2 is written and matrix 1 is read; the first beat after it
            # arrives in its first cycle
            start = arrivals[2 * 4080 + 1000]
            resume = arrivals[2 * 4080 + 1400]
            resets = [(start, resume)]
        else:
            items = [(m, True, index == 0, 4080, (5 * index + 3) % 16) for index, m in enumerate(matrices)]
            total = sum(item[3] for item in items)
            arrivals = [20 + k for k in range(total)]
        lines, records = deinterleaver_stream(items, arrivals)
        write_lines(os.path.join(directory, "beats.txt"), lines)
        write_lines(os.path.join(directory, "resets.txt"), [f"{a} {b}" for a, b in resets] or [""])
        segments, status = simulate(binary, directory)
        segments = [s for s in segments if s] or [[]]

        if name == "overflow":
            # Beats arrive faster than the specified rate, so some matrices must be dropped.
            # Whatever leaves must be whole matrices in order, each dropped one counted and
            # the one after it marked.
            got = segments[-1]
            check_codeword_runs(f"deinterleaver {name}", got)
            check(len(got) % 4096 == 0, f"deinterleaver {name}: {len(got)} beats, not whole matrices")
            position = 0
            dropped = 0
            previous = -1
            for m in range(len(got) // 4096):
                block = [(kind, fields) for _, kind, fields in got[4096 * m:4096 * (m + 1)]]
                for candidate in range(previous + 1, len(matrices)):
                    want_mark = candidate == 0 or candidate > previous + 1
                    if block == matrix_events(matrices[candidate], want_mark, items[candidate][4]):
                        break
                else:
                    raise Failure(f"deinterleaver {name}: output matrix {m} matches no input matrix "
                                  f"with the expected break mark")
                skipped = candidate - previous - 1
                dropped += skipped
                previous = candidate
                position += 1
            check(dropped > 0, f"deinterleaver {name}: no matrix was dropped, the case tests nothing")
            check(status.get("overflow") == dropped + (len(matrices) - 1 - previous),
                  f"deinterleaver {name}: overflow count {status.get('overflow')}, "
                  f"dropped {dropped + len(matrices) - 1 - previous}")
            print(f"deinterleaver {name}: {position} matrices out in order, {status['overflow']} "
                  f"dropped and counted")
            continue

        want = expected_matrices(records, resets)
        want = [s for s in want if s] or [[]]
        check(len(segments) == len(want), f"deinterleaver {name}: {len(segments)} segments, "
              f"expected {len(want)}")
        for index, (got, matrix_list) in enumerate(zip(segments, want)):
            events = []
            for matrix, mark, number in matrix_list:
                events += matrix_events(matrix, mark, number)
            last = index == len(segments) - 1
            compare_segment(f"deinterleaver {name} segment {index}",
                            [(kind, fields) for _, kind, fields in got], events, exact=last)
            check_codeword_runs(f"deinterleaver {name} segment {index}", got)
        final = want[-1]
        check(status.get("breaks") == sum(1 for _, mark, _ in final if mark),
              f"deinterleaver {name}: break count {status.get('breaks')}")
        if name == "normal":
            check(status.get("abandoned") == 1, f"deinterleaver normal: abandoned {status.get('abandoned')}")
        check(status.get("overflow") == 0, f"deinterleaver {name}: overflow {status.get('overflow')}")
        print(f"deinterleaver {name}: {sum(len(s) for s in segments)} beats match, "
              f"{len(final)} matrices after the last reset, status {status}")


# Container demultiplexer

def targeted_flags(rng, camera, share):
    """Stream positions to flag: the first bytes of a block that a header spans into, and the
    line number bytes of video containers."""
    positions = set()
    for h in camera.headers:
        if rng.random() >= share:
            continue
        if h % model.BLOCK > model.BLOCK - 4:
            positions.add(h + 3)
        elif camera.stream[h] == 1:
            positions.add(h + 4 + rng.randint(0, 1))
    return positions


def demux_blocks(rng, camera, count, bad_share, jump_share, pointer_share, flag_share,
                 flagged_positions=frozenset()):
    """Blocks as the demultiplexer sees them: (pointer, data, flags, bad, mark)."""
    blocks = []
    k = 0
    mark = True
    previous_bad = False
    for _ in range(count):
        if rng.random() < jump_share:
            k += rng.randint(1, 25)
            mark = True
        pointer, plain = camera.block(k)
        k += 1
        data = bytearray(plain)
        flags = [0] * model.BLOCK
        bad = rng.random() < bad_share
        if bad:
            data = bytearray(rng.getrandbits(8) for _ in range(model.BLOCK))
            flags = [1] * model.BLOCK
            pointer = rng.getrandbits(8)
        else:
            if previous_bad or mark:
                for j in range(3):
                    data[j] = rng.getrandbits(8)
                    flags[j] = 1
            for j in range(model.BLOCK):
                # a targeted flag keeps the byte right, so the pointer check still matches
                if (k - 1) * model.BLOCK + j in flagged_positions:
                    flags[j] = 1
                if rng.random() < flag_share:
                    data[j] = rng.getrandbits(8)
                    flags[j] = 1
            if rng.random() < pointer_share:
                pointer = rng.choice([rng.getrandbits(8), model.POINTER_NONE, 0, 1, 2, 3, 237, 240])
        blocks.append((pointer, bytes(data), flags, bad, mark))
        previous_bad = bad
        mark = False
    return blocks


PAYLOAD_KINDS = ("P", "X")


def split_payload(segment):
    """Line buffer events and payload stream events of one segment."""
    return ([e for e in segment if e[1] not in PAYLOAD_KINDS],
            [e for e in segment if e[1] in PAYLOAD_KINDS])


def payload_containers(name, events):
    """Rebuild the containers of the payload stream, checking its protocol on the way."""
    closed = []
    current = None
    for cycle, kind, fields in events:
        if kind == "X":
            check(fields[0] == "0", f"{name}: abort with payload_valid at cycle {cycle}")
            check(current is not None, f"{name}: abort at cycle {cycle} with no container open")
            closed.append(("X",) + current[:3] + (tuple(current[3]), tuple(current[4])))
            current = None
            continue
        control, start, end, count = (int(v) for v in fields[:4])
        data, flag, tag, length = int(fields[4], 16), int(fields[5], 16), int(fields[6], 16), int(fields[7])
        check(1 <= count <= 4, f"{name}: payload_count {count} at cycle {cycle}")
        if start:
            check(current is None, f"{name}: start at cycle {cycle} inside an open container")
            current = (control, tag, length, [], [])
        else:
            check(current is not None, f"{name}: payload bytes at cycle {cycle} without a start")
            check(control == current[0], f"{name}: payload_control changes at cycle {cycle}")
        for lane in range(count):
            current[3].append((data >> (8 * lane)) & 0xFF)
            current[4].append((flag >> lane) & 1)
        if end:
            closed.append(("E",) + current[:3] + (tuple(current[3]), tuple(current[4])))
            current = None
    return closed


def compare_payload(name, events, expected, exact):
    got = payload_containers(name, events)
    for index, (have, want) in enumerate(zip(got, expected)):
        if have != want:
            differ = [f for f, a, b in zip(("how", "control", "tag", "length", "bytes", "flags"),
                                            have, want) if a != b]
            raise Failure(f"{name}: payload container {index} differs in {differ}: "
                          f"{have[:4]} {len(have[4])} bytes, expected {want[:4]} {len(want[4])} bytes")
    if exact:
        check(len(got) == len(expected), f"{name}: {len(got)} payload containers, "
              f"expected {len(expected)}")
    else:
        check(len(got) <= len(expected), f"{name}: {len(got)} payload containers, more than "
              f"the {len(expected)} expected")
    return got


def payload_tally(containers):
    tally = {"Ethernet ends": 0, "control ends": 0, "aborts": 0, "flagged ends": 0}
    for how, control, _, _, _, flags in containers:
        if how == "X":
            tally["aborts"] += 1
        else:
            tally["control ends" if control else "Ethernet ends"] += 1
            tally["flagged ends"] += int(any(flags))
    return tally


def payload_summary(containers):
    return ", ".join(f"{value} {key}" for key, value in payload_tally(containers).items())


def check_line_buffer_protocol(name, segment):
    """Writes fall inside an open line at addresses 0 to 1023 in order, a commit follows
    exactly 1024 of them, and a line start never shares a cycle with another event."""
    open_line = False
    address = 0
    cycles = {}
    for cycle, kind, fields in segment:
        cycles.setdefault(cycle, []).append(kind)
        if kind == "S":
            check(not open_line, f"{name}: line start at cycle {cycle} while a line is open")
            open_line, address = fields[0] == "1", 0
        elif kind == "W":
            check(open_line and int(fields[0]) == address,
                  f"{name}: write at cycle {cycle} to address {fields[0]}, expected {address}")
            address += 1
        elif kind == "C":
            check(open_line and address == 1024, f"{name}: commit at cycle {cycle} after {address} writes")
            open_line = False
        elif kind == "A":
            open_line = False
    for cycle, kinds in cycles.items():
        check("S" not in kinds or len(kinds) == 1, f"{name}: line start shares cycle {cycle}: {kinds}")


def reference_events(reference):
    out = []
    for event in reference.events:
        if event[0] == "W":
            out.append(("W", [str(event[1]), f"{event[2]:08x}"]))
        else:
            out.append((event[0], [str(v) for v in event[1:]]))
    return out


def event_summary(segments):
    kinds = {}
    for segment in segments:
        for _, kind, fields in segment:
            key = kind + ("f" if kind == "C" and fields[2] == "1" else "")
            kinds[key] = kinds.get(key, 0) + 1
    names = {"S": "starts", "W": "writes", "C": "clean commits", "Cf": "flagged commits",
             "A": "aborts"}
    return ", ".join(f"{kinds.get(key, 0)} {label}" for key, label in names.items())


def check_line_content(name, segment, camera):
    """Unflagged committed lines carry exactly the camera's pixels."""
    words = []
    clean = 0
    for _, kind, fields in segment:
        if kind == "S":
            words = []
        elif kind == "W":
            words.append(int(fields[1], 16))
        elif kind == "C" and fields[2] == "0":
            line, frame = int(fields[0]), int(fields[1])
            pixels = camera.pixels.get((frame, line))
            check(pixels is not None, f"{name}: committed line {line} of frame {frame} was never sent")
            sent = [int.from_bytes(pixels[4 * a:4 * a + 4], "little") for a in range(1024)]
            check(words == sent, f"{name}: line {line} of frame {frame} differs from the camera's")
            clean += 1
    return clean


def test_container_demux(args):
    binary = build("container_demux", args)
    hits = {rule: 0 for rule in model.DemuxReference.RULES}
    line_places = set()
    payload_hits = {key: 0 for key in payload_tally([])}
    cases = {
        "clean": dict(blocks=700, bad=0.0, jump=0.0, pointer=0.0, flag=0.0, ready=0.0, resets=0),
        "errors": dict(blocks=900, bad=0.04, jump=0.01, pointer=0.01, flag=0.00005, ready=0.15,
                       resets=2),
        "dense": dict(blocks=1200, bad=0.06, jump=0.02, pointer=0.03, flag=0.0001, ready=0.3, resets=1),
        "targeted": dict(blocks=900, bad=0.0, jump=0.0, pointer=0.0, flag=0.0, ready=0.0, resets=0,
                         targeted=0.3),
    }
    for name, case in cases.items():
        directory = os.path.join(args.build, "container_demux", name)
        os.makedirs(directory, exist_ok=True)
        rng = random.Random(f"{args.seed}-demux-{name}")
        camera = model.Camera(rng, lines_per_frame=4)
        camera.fill(case["blocks"] * 2, video_share=0.45)
        coverage = model.header_coverage(camera, case["blocks"])
        check({("lane", n) for n in range(4)} | {("span", o) for o in (235, 236, 237)} <= coverage,
              f"demux {name}: stimulus misses header alignments {coverage}")
        blocks = demux_blocks(rng, camera, case["blocks"], case["bad"], case["jump"],
                              case["pointer"], case["flag"],
                              targeted_flags(rng, camera, case.get("targeted", 0.0)))
        ready = model.ready_pattern(f"{args.seed}-ready-{name}", case["ready"])
        write_lines(os.path.join(directory, "ready.txt"), [str(int(b)) for b in ready[:5000]])

        # Codeword index and matrix number of each block. In the clean case the first video
        # header at offset 237 lies in codeword 63, so its first byte is the last container
        # byte of a matrix and its other three bytes are in the next matrix.
        shift = 0
        if name == "clean":
            first_237 = next(h for h in camera.headers if camera.stream[h] == 1 and h % model.BLOCK == 237)
            shift = 63 - first_237 // model.BLOCK % 64

        def block_tag(n):
            return ((n + shift) // 64 % 16, (n + shift) % 64)

        reset_blocks = set(rng.sample(range(50, case["blocks"]), case["resets"]))
        stimulus = ["1 0 0 0 00000000 0 0 0"] * 3
        reference = model.DemuxReference(lambda index: ready[index])
        expected = []
        expected_payload = []
        for n, (pointer, data, flags, bad, mark) in enumerate(blocks):
            cut = n in reset_blocks
            if cut:
                probe = copy.deepcopy(reference)
                probe.block(pointer, data, flags, bad, mark, block_tag(n))
                expected.append(reference_events(probe))
                expected_payload.append(probe.containers)
                reference.events = []
                # reset in the middle of a codeword; the rest of it follows the reset
                beats = model.descrambled_beats(pointer, data, flags, bad, mark, [0] * 16, block_tag(n))
                split = rng.randint(1, 60)
                for first, tag, word, mask, flag, is_bad in beats[:split]:
                    stimulus.append(f"0 1 {first} {tag:03x} {word:08x} {mask:x} {flag:x} {is_bad}")
                stimulus += ["1 0 0 0 00000000 0 0 0"] * rng.randint(1, 4)
                for first, tag, word, mask, flag, is_bad in beats[split:]:
                    stimulus.append(f"0 1 {first} {tag:03x} {word:08x} {mask:x} {flag:x} {is_bad}")
                reference.reset()
                continue
            parity = [rng.getrandbits(8) for _ in range(16)]
            for first, tag, word, mask, flag, is_bad in model.descrambled_beats(
                    pointer, data, flags, bad, mark, parity, block_tag(n)):
                stimulus.append(f"0 1 {first} {tag:03x} {word:08x} {mask:x} {flag:x} {is_bad}")
            reference.block(pointer, data, flags, bad, mark, block_tag(n))
            for _ in range(rng.choice([0, 0, 0, 1, 2])):
                stimulus.append("0 0 0 0 00000000 0 0 0")
        stimulus += ["0 0 0 0 00000000 0 0 0"] * 10
        expected.append(reference_events(reference))
        expected_payload.append(reference.containers)
        write_lines(os.path.join(directory, "stimulus.txt"), stimulus)

        segments, status = simulate(binary, directory)
        check(len(segments) == len(expected), f"demux {name}: {len(segments)} segments, "
              f"expected {len(expected)}")
        clean = 0
        carried = []
        for index, (whole, want) in enumerate(zip(segments, expected)):
            last = index == len(segments) - 1
            got, payload = split_payload(whole)
            compare_segment(f"demux {name} segment {index}",
                            [(kind, fields) for _, kind, fields in got], want, exact=last)
            check_line_buffer_protocol(f"demux {name} segment {index}", got)
            clean += check_line_content(f"demux {name} segment {index}", got, camera)
            carried += compare_payload(f"demux {name} segment {index}", payload,
                                       expected_payload[index], exact=last)
        segments = [split_payload(segment)[0] for segment in segments]
        for counter, value in reference.count.items():
            check(status.get(counter) == value,
                  f"demux {name}: {counter} is {status.get(counter)}, expected {value}")
        check(clean > 0, f"demux {name}: no clean line was committed")
        for rule, value in reference.hits.items():
            hits[rule] += value
        print(f"demux {name}: {sum(len(s) for s in segments)} events match "
              f"({event_summary(segments)}), {clean} clean lines equal the camera's, "
              f"counters after the last reset {reference.count}")
        print(f"demux {name}: payload stream matches, {payload_summary(carried)}")
        for key, value in payload_tally(carried).items():
            payload_hits[key] += value
        for _, codeword, offset in reference.places:
            line_places.add(("lane", (offset + 1) % 4))
            if offset > model.BLOCK - 4:
                line_places.add(("span", offset))
            if codeword == 63 and offset == model.BLOCK - 1:
                line_places.add(("matrix end", offset))
    wanted_places = {("lane", n) for n in range(4)} | {("span", o) for o in (235, 236, 237)} | \
        {("matrix end", 237)}
    check(wanted_places <= line_places,
          f"demux: no committed line has its header at {sorted(wanted_places - line_places)}")
    missing = [rule for rule, value in hits.items() if value == 0]
    missing += [f"payload {key}" for key, value in payload_hits.items() if value == 0]
    check(not missing, f"demux: no case exercised {missing}")
    print("demux rules exercised: " + ", ".join(f"{rule} {value}" for rule, value in hits.items()))


# Decode path

def dec_path_case(rng, name, directory, args):
    camera = model.Camera(rng, lines_per_frame=4)
    matrices_sent = 9 if name != "clean" else 6
    camera.fill(64 * matrices_sent + 64, video_share=0.5)
    scrambler = model.Scrambler()
    codewords = []
    for k in range(64 * matrices_sent):
        pointer, plain = camera.block(k)
        message = [pointer] + [scrambler.byte(b) for b in plain]
        codewords.append(model.rs_encode(message))
    sent = [codewords[64 * m:64 * (m + 1)] for m in range(matrices_sent)]

    # link errors in transmission order, symbol t of a matrix is codeword t mod 64, symbol t div 64
    received = [[list(cw) for cw in matrix] for matrix in sent]
    if name == "errors":
        # two legal bursts over the end of matrix 2 and the start of matrix 3, then a longer one
        bursts = [(1, 3000, 512), (2, 16320 - 512, 512), (3, 0, 512), (4, 7000, 1000)]
        for m, start, length in bursts:
            for t in range(start, start + length):
                received[m][t % 64][t // 64] ^= rng.randint(1, 255)
        for _ in range(300):
            m = rng.choice([0, 5, 7, 8])
            received[m][rng.randrange(64)][rng.randrange(255)] ^= rng.randint(1, 255)

    # beats: matrix 0 carries the break bit; the errors case also cuts a matrix short while
    # a video line runs through the end of the matrix before it, and restarts without the
    # break bit
    cut = None
    if name == "errors":
        for candidate in (6, 7):
            kind, begin, end = model.container_at(camera, (64 * candidate - 1) * model.BLOCK + 100)
            if kind == 1 and begin < (64 * candidate - 1) * model.BLOCK and end > 64 * candidate * model.BLOCK:
                cut = candidate
                break
        check(cut is not None, f"dec_path {name}: no video line spans a matrix end to cut")
    items = []
    for m in range(matrices_sent):
        count = 4080
        if m == cut:
            count = 2222
        items.append((received[m], True, m == 0, count, (m + 9) % 16))
    total = sum(item[3] for item in items)
    arrivals = lane_arrivals(total, 10)
    lines, records = deinterleaver_stream(items, arrivals)
    resets = []
    if name == "reset":
        start = arrivals[2 * 4080 + 3000]
        resets = [(start, arrivals[3 * 4080 + 100])]
    write_lines(os.path.join(directory, "beats.txt"), lines)
    write_lines(os.path.join(directory, "resets.txt"), [f"{a} {b}" for a, b in resets] or [""])
    ready = model.ready_pattern(f"{args.seed}-path-ready-{name}", 0.1 if name == "reset" else 0.0)
    write_lines(os.path.join(directory, "ready.txt"), [str(int(b)) for b in ready[:5000]])

    # reference: decoder, descrambler and demultiplexer on each surviving matrix
    if name == "errors":
        for m in (1, 2, 3):
            check(not any(model.rs_decode(cw)[0] for cw in received[m]),
                  f"dec_path {name}: reference finds a 512-symbol burst uncorrectable in matrix {m}")
        check(any(model.rs_decode(cw)[0] for cw in received[4]),
              f"dec_path {name}: the 1000-symbol burst leaves every codeword correctable")

    segments = expected_matrices(records, resets)
    expected = []
    expected_payload = []
    reference = model.DemuxReference(lambda index: ready[index])
    status = {}
    for index, matrix_list in enumerate(segments):
        if index > 0:
            reference.events = []
            reference.reset()
        descrambler = model.Scrambler()
        previous_bad = False
        status = dict(codewords=0, corrected_codewords=0, corrected_symbols=0, uncorrectable=0,
                      breaks=0)
        for matrix, mark, number in matrix_list:
            for i in range(64):
                codeword_mark = mark and i == 0
                bad, word, count = model.rs_decode(matrix[i])
                status["codewords"] += 1
                status["uncorrectable"] += int(bad)
                status["corrected_codewords"] += int(not bad and count > 0)
                status["corrected_symbols"] += count if not bad else 0
                status["breaks"] += int(codeword_mark)
                seam = previous_bad or codeword_mark
                data = bytes(descrambler.byte(s, descramble=True) for s in word[1:239])
                flags = [int(bad or (seam and j < 3)) for j in range(model.BLOCK)]
                reference.block(word[0], data, flags, bad, codeword_mark, (number, i))
                previous_bad = bad
        expected.append(reference_events(reference))
        expected_payload.append(reference.containers)
    status.update(reference.count)
    if name == "errors":
        check(reference.count["lines_aborted"] > 0, f"dec_path {name}: the cut dropped no video line")
    return camera, expected, expected_payload, status, segments


def test_dec_path(args):
    binary = build("dec_path", args)
    names = args.dec_path_cases
    for name in names:
        directory = os.path.join(args.build, "dec_path", name)
        os.makedirs(directory, exist_ok=True)
        rng = random.Random(f"{args.seed}-path-{name}")
        camera, expected, expected_payload, want_status, matrix_segments = dec_path_case(
            rng, name, directory, args)
        segments, status = simulate(binary, directory)
        segments = [s for s in segments if s] or [[]]
        expected_payload = [p for e, p in zip(expected, expected_payload) if e] or [[]]
        expected = [e for e in expected if e] or [[]]
        check(len(segments) == len(expected), f"dec_path {name}: {len(segments)} segments, "
              f"expected {len(expected)}")
        clean = 0
        carried = []
        for index, (whole, want) in enumerate(zip(segments, expected)):
            last = index == len(segments) - 1
            got, payload = split_payload(whole)
            compare_segment(f"dec_path {name} segment {index}",
                            [(kind, fields) for _, kind, fields in got], want, exact=last)
            check_line_buffer_protocol(f"dec_path {name} segment {index}", got)
            clean += check_line_content(f"dec_path {name} segment {index}", got, camera)
            carried += compare_payload(f"dec_path {name} segment {index}", payload,
                                       expected_payload[index], exact=last)
        segments = [split_payload(segment)[0] for segment in segments]
        upstream = {"ethernet_up_frames": 0x89ABCDEF, "ethernet_up_bad": 0x1357,
                    "ethernet_up_overflow": 0x2468, "control_up_messages": 0x0F1E,
                    "control_up_dropped": 0x7A5C}
        for field, value in upstream.items():
            check(status.get("dut_" + field) == value,
                  f"dec_path {name}: status {field} {status.get('dut_' + field)}, driven {value}")
        for counter, value in want_status.items():
            check(status.get(counter) == value,
                  f"dec_path {name}: {counter} is {status.get(counter)}, expected {value}")
        for counter in ("lines_committed", "lines_aborted", "line_overflows"):
            check(status.get("dut_" + counter) == status.get(counter),
                  f"dec_path {name}: status {counter} {status.get('dut_' + counter)}, "
                  f"line buffer saw {status.get(counter)}")
        expected_abandoned = 1 if name == "errors" else 0
        check(status.get("abandoned_matrices") == expected_abandoned,
              f"dec_path {name}: abandoned_matrices {status.get('abandoned_matrices')}")
        check(clean > 0, f"dec_path {name}: no clean line was committed")
        print(f"dec_path {name}: {sum(len(s) for s in segments)} events match "
              f"({event_summary(segments)}), {clean} clean lines equal the camera's, "
              f"status after the last reset {want_status}")
        print(f"dec_path {name}: payload stream matches, {payload_summary(carried)}")


# Four-state check

def xcheck(args):
    check(shutil.which("iverilog") is not None and shutil.which("vvp") is not None,
          "iverilog or vvp not found")
    directory = os.path.join(args.build, "xcheck")
    os.makedirs(directory, exist_ok=True)
    image = os.path.join(directory, "dec_path.vvp")
    run(["iverilog", "-g2012", "-o", image] + sources("dec_path", args)
        + [os.path.join(HERE, "tb_dec_path_xcheck.sv")], log=os.path.join(directory, "build.log"))
    result = run(["vvp", "-n", image], log=os.path.join(directory, "sim.log"), timeout=1200)
    verdict = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    check(verdict and verdict[-1].startswith("PASS"), f"four-state run: {verdict or 'no verdict'}")
    print(f"xcheck: {verdict[-1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="*")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--decoder", help="decoder source instead of rtl/rs_decoder.sv and its parts")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "dec", "tests"))
    parser.add_argument("--seed", default="1")
    parser.add_argument("--dec-path-cases", default="clean,errors,reset")
    args = parser.parse_args()
    args.rtl = os.path.abspath(args.rtl)
    args.build = os.path.abspath(args.build)
    args.dec_path_cases = args.dec_path_cases.split(",")
    if args.decoder:
        args.decoder_files = [os.path.abspath(args.decoder)]
    else:
        args.decoder_files = [os.path.join(args.rtl, name) for name in
                              ("rs_syndrome.sv", "rs_kes.sv", "rs_chien.sv", "rs_decoder.sv")]
    units = args.units or ["lint", "descrambler", "deinterleaver", "container_demux", "dec_path",
                           "xcheck"]
    tests = {"lint": lint, "descrambler": test_descrambler, "deinterleaver": test_deinterleaver,
             "container_demux": test_container_demux, "dec_path": test_dec_path, "xcheck": xcheck}
    os.makedirs(args.build, exist_ok=True)
    for tool in ("verilator",):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1
    failed = []
    for unit in units:
        if unit not in tests:
            print(f"FAIL: unknown unit {unit}")
            return 1
        try:
            tests[unit](args)
        except (Failure, subprocess.TimeoutExpired, OSError) as error:
            print(f"FAIL: {unit}: {error}")
            failed.append(unit)
    if failed:
        print(f"FAILED: {' '.join(failed)}")
        return 1
    print("PASSED: " + " ".join(units))
    return 0


if __name__ == "__main__":
    sys.exit(main())
