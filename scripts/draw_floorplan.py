#!/usr/bin/env python3
"""Floorplan picture of a routed level"""

import argparse
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as kdb
import numpy

import layout_text

FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"
GENERATOR = "scripts/draw_floorplan.py"

# Blocks to outline at each level: master, instance pattern, label, expected count, style
LEVELS = {
    "top": {
        "blocks": [
            ("prach_lane", r"g_lane\\?\[(\d+)\\?\]", "lane {}", 8, "lane"),
            ("fakeram_256x128", r"g_bank\\?\[(\d+)\\?\]", "bank {}", 8, "bank"),
        ],
        "power": ("M8", "M9"),
        "power_name": "power mesh",
        "fences": (r"pass_(\w+)", "pass-through {}"),
    },
    "lane": {
        "blocks": [
            ("fakeram_256x128", r"g_slot\\?\[(\d+)\\?\]", "tone slot {}", 2, "slot"),
            ("fakeram_256x64", r"g_bank\\?\[(\d+)\\?\]", "scratch bank {}", 2, "scratch"),
        ],
        "power": ("M5", "M6"),
        "power_name": "power straps",
        "fences": (r"(\w+)", "{}"),
    },
}

# The derivative's levels, drawn as the planned ones
LEVELS["lane_dual"] = LEVELS["lane"]
LEVELS["top_dual"] = dict(LEVELS["top"], blocks=[("prach_lane_dual",) + LEVELS["top"]["blocks"][0][1:],
                                                  LEVELS["top"]["blocks"][1]])

# Colours (RGB) and the opacity at full coverage
WHITE = (255, 255, 255)
DIE_FILL = (250, 250, 248)
DIE_EDGE = (90, 90, 90)
TEXT = (40, 40, 40)
CELLS = ((60, 110, 200), 0.35)
ROUTING = ((80, 80, 80), 0.25)
POWER = ((215, 120, 30), 0.10)
STYLES = {
    "lane": {"fill": ((60, 150, 70), 0.10), "edge": (30, 110, 45), "text": (20, 90, 35), "size": 24},
    "bank": {"fill": ((230, 150, 40), 0.45), "edge": (170, 95, 0), "text": (120, 60, 0), "size": 15},
    "scratch": {"fill": ((230, 150, 40), 0.45), "edge": (170, 95, 0), "text": (120, 60, 0), "size": 20},
    "slot": {"fill": ((60, 150, 70), 0.35), "edge": (30, 110, 45), "text": (20, 90, 35), "size": 20},
    "fence": {"fill": ((150, 70, 200), 0.12), "edge": (120, 50, 170), "text": (100, 35, 150), "size": 15},
}


def note(message):
    print(f"draw_floorplan: {message}", flush=True)


class DrawError(Exception):
    pass


# LEF and DEF input

def read_lefs(paths):
    """Return {macro: (width, height, class)} in um and {routing layer: default width} in um."""
    macros = {}
    widths = {}
    for path in paths:
        macro = None
        layer = None
        with layout_text.open_text(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    macros[macro] = [0.0, 0.0, ""]
                elif key == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif key == "END" and len(words) == 2 and words[1] in (macro, layer):
                    macro = None if words[1] == macro else macro
                    layer = None if words[1] == layer else layer
                elif macro and key == "CLASS" and not macros[macro][2]:
                    macros[macro][2] = " ".join(words[1:])
                elif macro and key == "SIZE":
                    macros[macro][0:2] = [float(words[1]), float(words[3])]
                elif layer and macro is None and key == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1])
    return {name: tuple(value) for name, value in macros.items()}, widths


