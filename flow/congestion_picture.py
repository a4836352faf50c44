# ------------------------------------------------------------------
# congestion_picture.py
# Gcell congestion maps of global routes as one PNG
# ------------------------------------------------------------------

import argparse
import struct
import sys
import zlib

import numpy as np
import klayout.db as kdb

DIRECTIONS = ("horizontal", "vertical")
BIN = 0.05
NEAR_FULL = 0.9


class DumpError(Exception):
    pass


# ------------------------------------------------------------------
# Dump
# ------------------------------------------------------------------

def read_dump(path):
    dump = {"macros": [], "layers": []}
    layer = None
    with open(path) as text:
        for line in text:
            key, _, rest = line.strip().partition(" ")
            words = rest.split()
            if key in ("design", "database"):
                dump[key] = rest.strip()
            elif key == "dbu":
                dump["dbu"] = float(words[0])
            elif key == "die":
                dump["die"] = [int(word) for word in words]
            elif key in ("grid_x", "grid_y"):
                dump[key] = np.array(words, dtype=np.int64)
            elif key == "macro":
                dump["macros"].append((words[0], [int(word) for word in words[1:5]]))
            elif key == "layer":
                layer = {"name": words[0], "direction": words[1]}
                dump["layers"].append(layer)
            elif key in ("capacity", "usage", "blocked"):
                if layer is None:
                    raise DumpError(f"{path}: {key} before any layer")
                layer[key] = np.array(words, dtype=float)

    for key in ("design", "dbu", "die", "grid_x", "grid_y"):
        if key not in dump:
            raise DumpError(f"{path}: no {key} line")
    columns, rows = len(dump["grid_x"]), len(dump["grid_y"])
    if columns == 0 or rows == 0:
        raise DumpError(f"{path}: the map has no gcells")
    if not dump["layers"]:
        raise DumpError(f"{path}: the map has no routing layer")

    for layer in dump["layers"]:
        if layer["direction"] not in DIRECTIONS:
            raise DumpError(f"{path}: layer {layer['name']} has direction {layer['direction']}")
        for key in ("capacity", "usage", "blocked"):
            if key not in layer:
                raise DumpError(f"{path}: layer {layer['name']} has no {key} line")
            if layer[key].size != columns * rows:
                raise DumpError(f"{path}: layer {layer['name']} has {layer[key].size} {key} values "
                                f"for {columns} x {rows} gcells")
            layer[key] = layer[key].reshape(rows, columns)
        if (layer["usage"] < 0).any() or (layer["blocked"] < 0).any():
            raise DumpError(f"{path}: layer {layer['name']} has negative usage")
        if (layer["capacity"] <= 0).all():
            raise DumpError(f"{path}: layer {layer['name']} has no capacity in any gcell")

        # The route with every net left out finds a track or two more
        # blocked at pins that have nets, where the real route gives
        # access room back. Blocked tracks are capped at the real
        # usage there, so that a gcell over capacity stays exactly so.
        blocked = np.minimum(layer["blocked"], layer["usage"])
        layer["demand"] = layer["usage"] - blocked
        layer["room"] = np.maximum(layer["capacity"] - blocked, 0)

    for direction in DIRECTIONS:
        group = [layer for layer in dump["layers"] if layer["direction"] == direction]
        if group and sum(layer["room"].sum() for layer in group) <= 0:
            raise DumpError(f"{path}: the {direction} layers have no capacity left for wires")
    return dump


def ratio(demand, room):
    share = np.full(demand.shape, np.nan)
    np.divide(demand, room, out=share, where=room > 0)
    return share


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

def gcell_box(dump, column, row):
    grid_x, grid_y, die = dump["grid_x"], dump["grid_y"], dump["die"]
    right = grid_x[column + 1] if column + 1 < len(grid_x) else die[2]
    top = grid_y[row + 1] if row + 1 < len(grid_y) else die[3]
    return [value / dump["dbu"] for value in (grid_x[column], grid_y[row], right, top)]


def nearest_macro(dump, box):
    middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    best = None
    for name, outline in dump["macros"]:
        left, bottom, right, top = [value / dump["dbu"] for value in outline]
        gap_x = max(left - middle_x, 0, middle_x - right)
        gap_y = max(bottom - middle_y, 0, middle_y - top)
        distance = max(gap_x, gap_y)
        if best is None or distance < best[0]:
            side = ("west" if middle_x < left else "east" if middle_x > right else
                    "south" if middle_y < bottom else "north" if middle_y > top else "over")
            best = (distance, name, side)
    if best is None:
        return "no macro"
    if best[2] == "over":
        return f"over {best[1]}"
    return f"{best[0]:.1f} um {best[2]} of {best[1]}"


