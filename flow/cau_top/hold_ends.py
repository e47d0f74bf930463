#!/usr/bin/env python3
# Hold endpoints for the top's ECO

import argparse
import glob
import os
import re
import sys


def say(text):
    print(f"hold_ends: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="List the hold endpoints that a timing run of the routed top "
                                                 "found below a margin, with their worst slack over modes and corners.")
    parser.add_argument("run", help="folder of a timing run, holding timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--margin", type=float, default=0.0, help="slack to reach, in ps")
    parser.add_argument("--scenes", type=int, required=True, help="modes times corners that the run must hold")
    parser.add_argument("--port-pattern", default="", help="output ports, by regular expression, that are repaired too")
    parser.add_argument("--port-margin", type=float, default=0.0, help="slack that those ports must reach, in ps")
    parser.add_argument("--window", type=float, default=0.0,
                        help="ends up to this far above their margin are listed too, to be watched, in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read every mode and corner
    tables = sorted(glob.glob(os.path.join(args.run, "timing", "*", "*", "sta.tsv")))
    if len(tables) != args.scenes:
        say(f"FAIL: {len(tables)} timing/*/*/sta.tsv under {args.run}, wanted {args.scenes}")
        return 1
    worst = {}
    ports = {}
    repaired = {}
    for table in tables:
        scene = "/".join(table.split(os.sep)[-3:-1])
        rows = 0
        with open(table) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if words[0] != "slack" or words[1] != "min":
                    continue
                if len(words) < 6:
                    say(f"FAIL: cannot read the slack row '{line.strip()}' of {table}")
                    return 1
                rows += 1
                slack = 1000.0 * float(words[4])
                pin = words[5]
                if words[3] == "1":
                    if args.port_pattern and re.fullmatch(args.port_pattern, pin):
                        if slack < args.port_margin + args.window and (pin not in repaired or slack < repaired[pin][0]):
                            repaired[pin] = (slack, scene)
                    elif slack < args.margin:
                        ports[pin] = min(ports.get(pin, slack), slack)
                    continue
                if slack >= args.margin + args.window:
                    continue
                if pin not in worst or slack < worst[pin][0]:
                    worst[pin] = (slack, scene)
        if rows == 0:
            say(f"FAIL: no hold slack rows in {table}")
            return 1
        say(f"{scene}: {rows} hold endpoints read")

    # Ports can't take a delay chain at their pin, so they are left to the
    # flow and only reported.
    for pin, slack in sorted(ports.items()):
        say(f"port {pin} at {slack:.1f} ps is not repaired here")

    # An output port of the pattern is repaired ahead of its output buffer.
    # Ends within the window above their margin are watched: a repair of
    # another load of their net can speed them up.
    rows = [(pin, slack, scene, args.margin) for pin, (slack, scene) in worst.items()]
    rows += [(f"port:{pin}", slack, scene, args.port_margin) for pin, (slack, scene) in repaired.items()]
    counts = {"repair": 0, "watch": 0}
    with open(args.out, "w") as handle:
        for pin, slack, scene, margin in sorted(rows, key=lambda row: row[1] - row[3]):
            kind = "repair" if slack < margin else "watch"
            counts[kind] += 1
            handle.write(f"{pin}\t{slack:.2f}\t{scene}\t{margin:.1f}\t{kind}\n")
    say(f"{counts['repair']} ends below their margin ({args.margin:.1f} ps for register inputs, "
        f"{args.port_margin:.1f} ps for the output ports) and {counts['watch']} within {args.window:.1f} ps "
        f"above it written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
