#!/usr/bin/env python3
"""Hold the LOCATE and IOBUF lines of the LPF to those of a released commit."""

import argparse
import subprocess
import sys
from pathlib import Path

HEADER = "# LOCATE and IOBUF lines of constraints/bridge.lpf at release commit {commit}, written by flow/frozen_pins.py write\n"


def pin_lines(text):
    return sorted(line.strip() for line in text.splitlines() if line.strip().startswith(("LOCATE ", "IOBUF ")))


def write(args):
    try:
        text = subprocess.run(["git", "show", f"{args.commit}:{args.lpf}"], check=True,
                              capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"frozen_pins: cannot read {args.lpf} at {args.commit}: {error}")
    lines = pin_lines(text)
    if not lines:
        sys.exit(f"frozen_pins: no LOCATE or IOBUF lines in {args.lpf} at {args.commit}")
    Path(args.frozen).write_text(HEADER.format(commit=args.commit) + "\n".join(lines) + "\n")
    print(f"frozen_pins: wrote {len(lines)} lines of {args.commit} to {args.frozen}")


def check(args):
    try:
        frozen_text = Path(args.frozen).read_text()
        current = pin_lines(Path(args.lpf).read_text())
    except OSError as error:
        sys.exit(f"frozen_pins: FAIL, {error}")
    frozen = pin_lines(frozen_text)
    if not frozen:
        sys.exit(f"frozen_pins: FAIL, {args.frozen} holds no pin lines")
    missing = [line for line in frozen if line not in current]
    added = [line for line in current if line not in frozen]
    for line in missing:
        print(f"frozen_pins: missing or changed: {line}")
    for line in added:
        print(f"frozen_pins: new or changed: {line}")
    release = frozen_text.splitlines()[0].split("commit ")[-1].split(",")[0] if frozen_text else "?"
    if missing or added:
        sys.exit(f"frozen_pins: FAIL, {len(missing)} lines of release {release} missing or changed, {len(added)} new")
    print(f"frozen_pins: {len(current)} LOCATE and IOBUF lines as in release {release}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("--lpf", default="constraints/bridge.lpf")
    parser.add_argument("--frozen", default="tests/cases/flow/pins_release_1.0.txt")
    parser.add_argument("--commit", default="f1630de")
    args = parser.parse_args()
    write(args) if args.mode == "write" else check(args)


if __name__ == "__main__":
    main()
