#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap

RATED_MW = {"fakeram7_256x256": 12.0, "fakeram7_128x64": 4.0, "fakeregfile_128x64": 4.0, "fakeregfile_64x64": 4.0}
PORTS = ["clk", "req_valid", "req_ready", "fill_valid", "fill_ready", "rsp_valid", "rsp_ready", "vict_valid", "vict_ready"]


def clean(name):
    return name.replace("\\", "").strip()


def macro_cell(signals):
    if "ce_in" in signals:
        return "fakeram7_256x256" if signals["rd_out"][1] == 256 else "fakeram7_128x64"
    if "ren_in" in signals:
        return "fakeregfile_128x64" if signals["raddr_in"][1] == 7 else "fakeregfile_64x64"
    return None


def read_header(stream):
    scopes = []
    signals_by_scope = {}
    timescale_ps = None
    pending_timescale = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if pending_timescale:
            timescale_ps = parse_timescale(" ".join(words).replace("$end", ""))
            pending_timescale = False
        if words[0] == "$timescale":
            rest = " ".join(words[1:]).replace("$end", "").strip()
            if rest:
                timescale_ps = parse_timescale(rest)
            else:
                pending_timescale = True
        elif words[0] == "$scope":
            scopes.append(clean(words[2]))
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width = int(words[2])
            code = words[3]
            name = clean(words[4])
            signals_by_scope.setdefault(".".join(scopes), {})[name] = (code, width)
        elif words[0] == "$enddefinitions":
            break
    if timescale_ps is None:
        sys.exit("no timescale in the trace")
    return signals_by_scope, timescale_ps


def parse_timescale(text):
    match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        sys.exit("unreadable timescale '%s'" % text)
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * scale


def find_design(signals_by_scope):
    design = None
    for scope, signals in signals_by_scope.items():
        if all(port in signals for port in PORTS) and scope.endswith(".dut"):
            design = scope
    if design is None:
        sys.exit("the trace holds no design scope with the channel handshakes")

    # macros by their pins, named from the design top down
    macros = {}
    for scope, signals in signals_by_scope.items():
        if not scope.startswith(design + "."):
            continue
        cell = macro_cell(signals)
        if cell is None:
            continue
        name = scope[len(design) + 1:]
        if cell.startswith("fakeram"):
            macros[name] = {"cell": cell, "clocks": {"clk": signals["clk"][0]},
                            "enables": {"access": ("clk", signals["ce_in"][0])},
                            "write": signals["we_in"][0]}
        else:
            macros[name] = {"cell": cell, "clocks": {"rclk": signals["rclk"][0], "wclk": signals["wclk"][0]},
                            "enables": {"read": ("rclk", signals["ren_in"][0]), "write": ("wclk", signals["wen_in"][0])}}
    if len(macros) != 14:
        sys.exit("found %d macros in the trace, expected 14" % len(macros))
    ports = {port: signals_by_scope[design][port][0] for port in PORTS}
    return ports, macros


def scan(path, window_rule, idle_cycles):
    if not os.path.isfile(path):
        sys.exit("missing input %s" % path)
    with open(path) as stream:
        signals_by_scope, timescale_ps = read_header(stream)
        ports, macros = find_design(signals_by_scope)

        watched = set(ports.values())
        for macro in macros.values():
            watched.update(macro["clocks"].values())
            watched.update(code for _, code in macro["enables"].values())
            if "write" in macro:
                watched.add(macro["write"])
        value = {code: "x" for code in watched}

        port_codes = {code: port for port, code in ports.items()}
        edges = []
        counts = {name: [] for name in macros}
        enabled = {name: [] for name in macros}
        time = 0
        changed = {}

        def settle():
            # sample every enable at its clock's rising edge with the values from before this time step
            if not changed:
                return
            if ports["clk"] in changed and value[ports["clk"]] == "0" and changed[ports["clk"]] == "1":
                state = {port: value[code] for port, code in ports.items()}
                edges.append((time, state))
                for name, macro in macros.items():
                    if any(value[enable] != "0" for _, enable in macro["enables"].values()):
                        enabled[name].append(time)
            for name, macro in macros.items():
                for kind, (clock, enable) in macro["enables"].items():
                    code = macro["clocks"][clock]
                    if code in changed and value[code] == "0" and changed[code] == "1":
                        if value[enable] == "1":
                            if kind == "access":
                                kind = "write" if value[macro["write"]] == "1" else "read"
                            counts[name].append((time, kind))
                        elif value[enable] != "0":
                            counts[name].append((time, "unknown"))
            value.update(changed)
            changed.clear()

        for line in stream:
            first = line[0:1]
            if first == "#":
                settle()
                time = int(line[1:])
            elif first in "01xzXZ":
                code = line[1:].strip()
                if code in watched:
                    changed[code] = first.lower()
            elif first == "b":
                bits, code = line[1:].split()
                if code in watched:
                    changed[code] = bits[-1].lower()
        settle()

    if len(edges) < 2:
        sys.exit("no clock edges in %s" % path)
    period = (edges[-1][0] - edges[0][0]) / (len(edges) - 1)
    for _, state in edges:
        state.pop("clk")
    return {"timescale_ps": timescale_ps, "period": period, "edges": edges, "counts": counts, "enabled": enabled,
            "macros": macros}


