#!/usr/bin/env python3
"""List every path between two clocks and fail unless each ends in a synchronizer or FIFO, in time."""

import argparse
import collections
import json
import re
import sys

import netlist
import trellis_timing

# Synchronizer files, and the rule a crossing into each follows
SYNCHRONIZERS = [
    ("rtl/cdc/sync_bit.sv", "synchronizer stage"),
    ("rtl/cdc/async_fifo.sv", "pointer synchronizer"),
    ("rtl/cdc/async_packet_fifo.sv", "pointer synchronizer"),
    ("rtl/cdc/status_push.sv", "status snapshot"),
    ("rtl/cdc/reset_sync.sv", "reset synchronizer"),
]

DATA_PORTS = {"DI", "M"}


def leaf(label):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", label.rsplit(".", 1)[-1])
    return match.group(1)


def flop_signals(design, cell_name):
    """Names of a flop's signal, from its output nets and from the cell name synthesis gave it.

    nextpnr writes one name per net, so a routed netlist may keep only the cell name."""
    signals = {leaf(re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name))}
    bits = design.cells[cell_name]["connections"].get("Q", [])
    if bits and isinstance(bits[0], int):
        signals |= {leaf(entry[2]) for entry in design.names.get(bits[0], []) if not entry[0]}
    return signals


def from_file(design, cell_name, source):
    return any(s.endswith(source) for s in design.cell_source(cell_name))


# The reset of the input and output gearing is asynchronous and is applied by the
# edge-clock synchronization sequence while the edge clock is stopped
GEARING_RESETS = {"IDDRX2F": "RST", "ODDRX1F": "RST", "IOLOGIC": "LSR", "SIOLOGIC": "LSR"}


# The line buffer keeps each slot's line number, frame, flag, matrix number
# and arrival offset in dec_clk registers beside the slot's memory. They are
# written before the write line count moves and read only for slots the
# synchronized count shows as committed, the same protocol as a FIFO memory
# read. Flattening can leave these flops with the top level's source only, so
# the video_port instance name (u_video in bridge_top) also identifies them.
LINE_RECORD = ("rtl/video_port.sv", {"head_line", "head_frame", "head_flagged", "head_matrix", "head_offset"})

# The packet FIFO's committed pointer moves by whole packets, and the lane's
# matrix number changes once a matrix with its mark toggle. Each crosses as a
# binary word held stable until a toggle has passed two flops, and the other
# side takes it only after that. The capture register is the only flop of
# handshake_capture, so the source file identifies it.
POINTER_HANDSHAKE = "rtl/cdc/handshake_capture.sv"


def classify(design, cell_name, port, capture, kind):
    """Return (rule, problem), where problem is None for a proper synchronizer."""
    cell = design.cells[cell_name]
    if GEARING_RESETS.get(cell["type"]) == port:
        return "gearing reset", None
    if cell["type"] != "TRELLIS_FF":
        return None, f"ends at a {cell['type']} input, not a flop"
    if kind == "memory":
        if port not in DATA_PORTS | {"CE"}:
            return "FIFO memory read", f"memory output reaches the {port} input of a flop"
        return "FIFO memory read", None
    if (from_file(design, cell_name, LINE_RECORD[0]) or ".u_video." in cell_name) and \
            flop_signals(design, cell_name) & LINE_RECORD[1]:
        if port not in DATA_PORTS | {"CE"}:
            return "line slot record", f"slot record reaches the {port} input of a flop"
        return "line slot record", None
    if from_file(design, cell_name, POINTER_HANDSHAKE):
        if port not in DATA_PORTS | {"CE"}:
            return "pointer handshake", f"handshake word reaches the {port} input of a flop"
        return "pointer handshake", None
    for source, rule in SYNCHRONIZERS:
        if not from_file(design, cell_name, source):
            continue
        if rule == "reset synchronizer":
            return rule, None if port == "LSR" else f"reset synchronizer flop reached on {port}, not its reset"
        if port not in DATA_PORTS:
            return rule, f"{rule} reached on its {port} input"
        if rule == "status snapshot":
            if "dest_status" not in flop_signals(design, cell_name):
                return rule, "ends at a status_push flop other than dest_status"
            return rule, None
        return rule, check_fanout(design, cell_name, capture, source)
    names = ", ".join(sorted(flop_signals(design, cell_name))) or cell_name
    return None, f"ends at {names}, which is no synchronizer or FIFO flop"


def check_fanout(design, cell_name, capture, source):
    """A first stage may only drive the next flop of its own chain, on the same clock."""
    q_bit = design.cells[cell_name]["connections"]["Q"][0]
    sinks = design.sinks.get(q_bit, [])
    if not sinks:
        return "first stage drives nothing"
    for sink_cell, sink_port, _ in sinks:
        sink = design.cells[sink_cell]
        if sink["type"] != "TRELLIS_FF" or sink_port not in DATA_PORTS:
            return f"first stage also drives {sink['type']} {sink_cell}.{sink_port}"
        clock = design.clock_bit(sink_cell, "CLK")
        if clock is None or design.clock_root(clock) != capture:
            return f"first stage drives {sink_cell} on another clock"
        if not from_file(design, sink_cell, source):
            return f"first stage drives {sink_cell}, which is outside its synchronizer"
    return None


