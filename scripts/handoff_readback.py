#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_readback.py: hand-off LEF and GDS read back in KLayout
# ------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

GDS_M7 = (70, 0)
SLICE_CELL = "rbl_slice"
SLICES = 8
SRAMS = {"fakeram_256x128", "fakeram7_128x64"}
SRAMS_PER_SLICE = 8
SUPPLY_PINS = {"VDD", "VSS", "VDD_RB"}

failures = []


def check(condition, message):
    print(f"{'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def bands(width_um, period_um, reserved_um, offset_um, dbu):
    # Band edges as the floorplan sets them: from the west edge, a band
    # at the start of every period, the last one cut at the outline
    region = db.Region()
    start = 0.0
    while start + offset_um < width_um:
        x1 = max(start + offset_um, 0.0)
        x2 = min(x1 + reserved_um, width_um)
        region.insert(db.Box(int(round(x1 / dbu)), -10**9, int(round(x2 / dbu)), 10**9))
        start += period_um
    return region


def read_lef(path, top, size, band_region_um):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    check(cell is not None, f"LEF {path}: macro {top}")
    if cell is None:
        return
    box = cell.dbbox()
    check(abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3,
          f"LEF: outline {box.width():g} x {box.height():g} um (plan {size[0]:g} x {size[1]:g})")

    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    pin_layers = sorted(name for name in layers if name.endswith(".PIN"))
    obs_layers = sorted(name for name in layers if name.endswith(".OBS"))
    labels = set()
    for name, index in layers.items():
        if name.endswith(".LABEL"):
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels.add(shape.text_string)
    signal_pins = len(labels - SUPPLY_PINS)
    print(f"     LEF pin layers {', '.join(pin_layers)}; obstruction layers {', '.join(obs_layers)}")
    check(signal_pins > 0, f"LEF: {signal_pins} signal pins")
    check(SUPPLY_PINS <= labels, f"LEF: supply pins {', '.join(sorted(SUPPLY_PINS & labels))}")

    obstructions = db.Region(cell.begin_shapes_rec(layers["M7.OBS"])) if "M7.OBS" in layers else db.Region()
    check(not obstructions.is_empty(), f"LEF: {obstructions.count()} M7 obstructions")
    scale = 1.0 / layout.dbu
    band_region = band_region_um.transformed(db.ICplxTrans(scale * band_dbu_um))
    blocked = obstructions & band_region & db.Region(cell.bbox())
    check(blocked.is_empty(), f"LEF: M7 obstructions in the chip's bands: {blocked.count()} shapes, "
                              f"{blocked.area() / scale**2:.1f} um2")


def read_gds(path, top, size, band_region_um):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    check(cell is not None, f"GDS {path}: top cell {top}")
    if cell is None:
        return
    tops = [c.name for c in layout.top_cells()]
    check(tops == [top], f"GDS: top cells {', '.join(tops)}")
    box = cell.dbbox()
    print(f"     GDS: {layout.cells()} cells, top extent {box.width():g} x {box.height():g} um, "
          f"dbu {layout.dbu:g} um")
    check(box.width() <= size[0] + 1e-3 and box.height() <= size[1] + 1e-3,
          f"GDS: top extent within {size[0]:g} x {size[1]:g} um")

    slice_cell = layout.cell(SLICE_CELL)
    check(slice_cell is not None, f"GDS: cell {SLICE_CELL}")
    if slice_cell is not None:
        placed = sum(1 for instance in cell.each_inst() if instance.cell.name == SLICE_CELL)
        check(placed == SLICES, f"GDS: {placed} instances of {SLICE_CELL} in {top}")
        srams = sum(1 for instance in slice_cell.each_inst() if instance.cell.name in SRAMS)
        check(srams == SRAMS_PER_SLICE, f"GDS: {srams} SRAM instances in {SLICE_CELL}")
        slice_layers = sum(1 for index in layout.layer_indexes() if not slice_cell.bbox_per_layer(index).empty())
        check(slice_layers > 10, f"GDS: {SLICE_CELL} is drawn on {slice_layers} layers, not an empty shell")

    used = sorted((layout.get_info(index).layer, layout.get_info(index).datatype)
                  for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty())
    print(f"     GDS layers (layer/datatype): {' '.join(f'{l}/{d}' for l, d in used)}")
    check(GDS_M7 in used, "GDS: M7 drawn (70/0) present")

    m7_index = layout.find_layer(*GDS_M7)
    if m7_index is not None:
        scale = 1.0 / layout.dbu
        band_region = band_region_um.transformed(db.ICplxTrans(scale * band_dbu_um))
        m7 = db.Region(cell.begin_shapes_rec(m7_index))
        inside = m7 & band_region
        check(inside.is_empty(), f"GDS: M7 shapes in the chip's bands: {inside.count()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="tisza_rbl")
    parser.add_argument("--size", required=True, help="WIDTH_UM:HEIGHT_UM")
    parser.add_argument("--m7-bands", required=True, help="PERIOD_UM:RESERVED_UM:OFFSET_UM")
    options = parser.parse_args()

    size = tuple(float(value) for value in options.size.split(":"))
    period, reserved, offset = (float(value) for value in options.m7_bands.split(":"))

    # Bands are built in 1 nm units and scaled to each file's database unit
    global band_dbu_um
    band_dbu_um = 0.001
    band_region = bands(size[0], period, reserved, offset, band_dbu_um)
    kept = (band_region & db.Region(db.Box(0, 0, int(size[0] * 1000), 1))).area() / (size[0] * 1000)
    print(f"     chip M7 bands: period {period:g} um, {reserved:g} um each, {kept * 100:.1f}% of the width")

    read_lef(options.lef, options.top, size, band_region)
    read_gds(options.gds, options.top, size, band_region)

    if failures:
        print(f"READBACK FAIL: {len(failures)} of the layout checks")
        sys.exit(1)
    print("READBACK PASS: LEF and GDS")


if __name__ == "__main__":
    main()
