#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_manifest.py: signed-off inputs and the hand-off manifest
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL hand-off: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        return report["verdict"], report["inputs"]
    except (ValueError, KeyError) as error:
        fail(f"{path} cannot be read ({error})")


# ------------------------------------------------------------------
# Signed-off inputs
# ------------------------------------------------------------------

def verify(options):
    # Each LEVEL=REPORT names a sign-off report; each PREFIX=FOLDER maps a
    # path of the report's inputs onto the folder the hand-off reads
    mapping = dict(item.split("=", 1) for item in options.map)
    lines = []
    for item in options.report:
        level, report_path = item.split("=", 1)
        verdict, inputs = read_report(Path(report_path))
        checked = 0
        for name, expected in sorted(inputs.items()):
            prefix = next((p for p in mapping if name.startswith(p + "/")), None)
            if prefix is None:
                continue
            local = Path(mapping[prefix]) / name[len(prefix) + 1:]
            if not local.is_file():
                fail(f"{local}, which the {level} sign-off read as {name}, is missing")
            if digest(local) != expected:
                fail(f"{local} is not the file that the {level} sign-off read as {name}")
            checked += 1
        if checked == 0:
            fail(f"no input of {report_path} lies in the hand-off's folders")
        lines.append(f"{level}\t{verdict}\t{checked} inputs equal to those signed off\t{report_path}")
        print(f"hand-off: {level} sign-off {verdict}, {checked} inputs equal to those it read")
    Path(options.out).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------

def manifest(options):
    folder = Path(options.folder)
    sources = {}
    for listing in options.sources:
        path = folder / listing
        if not path.is_file():
            fail(f"{path} is missing")
        for line in path.read_text().splitlines():
            destination, source = line.split("\t", 1)
            sources[destination] = source
    verdicts = (folder / options.verdicts).read_text().splitlines()

    # Logs and read-back output stand in hidden folders and are not views
    files = sorted(p for p in folder.rglob("*") if p.is_file() and p.name != "MANIFEST"
                   and not any(part.startswith(".") for part in p.relative_to(folder).parts))
    unlisted = [str(p.relative_to(folder)) for p in files if str(p.relative_to(folder)) not in sources]
    if unlisted:
        fail(f"no source recorded for {', '.join(unlisted)}")
    missing = [name for name in sources if not (folder / name).is_file()]
    if missing:
        fail(f"recorded but missing: {', '.join(missing)}")

    width = max(len(str(p.relative_to(folder))) for p in files)
    with (folder / "MANIFEST").open("w") as handle:
        handle.write("Tisza-RBL hand-off, written by make handoff. Sizes in bytes.\n\n")
        handle.write("Sign-off verdicts of the layouts handed off:\n")
        for line in verdicts:
            level, verdict, text, report = line.split("\t")
            handle.write(f"  {level:<6} {verdict:<8} {text} ({report})\n")
        handle.write(f"\n{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  source\n")
        for path in files:
            name = str(path.relative_to(folder))
            handle.write(f"{name:<{width}}  {path.stat().st_size:>11}  {digest(path)}  {sources[name]}\n")
    print(f"hand-off: MANIFEST lists {len(files)} files")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("verify")
    check.add_argument("--report", action="append", required=True, help="LEVEL=REPORT_JSON")
    check.add_argument("--map", action="append", required=True, help="PREFIX=FOLDER")
    check.add_argument("--out", required=True)
    listing = commands.add_parser("manifest")
    listing.add_argument("--folder", required=True)
    listing.add_argument("--sources", action="append", required=True)
    listing.add_argument("--verdicts", required=True)
    options = parser.parse_args()
    verify(options) if options.command == "verify" else manifest(options)


if __name__ == "__main__":
    main()