def figures(dump, name, demand, room, edges):
    share = ratio(demand, room)
    counted = room > 0
    # Among equal shares the gcell with the most tracks in use is worst.
    rank = np.where(counted, np.nan_to_num(share), -1) * 1e6 + demand
    row, column = np.unravel_index(np.argmax(rank), share.shape)
    box = gcell_box(dump, column, row)
    return {
        "name": name,
        "room": room[edges].sum(),
        "demand": demand[edges].sum(),
        "worst": share[row, column],
        "worst_usage": demand[row, column],
        "worst_room": room[row, column],
        "worst_box": box,
        "worst_place": nearest_macro(dump, box),
        "near_full": int(np.count_nonzero(counted & (demand >= NEAR_FULL * room))),
        "full": int(np.count_nonzero(counted & (demand >= room))),
        "over": int(np.count_nonzero(counted & (demand > room))),
    }


def direction_maps(dump):
    maps = {}
    for direction in DIRECTIONS:
        group = [layer for layer in dump["layers"] if layer["direction"] == direction]
        demand = sum(layer["demand"] for layer in group)
        room = sum(layer["room"] for layer in group)
        maps[direction] = (demand, room, "+".join(layer["name"] for layer in group))
    return maps


def report(dump, label):
    # The router's resource table counts gcell edges, so the last
    # column (horizontal) or row (vertical) is left out of the sums.
    lines = [f"Congestion map: {label}",
             f"Database {dump.get('database', '-')}",
             f"Gcells {len(dump['grid_x'])} x {len(dump['grid_y'])}; usage over the router's capacity "
             f"after blockages and layer adjustment",
             "",
             f"{'Layer':<12} {'Capacity':>10} {'Usage':>10} {'Worst':>7} {'Use/cap':>8} "
             f"{'>=90%':>6} {'>=100%':>7} {'Over':>5}  Worst gcell (um)"]
    rows = []
    for layer in dump["layers"]:
        edges = np.s_[:, :-1] if layer["direction"] == "horizontal" else np.s_[:-1, :]
        rows.append(figures(dump, layer["name"], layer["demand"], layer["room"], edges))
    for direction, (demand, room, names) in direction_maps(dump).items():
        edges = np.s_[:, :-1] if direction == "horizontal" else np.s_[:-1, :]
        rows.append(figures(dump, names, demand, room, edges))
    for row in rows:
        box = row["worst_box"]
        lines.append(f"{row['name']:<12} {row['room']:>10.0f} {row['demand']:>10.0f} {100 * row['worst']:>6.1f}% "
                     f"{row['worst_usage']:>4.0f}/{row['worst_room']:<3.0f} {row['near_full']:>6} "
                     f"{row['full']:>7} {row['over']:>5}  ({box[0]:.2f}, {box[1]:.2f}) - "
                     f"({box[2]:.2f}, {box[3]:.2f}), {row['worst_place']}")
    return lines, rows


# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# Colours of the scale from 0 to 100%, one per 5% step, then the
# marks for overflow, no capacity, macros, text and background.
SCALE_ANCHORS = [(0.0, (48, 18, 59)), (0.25, (40, 110, 220)), (0.5, (30, 190, 150)),
                 (0.7, (170, 225, 50)), (0.85, (250, 180, 40)), (1.0, (200, 30, 20))]
STEPS = int(round(1 / BIN))


def palette():
    colours = []
    for step in range(STEPS):
        value = (step + 0.5) / STEPS
        for (low, low_colour), (high, high_colour) in zip(SCALE_ANCHORS, SCALE_ANCHORS[1:]):
            if low <= value <= high:
                part = (value - low) / (high - low)
                colours.append(tuple(int(round(a + part * (b - a))) for a, b in zip(low_colour, high_colour)))
                break
    colours += [(255, 0, 255), (128, 128, 128), (255, 255, 255), (0, 0, 0), (255, 255, 255)]
    return colours


OVER, NO_ROOM, OUTLINE, INK, PAPER = range(STEPS, STEPS + 5)


def text_mask(text, height):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 0.01)
    if region.is_empty():
        return np.zeros((height, 1), dtype=bool)
    box = region.bbox()
    unit = max(1, int(round(box.height() / height)))
    columns = box.width() // unit + 2
    cover = region.rasterize(kdb.Point(box.left, box.bottom), kdb.Vector(unit, unit), kdb.Vector(unit, unit),
                             columns, height)
    return np.array(cover)[::-1] > unit * unit / 2


