#!/usr/bin/env python3
import argparse
import math
import re
import struct
import sys
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')

MAP_PIXELS = 500  # long side of the die
CELL_PIXELS = 4  # one bin
MARGIN = 12
TEXT_HEIGHT = 7

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (190, 190, 190)

# Viridis, sampled every eighth of the scale
COLOURS = [(68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
           (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)]

# 5 by 7 glyphs, one byte per row
FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1e01010e01011e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e11111f111111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010",
    "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c",
    "K": "11121418141211", "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111",
    "O": "0e11111111110e", "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04",
    "W": "1111111515150a", "X": "11110a040a1111", "Y": "11110a04040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e111e1010",
    "q": "00000d130f0101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "000011110f010e", "z": "00001f0204081f", ".": "00000000000c0c", ",": "000000000c0408",
    ":": "000c0c000c0c00", "%": "18190204081303", "(": "02040808080402", ")": "08040202020408",
    "_": "0000000000001f", "-": "0000000e000000", "+": "0004041f040400", "/": "00010204081000",
    "=": "00001f001f0000", " ": "00000000000000",
}


class InputError(Exception):
    pass


# INPUTS
def read_pins(path, rail, supply):
    if not path.is_file():
        raise InputError(f"missing input {path}")
    pins = []
    with path.open() as stream:
        header = stream.readline().rstrip("\r\n").split(",")
        if header != HEADER:
            raise InputError(f"{path} line 1: the header is not {','.join(HEADER)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\r\n").split(",")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                x, y, volts = (float(field) for field in fields[3:])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path} line {number}: cannot parse {line.strip()[:100]!r}") from None
            drop = supply - volts if rail == "VDD" else volts
            pins.append((x, y, drop, fields[0]))
    if not pins:
        raise InputError(f"{path}: no pins")
    return pins


def read_sources(path, units):
    if not path.is_file():
        raise InputError(f"missing input {path}")
    match = re.search(r"^set ::so::sources \[list ?(.*)\]$", path.read_text(), re.M)
    if match is None:
        return []
    body = match.group(1)
    if SOURCE.sub("", body).strip():
        raise InputError(f"{path}: cannot parse the sources line")

    # A tap box can appear more than once in the list, so repeats are dropped.
    boxes = []
    for layer, *corners in dict.fromkeys(SOURCE.findall(body)):
        x0, y0, x1, y1 = (int(corner) / units for corner in corners)
        boxes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return boxes


def read_die(path):
    if not path.is_file():
        raise InputError(f"missing input {path}")
    units = 1000.0
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                return units, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif words[:1] in (["COMPONENTS"], ["ROW"], ["TRACKS"]):
                break
    raise InputError(f"{path}: no DIEAREA before the rows")


# TAPS
def is_pad(box, die):
    _, x0, y0, x1, y1 = box
    return max(x1 - x0, y1 - y0) < 0.1 * min(die[2] - die[0], die[3] - die[1])


def centre(box):
    return (box[1] + box[3]) / 2, (box[2] + box[4]) / 2


def name_taps(pads, die):
    left, bottom, right, top = die
    edges = {"south": [], "north": [], "west": [], "east": []}
    for pad in pads:
        x, y = centre(pad)
        distances = {"south": y - bottom, "north": top - y, "west": x - left, "east": right - x}
        edges[min(distances, key=distances.get)].append(pad)

    named = []
    for edge, members in edges.items():
        along = 0 if edge in ("south", "north") else 1
        members.sort(key=lambda pad: centre(pad)[along])
        words = {1: ["middle"], 2: ["west", "east"], 3: ["west", "middle", "east"]}.get(len(members))
        for index, pad in enumerate(members):
            position = words[index] if words else str(index + 1)
            if along and words:
                position = {"west": "south", "east": "north"}.get(position, position)
            named.append((f"{edge} {position}", pad))
    return named


def nearest_pin(pins, point):
    x, y = point
    return min(pins, key=lambda pin: (pin[0] - x) ** 2 + (pin[1] - y) ** 2)


