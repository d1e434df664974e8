#!/usr/bin/env python3
"""Current of each supply bump of xbar_top, from the currents of sign-off's IR analysis.

Sign-off's ir check feeds each supply net of the top at its block pins, the
bump pads on M9, and writes the current in every resistor of the grid to
ir/NET.current.csv (in amperes, without sign). A bump's current is the sum of
the currents in the resistors that join an M9 node inside its pad to a node
that is not inside it: the M9 straps that leave the pad and the vias that go
down from it. No cell draws current on M9, so that sum is the current fed at
the pad, unless current runs through a pad from another one; the sums over each
rail's pads must therefore come to the rail's current, the power over the
supply voltage, within TOLERANCE, or the script fails. The table is given at
the workload's power and at POWER_SCALE times it, to which current scales.
"""

import argparse
import csv
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

POWER_SCALE = 1.25
TOLERANCE = 0.02
LAYER = "M9"
NETS = ("VDD", "VSS")
# Coordinates in the CSV files are printed to 0.1 nm
EDGE_UM = 1e-4

PINS_TCL = """read_db $::env(BUMP_ODB)
set out [open $::env(BUMP_PINS) w]
foreach term [[ord::get_db_block] getBTerms] {
  set net [[$term getNet] getName]
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      puts $out [format "%s %s %.4f %.4f %.4f %.4f" $net [[$box getTechLayer] getName] \\
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \\
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
close $out
"""


class Unreadable(Exception):
    pass


def pins_from_odb(odb):
    """Write the block pins of the database to a file through openroad, and return its path."""
    if not Path(odb).is_file():
        raise Unreadable(f"no database {odb}")
    folder = Path(tempfile.mkdtemp(prefix="bump_currents_"))
    script, pins = folder / "pins.tcl", folder / "pins.txt"
    script.write_text(PINS_TCL)
    done = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True,
                          env=os.environ | {"BUMP_ODB": str(odb), "BUMP_PINS": str(pins)})
    if done.returncode != 0 or not pins.is_file():
        raise Unreadable(f"openroad could not list the pins of {odb}: {done.stderr.strip()[-300:]}")
    return pins


def read_pads(path):
    """{net: [(x0, y0, x1, y1)]} of the supply pins on LAYER."""
    pads = {net: [] for net in NETS}
    try:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
            net, layer, *box = fields
            if net in pads and layer == LAYER:
                pads[net].append(tuple(map(float, box)))
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for net, boxes in pads.items():
        if not boxes:
            raise Unreadable(f"{path} has no {net} pin on {LAYER}")
    return pads


def pad_of(layer, x, y, boxes):
    if layer != LAYER:
        return None
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        if x0 - EDGE_UM <= x <= x1 + EDGE_UM and y0 - EDGE_UM <= y <= y1 + EDGE_UM:
            return index
    return None


def pad_currents(path, boxes):
    """Current (A) out of each pad, from one net's resistor currents."""
    out = [0.0] * len(boxes)
    rows = 0
    try:
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader)
            if len(header) != 7 or header[-1].strip() != "Current":
                raise Unreadable(f"{path}: unexpected header {header}")
            for row in reader:
                if len(row) != 7:
                    raise Unreadable(f"{path}:{reader.line_num}: cannot read {row}")
                a = pad_of(row[0], float(row[1]), float(row[2]), boxes)
                b = pad_of(row[3], float(row[4]), float(row[5]), boxes)
                current = float(row[6])
                if current < 0:
                    raise Unreadable(f"{path}:{reader.line_num}: negative current {current}")
                if a is not None and a != b:
                    out[a] += current
                if b is not None and b != a:
                    out[b] += current
                rows += 1
    except (OSError, ValueError, StopIteration, csv.Error) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not rows:
        raise Unreadable(f"{path} has no resistor")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", nargs="?", default="build/signoff/xbar_top", type=Path, help="sign-off folder of xbar_top")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", default="build/xbar_top/results/asap7/xbar_top/eco/6_final.odb",
                        help="the layout that the run analysed, for its pins")
    source.add_argument("--pins", type=Path, help="the pins as lines 'NET LAYER x0 y0 x1 y1' in um, in place of --odb")
    parser.add_argument("--table", type=Path, help="also write the table to this file")
    args = parser.parse_args()

    try:
        report = json.loads((args.run / "report.json").read_text())
        figures = report.get("figures", {})
        try:
            power_w = float(figures["power_mw"]) / 1e3
            volts = float(figures["ir_drop_mv"]) / float(figures["ir_drop_pct"]) / 10.0
        except (KeyError, TypeError, ValueError, ZeroDivisionError):
            raise Unreadable(f"{args.run}/report.json has no usable power_mw, ir_drop_mv and ir_drop_pct figures")
        pads = read_pads(args.pins if args.pins else pins_from_odb(args.odb))
        rail = power_w / volts
        rows, checks = [], []
        for net in NETS:
            currents = pad_currents(args.run / "ir" / f"{net}.current.csv", pads[net])
            total = sum(currents)
            checks.append((net, total, abs(total - rail) / rail))
            for (x0, y0, x1, y1), current in zip(pads[net], currents):
                rows.append((net, (x0 + x1) / 2, (y0 + y1) / 2, current))
    except (Unreadable, OSError, ValueError) as error:
        print(f"BUMP CURRENTS FAIL {error}")
        return 1

    lines = [f"# Current per bump from {args.run}/ir at {power_w * 1e3:.1f} mW and {volts:g} V "
             f"(rail {rail * 1e3:.1f} mA), and at {POWER_SCALE:g} times",
             f"{'net':<5}{'x um':>10}{'y um':>10}{'mA':>9}{f'mA at {POWER_SCALE:g} x':>14}"]
    for net, x, y, current in sorted(rows, key=lambda row: (row[2], row[1])):
        lines.append(f"{net:<5}{x:>10.3f}{y:>10.3f}{current * 1e3:>9.2f}{current * 1e3 * POWER_SCALE:>14.2f}")
    bad = [check for check in checks if check[2] > TOLERANCE]
    sums = "; ".join(f"{net} pads {total * 1e3:.1f} mA against {rail * 1e3:.1f} mA ({share * 100:.1f}%)"
                     for net, total, share in checks)
    verdict = "FAIL" if bad else "PASS"
    lines.append(f"BUMP CURRENTS {verdict} {len(rows)} bumps; {sums}; tolerance {TOLERANCE * 100:g}%")
    text = "\n".join(lines) + "\n"
    if args.table:
        args.table.write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