def put_text(image, text, left, top, height=14):
    mask = text_mask(text, height)
    rows, columns = mask.shape
    columns = min(columns, image.shape[1] - left)
    area = image[top:top + rows, left:left + columns]
    area[mask[:, :columns]] = INK


def panel(dump, demand, room):
    share = ratio(demand, room)
    steps = np.clip(np.floor(np.nan_to_num(share) / BIN), 0, STEPS - 1).astype(np.uint8)
    steps[share > 1] = OVER
    steps[room <= 0] = NO_ROOM
    picture = steps[::-1].copy()

    # Macro outlines, one pixel wide, on the gcells that the edges cross
    grid_x, grid_y = dump["grid_x"], dump["grid_y"]
    rows = len(grid_y)
    for _, (left, bottom, right, top) in dump["macros"]:
        column_0 = int(np.searchsorted(grid_x, left, side="right") - 1)
        column_1 = int(np.searchsorted(grid_x, right - 1, side="right") - 1)
        row_0 = rows - 1 - int(np.searchsorted(grid_y, bottom, side="right") - 1)
        row_1 = rows - 1 - int(np.searchsorted(grid_y, top - 1, side="right") - 1)
        picture[row_1:row_0 + 1, column_0] = OUTLINE
        picture[row_1:row_0 + 1, column_1] = OUTLINE
        picture[row_1, column_0:column_1 + 1] = OUTLINE
        picture[row_0, column_0:column_1 + 1] = OUTLINE
    return picture


def draw(dumps, labels, results):
    margin, gap, title = 10, 16, 40
    rows, columns = len(dumps[0]["grid_y"]), len(dumps[0]["grid_x"])
    for dump in dumps:
        rows, columns = max(rows, len(dump["grid_y"])), max(columns, len(dump["grid_x"]))
    scale_height = 60
    width = 2 * margin + 2 * columns + gap
    height = margin + len(dumps) * (title + rows + gap) + scale_height
    image = np.full((height, width), PAPER, dtype=np.uint8)

    top = margin
    for dump, label, result in zip(dumps, labels, results):
        put_text(image, label, margin, top)
        for index, (direction, (demand, room, names)) in enumerate(direction_maps(dump).items()):
            left = margin + index * (columns + gap)
            worst = next(row for row in result if row["name"] == names)
            put_text(image, f"{names.replace('+', ' ')}: worst {100 * worst['worst']:.0f} "
                            f"({worst['worst_usage']:.0f}/{worst['worst_room']:.0f}), 90+ {worst['near_full']}, "
                            f"over {worst['over']}", left, top + 22, 10)
            picture = panel(dump, demand, room)
            image[top + title:top + title + picture.shape[0], left:left + picture.shape[1]] = picture
        top += title + rows + gap

    # Colour scale
    bar_width = 36
    left = margin
    for step in list(range(STEPS)) + [OVER, NO_ROOM]:
        image[top:top + 16, left:left + bar_width - 1] = step
        left += bar_width
    for percent in range(0, 100, 20):
        put_text(image, f"{percent}", margin + int(percent / 100 * STEPS * bar_width), top + 20, 10)
    put_text(image, "100", margin + STEPS * bar_width - 28, top + 20, 10)
    put_text(image, "over", margin + STEPS * bar_width + 1, top + 20, 10)
    put_text(image, "none", margin + (STEPS + 1) * bar_width + 1, top + 20, 10)
    put_text(image, "usage over capacity in percent per gcell, macros outlined", margin, top + 40, 12)
    return image


def write_png(path, image):
    colours = palette()

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    raw = b"".join(b"\x00" + row.tobytes() for row in image)
    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 3, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in colours)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw gcell congestion maps")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", action="append", default=[])
    parser.add_argument("dumps", nargs="+")
    arguments = parser.parse_args()
    labels = arguments.label + arguments.dumps[len(arguments.label):]

    try:
        dumps = [read_dump(path) for path in arguments.dumps]
    except (DumpError, ValueError, OSError) as error:
        print(f"congestion picture: refused: {error}", file=sys.stderr)
        return 1

    lines, results = [], []
    for dump, label in zip(dumps, labels):
        text, rows = report(dump, label)
        lines += text + [""]
        results.append(rows)
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))

    write_png(arguments.picture, draw(dumps, labels, results))
    print(f"congestion picture: {arguments.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
