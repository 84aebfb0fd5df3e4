#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vcd_window.py    Cut an activity file to one time window
# ------------------------------------------------------------------------------

import argparse
import os
import re

import readers
from readers import CheckError

NAME = "vcd_window"
SCALE = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


def arguments():
    parser = argparse.ArgumentParser(
        description="Writes the part of a VCD between two times, in ns, as a VCD of its own. The "
                    "values held at the start become the initial dump, and times count from the start "
                    "of the window, so that a power tool spreads the transitions over the window alone.",
        usage="vcd_window.py --vcd FILE --from-ns T --to-ns T --out FILE")
    parser.add_argument("--vcd", required=True, help="whole activity file")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--out", required=True, help="activity file of the window")
    return parser.parse_args()


def femtoseconds(text):
    match = re.fullmatch(r"\s*(1|10|100)\s*(s|ms|us|ns|ps|fs)\s*", text)
    if match is None:
        raise CheckError(f"timescale '{text.strip()}' is not understood")
    return int(match.group(1)) * SCALE[match.group(2)]


def header(source, sink):
    """Copies the declarations; returns the time unit in fs."""
    unit = None
    pending = b""
    for line in source:
        sink.write(line)
        pending += line
        if b"$end" not in line:
            continue
        statement = pending.decode(errors="replace")
        pending = b""
        if statement.lstrip().startswith("$timescale"):
            unit = femtoseconds(statement.strip()[len("$timescale"):-len("$end")])
        if "$enddefinitions" in statement:
            if unit is None:
                raise CheckError("the VCD has no $timescale")
            return unit
    raise CheckError("the VCD ends before $enddefinitions")


STOP = re.compile(rb"^(?:#(\d+)|\$dumpoff)", re.M)
BLOCK = 1 << 24


def blocks(source):
    """The rest of a file in large pieces that end at a line end."""
    pending = b""
    while True:
        data = source.read(BLOCK)
        if not data:
            if pending:
                yield pending
            return
        data = pending + data
        split = data.rfind(b"\n") + 1
        data, pending = data[:split], data[split:]
        if data:
            yield data


def cut(vcd, from_ns, to_ns, out):
    """Writes the window; returns the number of signals and of value changes in it."""
    if to_ns <= from_ns:
        raise CheckError(f"empty window {from_ns:g} to {to_ns:g} ns")
    if not os.path.isfile(vcd):
        raise CheckError(f"missing input {vcd}")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(vcd, "rb") as source, open(out, "wb") as sink:
        unit = header(source, sink)
        start = round(from_ns * 1e6 / unit)
        end = round(to_ns * 1e6 / unit)
        state = {}
        now = 0
        inside = False

        # Values up to the start of the window are only remembered
        for line in source:
            head = line[:1]
            if head == b"#":
                now = int(line[1:])
                if now > start:
                    inside = True
                    break
            elif head and head in b"01xzXZ":
                state[line[1:].rstrip()] = head
            elif head and head in b"bBrR":
                value, _, code = line.rstrip().partition(b" ")
                state[code] = value + b" "
        if not state:
            raise CheckError(f"no value changes before {from_ns:g} ns")

        sink.write(b"#0\n$dumpvars\n")
        for code, value in state.items():
            sink.write(value + code + b"\n")
        sink.write(b"$end\n")

        # Changes within the window, with their times moved to its start. A
        # dump that was switched off ends there, before the X it then shows.
        written = 0
        changes = 0
        beyond = False
        if inside and now <= end:
            sink.write(b"#%d\n" % (now - start))
            written = now
            for data in blocks(source):
                parts = []
                position = 0
                stop = None
                times = 0
                for match in STOP.finditer(data):
                    if match.group(1) is None:
                        stop = match.start()
                        break
                    time = int(match.group(1))
                    if time > end:
                        stop = match.start()
                        beyond = True
                        break
                    parts.append(data[position:match.start()])
                    parts.append(b"#%d" % (time - start))
                    position = match.end()
                    times += 1
                    now = written = time
                parts.append(data[position:stop])
                text = b"".join(parts)
                changes += text.count(b"\n") - times
                sink.write(text)
                if stop is not None:
                    break
        elif now > end:
            beyond = True
        if now < end and not beyond:
            raise CheckError(f"{vcd} ends at {now * unit / 1e6:.3f} ns, before the window's end "
                             f"at {to_ns:g} ns")
        if written != end:
            sink.write(b"#%d\n" % (end - start))
    return len(state), changes


def check(options):
    signals, changes = cut(options.vcd, options.from_ns, options.to_ns, options.out)
    print(f"window         {options.from_ns:g} to {options.to_ns:g} ns of {options.vcd}")
    print(f"written        {options.out}, {signals} signals, {changes} changes")
    readers.figure("window_ns", f"{options.to_ns - options.from_ns:.3f}")
    return None


def main():
    options = arguments()
    return readers.run_check(NAME, lambda: check(options))


if __name__ == "__main__":
    readers.main_guard(main)
