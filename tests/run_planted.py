#!/usr/bin/env python3
"""Runs every planted expectation of tests/cases/planted.tsv and requires its test to fail.

Usage: run_planted.py [--build DIR] [--rtl DIR] [--only TEST]
Exits non-zero when a planted run passes, or when a row cannot run.
"""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TABLE = os.path.join(HERE, "cases", "planted.tsv")


def rows():
    with open(TABLE) as handle:
        for text in handle:
            if text.startswith("#") or text.startswith("suite\t") or not text.strip():
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{TABLE}: cannot read {text.strip()!r}")
            yield fields


def command(suite, test, fault, args):
    build = os.path.abspath(args.build)
    if suite in ("sys", "eth"):
        line = ["make", "--no-print-directory", "-C", os.path.join(HERE, suite), test,
                f"PLUSARGS=+fault={fault}", f"BUILD={build}/{suite}"]
        return line + ([f"RTL={os.path.abspath(args.rtl)}"] if args.rtl else [])
    if suite == "dec":
        line = [sys.executable, os.path.join(HERE, "dec", "stamp.py"), "--fault", fault,
                "--build", f"{build}/dec-stamp"]
        return line + (["--rtl", os.path.abspath(args.rtl)] if args.rtl else [])
    raise ValueError(f"unknown suite {suite}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "planted"))
    parser.add_argument("--rtl", help="RTL tree to test instead of rtl/")
    parser.add_argument("--only", help="run the rows of one test")
    args = parser.parse_args()

    caught = missed = 0
    try:
        table = [row for row in rows() if not args.only or row[1] == args.only]
        for suite, test, fault, what in table:
            result = subprocess.run(command(suite, test, fault, args), capture_output=True, text=True,
                                    timeout=1800)
            output = result.stdout + result.stderr
            first = next((line for line in output.splitlines() if line.startswith("FAIL")), "")
            if result.returncode != 0 and first:
                caught += 1
                print(f"PASS {test} {fault}: {first[:160]}")
            else:
                missed += 1
                print(f"FAIL {test} {fault} ({what}): the test passed or gave no FAIL line, "
                      f"exit {result.returncode}")
    except (ValueError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL planted: {error}")
        return 1
    print(f"planted: {caught} caught, {missed} missed")
    return 0 if missed == 0 and caught > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
