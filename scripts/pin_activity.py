#!/usr/bin/env python3
import argparse
import os
import re
import sys

UNKNOWN_AS_ZERO = str.maketrans("xzXZ", "0000")
UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def clean(name):
    return name.replace("\\", "").strip()


def bit_names(name, width, index_range):
    if width == 1 and not index_range:
        return [name]
    match = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", index_range or "")
    if not match:
        return ["%s[%d]" % (name, width - 1 - k) for k in range(width)]
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) is not None else high
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, high + step * k) for k in range(width)]


def read_header(stream, scope):
    # codes of the design's own signals: its ports and nets, and the pins of every cell below it
    scopes = []
    codes = {}
    timescale_ps = None
    pending_timescale = False
    target = scope.split(".")
    for line in stream:
        words = line.split()
        if not words:
            continue
        if pending_timescale:
            text = " ".join(words).replace("$end", "").strip()
            if text:
                timescale_ps = parse_timescale(text)
                pending_timescale = False
        if words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip()
            if text:
                timescale_ps = parse_timescale(text)
            else:
                pending_timescale = True
        elif words[0] == "$scope":
            scopes.append(clean(words[2]))
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if scopes[:len(target)] != target:
                continue
            width = int(words[2])
            code = words[3]
            name = clean(words[4])
            index_range = words[5] if len(words) > 6 and words[5].startswith("[") else ""
            prefix = ".".join(scopes[len(target):])
            names = bit_names(name, width, index_range)
            if prefix:
                names = [prefix + "." + bit for bit in names]
            entry = codes.setdefault(code, [width, []])
            if entry[0] != width:
                sys.exit("code %s has two widths in the trace" % code)
            entry[1].append(names)
        elif words[0] == "$enddefinitions":
            break
    if timescale_ps is None:
        sys.exit("no timescale in the trace")
    if not codes:
        sys.exit("the trace holds no signal below %s" % scope)
    return codes, timescale_ps


def parse_timescale(text):
    match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        sys.exit("unreadable timescale '%s'" % text)
    return int(match.group(1)) * UNITS_PS[match.group(2)]


def count(path, scope, from_ns, to_ns):
    with open(path) as stream:
        codes, timescale_ps = read_header(stream, scope)
        scale = timescale_ps / 1000.0
        start = None if from_ns is None else from_ns / scale
        stop = float("inf") if to_ns is None else to_ns / scale

        # per code and bit: value, time of the last change, toggles in the window, time high in the window
        widths = {code: entry[0] for code, entry in codes.items()}
        value = {code: None for code in widths}
        since = {code: [0.0] * width for code, width in widths.items()}
        toggles = {code: [0] * width for code, width in widths.items()}
        high = {code: [0.0] * width for code, width in widths.items()}
        time = 0
        last_time = 0

        # bit p of a value is the signal's bit counted from the right
        def change(code, new):
            old = value[code]
            if new == old:
                return
            clipped = min(max(time, start), stop)

            # the first value of a signal is its start, not a transition
            if old is None:
                since[code] = [clipped] * widths[code]
                value[code] = new
                return
            counted = start < time <= stop
            code_since = since[code]
            code_high = high[code]
            code_toggles = toggles[code]
            diff = old ^ new
            while diff:
                lowest = diff & -diff
                p = lowest.bit_length() - 1
                if old & lowest:
                    code_high[p] += clipped - code_since[p]
                code_since[p] = clipped
                if counted:
                    code_toggles[p] += 1
                diff ^= lowest
            value[code] = new

        for line in stream:
            first = line[0:1]
            if first == "#":
                time = int(line[1:])
                last_time = time
                if start is None:
                    start = time
            elif first in "01xzXZ":
                code = line[1:].strip()
                if code in widths:
                    change(code, 1 if first == "1" else 0)
            elif first in "bB":
                bits, code = line[1:].split()
                if code in widths:
                    change(code, int(bits.translate(UNKNOWN_AS_ZERO), 2))

    if start is None:
        sys.exit("the trace %s holds no time step" % path)
    end = min(stop, last_time) if to_ns is not None else last_time
    if end <= start:
        sys.exit("the window %.1f to %.1f ns holds no time of the trace (it ends at %.1f ns)"
                 % (start * scale, end * scale, last_time * scale))
    for code, width in widths.items():
        for p in range(width):
            if value[code] is not None and value[code] >> p & 1:
                high[code][p] += end - min(max(since[code][p], start), end)
    for code in widths:
        high[code] = [ticks / (end - start) for ticks in high[code]]
    return codes, toggles, high, start * scale, end * scale


def stretch(path, scope, signal, wanted):
    # the longest stretch of the trace in which one signal holds one value
    with open(path) as stream:
        codes, timescale_ps = read_header(stream, scope)
        found = [code for code, (width, aliases) in codes.items() if any(signal in bits for bits in aliases)]
        if len(found) != 1 or codes[found[0]][0] != 1:
            sys.exit("%s is not one single-bit signal of %s" % (signal, path))
        code = found[0]
        time = 0
        value = None
        since = 0
        best = (0, 0)
        for line in stream:
            first = line[0:1]
            if first == "#":
                time = int(line[1:])
            elif first in "01" and line[1:].strip() == code:
                if value == wanted and time - since > best[1] - best[0]:
                    best = (since, time)
                value = first
                since = time
        if value == wanted and time - since > best[1] - best[0]:
            best = (since, time)
    if best[1] <= best[0]:
        sys.exit("%s never holds %s in %s" % (signal, wanted, path))
    scale = timescale_ps / 1000.0
    return best[0] * scale, best[1] * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="llc_trace_top.bench.dut")
    parser.add_argument("--from-ns", type=float, help="window start; default the start of the trace")
    parser.add_argument("--to-ns", type=float, help="window end; default the last time step of the trace")
    parser.add_argument("--during", metavar="PIN=VALUE",
                        help="window: the longest stretch in which this pin holds 0 or 1")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.vcd):
        sys.exit("missing input %s" % args.vcd)
    if args.during:
        signal, _, wanted = args.during.rpartition("=")
        if wanted not in ("0", "1") or not signal:
            parser.error("--during takes PIN=0 or PIN=1")
        args.from_ns, args.to_ns = stretch(args.vcd, args.scope, signal, wanted)

    codes, toggles, high, start_ns, end_ns = count(args.vcd, args.scope, args.from_ns, args.to_ns)
    seconds = (end_ns - start_ns) * 1e-9
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output + ".new", "w") as out:
        out.write("# %s from %.3f to %.3f ns\n" % (args.vcd, start_ns, end_ns))
        for code, (width, aliases) in codes.items():
            for bits in aliases:
                for k, name in enumerate(bits):
                    p = width - 1 - k
                    out.write("%s\t%.6g\t%.6g\n" % (name, toggles[code][p] / seconds, high[code][p]))
    os.replace(args.output + ".new", args.output)


if __name__ == "__main__":
    main()