def statements(lines, section):
    """Yield each statement of a DEF section as a list of words."""
    entry = []
    for line in lines:
        if line.startswith("END " + section):
            return
        words = line.split()
        if not words:
            continue
        entry.extend(words)
        if words[-1] == ";":
            yield entry
            entry = []
    raise DrawError(f"section {section} has no end")


ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def route_boxes(words, start, special, widths, units, sink):
    """Add the wire boxes (layer, x1, y1, x2, y2) of the routing that starts at words[start]."""
    count = len(words)
    index = start
    while index < count and (words[index] in ROUTE_START or words[index] == "NEW"):
        layer = words[index + 1]
        index += 2
        if special:
            width = int(words[index])
            index += 1
        else:
            width = round(widths.get(layer, 0.0) * units)
        half = width / 2
        points = []
        while index < count:
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half
                if points:
                    x0, y0, e0 = points[-1]
                    if y == y0:
                        sink.append((layer, min(x, x0) - (e0 if x >= x0 else extension), y - half,
                                     max(x, x0) + (extension if x >= x0 else e0), y + half))
                    else:
                        sink.append((layer, x - half, min(y, y0) - (e0 if y >= y0 else extension),
                                     x + half, max(y, y0) + (extension if y >= y0 else e0)))
                points.append((x, y, extension))
                index = end + 1
            elif word == "RECT":
                x0, y0 = points[-1][:2]
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                sink.append((layer, x0 + dx1, y0 + dy1, x0 + dx2, y0 + dy2))
                index += 7
            elif word == "VIRTUAL":
                end = words.index(")", index)
                values = words[index + 2:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y, half))
                index = end + 1
            elif word == "+":
                if words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                elif words[index + 1] in ROUTE_START:
                    index += 1
                    break
                else:
                    return
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word in ("NEW", ";"):
                break
            elif index + 1 < count and words[index + 1] == "DO":
                index += 8
            else:
                index += 1
        if index < count and words[index] == ";":
            return


def read_def(path, macros, widths, power_layers):
    """Return the die, macro instances, cell boxes, signal and power wire boxes and regions of a DEF."""
    design = {"name": None, "units": None, "die": None, "blocks": [], "cells": [], "signal": [], "power": [],
              "regions": {}, "layers": set()}
    with layout_text.open_text(path) as lines:
        for line in lines:
            if line.startswith("DESIGN "):
                design["name"] = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("REGIONS "):
                for words in statements(lines, "REGIONS"):
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    boxes = [tuple(numbers[k:k + 4]) for k in range(0, len(numbers) - 3, 4)]
                    design["regions"][words[1]] = boxes
            elif line.startswith("COMPONENTS "):
                read_components(lines, design, macros)
            elif line.startswith("SPECIALNETS "):
                wires = []
                for words in statements(lines, "SPECIALNETS"):
                    for index in range(1, len(words)):
                        if words[index] in ROUTE_START and words[index - 1] == "+":
                            route_boxes(words, index, True, widths, design["units"], wires)
                            break
                design["power"] = [wire for wire in wires if wire[0] in power_layers]
            elif line.startswith("NETS "):
                wires = []
                for words in statements(lines, "NETS"):
                    for index in range(1, len(words)):
                        if words[index] in ROUTE_START and words[index - 1] == "+":
                            route_boxes(words, index, False, widths, design["units"], wires)
                            break
                design["layers"] = {wire[0] for wire in wires}
                design["signal"] = [wire[1:] for wire in wires]
    if design["units"] is None or design["die"] is None:
        raise DrawError(f"{path} has no UNITS or DIEAREA")
    return design


def read_components(lines, design, macros):
    units = design["units"]
    for words in statements(lines, "COMPONENTS"):
        master = words[2]
        if master not in macros:
            raise DrawError(f"component {words[1]} of master {master} is in no LEF")
        width, height, kind = macros[master]
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            continue
        for index in range(3, len(words) - 5):
            if words[index] in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                break
        else:
            continue
        x, y = int(words[index + 2]), int(words[index + 3])
        orientation = words[index + 5]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + round(width * units), y + round(height * units))
        if kind.startswith("BLOCK"):
            design["blocks"].append((words[1], master, box))
        else:
            design["cells"].append(box)


# Drawing

