#!/usr/bin/env python3
"""SLVT share of the cells of each level and of the whole hierarchy."""

import argparse
import re
import sys

LIMIT_PCT = 25.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)\s*\(", re.S)
# Cells without logic are left out, as the sign-off netlist leaves them out.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def count_cells(path, module):
    """{master: count} of the instances in one module of a structural netlist."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
    body = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise Unreadable(f"{path} holds no module {module}")

    # Header, then one statement per semicolon
    statements = body.group(1).split(";")[1:]
    masters = {}
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"{path}: cannot parse the statement '{statement[:60]}'")
        masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def share(masters):
    """(SLVT cells, logic cells, other masters) of a {master: count} table."""
    cells = {name: count for name, count in masters.items() if KIT_CELL.search(name) and not PHYSICAL.match(name)}
    slvt = sum(count for name, count in cells.items() if name.endswith("_SL"))
    others = {name: count for name, count in masters.items() if not KIT_CELL.search(name)}
    return slvt, sum(cells.values()), others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile", nargs="?", default="build/signoff/xbar_tile/layout/final.v", help="final netlist of xbar_tile")
    parser.add_argument("top", nargs="?", default="build/signoff/xbar_top/layout/final.v", help="final netlist of xbar_top")
    args = parser.parse_args()

    try:
        tile_slvt, tile_cells, tile_others = share(count_cells(args.tile, "xbar_tile"))
        top_slvt, top_cells, top_others = share(count_cells(args.top, "xbar_top"))
    except Unreadable as error:
        print(f"SLVT FAIL {error}")
        return 1
    if not tile_cells or not top_cells:
        print(f"SLVT FAIL no kit cells found (tile {tile_cells}, top {top_cells})")
        return 1
    if tile_others:
        print(f"SLVT FAIL the tile holds cells that are not kit cells: {', '.join(sorted(tile_others))}")
        return 1
    unknown = sorted(set(top_others) - {"xbar_tile", "fakeram_256x64"})
    if unknown:
        print(f"SLVT FAIL the top holds unknown masters: {', '.join(unknown)}")
        return 1

    # Whole hierarchy: the top's own cells and every tile copy
    copies = top_others.get("xbar_tile", 0)
    if copies != 8:
        print(f"SLVT FAIL the top holds {copies} xbar_tile instances, not 8")
        return 1
    whole_slvt = top_slvt + copies * tile_slvt
    whole_cells = top_cells + copies * tile_cells

    figures = [("tile", tile_slvt, tile_cells), ("top", top_slvt, top_cells), ("whole", whole_slvt, whole_cells)]
    worst = max(100.0 * slvt / cells for _, slvt, cells in figures)
    verdict = "PASS" if worst <= LIMIT_PCT else "FAIL"
    words = ", ".join(f"{name} {100.0 * slvt / cells:.1f}% ({slvt:,} of {cells:,})" for name, slvt, cells in figures)
    print(f"SLVT {verdict} {words}; limit {LIMIT_PCT:g}% at each level")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
