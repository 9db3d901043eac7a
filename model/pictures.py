"""Seeded test pictures at the full picture width (four slices)."""

import random
from dataclasses import dataclass

MAX_VALUE = 1023


@dataclass
class Picture:
    width: int
    height: int
    chroma_format: int
    luma: list
    cb: list
    cr: list


def draw(rng, count):
    # random() alone is stable across Python versions for a given seed
    return int(rng.random() * count)


def subsample(planes, chroma_format):
    luma, cb, cr = planes
    rows = range(len(luma)) if chroma_format == 0 else range(0, len(luma), 2)
    return (luma,
            [cb[row][0::2] for row in rows],
            [cr[row][0::2] for row in rows])


def blank(width, height, value=0):
    return [[value] * width for _ in range(height)]


def noise_planes(rng, width, height):
    return tuple([[draw(rng, 1024) for _ in range(width)] for _ in range(height)]
                 for _ in range(3))


def gradient_planes(rng, width, height):
    planes = []
    for _ in range(3):
        base = 100 + draw(rng, 300)
        slope_x = draw(rng, 600) - 300
        slope_y = draw(rng, 400) - 200
        bowl = draw(rng, 200)
        centre = draw(rng, width)
        plane = []
        for y in range(height):
            row = []
            for x in range(width):
                distance = x - centre
                value = (base + slope_x * x // width + slope_y * y // max(height, 1)
                         + bowl * distance * distance // (width * width) * 4 + 200)
                row.append(max(0, min(MAX_VALUE, value)))
            plane.append(row)
        planes.append(plane)
    return tuple(planes)


def edge_planes(rng, width, height):
    planes = [blank(width, height, 512 + draw(rng, 200) - 100) for _ in range(3)]
    for _ in range(max(4, width // 48)):
        left = draw(rng, width)
        right = min(width, left + 2 + draw(rng, 60))
        top = draw(rng, height)
        bottom = min(height, top + 1 + draw(rng, height))
        colour = [draw(rng, 1024) for _ in range(3)]
        for plane, value in zip(planes, colour):
            for y in range(top, bottom):
                for x in range(left, right):
                    plane[y][x] = value
    return tuple(planes)


def palette_planes(rng, width, height):
    colours = [[draw(rng, 1024) for _ in range(3)] for _ in range(5)]
    planes = [blank(width, height) for _ in range(3)]
    for y in range(height):
        if y > 0 and draw(rng, 2) == 0:
            for plane in planes:
                plane[y] = list(plane[y - 1])
            continue
        x = 0
        while x < width:
            run = 2 * (1 + draw(rng, 6))
            colour = colours[draw(rng, len(colours))]
            for plane, value in zip(planes, colour):
                for position in range(x, min(width, x + run)):
                    plane[y][position] = value
            x += run
    return tuple(planes)


def texture_planes(rng, width, height):
    period = 2 * (2 + draw(rng, 4))
    tile = [[[draw(rng, 1024) for _ in range(period)] for _ in range(2)] for _ in range(3)]
    return tuple([[plane_tile[y % 2][x % period] for x in range(width)] for y in range(height)]
                 for plane_tile in tile)


GENERATORS = {
    "noise": noise_planes,
    "gradient": gradient_planes,
    "edges": edge_planes,
    "palette": palette_planes,
    "texture": texture_planes,
}

MIXED_KINDS = ("gradient", "edges", "palette", "texture")


def mixed_planes(rng, width, height, tile_width=32, tile_height=4):
    sources = [GENERATORS[kind](rng, width, height) for kind in MIXED_KINDS]
    planes = [blank(width, height) for _ in range(3)]
    for top in range(0, height, tile_height):
        for left in range(0, width, tile_width):
            source = sources[draw(rng, len(sources))]
            for component in range(3):
                for y in range(top, min(height, top + tile_height)):
                    row = planes[component][y]
                    row[left:left + tile_width] = source[component][y][left:left + tile_width]
    return tuple(planes)


def make_picture(kind, seed, width, height, chroma_format):
    rng = random.Random(seed)
    if kind == "mixed":
        planes = mixed_planes(rng, width, height)
    else:
        planes = GENERATORS[kind](rng, width, height)
    luma, cb, cr = subsample(planes, chroma_format)
    return Picture(width, height, chroma_format, luma, cb, cr)
