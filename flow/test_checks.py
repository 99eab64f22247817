#!/usr/bin/env python3
"""Run every flow check on small designs and on damaged tool outputs, and compare with the expected verdicts."""

import argparse
import os
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/flow"
FLOW = ROOT / "flow"
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]

DESIGNS = {
    "harness": ["cdc_harness.sv"],
    "unsynchronized": ["cdc_unsynchronized.sv"],
    "tapped": ["cdc_harness.sv"],
    "hold": ["hold_violation.sv"],
    "record": ["record/cdc_harness.sv", "record/rtl/video_port.sv"],
    "record_unlisted": ["record/cdc_harness.sv", "record_unlisted/rtl/video_port.sv"],
    "marks": ["marks/cdc_harness.sv", "../../../rtl/stamp_marks.sv"],
    "marks_direct": ["marks/cdc_harness.sv", "marks_direct/stamp_marks.sv"],
}


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, env=env).returncode


class Outputs:
    """Tool outputs of the test designs, made once per run."""

    def __init__(self, build):
        self.build = build
        self.made = {}

    def synth(self, design):
        folder = self.build / design / "synth"
        if ("synth", design) not in self.made:
            folder.mkdir(parents=True, exist_ok=True)
            cdc = sorted((ROOT / "rtl/cdc").glob("*.sv"))
            if design == "tapped":
                cdc = [CASES / "tapped_stage/rtl/cdc/sync_bit.sv" if p.name == "sync_bit.sv" else p for p in cdc]
            sources = [str(p) for p in cdc] + [str(CASES / f) for f in DESIGNS[design]]
            env = dict(os.environ, TOP="cdc_harness", SYNTH_DIR=str(folder), RTL_SOURCES=" ".join(sources))
            code = run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-c", str(FLOW / "synth.tcl")],
                       folder / "yosys.out", env=env)
            if code != 0 or not (folder / "bridge.json").is_file():
                raise RuntimeError(f"synthesis of {design} failed, see {folder}/yosys.log")
            self.made[("synth", design)] = True
        return {"netlist": folder / "bridge.json", "stat": folder / "stat.json"}

    def nextpnr(self, design, kind):
        synth = self.synth(design)
        folder = self.build / design / kind
        if (kind, design) not in self.made:
            folder.mkdir(parents=True, exist_ok=True)
            command = ["nextpnr-ecp5", *DEVICE, "--json", str(synth["netlist"]), "--lpf", str(CASES / "harness.lpf"),
                       "-l", str(folder / "nextpnr.log"), "-q"]
            if kind == "packed":
                command += ["--pack-only", "--write", str(folder / "packed.json")]
            else:
                command += ["--placer", "static", "--seed", "1", "--report", str(folder / "report.json"),
                            "--detailed-timing-report", "--write", str(folder / "routed.json")]
            run(command, folder / "nextpnr.out")
            if kind == "routed":
                env = dict(os.environ, CLOCK_NETWORK_OUT=str(folder / "clock_network.json"))
                run(["nextpnr-ecp5", *DEVICE, "--json", str(folder / "routed.json"), "--run",
                     str(FLOW / "clock_network.py"), "-q"], folder / "clock_network.out", env=env)
                run([sys.executable, str(FLOW / "check_crossings.py"), "--netlist", str(folder / "routed.json"),
                     "--report", str(folder / "report.json"), "--clocks", str(CASES / "clocks.tsv"),
                     "--list", str(folder / "crossings.tsv")], folder / "crossings.out")
            # A failing clock or hold check makes nextpnr exit 1 after writing everything
            wanted = ["packed.json"] if kind == "packed" else ["routed.json", "report.json", "clock_network.json",
                                                              "crossings.tsv"]
            missing = [name for name in wanted if not (folder / name).is_file()]
            if missing:
                raise RuntimeError(f"nextpnr {kind} run of {design} wrote no {missing}, see {folder}/nextpnr.log")
            self.made[(kind, design)] = True
        files = {"log": folder / "nextpnr.log", "stat": synth["stat"]}
        if kind == "packed":
            files["netlist"] = folder / "packed.json"
        else:
            files.update(netlist=folder / "routed.json", report=folder / "report.json",
                         network=folder / "clock_network.json", crossings=folder / "crossings.tsv")
        return files

    def get(self, spec):
        design, kind = spec.split(":")
        return self.synth(design) if kind == "synth" else self.nextpnr(design, kind)


# Damage done to a copy of the inputs

def edit_json(path, change):
    data = json.loads(path.read_text())
    change(data)
    path.write_text(json.dumps(data))


def fmax_key(report, clock):
    keys = [k for k in report["fmax"] if re.search(rf"(^|\$){re.escape(clock)}(\$|$)", k)]
    if len(keys) != 1:
        raise RuntimeError(f"no single Fmax entry for {clock} in {list(report['fmax'])}")
    return keys[0]


