#!/usr/bin/env python3
"""Share of SLVT standard cells in a cascavel_pcu database or netlist, against the specification's 32%."""

import argparse
import os
import re
import subprocess
import sys

LIMIT = 32.0  # percent of the standard cells
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram7_64x256"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def odb_masters(path):
    try:
        import odb
    except ImportError:
        # odb only exists inside OpenROAD, so run again there. A file that is no database aborts
        # OpenROAD, and that is caught here.
        run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:],
                             capture_output=True, text=True)
        verdict = [line for line in run.stdout.splitlines() if line.startswith("slvt_share:")]
        if not verdict:
            errors = [line for line in run.stderr.splitlines() if "what()" in line or "Error" in line]
            raise ValueError(f"openroad stopped with {run.returncode} {errors[:1]}")
        print(verdict[-1])
        sys.exit(run.returncode)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise ValueError("no block in the database")
    return [inst.getMaster().getName() for inst in db.getChip().getBlock().getInsts()]


def netlist_masters(path):
    masters = []
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            if line.lstrip().startswith("module "):
                modules += 1
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    if modules != 1:
        raise ValueError(f"{modules} modules, a flat netlist has one")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="an .odb database or a flat Verilog netlist")
    args = parser.parse_args()

    try:
        reader = odb_masters if args.design.endswith(".odb") else netlist_masters
        if not os.path.isfile(args.design):
            raise ValueError("no such file")
        masters = reader(args.design)
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL, cannot read {args.design}: {error}")
        sys.exit(1)

    cells = slvt = 0
    unknown = set()
    for master in masters:
        flavour = CELL.match(master)
        if flavour:
            if not PHYSICAL.match(master):
                cells += 1
                slvt += flavour.group(1) == "SL"
        elif master not in MACROS:
            unknown.add(master)

    # A cell of another library would be counted as neither flavour.
    if unknown or cells == 0:
        reason = f"unknown masters {sorted(unknown)[:5]}" if unknown else "no standard cells"
        print(f"slvt_share: FAIL, {args.design}: {reason}")
        sys.exit(1)

    share = 100.0 * slvt / cells
    verdict = "pass" if share <= LIMIT else "FAIL"
    print(f"slvt_share: {verdict}, {share:.1f} % SLVT ({slvt:,} of {cells:,} cells), limit {LIMIT:.0f} %")
    sys.exit(0 if share <= LIMIT else 1)


if __name__ == "__main__":
    main()
