#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_ir.py: IR report excerpts and drop maps
# ------------------------------------------------------------------

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# A static drop is linear in the current drawn, so the figures at 1.25
# times peak power are those at the peak workload scaled by 1.25. No
# analysis is rerun here.
SCALE = 1.25
PIXELS_PER_UM = 2

REPORT_FIELDS = {
    "net": r"Net\s*:\s*(\S+)",
    "power_w": r"Total power\s*:\s*(\S+)",
    "supply_v": r"Supply voltage\s*:\s*(\S+)",
    "worst_drop_v": r"Worstcase IR drop\s*:\s*(\S+)",
    "average_drop_v": r"Average IR drop\s*:\s*(\S+)",
    "percent": r"Percentage drop\s*:\s*(\S+)\s*%",
}


def fail(message):
    print(f"FAIL hand-off IR: {message}")
    sys.exit(1)


def read_report(log):
    if not log.is_file() or log.stat().st_size == 0:
        fail(f"{log} is missing or empty")
    text = log.read_text(errors="replace")
    start = text.rfind("########## IR report")
    if start < 0:
        fail(f"{log} holds no IR report")
    end = text.find("######################################", start + 30)
    if end < 0:
        fail(f"the IR report in {log} is cut off")
    block = text[start:end + 38]
    figures = {}
    for key, pattern in REPORT_FIELDS.items():
        match = re.search(pattern, block)
        if not match:
            fail(f"no '{key}' line in the IR report of {log}")
        figures[key] = match.group(1) if key == "net" else float(match.group(1))
    return block, figures


def read_voltages(path, supply, ground):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    xs, ys, drops = [], [], []
    with path.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            fail(f"{path} does not start with the solver's voltage header")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"unparsed line in {path}: {','.join(row)}")
            xs.append(x)
            ys.append(y)
            drops.append(volts if ground else supply - volts)
    if not drops:
        fail(f"{path} holds no voltage")
    return np.array(xs), np.array(ys), np.array(drops)


# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

def colour(values):
    # Blue through green and yellow to red
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], float)
    position = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    path.write_bytes(png)