def transfer(state):
    return any(state[valid] == "1" and state[ready] == "1" for valid, ready in
               (("req_valid", "req_ready"), ("fill_valid", "fill_ready"),
                ("rsp_valid", "rsp_ready"), ("vict_valid", "vict_ready")))


def sustained_window(trace, from_ns, to_ns):
    scale = trace["timescale_ps"] / 1000.0
    edges = trace["edges"]
    if from_ns is None:
        accepts = [time for time, state in edges if state["req_valid"] == "1" and state["req_ready"] == "1"]
        responses = [time for time, state in edges if state["rsp_valid"] == "1" and state["rsp_ready"] == "1"]
        if not accepts or not responses:
            sys.exit("the workload trace shows no accepted request or no response")
        start, end = accepts[0], responses[-1]
    else:
        start, end = from_ns / scale, to_ns / scale
    cycles = sum(1 for time, _ in edges if start <= time <= end)
    if cycles == 0:
        sys.exit("empty window")
    return start, end, cycles


def rates(trace, start, end, cycles):
    table = []
    for name in sorted(trace["macros"], key=natural):
        cell = trace["macros"][name]["cell"]
        events = [kind for time, kind in trace["counts"][name] if start <= time <= end]
        reads = events.count("read")
        writes = events.count("write")
        unknown = events.count("unknown")
        rate = (reads + writes) / cycles
        table.append({"instance": name, "cell": cell, "reads": reads, "writes": writes, "unknown": unknown,
                      "rate": round(rate, 4), "rated_mw": RATED_MW[cell],
                      "power_mw": round(RATED_MW[cell] * rate, 3)})
    return table


def read_liberty_power(path, table):
    # sign-off adds [power] macro_mw to each macro's own liberty power, so the figure it is given is the rated
    # power at the measured rate less that, and never below zero
    liberty = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit("%s is not a power report by instance" % path)
        total = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            liberty[fields[0]] = float(fields[total]) * 1e3
    for row in table:
        if row["instance"] not in liberty:
            sys.exit("macro %s is not in %s" % (row["instance"], path))
        row["liberty_mw"] = round(liberty[row["instance"]], 3)
        row["signoff_mw"] = round(max(0.0, row["power_mw"] - row["liberty_mw"]), 3)