class Canvas:
    """An RGB picture of the die with margins, drawn in um."""

    def __init__(self, die, units, width, header, footer, margin=14):
        self.units = units
        self.die = die
        self.scale = (width - 2 * margin) / (die[2] - die[0])
        self.left = margin
        self.top = header
        height = header + round((die[3] - die[1]) * self.scale) + footer
        self.image = numpy.empty((height, width, 3), numpy.float32)
        self.image[:] = WHITE

    def to_pixels(self, boxes):
        """Return the pixel columns and rows (x1, y1, x2, y2) of DEF boxes, y downwards."""
        boxes = numpy.asarray(boxes, numpy.float64).reshape(-1, 4)
        x1 = self.left + (boxes[:, 0] - self.die[0]) * self.scale
        x2 = self.left + (boxes[:, 2] - self.die[0]) * self.scale
        y1 = self.top + (self.die[3] - boxes[:, 3]) * self.scale
        y2 = self.top + (self.die[3] - boxes[:, 1]) * self.scale
        return numpy.stack([x1, y1, x2, y2], axis=1)

    def coverage(self, boxes, oversample=4):
        """Return the share of each pixel covered by the boxes, overlaps added."""
        height, width = self.image.shape[:2]
        result = numpy.zeros((height, width), numpy.float32)
        if len(boxes) == 0:
            return result
        pixels = self.to_pixels(boxes) * oversample
        columns, rows = width * oversample, height * oversample
        area = (pixels[:, 2] - pixels[:, 0]) * (pixels[:, 3] - pixels[:, 1])
        x1 = numpy.clip(numpy.floor(pixels[:, 0]), 0, columns).astype(numpy.int64)
        y1 = numpy.clip(numpy.floor(pixels[:, 1]), 0, rows).astype(numpy.int64)
        x2 = numpy.clip(numpy.maximum(numpy.ceil(pixels[:, 2]), x1 + 1), 0, columns).astype(numpy.int64)
        y2 = numpy.clip(numpy.maximum(numpy.ceil(pixels[:, 3]), y1 + 1), 0, rows).astype(numpy.int64)
        keep = (x2 > x1) & (y2 > y1)
        x1, y1, x2, y2, area = x1[keep], y1[keep], x2[keep], y2[keep], area[keep]

        # Spread each box's area evenly over the subpixels that it touches, so thin wires
        # keep their true share of the picture
        density = area / ((x2 - x1) * (y2 - y1))
        stride = columns + 1
        corners = numpy.concatenate([y1 * stride + x1, y1 * stride + x2, y2 * stride + x1, y2 * stride + x2])
        weights = numpy.concatenate([density, -density, -density, density])
        steps = numpy.bincount(corners, weights, minlength=(rows + 1) * stride).reshape(rows + 1, stride)
        fine = numpy.cumsum(numpy.cumsum(steps, axis=0), axis=1)[:rows, :columns]
        result[:] = fine.reshape(height, oversample, width, oversample).mean(axis=(1, 3))
        return result

    def paint(self, mask, colour, opacity=1.0, steps=0):
        mask = numpy.clip(mask, 0.0, 1.0)
        if steps:
            mask = numpy.round(mask * steps) / steps
        alpha = mask[:, :, None] * opacity
        self.image *= 1.0 - alpha
        self.image += alpha * numpy.asarray(colour, numpy.float32)

    def blur(self, mask, radius_um):
        """Return a mask averaged over a square of about twice the radius."""
        radius = max(1, round(radius_um * self.units * self.scale))
        for axis in (0, 1):
            padded = numpy.concatenate([numpy.zeros_like(numpy.take(mask, [0], axis)), mask], axis)
            total = numpy.cumsum(padded, axis, dtype=numpy.float64)
            size = mask.shape[axis]
            upper = numpy.take(total, numpy.minimum(numpy.arange(size) + radius + 1, size), axis)
            lower = numpy.take(total, numpy.maximum(numpy.arange(size) - radius, 0), axis)
            mask = ((upper - lower) / (2 * radius + 1)).astype(numpy.float32)
        return mask

    def frame(self, box, thickness, dash=0):
        """Return a mask of a rectangle's edge, drawn inside the box, dashed if dash > 0."""
        height, width = self.image.shape[:2]
        mask = numpy.zeros((height, width), numpy.float32)
        x1, y1, x2, y2 = (int(round(value)) for value in self.to_pixels([box])[0])
        x1, y1 = max(x1, 0), max(y1, 0)
        x2, y2 = min(x2, width), min(y2, height)
        mask[y1:y1 + thickness, x1:x2] = 1
        mask[y2 - thickness:y2, x1:x2] = 1
        mask[y1:y2, x1:x1 + thickness] = 1
        mask[y1:y2, x2 - thickness:x2] = 1
        if dash:
            rows, columns = numpy.indices((height, width))
            mask *= ((rows + columns) // dash) % 2 == 0
        return mask

    def fill(self, box):
        height, width = self.image.shape[:2]
        mask = numpy.zeros((height, width), numpy.float32)
        x1, y1, x2, y2 = (int(round(value)) for value in self.to_pixels([box])[0])
        mask[max(y1, 0):max(y2, 0), max(x1, 0):max(x2, 0)] = 1
        return mask

    def text(self, font, string, size, colour, centre=None, corner=None, rotate=False, halo=2):
        """Draw a string centred on a pixel (x, y) or with its top left corner at one."""
        glyphs = font.render(string, size)
        if rotate:
            glyphs = numpy.rot90(glyphs)
        height, width = glyphs.shape
        if centre is not None:
            x, y = round(centre[0] - width / 2), round(centre[1] - height / 2)
        else:
            x, y = corner
        self.stamp(glyphs, x, y, halo, colour)
        return width, height

    def stamp(self, glyphs, x, y, halo, colour):
        pad = halo + 1
        mask = numpy.zeros((glyphs.shape[0] + 2 * pad, glyphs.shape[1] + 2 * pad), numpy.float32)
        mask[pad:-pad, pad:-pad] = glyphs
        around = mask.copy()
        for dy in range(-halo, halo + 1):
            for dx in range(-halo, halo + 1):
                if dx * dx + dy * dy <= halo * halo:
                    around = numpy.maximum(around, numpy.roll(numpy.roll(mask, dy, 0), dx, 1))
        height, width = self.image.shape[:2]
        x0, y0 = x - pad, y - pad
        region = (slice(max(y0, 0), min(y0 + mask.shape[0], height)), slice(max(x0, 0), min(x0 + mask.shape[1], width)))
        local = (slice(region[0].start - y0, region[0].stop - y0), slice(region[1].start - x0, region[1].stop - x0))
        for layer, tone, opacity in ((around[local], WHITE, 0.85), (mask[local], colour, 1.0)):
            alpha = numpy.clip(layer, 0, 1)[:, :, None] * opacity
            self.image[region] = self.image[region] * (1 - alpha) + alpha * numpy.asarray(tone, numpy.float32)


class Font:
    """Glyph outlines of a TrueType font, drawn through KLayout's polygon rasterizer."""

    def __init__(self, path):
        with open(path, "rb") as source:
            self.data = data = source.read()
        tables = {}
        for index in range(struct.unpack_from(">H", data, 4)[0]):
            tag, _, offset, _ = struct.unpack_from(">4sIII", data, 12 + 16 * index)
            tables[tag.decode("latin-1")] = offset
        self.units = struct.unpack_from(">H", data, tables["head"] + 18)[0]
        long_offsets = struct.unpack_from(">h", data, tables["head"] + 50)[0]
        glyphs = struct.unpack_from(">H", data, tables["maxp"] + 4)[0]
        self.ascent, self.descent = struct.unpack_from(">hh", data, tables["hhea"] + 4)
        metrics = struct.unpack_from(">H", data, tables["hhea"] + 34)[0]
        self.advances = [struct.unpack_from(">H", data, tables["hmtx"] + 4 * index)[0] for index in range(metrics)]
        if long_offsets:
            self.offsets = struct.unpack_from(f">{glyphs + 1}I", data, tables["loca"])
        else:
            self.offsets = [2 * value for value in struct.unpack_from(f">{glyphs + 1}H", data, tables["loca"])]
        self.glyf = tables["glyf"]
        self.characters = self.read_cmap(tables["cmap"])

    def read_cmap(self, base):
        data = self.data
        for index in range(struct.unpack_from(">H", data, base + 2)[0]):
            platform, encoding, offset = struct.unpack_from(">HHI", data, base + 4 + 8 * index)
            table = base + offset
            if (platform, encoding) in ((3, 1), (0, 3)) and struct.unpack_from(">H", data, table)[0] == 4:
                break
        else:
            raise DrawError("the font has no Unicode character map of format 4")
        segments = struct.unpack_from(">H", data, table + 6)[0] // 2
        ends = struct.unpack_from(f">{segments}H", data, table + 14)
        starts = struct.unpack_from(f">{segments}H", data, table + 16 + 2 * segments)
        deltas = struct.unpack_from(f">{segments}h", data, table + 16 + 4 * segments)
        range_base = table + 16 + 6 * segments
        ranges = struct.unpack_from(f">{segments}H", data, range_base)
        characters = {}
        for code in range(32, 256):
            for segment in range(segments):
                if ends[segment] < code:
                    continue
                if starts[segment] <= code:
                    if ranges[segment] == 0:
                        glyph = (code + deltas[segment]) & 0xFFFF
                    else:
                        address = range_base + 2 * segment + ranges[segment] + 2 * (code - starts[segment])
                        glyph = struct.unpack_from(">H", data, address)[0]
                        glyph = (glyph + deltas[segment]) & 0xFFFF if glyph else 0
                    characters[chr(code)] = glyph
                break
        return characters

    def advance(self, glyph):
        return self.advances[min(glyph, len(self.advances) - 1)]

    def contours(self, glyph):
        """Return the outline of a glyph as lists of (x, y, on curve) in font units."""
        data = self.data
        start = self.glyf + self.offsets[glyph]
        if self.offsets[glyph] == self.offsets[glyph + 1]:
            return []
        count = struct.unpack_from(">h", data, start)[0]
        if count < 0:
            return self.composite(start + 10)
        ends = struct.unpack_from(f">{count}H", data, start + 10)
        points = ends[-1] + 1
        position = start + 10 + 2 * count
        position += 2 + struct.unpack_from(">H", data, position)[0]
        flags = []
        while len(flags) < points:
            flag = data[position]
            position += 1
            flags.append(flag)
            if flag & 8:
                flags.extend([flag] * data[position])
                position += 1
        coordinates = []
        for short, same in ((2, 16), (4, 32)):
            value = 0
            values = []
            for flag in flags:
                if flag & short:
                    step = data[position]
                    position += 1
                    value += step if flag & same else -step
                elif not flag & same:
                    value += struct.unpack_from(">h", data, position)[0]
                    position += 2
                values.append(value)
            coordinates.append(values)
        outline = []
        first = 0
        for end in ends:
            outline.append([(coordinates[0][k], coordinates[1][k], flags[k] & 1) for k in range(first, end + 1)])
            first = end + 1
        return outline

    def composite(self, position):
        data = self.data
        outline = []
        while True:
            flags, glyph = struct.unpack_from(">HH", data, position)
            position += 4
            if flags & 1:
                dx, dy = struct.unpack_from(">hh", data, position)
                position += 4
            else:
                dx, dy = struct.unpack_from(">bb", data, position)
                position += 2
            xx, xy, yx, yy = 1.0, 0.0, 0.0, 1.0
            if flags & 8:
                xx = yy = struct.unpack_from(">h", data, position)[0] / 16384
                position += 2
            elif flags & 0x40:
                xx, yy = (value / 16384 for value in struct.unpack_from(">hh", data, position))
                position += 4
            elif flags & 0x80:
                xx, xy, yx, yy = (value / 16384 for value in struct.unpack_from(">hhhh", data, position))
                position += 8
            for contour in self.contours(glyph):
                outline.append([(xx * x + yx * y + dx, xy * x + yy * y + dy, on) for x, y, on in contour])
            if not flags & 0x20:
                return outline

    @staticmethod
    def flatten(contour, steps=6):
        """Return the polygon of a contour of quadratic curves."""
        if not any(on for _, _, on in contour):
            (x0, y0, _), (x1, y1, _) = contour[0], contour[1]
            contour = [((x0 + x1) / 2, (y0 + y1) / 2, 1)] + contour[1:] + contour[:1]
        first = next(k for k, point in enumerate(contour) if point[2])
        ring = contour[first:] + contour[:first] + [contour[first]]
        polygon = [ring[0][:2]]
        control = None
        for x, y, on in ring[1:]:
            if on or control is not None:
                end = (x, y) if on else ((control[0] + x) / 2, (control[1] + y) / 2)
                if control is None:
                    polygon.append(end)
                else:
                    x0, y0 = polygon[-1]
                    for step in range(1, steps + 1):
                        t = step / steps
                        polygon.append(((1 - t) ** 2 * x0 + 2 * t * (1 - t) * control[0] + t * t * end[0],
                                        (1 - t) ** 2 * y0 + 2 * t * (1 - t) * control[1] + t * t * end[1]))
                control = None if on else (x, y)
            else:
                control = (x, y)
        return polygon

    def render(self, string, size):
        """Return the coverage of a string set at an em of size pixels, rows downwards."""
        fine = 64
        factor = size * fine / self.units
        outer, holes = kdb.Region(), kdb.Region()
        pen = 0
        for character in string:
            glyph = self.characters.get(character, 0)
            for contour in self.contours(glyph):
                polygon = self.flatten(contour)
                points = [kdb.Point(round((pen + x) * factor), round((y - self.descent) * factor)) for x, y in polygon]
                area = sum(a.x * b.y - b.x * a.y for a, b in zip(points, points[1:] + points[:1]))
                (holes if area > 0 else outer).insert(kdb.Polygon(points))
            pen += self.advance(glyph)
        shape = outer.merged() - holes
        columns = int(numpy.ceil(pen * factor / fine)) + 1
        rows = int(numpy.ceil((self.ascent - self.descent) * factor / fine)) + 1
        coverage = numpy.array(shape.rasterize(kdb.Point(0, 0), kdb.Vector(fine, fine), columns, rows))
        return (coverage / (fine * fine))[::-1].astype(numpy.float32)


def write_png(path, image, notes):
    """Write an RGB picture as PNG, indexed when it holds at most 256 colours."""
    pixels = numpy.clip(numpy.round(image), 0, 255).astype(numpy.uint8)
    height, width = pixels.shape[:2]
    packed = (pixels[:, :, 0].astype(numpy.uint32) << 16) | (pixels[:, :, 1].astype(numpy.uint32) << 8) | pixels[:, :, 2]
    colours, indices, counts = numpy.unique(packed, return_inverse=True, return_counts=True)

    # Keep the 256 commonest colours and map the rest, mostly edges of text, to the nearest
    if len(colours) > 256:
        common = colours[numpy.argsort(counts)[-256:]]
        split = numpy.stack([common >> 16, (common >> 8) & 255, common & 255], axis=1).astype(numpy.int32)
        wanted = numpy.stack([colours >> 16, (colours >> 8) & 255, colours & 255], axis=1).astype(numpy.int32)
        nearest = numpy.concatenate([((part[:, None, :] - split[None]) ** 2).sum(axis=2).argmin(axis=1)
                                     for part in numpy.array_split(wanted, max(1, len(wanted) // 4096))])
        indices = nearest[indices.reshape(-1)]
        colours = common
    if len(colours) <= 256:
        depth, kind = 8, 3
        rows = indices.reshape(height, width).astype(numpy.uint8)
        palette = numpy.stack([colours >> 16, (colours >> 8) & 255, colours & 255], axis=1).astype(numpy.uint8)
        bytes_per_pixel = 1
    else:
        depth, kind = 8, 2
        rows = pixels.reshape(height, width * 3)
        palette = None
        bytes_per_pixel = 3

    # Choose each row's filter by the least sum of its bytes, as most encoders do
    current = rows.astype(numpy.int16)
    left = numpy.zeros_like(current)
    left[:, bytes_per_pixel:] = current[:, :-bytes_per_pixel]
    above = numpy.zeros_like(current)
    above[1:] = current[:-1]
    corner = numpy.zeros_like(current)
    corner[1:, bytes_per_pixel:] = current[:-1, :-bytes_per_pixel]
    estimate = left + above - corner
    distance_left, distance_above, distance_corner = (numpy.abs(estimate - value) for value in (left, above, corner))
    paeth = numpy.where((distance_left <= distance_above) & (distance_left <= distance_corner), left,
                        numpy.where(distance_above <= distance_corner, above, corner))
    candidates = numpy.stack([current, current - left, current - above, current - (left + above) // 2,
                              current - paeth]).astype(numpy.uint8)
    signed = candidates.astype(numpy.int8).astype(numpy.int32)
    choice = numpy.abs(signed).sum(axis=2).argmin(axis=0)
    filtered = candidates[choice, numpy.arange(height)]
    raw = numpy.concatenate([choice.astype(numpy.uint8)[:, None], filtered], axis=1).tobytes()

    def chunk(kind_name, body):
        return struct.pack(">I", len(body)) + kind_name + body + struct.pack(">I", zlib.crc32(kind_name + body))

    parts = [b"\x89PNG\r\n\x1a\n", chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, depth, kind, 0, 0, 0))]
    for key, value in notes:
        parts.append(chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1")))
    if palette is not None:
        parts.append(chunk(b"PLTE", palette.tobytes()))
    parts.append(chunk(b"IDAT", zlib.compress(raw, 9)))
    parts.append(chunk(b"IEND", b""))
    with open(path, "wb") as output:
        output.write(b"".join(parts))


def scale_length(die_width_um):
    """Return a round length near a fifth of the die's width."""
    target = die_width_um / 5
    magnitude = 10 ** int(numpy.floor(numpy.log10(target)))
    return max(step * magnitude for step in (1, 2, 5) if step * magnitude <= target)


def layer_span(layers):
    numbers = sorted(int(name[1:]) for name in layers if re.fullmatch(r"M\d+", name))
    return f"M{numbers[0]}-M{numbers[-1]}" if numbers else "none"


def label_blocks(design, rules):
    """Return (label, style, box) for every block, and fail on a block that no rule names."""
    labelled = []
    counts = [0] * len(rules)
    for name, master, box in design["blocks"]:
        for number, (rule_master, pattern, label, _, style) in enumerate(rules):
            match = re.search(pattern, name)
            if master == rule_master and match:
                labelled.append((label.format(match.group(1)), style, box))
                counts[number] += 1
                break
        else:
            raise DrawError(f"block {name} ({master}) matches no label rule")
    for count, (master, _, label, expected, _) in zip(counts, rules):
        if count != expected:
            raise DrawError(f"found {count} blocks labelled '{label}' ({master}), not {expected}")
    return sorted(labelled)


def draw(args):
    level = LEVELS[args.level]
    lefs = [os.path.join(layout_text.PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + layout_text.kit_lefs()
    lefs += args.lef
    macros, widths = read_lefs(lefs)
    note(f"read {len(macros)} macros and {len(widths)} routing layers from {len(lefs)} LEF files")

    started = time.time()
    note(f"reading {args.design}")
    design = read_def(args.design, macros, widths, level["power"])
    note(f"{len(design['blocks'])} blocks, {len(design['cells'])} cells, {len(design['signal'])} signal wires, "
         f"{len(design['power'])} power wires in {time.time() - started:.0f} s")
    if not design["signal"]:
        raise DrawError(f"{args.design} holds no signal routing")
    if not design["power"]:
        raise DrawError(f"{args.design} holds no power wires on {', '.join(level['power'])}")
    regions = design["regions"]
    if args.regions:
        note(f"reading the fences of {args.regions}")
        regions = read_def(args.regions, macros, widths, ())["regions"]
        if not regions:
            raise DrawError(f"{args.regions} holds no REGIONS")
    blocks = label_blocks(design, level["blocks"])
    font = Font(args.font)

    # Lay out the picture: a title above the die, a legend and scale bar below it
    units = design["units"]
    die = design["die"]
    canvas = Canvas(die, units, args.width, header=36, footer=44)
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    note(f"die {die_width:.3f} x {die_height:.3f} um at {canvas.scale * units:.3f} pixels a um")

    # Shade the die, blocks, routing, cells, power wires and fences, bottom up
    canvas.paint(canvas.fill(die), DIE_FILL)
    for _, style, box in blocks:
        colour, opacity = STYLES[style]["fill"]
        canvas.paint(canvas.fill(box), colour, opacity)
    signal = numpy.asarray(design["signal"], numpy.float64)
    canvas.paint(numpy.sqrt(numpy.clip(canvas.coverage(signal), 0, 1)), *ROUTING, steps=8)
    canvas.paint(canvas.blur(canvas.coverage(design["cells"]), 1.0), *CELLS, steps=8)
    power = numpy.asarray([wire[1:] for wire in design["power"]], numpy.float64)
    canvas.paint(canvas.coverage(power), *POWER, steps=4)
    fence = STYLES["fence"]
    for boxes in regions.values():
        for box in boxes:
            canvas.paint(canvas.fill(box), *fence["fill"])
            canvas.paint(canvas.frame(box, 2, dash=6), fence["edge"])

    # Outline and label the blocks and fences
    canvas.paint(canvas.frame(die, 1), DIE_EDGE)
    for label, style, box in blocks:
        canvas.paint(canvas.frame(box, 2), STYLES[style]["edge"])
    for label, style, box in blocks:
        place_label(canvas, font, label, STYLES[style], box)
    pattern, label = level["fences"]
    for name, boxes in sorted(regions.items()):
        match = re.fullmatch(pattern, name)
        place_label(canvas, font, label.format(match.group(1)) if match else name, fence, boxes[0])

    # Title, legend and scale bar
    title = f"{args.title or design['name']}   {die_width:.1f} \u00d7 {die_height:.1f} \u00b5m"
    canvas.text(font, title, 17, TEXT, corner=(canvas.left, 9), halo=0)
    legend = [("standard cells", CELLS), (f"signal routing, {layer_span(design['layers'])}", ROUTING),
              (f"{level['power_name']}, {' and '.join(level['power'])}", POWER)]
    if regions:
        legend.append(("fence", (fence["edge"], 1.0)))
    base = canvas.top + round(die_height * units * canvas.scale) + 14
    x = canvas.left
    for text, (colour, opacity) in legend:
        swatch = numpy.zeros(canvas.image.shape[:2], numpy.float32)
        swatch[base + 2:base + 16, x:x + 22] = 1
        canvas.paint(swatch, colour, min(1.0, opacity * 2))
        width, _ = canvas.text(font, text, 14, TEXT, corner=(x + 28, base), halo=0)
        x += width + 60
    length = scale_length(die_width)
    bar = round(length * units * canvas.scale)
    right = args.width - canvas.left
    mask = numpy.zeros(canvas.image.shape[:2], numpy.float32)
    mask[base + 12:base + 16, right - bar:right] = 1
    mask[base + 4:base + 16, right - bar:right - bar + 2] = 1
    mask[base + 4:base + 16, right - 2:right] = 1
    canvas.paint(mask, TEXT)
    glyphs = font.render(f"{length:g} \u00b5m", 14)
    canvas.stamp(glyphs, right - bar - glyphs.shape[1] - 10, base, 0, TEXT)

    notes = [("Software", GENERATOR),
             ("Description", f"Generated by {GENERATOR} from {os.path.basename(args.design)} of {design['name']}, "
                             "redrawn by make images")]
    write_png(args.out, canvas.image, notes)
    note(f"wrote {args.out}, {canvas.image.shape[1]} x {canvas.image.shape[0]} pixels, "
         f"{os.path.getsize(args.out) // 1024} kB")


def place_label(canvas, font, label, style, box):
    """Centre a label in a box, turned to read upwards when the box is too narrow for it."""
    x1, y1, x2, y2 = canvas.to_pixels([box])[0]
    room_x, room_y = x2 - x1 - 8, y2 - y1 - 8
    size = style["size"]
    while size > 9:
        glyphs = font.render(label, size)
        if glyphs.shape[1] <= room_x and glyphs.shape[0] <= room_y:
            rotate = False
            break
        if glyphs.shape[1] <= room_y and glyphs.shape[0] <= room_x:
            rotate = True
            break
        size -= 1
    else:
        raise DrawError(f"label '{label}' does not fit its block")
    canvas.text(font, label, size, style["text"], centre=((x1 + x2) / 2, (y1 + y2) / 2), rotate=rotate)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--design", required=True, help="the level's final DEF")
    parser.add_argument("--regions", help="a DEF that still holds the fences, if the final one has none")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, beside the kit's")
    parser.add_argument("--title", help="title above the picture, by default the design's name")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--font", default=FONT, help="TrueType font of the labels")
    args = parser.parse_args()
    try:
        draw(args)
    except (DrawError, layout_text.InputError, OSError, ValueError, IndexError) as error:
        note(f"failed: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
