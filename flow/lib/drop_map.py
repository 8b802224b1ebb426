#!/usr/bin/env python3
# ============================================================================
# drop_map.py
# Static IR drop map of the core supplies
# ============================================================================

"""Usage: drop_map.py SIGNOFF_DIR OUT_PNG [--run NAME]

SIGNOFF_DIR is a sign-off run's output folder (build/signoff/gadolinite).
Needs numpy and ImageMagick's convert.
"""

import argparse
import csv
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

NETS = ("VDD", "VSS")
PIXEL_UM = 8.0
MARGIN = 40
GAP = 60
BAR_WIDTH = 16
FONT = "DejaVu-Sans"

# Viridis at five points
COLOURS = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)
EMPTY = (225, 225, 225)
PAD = (220, 30, 30)


class MapError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

def die_size(signoff_dir):
    path = signoff_dir / "report.json"
    figures = json.loads(path.read_text()).get("figures", {})
    if "die_width_um" not in figures or "die_height_um" not in figures:
        raise MapError(f"{path} has no die size")
    return figures["die_width_um"], figures["die_height_um"]


def database_unit(signoff_dir):
    path = signoff_dir / "layout" / "final.def"
    with open(path) as definition:
        for line, _ in zip(definition, range(100)):
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return float(match.group(1))
    raise MapError(f"{path} has no UNITS line")


def log_figures(path):
    text = path.read_text()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)
    power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    if not (supply and worst and power):
        raise MapError(f"{path} has no IR report")
    return float(supply.group(1)), float(worst.group(1)), float(power.group(1))


def pin_voltages(path):
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise MapError(f"{path}: unexpected header {header}")
        points = np.array([(float(row[3]), float(row[4]), float(row[5])) for row in rows])
    if len(points) == 0:
        raise MapError(f"{path} holds no pins")
    return points


# The sign-off feeds each net at its pad pins, which its script lists as
# boxes in database units.
def sources(path, unit):
    match = re.search(r"^set ::so::sources (.*)$", path.read_text(), re.M)
    if not match:
        raise MapError(f"{path} lists no sources")
    numbers = [float(value) / unit for value in re.findall(r'"(\d+)"', match.group(1))]
    if not numbers or len(numbers) % 4:
        raise MapError(f"{path}: unreadable sources")
    return [tuple(numbers[at:at + 4]) for at in range(0, len(numbers), 4)]


# Current into the grid at each pad: the segments with one end on the pad.
def pad_currents(path, boxes):
    def on(x, y):
        for index, (x0, y0, x1, y1) in enumerate(boxes):
            if x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    currents = [0.0] * len(boxes)
    with open(path) as table:
        rows = csv.reader(table)
        next(rows, None)
        for row in rows:
            first = on(float(row[1]), float(row[2]))
            second = on(float(row[4]), float(row[5]))
            if (first is None) != (second is None):
                currents[first if first is not None else second] += abs(float(row[6]))
    return currents


# ============================================================================
# Drawing
# ============================================================================

def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.minimum(position.astype(int), len(COLOURS) - 2)
    part = (position - low)[..., None]
    return (COLOURS[low] * (1 - part) + COLOURS[low + 1] * part).astype(np.uint8)


def panel(points, supply, width_um, height_um, scale_v):
    columns = int(np.ceil(width_um / PIXEL_UM))
    rows = int(np.ceil(height_um / PIXEL_UM))
    drop = np.full((rows, columns), -1.0)
    column = np.clip((points[:, 0] / PIXEL_UM).astype(int), 0, columns - 1)
    row = np.clip(rows - 1 - (points[:, 1] / PIXEL_UM).astype(int), 0, rows - 1)
    np.maximum.at(drop, (row, column), np.abs(points[:, 2] - supply))
    image = colour(drop / scale_v)
    image[drop < 0] = EMPTY
    return image


def mark(image, box, left, top, height_px):
    x0, y0, x1, y1 = (int(value / PIXEL_UM) for value in box)
    top_row, bottom_row = top + height_px - 1 - y1, top + height_px - 1 - y0
    for thickness in range(2):
        image[top_row + thickness, left + x0:left + x1 + 1] = PAD
        image[bottom_row - thickness, left + x0:left + x1 + 1] = PAD
        image[top_row:bottom_row + 1, left + x0 + thickness] = PAD
        image[top_row:bottom_row + 1, left + x1 - thickness] = PAD