def read_arrivals(path):
    """Largest arrival at every endpoint of the nextpnr report, over all clock pairs."""
    try:
        report = json.loads(open(path).read())
        timings = report["detailed_net_timings"]
    except (OSError, ValueError) as error:
        raise netlist.NetlistError(f"cannot read timing report {path}: {error}")
    except KeyError:
        raise netlist.NetlistError(f"{path} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    arrivals = collections.defaultdict(list)
    for net in timings:
        for endpoint in net["endpoints"]:
            low, high = endpoint["delay"]
            arrivals[(endpoint["cell"], endpoint["port"])].append((low, high))
    return arrivals


def clock_entry(design, table, root, cache):
    if root not in cache:
        names = design.clock_names(root)
        cache[root] = (netlist.match_clock(table, names), names[0] if names else design.bit_label(root))
    return cache[root]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized or routed JSON netlist")
    parser.add_argument("--report", help="nextpnr JSON report of the routed netlist, for path delays")
    parser.add_argument("--clocks", default="flow/clocks.tsv")
    parser.add_argument("--list", help="write every crossing path to this TSV file")
    options = parser.parse_args()

    try:
        design = netlist.Netlist(options.netlist)
        table = netlist.read_clock_table(options.clocks)
        arrivals = read_arrivals(options.report) if options.report else None
        database = trellis_timing.TimingDatabase() if options.report else None
        clocks = {}
        paths = []
        from_pins = 0
        for cell_name, port, index, capture, bit in design.endpoints():
            launches = design.launch(bit)
            from_pins += all(root == netlist.ASYNC for root, _ in launches) and bool(launches)
            for launch, kind in sorted(l for l in launches if l[0] not in (netlist.ASYNC, capture)):
                paths.append((launch, kind, capture, cell_name, port, index))
        rows = []
        for launch, kind, capture, cell_name, port, index in paths:
            source_entry, source_label = clock_entry(design, table, launch, clocks)
            target_entry, target_label = clock_entry(design, table, capture, clocks)
            rule, problem = classify(design, cell_name, port, capture, kind)
            delay = bound = None
            if source_entry is None or target_entry is None:
                problem = problem or f"no target for clock {source_label if source_entry is None else target_label}"
            else:
                bound = 1000.0 / max(source_entry["mhz"], target_entry["mhz"])
            if arrivals is not None and bound is not None:
                found = arrivals.get((cell_name, port))
                if not found:
                    problem = problem or "no arrival time in the report"
                else:
                    setup, _, _ = database.lookup(design.cells[cell_name]["type"], port)
                    delay = max(high for _, high in found) + setup
                    if delay >= bound and problem is None:
                        problem = f"path {delay:.2f} ns is not shorter than {bound:.2f} ns"
            rows.append({
                "from": source_entry["name"] if source_entry else source_label,
                "to": target_entry["name"] if target_entry else target_label,
                "endpoint": f"{cell_name}.{port}", "rule": rule or "-",
                "delay": delay, "bound": bound, "problem": problem,
            })
    except (netlist.NetlistError, RuntimeError) as error:
        print(f"check_crossings: FAIL: {error}")
        return 1

    if options.list:
        with open(options.list, "w") as out:
            out.write("from\tto\tendpoint\trule\tdelay_ns\tbound_ns\tresult\n")
            for row in rows:
                delay = f"{row['delay']:.3f}" if row["delay"] is not None else "-"
                bound = f"{row['bound']:.3f}" if row["bound"] is not None else "-"
                out.write(f"{row['from']}\t{row['to']}\t{row['endpoint']}\t{row['rule']}\t{delay}\t{bound}\t"
                          f"{row['problem'] or 'ok'}\n")

    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["from"], row["to"], row["rule"])].append(row)
    print(f"{'from':14} {'to':14} {'ends at':22} {'paths':>6} {'worst ns':>9} {'bound ns':>9} {'failing':>8}")
    for (source, target, rule), members in sorted(groups.items()):
        delays = [m["delay"] for m in members if m["delay"] is not None]
        worst = f"{max(delays):9.2f}" if delays else f"{'-':>9}"
        bound = f"{members[0]['bound']:9.2f}" if members[0]["bound"] else f"{'-':>9}"
        failing = sum(m["problem"] is not None for m in members)
        print(f"{source:14} {target:14} {rule:22} {len(members):6} {worst} {bound} {failing:8}")
    failures = [row for row in rows if row["problem"]]
    for row in failures[:40]:
        print(f"FAIL {row['from']} -> {row['to']} at {row['endpoint']}: {row['problem']}")
    if len(failures) > 40:
        print(f"... and {len(failures) - 40} more failing paths")
    timed = "with routed delays" if arrivals is not None else "structure only, no delays"
    print(f"check_crossings: {len(rows)} paths between clocks ({timed}), {len(failures)} failing; "
          f"{from_pins} endpoints reached from pins only are not clock crossings")
    if not rows:
        print("check_crossings: FAIL: no crossing found, which this design cannot have")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