def set_arrival(report, cell, port, value):
    hits = 0
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if cell in endpoint["cell"] and endpoint["port"] == port:
                endpoint["delay"] = [value, max(value, endpoint["delay"][1])]
                hits += 1
    if hits != 1:
        raise RuntimeError(f"{hits} endpoints match {cell}.{port}, expected one")


def apply_edit(edit, files, lpf, units, skew):
    if edit == "-":
        return lpf, units, skew
    name, *arguments = edit.split(":")
    if name == "truncate":
        path = files[arguments[0]]
        path.write_bytes(path.read_bytes()[: path.stat().st_size // 2])
    elif name == "delete":
        files[arguments[0]].unlink()
    elif name == "drop_report_key":
        edit_json(files["report"], lambda r: r.pop(arguments[0]))
    elif name == "drop_fmax":
        edit_json(files["report"], lambda r: r["fmax"].pop(fmax_key(r, arguments[0])))
    elif name == "set_achieved":
        edit_json(files["report"], lambda r: r["fmax"][fmax_key(r, arguments[0])].update(achieved=float(arguments[1])))
    elif name == "set_constraint":
        edit_json(files["report"],
                  lambda r: r["fmax"][fmax_key(r, arguments[0])].update(constraint=float(arguments[1])))
    elif name == "set_achieved_log":
        text = files["log"].read_text()
        pattern = rf"(Max frequency for clock\s+'[^']*{re.escape(arguments[0])}[^']*': )[\d.]+"
        files["log"].write_text(re.sub(pattern, lambda m: m.group(1) + arguments[1], text))
    elif name == "cut_log":
        text = files["log"].read_text()
        files["log"].write_text(text[: text.index(arguments[0].replace("+", " "))])
    elif name == "slow_arrival":
        def slow(report):
            hits = 0
            for net in report["detailed_net_timings"]:
                for endpoint in net["endpoints"]:
                    if arguments[0] in endpoint["cell"]:
                        endpoint["delay"] = [float(arguments[1]), float(arguments[1])]
                        hits += 1
            if not hits:
                raise RuntimeError(f"no endpoint matches {arguments[0]}")
        edit_json(files["report"], slow)
    elif name == "early_arrival":
        edit_json(files["report"], lambda r: set_arrival(r, arguments[0], arguments[1], float(arguments[2])))
    elif name == "drop_delays":
        lines = files["crossings"].read_text().splitlines()
        rows = [line.split("\t") for line in lines[1:]]
        files["crossings"].write_text("\n".join([lines[0]] + ["\t".join(r[:4] + ["-"] + r[5:]) for r in rows]) + "\n")
    elif name == "fail_crossing":
        lines = files["crossings"].read_text().splitlines()
        first = lines[1].split("\t")
        first[6] = "path 9.00 ns is not shorter than 6.67 ns"
        files["crossings"].write_text("\n".join([lines[0], "\t".join(first)] + lines[2:]) + "\n")
    elif name == "skew_table":
        skew = CASES / arguments[0]
    elif name == "set_setting":
        edit_json(files["netlist"], lambda n: next(iter(n["modules"].values()))["settings"].update(
            {arguments[0]: arguments[1]}))
    elif name == "drop_io_type":
        def drop(netlist):
            module = next(iter(netlist["modules"].values()))
            bits = module["ports"][arguments[0]]["bits"]
            for cell in module["cells"].values():
                if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == bits:
                    cell["attributes"].pop("IO_TYPE")
                    return
            raise RuntimeError(f"no I/O cell for {arguments[0]}")
        edit_json(files["netlist"], drop)
    elif name == "lpf_frequency":
        text = lpf.read_text()
        lpf = files["log"].parent / "edited.lpf"
        lpf.write_text(re.sub(rf'(FREQUENCY PORT "{arguments[0]}" )[\d.]+', rf"\g<1>{arguments[1]}", text))
    elif name == "ignored_constraint":
        with open(files["log"], "a") as log:
            log.write(f"Warning: net '{arguments[0]}' does not exist in design, ignoring clock constraint\n")
    elif name == "units":
        units = CASES / arguments[0]
    elif name == "regions":
        files["regions"] = CASES / arguments[0]
    elif name == "set_region":
        def mark(netlist):
            cells = next(iter(netlist["modules"].values()))["cells"]
            hits = [n for n in cells if n.startswith(arguments[0]) and cells[n]["type"] in ("TRELLIS_COMB", "TRELLIS_FF")]
            if not hits:
                raise RuntimeError(f"no logic cell starts with {arguments[0]}")
            for n in hits:
                cells[n].setdefault("attributes", {})["FLOORPLAN_REGION"] = arguments[1]
        edit_json(files["netlist"], mark)
    else:
        raise RuntimeError(f"unknown edit {name}")
    return lpf, units, skew


def check_command(check, files, lpf, units, skew, folder):
    clocks = str(CASES / "clocks.tsv")
    if check == "crossings":
        command = [str(FLOW / "check_crossings.py"), "--netlist", str(files["netlist"]), "--clocks", clocks]
        if "report" in files:
            command += ["--report", str(files["report"])]
    elif check == "timing":
        command = [str(FLOW / "check_timing.py"), "--report", str(files["report"]), "--log", str(files["log"]),
                   "--netlist", str(files["netlist"]), "--clock-network", str(files["network"]), "--clocks", clocks,
                   "--skew", str(skew)]
    elif check == "pack":
        command = [str(FLOW / "check_pack.py"), "--packed", str(files["netlist"]), "--log", str(files["log"]),
                   "--lpf", str(lpf), "--clocks", clocks]
    elif check == "table":
        command = [str(FLOW / "crossing_table.py"), "--crossings", str(files["crossings"]), "--source", "test",
                   "--output", str(folder / "crossings.rst")]
    elif check == "network":
        return ["env", f"CLOCK_NETWORK_OUT={folder / 'clock_network.json'}", "nextpnr-ecp5", *DEVICE, "--json",
                str(files["netlist"]), "--run", str(FLOW / "clock_network.py"), "-q"]
    elif check == "utilization":
        command = [str(FLOW / "utilization.py"), "--stat", str(files["stat"]), "--units", str(units)]
    elif check == "placement":
        command = [str(FLOW / "placement_png.py"), "--netlist", str(files["netlist"]), "--stat", str(files["stat"]),
                   "--units", str(units), "--output", str(folder / "placement.png")]
    elif check == "floorplan":
        command = [str(FLOW / "floorplan_report.py"), "--netlist", str(files["netlist"]), "--stat", str(files["stat"]),
                   "--units", str(units), "--output", str(folder / "floorplan.txt")]
        command += ["--regions", str(files.get("regions", CASES / "harness_regions.tsv"))]
    elif check == "regions":
        command = [str(FLOW / "floorplan_report.py"), "--stat", str(files["stat"]), "--units", str(units),
                   "--output", str(folder / "regions.txt"),
                   "--regions", str(files.get("regions", CASES / "harness_regions.tsv"))]
    else:
        raise RuntimeError(f"unknown check {check}")
    return [sys.executable] + command


def read_cases(path):
    cases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 5)
        if len(fields) != 6 or fields[4] not in ("pass", "fail"):
            raise RuntimeError(f"{path}:{number}: expected name, check, input, edit, verdict and message")
        cases.append(dict(zip(("name", "check", "input", "edit", "verdict", "message"), fields)))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("only", nargs="*", help="run only these checks (crossings, timing, table, network, pack, "
                        "utilization, placement, stamp, summary, mutate, frozen) or cdc for the structural crossing cases")
    options = parser.parse_args()
    build = options.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    outputs = Outputs(build / "designs")

    cases = read_cases(CASES / "cases.tsv")
    if options.only == ["cdc"]:
        cases = [c for c in cases if c["check"] == "crossings" and c["input"].endswith(":synth")]
    elif options.only:
        cases = [c for c in cases if c["check"] in options.only]
    results = []
    for case in cases:
        start = time.monotonic()
        folder = build / "cases" / case["name"]
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        try:
            files = {}
            for key, path in outputs.get(case["input"]).items():
                files[key] = folder / path.name
                shutil.copy(path, files[key])
            lpf, units, skew = apply_edit(case["edit"], files, CASES / "harness.lpf", CASES / "units.tsv",
                                          CASES / "clock_skew.tsv")
            command = check_command(case["check"], files, lpf, units, skew, folder)
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
            text = result.stdout + result.stderr
            (folder / "output.txt").write_text(text)
            verdict = "pass" if result.returncode == 0 else "fail"
            problems = []
            if verdict != case["verdict"]:
                problems.append(f"gave {verdict}")
            if case["verdict"] == "fail" and case["message"] not in text:
                problems.append(f"said nothing of '{case['message']}'")
            if case["check"] == "network" and verdict == "pass" and \
                    not json.loads((folder / "clock_network.json").read_text()):
                problems.append("listed no clock net")
            if case["check"] == "table" and verdict == "pass" and ".. list-table::" not in \
                    (folder / "crossings.rst").read_text():
                problems.append("wrote no table")
            if case["check"] == "placement" and verdict == "pass":
                png = (folder / "placement.png").read_bytes()
                if not png.startswith(b"\x89PNG\r\n\x1a\n"):
                    problems.append("wrote no PNG")
        except (RuntimeError, OSError, KeyError, ValueError) as error:
            problems = [f"could not run: {error}"]
        results.append((case["name"], not problems, time.monotonic() - start, "; ".join(problems)))
        print(f"{case['name']:26} {'ok' if not problems else 'WRONG':6} {results[-1][2]:6.1f} s  {results[-1][3]}",
              flush=True)

    if not options.only or "stamp" in options.only:
        results.append(stamp_test(build / "stamp_test"))
        print(f"{'stamp_reruns_on_content':26} {'ok' if results[-1][1] else 'WRONG':6}  {results[-1][3]}")
    if not options.only or "summary" in options.only:
        results.append(summary_test(build / "summary_test"))
        print(f"{'seed_summary_rule':26} {'ok' if results[-1][1] else 'WRONG':6}  {results[-1][3]}")
    if not options.only or "mutate" in options.only:
        code = subprocess.run([sys.executable, str(FLOW / "mutate.py"), "selftest"], cwd=ROOT).returncode
        results.append(("mutate_selftest", code == 0, 0.0, "" if code == 0 else "mutate.py selftest failed"))
    if not options.only or "frozen" in options.only:
        results.append(frozen_pins_test(build / "frozen_pins"))
        print(f"{'frozen_pins_moved_site':26} {'ok' if results[-1][1] else 'WRONG':6}  {results[-1][3]}")

    failed = sum(not ok for _, ok, _, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


def frozen_pins_test(folder):
    """The frozen pin check passes on the LPF and fails on a copy with one data pair moved."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    lpf = ROOT / "constraints/bridge.lpf"
    moved = folder / "moved.lpf"
    text = lpf.read_text()
    if 'SITE "T4";' not in text:
        return ("frozen_pins_moved_site", False, 0.0, "the LPF has no site T4 to move")
    moved.write_text(text.replace('SITE "T4";', 'SITE "T5";', 1))
    check = [sys.executable, str(FLOW / "frozen_pins.py"), "check"]
    good = subprocess.run(check + ["--lpf", str(lpf)], cwd=ROOT, capture_output=True, text=True)
    bad = subprocess.run(check + ["--lpf", str(moved)], cwd=ROOT, capture_output=True, text=True)
    problems = []
    if good.returncode != 0:
        problems.append("failed on the LPF itself")
    if bad.returncode == 0 or "missing or changed" not in bad.stdout:
        problems.append("passed a moved site")
    return ("frozen_pins_moved_site", not problems, 0.0, "; ".join(problems))


def stamp_test(folder):
    """The stamp skips an unchanged stage and reruns it when an input's content changes, not its date."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    source, count = folder / "input.txt", folder / "count.txt"
    source.write_text("one\n")
    command = [sys.executable, str(FLOW / "stamp.py"), str(folder / "stage/stamp"), "--input", str(source), "--",
               "sh", "-c", f"echo run >> {count}"]
    runs = []
    for change in (None, "touch", "content"):
        if change == "touch":
            source.write_text(source.read_text())
        elif change == "content":
            source.write_text("two\n")
        subprocess.run(command, capture_output=True, check=True)
        runs.append(len(count.read_text().split()))
    ok = runs == [1, 1, 2]
    return ("stamp_reruns_on_content", ok, 0.0, "" if ok else f"run counts {runs}, expected [1, 1, 2]")


def summary_test(folder):
    """The seed summary passes only with the committed seed and one other passing, every check run."""
    def verdict(statuses):
        shutil.rmtree(folder, ignore_errors=True)
        for seed, checks in enumerate(statuses, 1):
            seed_folder = folder / f"seed{seed}"
            seed_folder.mkdir(parents=True)
            for check, code in checks.items():
                (seed_folder / f"{check}.status").write_text(f"{code}\n")
        command = [sys.executable, str(FLOW / "seed_summary.py"), "--committed", "1"]
        command += [str(folder / f"seed{seed}") for seed in range(1, len(statuses) + 1)]
        return subprocess.run(command, capture_output=True).returncode == 0

    good = {"nextpnr": 0, "timing": 0, "crossings": 0, "floorplan": 0}
    bad = {"nextpnr": 1, "timing": 1, "crossings": 0, "floorplan": 0}
    untimed = {"nextpnr": 0, "crossings": 0, "floorplan": 0}
    misplaced = {"nextpnr": 0, "timing": 0, "crossings": 0, "floorplan": 1}
    unplanned = {"nextpnr": 0, "timing": 0, "crossings": 0}
    cases = [([good, bad, bad, good], True), ([good, bad, bad, bad], False), ([bad, good, good, good], False),
             ([untimed, good, good, good], False), ([misplaced, good, good, good], False),
             ([unplanned, good, good, good], False)]
    wrong = [i for i, (statuses, wanted) in enumerate(cases) if verdict(statuses) != wanted]
    ok = not wrong
    return ("seed_summary_rule", ok, 0.0, "" if ok else f"wrong verdict in cases {wrong}")


if __name__ == "__main__":
    sys.exit(main())