def write_ppm(path, image):
    with open(path, "wb") as ppm:
        ppm.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        ppm.write(image.tobytes())


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of VDD and VSS as a PNG.")
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--run", default="", help="run name for the caption")
    args = parser.parse_args()

    convert = shutil.which("convert")
    ir_dir = args.signoff_dir / "ir"
    try:
        if not convert:
            raise MapError("ImageMagick's convert is not on PATH")
        width_um, height_um = die_size(args.signoff_dir)
        unit = database_unit(args.signoff_dir)

        nets = {}
        for net in NETS:
            supply, worst_v, power_w = log_figures(ir_dir / f"{net}.log")
            points = pin_voltages(ir_dir / f"{net}.voltage.csv")
            drop_v = float(np.max(np.abs(points[:, 2] - supply)))
            # The log rounds to three digits.
            if abs(drop_v - worst_v) > 6e-6:
                raise MapError(f"{net}: worst drop {drop_v * 1e3:.3f} mV in the pins, {worst_v * 1e3:.3f} mV in the log")
            boxes = sources(ir_dir / f"{net}.tcl", unit)
            currents = pad_currents(ir_dir / f"{net}.current.csv", boxes)
            nets[net] = dict(supply=supply, points=points, drop=drop_v, power=power_w, boxes=boxes, currents=currents)
    except (MapError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  drop_map: {error}", file=sys.stderr)
        return 1

    # Percentages are of the core supply, as in the sign-off
    core_v = max(net["supply"] for net in nets.values())
    for name, net in nets.items():
        expected = net["power"] / core_v
        if abs(sum(net["currents"]) - expected) > 0.02 * expected:
            print(f"FAIL  drop_map: {name} pads carry {sum(net['currents']) * 1e3:.1f} mA, "
                  f"the power needs {expected * 1e3:.1f} mA", file=sys.stderr)
            return 1
    scale_v = max(net["drop"] for net in nets.values())
    scale_v = np.ceil(scale_v * 1e3 * 2) / 2 / 1e3

    height_px = int(np.ceil(height_um / PIXEL_UM))
    width_px = int(np.ceil(width_um / PIXEL_UM))
    bar_left = MARGIN + len(NETS) * (width_px + GAP)
    image = np.full((height_px + 2 * MARGIN + 30, bar_left + BAR_WIDTH + 70, 3), 255, dtype=np.uint8)

    labels = []
    for index, (name, net) in enumerate(nets.items()):
        left = MARGIN + index * (width_px + GAP)
        image[MARGIN:MARGIN + height_px, left:left + width_px] = panel(net["points"], net["supply"], width_um, height_um,
                                                                      scale_v)
        title = f"{name}: worst {net['drop'] * 1e3:.2f} mV ({100 * net['drop'] / core_v:.2f}%)"
        labels.append((left, MARGIN - 10, title))
        for box, current in zip(net["boxes"], net["currents"]):
            mark(image, box, left, MARGIN, height_px)
            x = left + int((box[0] + box[2]) / 2 / PIXEL_UM)
            y = MARGIN + height_px - int((box[1] + box[3]) / 2 / PIXEL_UM)
            x += 8 if x < left + width_px / 2 else -60
            y += 18 if y < MARGIN + height_px / 2 else -10
            labels.append((x, y, f"{current * 1e3:.1f} mA"))
        print(f"{name}: worst drop {net['drop'] * 1e3:.2f} mV ({100 * net['drop'] / core_v:.3f}%), "
              f"{net['power'] * 1e3:.1f} mW, pads " + ", ".join(f"{current * 1e3:.1f}" for current in net["currents"])
              + f" mA, in all {sum(net['currents']) * 1e3:.1f} mA")

    # Colour bar
    fraction = np.linspace(1.0, 0.0, height_px)[:, None]
    image[MARGIN:MARGIN + height_px, bar_left:bar_left + BAR_WIDTH] = colour(np.repeat(fraction, BAR_WIDTH, axis=1))
    for step in range(5):
        value = scale_v * step / 4
        labels.append((bar_left + BAR_WIDTH + 4, MARGIN + height_px - int(height_px * step / 4) + 5,
                       f"{value * 1e3:.1f} mV"))
    caption = "Static IR drop at the workload's power" + (f", run {args.run}" if args.run else "") \
        + "; pads outlined in red with their current; grey: no cell pin"
    labels.append((MARGIN, MARGIN + height_px + 25, caption))

    with tempfile.TemporaryDirectory() as scratch:
        ppm = Path(scratch) / "drop.ppm"
        write_ppm(ppm, image)
        command = [convert, str(ppm), "-font", FONT, "-pointsize", "13", "-fill", "black"]
        for x, y, text in labels:
            command += ["-annotate", f"+{x}+{y}", text]
        command += ["-colors", "128", f"PNG8:{args.out}"]
        result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not args.out.is_file():
        print(f"FAIL  drop_map: convert failed: {result.stderr.strip()}", file=sys.stderr)
        return 1
    print(f"PASS  drop_map: {args.out}, {args.out.stat().st_size // 1024} KB", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