def drop_map(path, xs, ys, drops, die, full_scale):
    width_um, height_um = die
    width = int(round(width_um * PIXELS_PER_UM))
    height = int(round(height_um * PIXELS_PER_UM))
    worst = np.full((height, width), -1.0)
    columns = np.clip((xs * PIXELS_PER_UM).astype(int), 0, width - 1)
    rows = np.clip(((height_um - ys) * PIXELS_PER_UM).astype(int), 0, height - 1)
    np.maximum.at(worst, (rows, columns), drops)

    # A macro reports its supply at a few pins, which would show as single
    # pixels, so every empty pixel takes the worst pin within 3 um
    reach = 3 * PIXELS_PER_UM
    padded = np.pad(worst, reach, constant_values=-1.0)
    spread = worst.copy()
    for dy in range(-reach, reach + 1):
        for dx in range(-reach, reach + 1):
            np.maximum(spread, padded[reach + dy:reach + dy + height, reach + dx:reach + dx + width], out=spread)
    worst = np.where(worst < 0, spread, worst)
    image = colour(worst / full_scale)
    image[worst < 0] = (255, 255, 255)

    # Colour bar along the bottom, 0 at the left and full scale at the right
    bar = colour(np.linspace(0.0, 1.0, width))[None, :, :].repeat(12, axis=0)
    gap = np.full((4, width, 3), 255, np.uint8)
    write_png(path, np.concatenate([image, gap, bar]))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append", required=True,
                        help="NAME:LEVEL:LOG:VOLTAGE_CSV, one for each analysis")
    parser.add_argument("--die", action="append", required=True,
                        help="LEVEL:WIDTH_UM:HEIGHT_UM")
    parser.add_argument("--budget-pct", type=float, required=True,
                        help="rail budget at 1.25 times peak, slice and top together")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    dies = {}
    for item in options.die:
        level, width, height = item.split(":")
        dies[level] = (float(width), float(height))
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    rows = []
    excerpts = []
    supplies = {}
    for item in options.case:
        try:
            name, level, log, voltages = item.split(":")
        except ValueError:
            fail(f"case '{item}' is not NAME:LEVEL:LOG:VOLTAGE_CSV")
        if level not in dies:
            fail(f"no die size given for {level}")
        block, figures = read_report(Path(log))
        ground = figures["supply_v"] == 0.0
        xs, ys, drops = read_voltages(Path(voltages), figures["supply_v"], ground)
        supply = figures["supply_v"] if not ground else None

        # The report rounds its figures to three digits, and its worst node
        # need not be a cell pin of the voltage file. The file's worst pin
        # gives the digits where it rounds to the report's figure, and the
        # report's own figures stand otherwise.
        if not ground:
            supplies.setdefault(level, figures["supply_v"])
        if level not in supplies:
            fail(f"{name}: no power case of {level} comes before this ground case")
        pin_worst = drops.max()
        note = ""
        if f"{pin_worst:.2e}" == f"{figures['worst_drop_v']:.2e}":
            worst_mv = pin_worst * 1000.0
            percent = 100.0 * pin_worst / (supply or supplies[level])
            if abs(percent - figures["percent"]) > 0.006:
                fail(f"{name}: {percent:.3f}% against the report's {figures['percent']}%")
        else:
            worst_mv = figures["worst_drop_v"] * 1000.0
            percent = figures["percent"]
            note = f"worst cell pin of the voltage file {pin_worst * 1000.0:.2f} mV"
            if pin_worst > figures["worst_drop_v"] * 1.005:
                fail(f"{name}: the voltage file's {pin_worst * 1000.0:.2f} mV exceeds the report's worst drop")

        full_scale = max(worst_mv / 1000.0 * SCALE, 1e-6)
        for label, factor in (("peak", 1.0), ("peak_x1.25", SCALE)):
            drop_map(out / f"{name}_{label}.png", xs, ys, drops * factor, dies[level], full_scale)
        rows.append((name, level, figures["net"], supply, figures["power_w"] * 1000.0,
                     worst_mv, percent, worst_mv * SCALE, percent * SCALE))
        excerpts.append((name, log, block, full_scale * 1000.0, note))

    with (out / "ir_summary.txt").open("w") as handle:
        handle.write("Static IR drop at the peak workload and scaled to 1.25 times peak power.\n")
        handle.write("The scaled figures are the peak figures times 1.25, since a static drop is\n")
        handle.write("linear in current; no analysis was rerun at 1.25 times peak.\n\n")
        handle.write(f"{'case':<22} {'level':<6} {'net':<7} {'supply V':>8} {'power mW':>9} "
                     f"{'peak mV':>8} {'peak %':>7} {'1.25x mV':>9} {'1.25x %':>8}\n")
        for name, level, net, supply, power, mv, pct, mv_scaled, pct_scaled in rows:
            supply_text = f"{supply:.3f}" if supply is not None else "ground"
            handle.write(f"{name:<22} {level:<6} {net:<7} {supply_text:>8} {power:9.1f} "
                         f"{mv:8.2f} {pct:7.3f} {mv_scaled:9.2f} {pct_scaled:8.3f}\n")

        # Slice and top in series, against the rail budget
        by_name = {row[0]: row for row in rows}
        handle.write(f"\nSlice plus top at 1.25 times peak, against {options.budget_pct:.1f}%:\n")
        pairs = (("VDD, region on", "slice_VDD", "top_VDD"),
                 ("VSS, region on", "slice_VSS", "top_VSS"),
                 ("VDD_RB, region on", None, "top_VDD_RB"),
                 ("VDD, region off", "slice_VDD", "top_VDD_region_off"))
        for label, slice_case, top_case in pairs:
            if top_case not in by_name or (slice_case and slice_case not in by_name):
                fail(f"'{label}' needs the cases {slice_case} and {top_case}")
            total = by_name[top_case][8] + (by_name[slice_case][8] if slice_case else 0.0)
            verdict = "within" if total <= options.budget_pct else "over"
            parts = f"{by_name[slice_case][8]:.3f}% slice + " if slice_case else "top only, "
            handle.write(f"  {label:<18} {parts}{by_name[top_case][8]:.3f}% top = {total:.3f}%  {verdict}\n")

        handle.write("\nDrop maps: <case>_peak.png and <case>_peak_x1.25.png, the worst drop of the\n")
        handle.write(f"cell supply pins in each {1.0 / PIXELS_PER_UM:.1f} um square, north up. The colour bar runs\n")
        handle.write("from 0 (blue, left) to the full scale of the case (red, right); both maps of\n")
        handle.write("a case share one scale.\n")
        for name, log, block, scale_mv, note in excerpts:
            handle.write(f"\n{name}: full scale {scale_mv:.2f} mV, report from {log}\n")
            if note:
                handle.write(f"(the report's figures are taken; {note})\n")
            handle.write(f"{block}\n")

    print((out / "ir_summary.txt").read_text())


if __name__ == "__main__":
    main()
