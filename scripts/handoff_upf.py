#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_upf.py: power intent in the routed netlist's names
# ------------------------------------------------------------------
"""Write the hand-off UPF for the flat routed netlist.

The source UPF names the region as the instance u_region of the
synthesized netlist. The routed netlist is flat, so the region's domain
takes its elements from the cells that the layout powers from VDD_RB,
as tests/region_off_netlist/region_cells.tcl lists them.
"""

import argparse
import re
import sys

DOMAIN_LINE = re.compile(r"^create_power_domain\s+PD_RB\s+-elements\s+\{u_region\}\s*$")


def fail(message):
    print(f"FAIL hand-off UPF: {message}")
    sys.exit(1)


def read_cells(path, database):
    cells = []
    seen_database = None
    supply = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "database":
                seen_database = words[1]
            elif words[0] == "supply":
                supply = words[1]
            elif words[0] == "cell":
                if len(words) != 4:
                    fail(f"{path}:{number}: cell line has {len(words)} fields")
                cells.append(words[1])
            elif words[0] not in ("physical", "pin"):
                fail(f"{path}:{number}: unread line '{line.strip()}'")
    if seen_database != database:
        fail(f"{path} was read from {seen_database}, not from {database}")
    if supply != "VDD_RB":
        fail(f"{path} lists supply {supply}, not VDD_RB")
    if not cells:
        fail(f"{path} lists no cell")
    # The database escapes the brackets of a bus bit, the netlist does not
    names = []
    for name in cells:
        plain = name.replace("\\[", "[").replace("\\]", "]")
        if re.search(r"[\s{}\\]", plain):
            fail(f"cell name {name!r} cannot stand in a UPF list")
        names.append(plain)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--upf", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.cells, args.database)
    with open(args.upf) as handle:
        lines = handle.read().splitlines()
    matches = [index for index, line in enumerate(lines) if DOMAIN_LINE.match(line)]
    if len(matches) != 1:
        fail(f"{args.upf} has {len(matches)} lines 'create_power_domain PD_RB -elements {{u_region}}', 1 expected")

    index = matches[0]
    domain = ["# PD_RB holds the cells that the routed database powers from VDD_RB",
              "create_power_domain PD_RB -elements {"]
    domain += [f"    {name}" for name in sorted(cells)]
    domain += ["}"]
    banner = [f"# Written by scripts/handoff_upf.py from {args.upf} and the",
              f"# cells on VDD_RB of {args.database}"]
    text = lines[:3] + banner + lines[3:index] + domain + lines[index + 1:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"hand-off UPF: {args.out} with {len(cells)} PD_RB cells of {args.database}")


if __name__ == "__main__":
    main()