# PICTURE
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        if x1 <= x0:
            return
        row = bytes(colour) * (x1 - x0)
        for y in range(max(0, y0), min(self.height, y1)):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def text(self, x, y, string, scale):
        for character in string:
            glyph = bytes.fromhex(FONT[character])
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, BLACK)
            x += 6 * scale

    def png(self):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + self.pixels[row * stride:(row + 1) * stride] for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(position), len(COLOURS) - 2)
    weight = position - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(round(a + (b - a) * weight) for a, b in zip(low, high))


def decimals(value):
    return max(0, 2 - math.floor(math.log10(value))) if value > 0 else 2


def text_width(string, scale):
    return 6 * scale * len(string) - scale


def draw_map(pins, sources, die, title, scale_range):
    left, bottom, right, top = die
    width, height = right - left, top - bottom
    long_bins = MAP_PIXELS // CELL_PIXELS
    if width >= height:
        columns, rows = long_bins, max(1, round(long_bins * height / width))
    else:
        columns, rows = max(1, round(long_bins * width / height)), long_bins

    # Worst drop per bin
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in pins:
        column = min(columns - 1, max(0, int((x - left) / width * columns)))
        row = min(rows - 1, max(0, int((y - bottom) / height * rows)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # Layout
    map_width, map_height = columns * CELL_PIXELS, rows * CELL_PIXELS
    scale = 2 if text_width(title, 2) <= map_width else 1
    map_x = MARGIN
    map_y = MARGIN + TEXT_HEIGHT * 2 + MARGIN
    bar_y = map_y + map_height + MARGIN
    label_y = bar_y + 12 + 6
    canvas = Canvas(map_width + 2 * MARGIN, label_y + TEXT_HEIGHT * 2 + MARGIN)
    canvas.text(map_x, MARGIN, title, scale)

    # Bins
    low, high = scale_range
    span = high - low if high > low else 1.0
    for row in range(rows):
        y = map_y + (rows - 1 - row) * CELL_PIXELS
        for column in range(columns):
            drop = worst[row][column]
            fill = EMPTY if drop is None else colour((drop - low) / span)
            x = map_x + column * CELL_PIXELS
            canvas.fill(x, y, x + CELL_PIXELS, y + CELL_PIXELS, fill)
    canvas.frame(map_x - 1, map_y - 1, map_x + map_width + 1, map_y + map_height + 1, BLACK)

    def to_pixel(x, y):
        return (map_x + round((x - left) / width * map_width),
                map_y + map_height - round((y - bottom) / height * map_height))

    # Taps and straps
    for box in sources:
        if is_pad(box, die):
            x0, y1 = to_pixel(box[1], box[2])
            x1, y0 = to_pixel(box[3], box[4])
            if x1 - x0 < 6:
                x0, x1 = (x0 + x1) // 2 - 3, (x0 + x1) // 2 + 3
            if y1 - y0 < 6:
                y0, y1 = (y0 + y1) // 2 - 3, (y0 + y1) // 2 + 3
            canvas.fill(x0, y0, x1, y1, WHITE)
            canvas.frame(x0, y0, x1, y1, BLACK)
        elif box[4] - box[2] >= box[3] - box[1]:
            x, _ = to_pixel(*centre(box))
            canvas.fill(x, map_y - 7, x + 1, map_y - 2, BLACK)
            canvas.fill(x, map_y + map_height + 2, x + 1, map_y + map_height + 7, BLACK)
        else:
            _, y = to_pixel(*centre(box))
            canvas.fill(map_x - 7, y, map_x - 2, y + 1, BLACK)
            canvas.fill(map_x + map_width + 2, y, map_x + map_width + 7, y + 1, BLACK)

    # Worst pin
    x, y = to_pixel(*max(pins, key=lambda pin: pin[2])[:2])
    canvas.fill(x - 6, y - 1, x + 7, y + 2, BLACK)
    canvas.fill(x - 1, y - 6, x + 2, y + 7, BLACK)
    canvas.fill(x - 5, y, x + 6, y + 1, WHITE)
    canvas.fill(x, y - 5, x + 1, y + 6, WHITE)

    # Colour bar
    for offset in range(map_width):
        canvas.fill(map_x + offset, bar_y, map_x + offset + 1, bar_y + 12, colour(offset / (map_width - 1)))
    canvas.frame(map_x - 1, bar_y - 1, map_x + map_width + 1, bar_y + 13, BLACK)
    places = decimals(high * 1e3)
    labels = [f"{value * 1e3:.{places}f} mV" for value in (low, (low + high) / 2, high)]
    canvas.text(map_x, label_y, labels[0], 2)
    canvas.text(map_x + (map_width - text_width(labels[1], 2)) // 2, label_y, labels[1], 2)
    canvas.text(map_x + map_width - text_width(labels[2], 2), label_y, labels[2], 2)
    return canvas.png(), (width / columns, height / rows)


# SUMMARY
def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def spot_rows(spots, results, supply):
    rows = []
    for spot, pattern in spots:
        for rail in RAILS:
            drops = [pin[2] for pin in results[rail]["pins"] if pattern.search(pin[3])]
            if not drops:
                raise InputError(f"hot spot {spot}: no {rail} pin of an instance matches {pattern.pattern}")
            worst = max(drops)
            rows.append([spot, rail, f"{len(drops):,}", f"{worst * 1e3:.3f}", f"{worst / supply * 100:.3f}",
                         f"{sum(drops) / len(drops) * 1e3:.3f}"])
    return rows


def summarize(name, run, ir_dir, supply, results, die, sources_by_rail, spots):
    title = f"{name} static IR drop"
    pitch = results[RAILS[0]]["pitch"]
    pads = {rail: [box for box in boxes if is_pad(box, die)] for rail, boxes in sources_by_rail.items()}
    straps = {rail: [box for box in boxes if not is_pad(box, die)] for rail, boxes in sources_by_rail.items()}
    lines = [
        title,
        "=" * len(title),
        "",
        f"These figures and the maps ``ir_{name}_VDD.png`` and ``ir_{name}_VSS.png``",
        "are generated by ``scripts/ir_map.py`` from the sign-off IR output in",
        f"``{ir_dir}``, run {run}. The drop of a supply pin is taken against {supply:g} V on VDD",
        f"and 0 V on VSS, and percentages are of {supply:g} V.",
        "",
        f"The die of {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um is drawn in bins of "
        f"{pitch[0]:.1f} by {pitch[1]:.1f} um,",
        "each showing the worst drop of its pins, from dark blue at the low end of",
        "the scale to yellow at the high end. Grey bins contain no supply pin.",
        "Macros and partitions appear as grey areas, each with a coloured bin at",
        "every node that the voltage file gives it (one at the centre of a",
        "partition). The worst pin is marked by a cross.",
    ]
    if any(pads.values()):
        lines.append("The taps are drawn as white squares.")
    if any(straps.values()):
        layers = sorted({box[0] for boxes in straps.values() for box in boxes})
        counts = " and ".join(f"{len(straps[rail])} on {rail}" for rail in RAILS)
        lines += [f"The {' and '.join(layers)} supply pins that feed the level ({counts})",
                  "are marked by ticks at their ends."]
    lines.append("")

    rows = []
    for rail in RAILS:
        result = results[rail]
        x, y, drop, instance = result["worst"]
        low, high = result["scale"]
        rows.append([
            rail, f"{drop * 1e3:.3f}", f"{drop / supply * 100:.3f}", f"{x:.2f}", f"{y:.2f}",
            f"``{instance}``", f"{result['mean'] * 1e3:.3f}", f"{len(result['pins']):,}",
            f"{low * 1e3:.3f} to {high * 1e3:.3f}",
        ])
    lines += table(["rail", "worst (mV)", "worst (%)", "x (um)", "y (um)", "instance", "mean (mV)",
                    "pins", "map scale (mV)"], rows)
    if spots:
        lines += ["", "Named hot spots, by the instance names of their supply pins:", ""]
        lines += table(["hot spot", "rail", "pins", "worst (mV)", "worst (%)", "mean (mV)"],
                       spot_rows(spots, results, supply))
    if not any(pads.values()):
        return "\n".join(lines) + "\n"

    # Taps
    rows = []
    far = False
    for rail in RAILS:
        for order, (tap, box) in enumerate(name_taps(pads[rail], die)):
            point = centre(box)
            x, y, drop, _ = nearest_pin(results[rail]["pins"], point)
            distance = math.hypot(x - point[0], y - point[1])
            far = far or distance > 2 * max(pitch)
            rows.append((order, rail, [tap, rail, f"{point[0]:.2f}", f"{point[1]:.2f}", f"{drop * 1e3:.3f}",
                                       f"{drop / supply * 100:.3f}", f"{distance:.1f}"]))
    rows.sort(key=lambda row: row[:2])
    lines += ["", "A tap is an ideal source, so its own drop is zero. The table gives the",
              "drop at the supply pin nearest its centre and that pin's distance."]
    if far:
        lines += ["Where the distance is large, the analysis has no node near the tap, and",
                  "the figure is that of a distant pin rather than of the grid at the tap."]
    lines.append("")
    lines += table(["tap", "rail", "x (um)", "y (um)", "drop (mV)", "drop (%)", "pin distance (um)"],
                   [row[2] for row in rows])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Draw static IR-drop maps from the sign-off IR output.")
    parser.add_argument("ir_dir", type=Path, help="IR folder of one level (VDD.voltage.csv, VDD.tcl and VSS)")
    parser.add_argument("--name", required=True, help="level name in the output file names (prf_top)")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--run", required=True, help="run that made the database (T8)")
    parser.add_argument("--def", dest="def_file", type=Path, help="DEF of the level, for the die area")
    parser.add_argument("--supply", type=float, default=1.2, help="nominal VDD in volts")
    parser.add_argument("--spot", action="append", default=[], metavar="NAME=REGEX",
                        help="hot spot named by a pattern of instance names (u_solver=/u_solver/)")
    arguments = parser.parse_args()
    spots = []
    for spot in arguments.spot:
        spot_name, separator, pattern = spot.partition("=")
        if not separator or not spot_name or not pattern:
            raise InputError(f"--spot {spot!r} is not NAME=REGEX")
        spots.append((spot_name, re.compile(pattern)))

    # Read every input before anything is written.
    units, die = 1000.0, None
    if arguments.def_file is not None:
        units, die = read_die(arguments.def_file)
    pins_by_rail, sources_by_rail = {}, {}
    for rail in RAILS:
        pins_by_rail[rail] = read_pins(arguments.ir_dir / f"{rail}.voltage.csv", rail, arguments.supply)
        sources_by_rail[rail] = read_sources(arguments.ir_dir / f"{rail}.tcl", units)

    # Without a DEF the die is the extent of the pins and sources, which can be short of the outline.
    if die is None:
        xs = [pin[0] for pins in pins_by_rail.values() for pin in pins]
        ys = [pin[1] for pins in pins_by_rail.values() for pin in pins]
        for boxes in sources_by_rail.values():
            xs += [value for box in boxes for value in (box[1], box[3])]
            ys += [value for box in boxes for value in (box[2], box[4])]
        die = (min(xs), min(ys), max(xs), max(ys))
        print(f"ir_map: no DEF, die taken from the pin extent {die}", file=sys.stderr)
    for rail, pins in pins_by_rail.items():
        outside = [pin for pin in pins
                   if not (die[0] - 1 <= pin[0] <= die[2] + 1 and die[1] - 1 <= pin[1] <= die[3] + 1)]
        if outside:
            raise InputError(f"{rail}: {len(outside)} pins lie outside the die {die}, first {outside[0][3]}")

    # Maps
    results, pictures = {}, {}
    for rail in RAILS:
        pins = pins_by_rail[rail]
        worst = max(pins, key=lambda pin: pin[2])
        low = min(pin[2] for pin in pins)
        title = f"{arguments.name} {rail} static drop, worst {worst[2] * 1e3:.{decimals(worst[2] * 1e3)}f} mV"
        pictures[rail], pitch = draw_map(pins, sources_by_rail[rail], die, title, (low, worst[2]))
        results[rail] = {"pins": pins, "worst": worst, "mean": sum(pin[2] for pin in pins) / len(pins),
                         "scale": (low, worst[2]), "pitch": pitch}
    summary = summarize(arguments.name, arguments.run, arguments.ir_dir, arguments.supply, results, die, sources_by_rail,
                        spots)

    # Outputs
    arguments.out.mkdir(parents=True, exist_ok=True)
    for rail in RAILS:
        (arguments.out / f"ir_{arguments.name}_{rail}.png").write_bytes(pictures[rail])
    (arguments.out / f"ir_{arguments.name}.txt").write_text(summary)
    print(summary, end="")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        sys.exit(1)