def idle_enables(trace, quiet_needed):
    # a cycle is idle once every channel has been without a transfer or an offered output for quiet_needed cycles
    idle_edges = []
    quiet = 0
    for time, state in trace["edges"]:
        busy = transfer(state) or state["rsp_valid"] == "1" or state["vict_valid"] == "1" or state["req_ready"] != "1"
        quiet = 0 if busy else quiet + 1
        if quiet > quiet_needed:
            idle_edges.append(time)
    # an enable held high counts even while the macro clock is stopped, since it acts once the clock returns
    idle_set = set(idle_edges)
    found = {}
    for name in sorted(trace["macros"], key=natural):
        found[name] = sum(1 for time in trace["enabled"][name] if time in idle_set)
    return len(idle_edges), found


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def write_table(path, source, liberty, window, start_ns, end_ns, cycles, table, total):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    text = ("Macro access rates of the full-load workload run (``+test=workload``) over %d cycles from %.1f ns "
            "to %.1f ns (%s), and the macro power used for static IR analysis. Reads and writes count "
            "separately on the register files. Sign-off adds its [power] macro_mw to each macro's liberty "
            "power, so the figure given to it is the power here less the liberty power of its power check, and "
            "never below zero, taken from the busiest copy of each macro." % (cycles, start_ns, end_ns, window))
    lines = [".. generated by scripts/macro_rates.py from %s and %s" % (source, liberty), ""] + textwrap.wrap(text, 100) + [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - instance",
        "     - macro",
        "     - reads",
        "     - writes",
        "     - accesses per cycle",
        "     - power (mW)",
        "     - liberty power (mW)",
        "     - added by sign-off (mW)",
    ]
    for row in table:
        lines += [
            "   * - ``%s``" % row["instance"],
            "     - ``%s``" % row["cell"],
            "     - %d" % row["reads"],
            "     - %d" % row["writes"],
            "     - %.3f" % row["rate"],
            "     - %.2f" % row["power_mw"],
            "     - %.2f" % row["liberty_mw"],
            "     - %.2f" % row["signoff_mw"],
        ]
    lines += ["   * - all macros", "     -", "     -", "     -", "     -", "     - %.2f" % total, "     -", "     -", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--liberty", required=True, help="sign-off's power report by instance (power/instances.tsv)")
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--idle-after", type=int, default=64,
                        help="quiet cycles before a cycle counts as idle (pipeline and monitor sequencer drained)")
    args = parser.parse_args()
    if (args.from_ns is None) != (args.to_ns is None):
        parser.error("--from-ns and --to-ns go together")
    for path in (args.workload, args.idle, args.liberty):
        if not os.path.isfile(path):
            sys.exit("missing input %s" % path)

    # workload rates
    trace = scan(args.workload, None, None)
    start, end, cycles = sustained_window(trace, args.from_ns, args.to_ns)
    scale = trace["timescale_ps"] / 1000.0
    table = rates(trace, start, end, cycles)
    read_liberty_power(args.liberty, table)
    total = sum(row["power_mw"] for row in table)
    unknown = sum(row["unknown"] for row in table)
    print("workload window %.1f to %.1f ns, %d cycles" % (start * scale, end * scale, cycles))
    for row in table:
        print("  %-28s %-20s reads %6d  writes %6d  rate %.3f  %.2f mW"
              % (row["instance"], row["cell"], row["reads"], row["writes"], row["rate"], row["power_mw"]))
    print("  all macros %.2f mW" % total)
    busiest = {}
    for row in table:
        if row["cell"] not in busiest or row["power_mw"] > busiest[row["cell"]]["power_mw"]:
            busiest[row["cell"]] = row
    for cell in sorted(busiest):
        if busiest[cell]["signoff_mw"] > 0:
            print("macro_mw.%s = %.3f" % (cell, busiest[cell]["signoff_mw"]))
        else:
            print("# %s: no macro_mw, its liberty power alone exceeds the rated power at its rate" % cell)

    # idle enables
    idle_trace = scan(args.idle, None, None)
    idle_count, found = idle_enables(idle_trace, args.idle_after)
    print("idle run: %d idle cycles (after %d quiet cycles)" % (idle_count, args.idle_after))
    for name, count in found.items():
        if count:
            print("  %-28s %d enabled cycles while idle" % (name, count))

    result = {
        "run": args.workload,
        "window": {"from_ns": round(start * scale, 3), "to_ns": round(end * scale, 3), "cycles": cycles},
        "macros": table,
        "macro_mw": {cell: busiest[cell]["signoff_mw"] for cell in sorted(busiest)},
        "total_mw": round(total, 3),
        "idle": {"run": args.idle, "idle_cycles": idle_count, "quiet_before": args.idle_after, "enabled": found},
    }
    os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)
    with open(args.json, "w") as out:
        json.dump(result, out, indent=2)
    window = "as given" if args.from_ns is not None else "first accepted request to last response"
    write_table(args.table, args.workload, args.liberty, window, start * scale, end * scale, cycles, table, total)

    failures = []
    if unknown:
        failures.append("%d macro enables are unknown at a clock edge in the workload" % unknown)
    if idle_count == 0:
        failures.append("the idle run has no idle cycle")
    if any(found.values()):
        failures.append("%d enabled macro cycles while idle" % sum(found.values()))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    print("PASS no macro enabled while idle")


if __name__ == "__main__":
    main()
