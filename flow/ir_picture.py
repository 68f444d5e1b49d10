# ============================================================================
# ir_picture.py : static drop maps from OpenROAD's voltage files
# ============================================================================

import csv
import struct
import sys
import zlib

import numpy as np

SCALE = 1.5            # pixels per um
GAP = 6                # pixels between panels
SRAM = "u_macro"       # instance name ending of the SRAMs, drawn as discs
SRAM_RADIUS = 5
STEP = 2.0             # mV a colour band


def read_panel(voltage_file, supply):
    points = []
    with open(voltage_file) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if supply > 0 else volts
            points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop * 1000))
    return points


def strap_centres(current_file):
    # M9 straps run north-south, so their nodes share a few x positions
    xs = set()
    with open(current_file) as handle:
        for row in csv.reader(handle):
            if row[0] == "M9":
                xs.add(round(float(row[1]), 2))
    return sorted(xs)


def colour(drop, top):
    # white to yellow to red to black over 0 to top mV, in bands of STEP
    t = np.clip(np.floor(drop / STEP) * STEP / top, 0, 1)
    red = np.where(t < 0.66, 255, 255 * (1 - (t - 0.66) / 0.34))
    green = np.where(t < 0.33, 255, np.where(t < 0.66, 255 * (1 - (t - 0.33) / 0.33), 0))
    blue = np.where(t < 0.33, 255 * (1 - t / 0.33), 0)
    return np.stack([red, green, blue], axis=-1).astype(np.uint8)


def draw(points, straps, width_um, height_um, top):
    width, height = int(width_um * SCALE) + 1, int(height_um * SCALE) + 1
    drop = np.full((height, width), -1.0)
    srams = []
    for name, x, y, value in points:
        if name.replace("\\", "").endswith(SRAM):
            srams.append((x, y, value))
            continue
        column, row = int(x * SCALE), height - 1 - int(y * SCALE)
        drop[row, column] = max(drop[row, column], value)
    # spread each cell over its empty neighbours
    for _ in range(2):
        grown = drop.copy()
        for shift_row, shift_column in ((0, 1), (0, -1), (1, 0), (-1, 0)):
            moved = np.roll(np.roll(drop, shift_row, 0), shift_column, 1)
            grown = np.where(grown < 0, moved, grown)
        drop = grown
    image = colour(drop, top)
    image[drop < 0] = (225, 225, 225)
    rows, columns = np.mgrid[0:height, 0:width]
    for x, y, value in srams:
        disc = (columns - x * SCALE) ** 2 + (rows - (height - 1 - y * SCALE)) ** 2 <= SRAM_RADIUS ** 2
        image[disc] = colour(np.array(value), top)
        ring = disc & ((columns - x * SCALE) ** 2 + (rows - (height - 1 - y * SCALE)) ** 2 > (SRAM_RADIUS - 1.5) ** 2)
        image[ring] = (40, 40, 160)
    for x in straps:
        image[::4, int(x * SCALE)] = (40, 40, 160)
    worst = max(points, key=lambda point: point[3])
    column, row = int(worst[1] * SCALE), height - 1 - int(worst[2] * SCALE)
    for step in range(-5, 6):
        for r, c in ((row + step, column), (row, column + step)):
            if 0 <= r < height and 0 <= c < width:
                image[r, c] = (0, 0, 0)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    # ir_picture.py OUT.png WIDTH_UM HEIGHT_UM TOP_MV SUPPLY_V STEM... ; each stem has
    # STEM.voltage.csv and STEM.current.csv, a VSS stem is named *VSS*
    out, width_um, height_um, top, supply = sys.argv[1], *map(float, sys.argv[2:6])
    panels = []
    for stem in sys.argv[6:]:
        rail = 0.0 if "VSS" in stem else supply
        points = read_panel(stem + ".voltage.csv", rail)
        panels.append(draw(points, strap_centres(stem + ".current.csv"), width_um, height_um, top))
        worst = max(points, key=lambda point: point[3])
        print(f"{stem}: worst {worst[3]:.1f} mV at {worst[0]} ({worst[1]:.1f}, {worst[2]:.1f})")
    height = panels[0].shape[0]
    spacer = np.full((height, GAP, 3), 255, dtype=np.uint8)
    row = [panels[0]]
    for panel in panels[1:]:
        row += [spacer, panel]
    image = np.concatenate(row, axis=1)
    legend = colour(np.linspace(0, top, image.shape[1]), top)
    image = np.concatenate([image, np.full((4, image.shape[1], 3), 255, dtype=np.uint8),
                            np.repeat(legend[np.newaxis], 10, axis=0)], axis=0)
    write_png(out, image)


main()
