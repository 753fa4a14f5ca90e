#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hoc_model as hm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEED = 20240611
EDGE_NAMES = {0: "none", 1: "W", 2: "E", 4: "N", 8: "S", 5: "NW", 6: "NE", 9: "SW", 10: "SE"}


@dataclass
class Tile:
    tag: int
    column: int
    row: int
    settings: hm.Settings
    scene: object
    edges: int = 0
    beats: list = None
    inputs: object = None
    result: object = None


def band(near, far):
    return (far << 16) | near


def channels(first, second, third):
    return first | (second << 8) | (third << 16)


# scenes

def capsule(xx, yy, start, end, radius):
    ax, ay = start
    bx, by = end
    dx, dy = bx - ax, by - ay
    t = np.clip(((xx - ax) * dx + (yy - ay) * dy) / (dx * dx + dy * dy), 0.0, 1.0)
    return np.hypot(xx - ax - t * dx, yy - ay - t * dy) - radius


def hand_distance(width, height, centre, size, angle):
    """Signed distance to a palm with four fingers and a thumb, negative inside."""
    yy, xx = np.mgrid[0:height, 0:width] + 0.5
    cx, cy = centre
    distance = np.hypot(xx - cx, yy - cy) - size
    for spread in (-0.45, -0.15, 0.15, 0.45):
        direction = angle + spread
        start = (cx + 0.6 * size * np.sin(direction), cy - 0.6 * size * np.cos(direction))
        end = (cx + 2.1 * size * np.sin(direction), cy - 2.1 * size * np.cos(direction))
        distance = np.minimum(distance, capsule(xx, yy, start, end, 0.28 * size))
    direction = angle - 1.3
    start = (cx + 0.5 * size * np.sin(direction), cy - 0.5 * size * np.cos(direction))
    end = (cx + 1.6 * size * np.sin(direction), cy - 1.6 * size * np.cos(direction))
    distance = np.minimum(distance, capsule(xx, yy, start, end, 0.3 * size))
    end = (cx - 4.0 * size * np.sin(angle), cy + 4.0 * size * np.cos(angle))
    return np.minimum(distance, capsule(xx, yy, (cx, cy), end, 0.75 * size))


def edge_distance(width, height, crossing, slope, wiggle):
    """Signed distance to a wavy, nearly horizontal hand edge through the crossing point, hand on the north side."""
    yy, xx = np.mgrid[0:height, 0:width] + 0.5
    x0, y0 = crossing
    return (yy - y0 - slope * (xx - x0) + wiggle * np.sin(xx / 2.5)) / np.hypot(1.0, slope)


def soft_mask(distance, width=2.0):
    return np.clip(np.rint(127.5 - distance * 127.5 / width), 0, 255).astype(np.int64)


def scene(rng, distance, previous, hand_depth=(400, 600), band_edges=(), softness=2.0):
    """Luma, depth (mm) and last mask of a frame, with the last mask drawn from the previous hand if given."""
    height, width = distance.shape
    yy, xx = np.mgrid[0:height, 0:width]
    inside = distance < 0

    background_luma = 70 + 35 * np.sin(xx / 5.0) * np.cos(yy / 7.0) + rng.normal(0, 12, distance.shape)
    hand_luma = 175 + 25 * np.sin((xx + 2 * yy) / 3.0) + rng.normal(0, 10, distance.shape)
    luma = np.clip(np.rint(np.where(inside, hand_luma, background_luma)), 0, 255).astype(np.int64)

    background_depth = 900 + 1600 * yy / max(height - 1, 1) + rng.normal(0, 20, distance.shape)
    ramp = hand_depth[0] + (hand_depth[1] - hand_depth[0]) * xx / max(width - 1, 1)
    hand_depth_map = ramp + rng.normal(0, 6, distance.shape)
    depth = np.clip(np.rint(np.where(inside, hand_depth_map, background_depth)), 0, 0xFFFF).astype(np.int64)

    # a shelf crossing the far end of the band in one corner
    shelf = (~inside) & (xx + yy < min(width, height) // 3)
    depth[shelf] = 640 + 12 * (xx[shelf] + yy[shelf])

    # exact band limits sprinkled over the frame
    if band_edges:
        picks = rng.random(distance.shape) < 0.04
        depth[picks] = rng.choice(np.array(band_edges), int(picks.sum()))

    last = np.zeros(distance.shape, dtype=np.int64) if previous is None else soft_mask(previous, softness)
    return luma, depth, last


def isp_beats(scene_arrays, column, row):
    luma, depth, last = scene_arrays
    height, width = luma.shape
    beats = []
    for k in range(hm.ISP_BEATS):
        x = column * hm.TILE + k % hm.SIDE - hm.HALO
        y = row * hm.TILE + k // hm.SIDE - hm.HALO
        if 0 <= x < width and 0 <= y < height:
            beats.append(hm.isp_word(luma[y][x], depth[y][x], last[y][x]))
        else:
            beats.append(0)
    return beats


def frame_edges(scene_arrays, column, row):
    height, width = scene_arrays[0].shape
    edges = 0
    if column == 0:
        edges |= hm.WEST
    if (column + 1) * hm.TILE == width:
        edges |= hm.EAST
    if row == 0:
        edges |= hm.NORTH
    if (row + 1) * hm.TILE == height:
        edges |= hm.SOUTH
    return edges


def prepare(tiles):
    for tile in tiles:
        tile.edges = frame_edges(tile.scene, tile.column, tile.row)
        tile.beats = isp_beats(tile.scene, tile.column, tile.row)
        luma, depth, last = hm.split_isp(tile.beats)
        tile.inputs = hm.convert_input(luma, depth, last, tile.settings)


# networks

def draw_weights(rng, shape, spread=40.0, extremes=0.01):
    weights = np.rint(rng.normal(0, spread, shape))
    extremes = rng.random(shape) < extremes
    weights[extremes] = rng.choice([-128, 127], int(extremes.sum()))
    return np.clip(weights, -128, 127).astype(np.int64)


def scale_shift(multiplier, rng, coarse=False):
    """SCALE and SHIFT for a multiplier, with a random shift between 5 bits of precision and the most."""
    high = 31
    while high > 0 and round(multiplier * 2 ** high) > 0xFFFF:
        high -= 1
    low = high
    while low > 0 and round(multiplier * 2 ** (low - 1)) >= (2 if coarse else 32):
        low -= 1

    # a coarse SCALE of 2 or 3 keeps SHIFT small, so rounding ties are frequent
    shift = low if coarse else int(rng.integers(low, high + 1))
    return max(1, min(0xFFFF, round(multiplier * 2 ** shift))), shift


def layer_activations(network, tiles, layer):
    if layer == 0:
        return [tile.inputs for tile in tiles]
    activations = []
    for tile in tiles:
        _, outputs = hm.run_network(network, tile.inputs, tile.settings.counts, tile.edges)
        activations.append(outputs[layer - 1])
    return activations


def calibrate(network, tiles, layer, rng, fixed=(), positive_bias=False, logit_span=230.0, coarse=False):
    """Sets bias, SCALE and SHIFT of one layer from its accumulators over the case's tiles."""
    activations = layer_activations(network, tiles, layer)
    weights = network.weights[layer]
    outputs = weights.shape[0]
    sums = [hm.convolve(a, weights, np.zeros(outputs, dtype=np.int64)) for a in activations]

    for co in range(outputs):
        if co in fixed:
            continue
        pools = []
        for tile, total in zip(tiles, sums):
            if layer < 3 and co >= tile.settings.counts[layer]:
                continue
            if layer < 3:
                inside = ~hm.outside_frame(layer + 1, total.shape[0], tile.edges)
                pools.append(total[..., co][inside])
            else:
                pools.append(total[..., co].reshape(-1))
        if not pools:
            pools = [total[..., co].reshape(-1) for total in sums]
        values = np.concatenate(pools).astype(np.float64)
        low, middle, high = np.percentile(values, [2, 50, 98])
        width = max(high - low, 16.0)

        if layer < 3:
            bias = -middle + rng.normal(0, 0.25) * width
            if positive_bias:
                bias = max(abs(bias), 0.1 * width)
            top = np.percentile(values + bias, 99)
            multiplier = 110.0 / max(top, 0.2 * width)
            if positive_bias:
                bias = max(bias, 1.5 / multiplier)
        else:
            bias = -(low + high) / 2.0
            multiplier = logit_span / width

        scale, shift = scale_shift(multiplier, rng, coarse)
        network.bias[layer][co] = int(round(bias))
        network.scale[layer][co] = scale
        network.shift[layer][co] = shift


def random_network(rng, tiles, positive_bias=False, small_logits=False):
    network = hm.Network.empty()
    for layer in range(3):
        network.weights[layer][...] = draw_weights(rng, network.weights[layer].shape)
        calibrate(network, tiles, layer, rng, positive_bias=positive_bias and layer == 0)
    spread = 4.0 if small_logits else 40.0
    network.weights[3][...] = draw_weights(rng, network.weights[3].shape, spread, extremes=0.0 if small_logits else 0.01)
    calibrate(network, tiles, 3, rng, coarse=small_logits)
    return network


def seam_network(rng, tiles):
    """Channel 0 of every layer smooths the in-band luma, so a tile full of hand saturates the mask."""
    network = hm.Network.empty()
    for layer in range(3):
        network.weights[layer][...] = draw_weights(rng, network.weights[layer].shape, spread=25.0)
        network.weights[layer][0] = 0
        network.weights[layer][:, 0] = 0
        network.weights[layer][0, 0] = 3 if layer == 0 else 4
        network.bias[layer][0] = 0
        network.scale[layer][0], network.shift[layer][0] = (2427, 16) if layer == 0 else (1820, 16)
        calibrate(network, tiles, layer, rng, fixed={0})
    network.weights[3][...] = draw_weights(rng, network.weights[3].shape, spread=0.7, extremes=0.0)
    network.weights[3][0, 0] = 8
    calibrate(network, tiles, 3, rng, logit_span=400.0)
    return network


def add_spare_bits(words, rng):
    """Fills the bytes and bits that the weight memory layout leaves unused."""
    for address in range(72):
        words[address] |= (int(rng.integers(1, 256)) << 24) | (int(rng.integers(1, 256)) << 56)
    for address in range(hm.PARAMETER_WORDS, hm.LAYER4_PARAMETER + 1):
        words[address] |= int(rng.integers(1, 1 << 11)) << 53
    return words


# pixel tiles

def pixel_beats(rng):
    count = hm.PIXEL_BEATS * 2
    passthrough = rng.integers(0, 1024, (count, 3))
    spare = rng.integers(0, 4, count)
    choice = rng.random(count)
    alpha = np.where(choice < 0.2, 0, np.where(choice < 0.4, 1023, rng.integers(0, 1024, count)))
    colour = np.floor(rng.random((count, 3)) * (alpha[:, None] + 1)).astype(np.int64)
    loose = rng.random(count) < 0.05
    colour[loose] = rng.integers(0, 1024, (int(loose.sum()), 3))

    pass_list = []
    virt_list = []
    for b in range(hm.PIXEL_BEATS):
        pass_word = 0
        virt_word = 0
        for p in range(2):
            i = 2 * b + p
            pass_word |= (hm.pass_word(*passthrough[i]) | (int(spare[i]) << 30)) << (32 * p)
            virt_word |= hm.virt_word(*colour[i], alpha[i]) << (40 * p)
        pass_list.append(pass_word)
        virt_list.append(virt_word)
    return pass_list, virt_list


# cases

def case_full16(rng):
    width, height = 96, 64
    distance = hand_distance(width, height, (47, 33), 9.0, 0.25)
    previous = hand_distance(width, height, (44, 35), 9.0, 0.2)
    frame = scene(rng, distance, previous, band_edges=(299, 300, 700, 701))
    settings = hm.Settings(band=band(300, 700), depth=2, channels=channels(16, 16, 16), blend=8)
    places = [(1, 1), (2, 1), (2, 2), (3, 1)]
    tiles = [Tile(tag, column, row, settings, frame) for tag, (column, row) in zip((0xFE, 0xFF, 0x00, 0x01), places)]
    prepare(tiles)
    return tiles, random_network(rng, tiles, small_logits=True)


def case_edges8(rng):
    size = 48
    hands = [((17, 19), 6.0, -0.7), ((33, 30), 5.0, 2.2), ((41, 9), 3.5, 0.9), ((8, 41), 3.5, -2.4)]
    distance = np.min([hand_distance(size, size, *hand) for hand in hands], axis=0)
    previous = np.min([hand_distance(size, size, (x + 1.5, y - 1.0), *rest) for (x, y), *rest in hands], axis=0)
    frame = scene(rng, distance, previous, band_edges=(249, 250, 300, 700, 760, 761))
    plan = [
        ((1, 1), 300, 700, 2, 0),
        ((0, 1), 250, 650, 1, 8),
        ((2, 1), 350, 800, 3, 15),
        ((1, 0), 200, 600, 0, 4),
        ((1, 2), 320, 760, 4, 12),
        ((0, 0), 0, 0xFFFF, 8, 2),
        ((2, 0), 280, 720, 5, 10),
        ((0, 2), 380, 900, 6, 6),
        ((2, 2), 260, 680, 7, 13),
    ]
    tiles = []
    for index, ((column, row), near, far, shift, k) in enumerate(plan):
        settings = hm.Settings(band=band(near, far), depth=shift, channels=channels(8, 8, 8), blend=k)
        tiles.append(Tile(0x20 + index, column, row, settings, frame))
    prepare(tiles)
    expected = [0, hm.WEST, hm.EAST, hm.NORTH, hm.SOUTH, hm.NORTH | hm.WEST, hm.NORTH | hm.EAST,
                hm.SOUTH | hm.WEST, hm.SOUTH | hm.EAST]
    assert [tile.edges for tile in tiles] == expected
    return tiles, random_network(rng, tiles, positive_bias=True)


def case_seam(rng):
    width, height = 64, 48
    full = scene(rng, np.full((height, width), -10.0), None)
    distance = edge_distance(width, height, (32, 8), 0.3, 1.0)
    previous = edge_distance(width, height, (32, 6), 0.3, 1.0)
    edge = scene(rng, distance, previous, softness=5.0)
    entering = hm.Settings(band=band(300, 700), depth=2, channels=channels(8, 8, 8), blend=15)
    crossing = hm.Settings(band=band(300, 700), depth=2, channels=channels(8, 8, 8), blend=10)
    tiles = [
        Tile(0x40, 1, 1, entering, full),
        Tile(0x41, 2, 1, entering, full),
        Tile(0x42, 1, 0, crossing, edge),
        Tile(0x43, 2, 0, crossing, edge),
    ]
    prepare(tiles)
    assert [tile.edges for tile in tiles] == [0, 0, hm.NORTH, hm.NORTH]
    return tiles, seam_network(rng, tiles)


def case_mixed(rng):
    width, height = 80, 64
    distance = hand_distance(width, height, (38, 34), 8.0, 0.6)
    previous = hand_distance(width, height, (40, 31), 8.0, 0.5)
    frame = scene(rng, distance, previous, band_edges=(300, 700))
    plan = [
        ((1, 1), channels(5, 11, 16), 8),
        ((2, 1), channels(0, 3, 9), 3),
        ((2, 2), channels(1, 31, 2), 11),
    ]
    tiles = [
        Tile(0x60 + index, column, row, hm.Settings(band=band(300, 700), depth=2, channels=value, blend=k), frame)
        for index, ((column, row), value, k) in enumerate(plan)
    ]
    prepare(tiles)
    assert [tile.settings.counts for tile in tiles] == [[5, 11, 16], [16, 3, 9], [1, 16, 2]]
    network = hm.Network.empty()
    for layer in range(4):
        network.weights[layer][...] = draw_weights(rng, network.weights[layer].shape)
        fixed = ()
        if layer == 2:
            # one channel passes a small difference with SHIFT 0, so the unscaled path is exercised
            network.weights[2][7] = 0
            network.weights[2][7, 0, 1, 1] = 1
            network.weights[2][7, 1, 1, 1] = -1
            network.bias[2][7] = 20
            network.scale[2][7] = 1
            network.shift[2][7] = 0
            # and one rounds the sum of two channels with SCALE 3 and SHIFT 2, a tie on every fourth value
            network.weights[2][6] = 0
            network.weights[2][6, 0, 1, 1] = 1
            network.weights[2][6, 2, 0, 0] = 1
            network.bias[2][6] = -30
            network.scale[2][6] = 3
            network.shift[2][6] = 2
            fixed = {6, 7}
        if layer == 3:
            # the third tile keeps only two channels of layer 3, so they weigh more
            network.weights[3][0, :2] = draw_weights(rng, (2, 3, 3), spread=110.0)
        calibrate(network, tiles, layer, rng, fixed=fixed)
    return tiles, network


def case_pass_ends(rng):
    """The tiles and network of mixed, and one tile whose passes end at columns 3, 5 and 6."""
    tiles, network = case_mixed(rng)
    settings = hm.Settings(band=band(300, 700), depth=2, channels=channels(4, 6, 7), blend=5)
    extra = Tile(0x63, 1, 2, settings, tiles[0].scene)
    prepare([extra])
    return tiles + [extra], network


def neighbours(mask):
    """Pixels with a 4-neighbour in mask."""
    padded = np.pad(mask, 1)
    return padded[:-2, 1:-1] | padded[2:, 1:-1] | padded[1:-1, :-2] | padded[1:-1, 2:]


BESIDE_NO_RETURN = (1, 1, 2, 299, 300)


def drop_returns(rng, depth, inside):
    """Depth 0 on scattered pixels, on small patches in the hand and the background, and along the frame edges."""
    height, width = depth.shape
    yy, xx = np.mgrid[0:height, 0:width]
    missing = rng.random(depth.shape) < 0.04
    border = (xx == 0) | (yy == 0) | (xx == width - 1) | (yy == height - 1)
    missing |= border & (rng.random(depth.shape) < 0.25)
    for area in (inside, ~inside):
        ys, xs = np.nonzero(area)
        for pick in rng.choice(len(ys), 6, replace=False):
            missing |= np.hypot(xx - xs[pick], yy - ys[pick]) <= rng.uniform(0.8, 2.2)
    depth[missing] = 0

    # depth 1, which weighs twice, and depths at and next to NEAR beside some of them
    for y, x in zip(*np.nonzero(missing)):
        dy, dx = ((0, 1), (1, 0), (0, -1), (-1, 0))[rng.integers(4)]
        if rng.random() < 0.3 and 0 <= y + dy < height and 0 <= x + dx < width and not missing[y + dy, x + dx]:
            depth[y + dy, x + dx] = rng.choice(np.array(BESIDE_NO_RETURN))
    return missing


def tile_window(tile, array):
    """The tile's 24 x 24 window of a frame array, False or 0 outside the frame."""
    height, width = array.shape
    yy, xx = np.mgrid[0:hm.SIDE, 0:hm.SIDE] - hm.HALO
    y = tile.row * hm.TILE + yy
    x = tile.column * hm.TILE + xx
    in_frame = (x >= 0) & (x < width) & (y >= 0) & (y < height)
    values = array[np.clip(y, 0, height - 1), np.clip(x, 0, width - 1)]
    return np.where(in_frame, values, 0).astype(array.dtype)


def no_return_places(tile, missing, inside, depth):
    """Pixels without a return in the tile's window, counted by where they lie."""
    height, width = missing.shape
    yy, xx = np.mgrid[0:height, 0:width]
    border = (xx == 0) | (yy == 0) | (xx == width - 1) | (yy == height - 1)
    window = tile_window(tile, missing)
    centre = np.zeros((hm.SIDE, hm.SIDE), dtype=bool)
    centre[hm.HALO:hm.HALO + hm.TILE, hm.HALO:hm.HALO + hm.TILE] = True
    hand = tile_window(tile, inside)
    near = tile.settings.near
    return {
        "hand": int(np.sum(window & centre & hand)),
        "background": int(np.sum(window & centre & ~hand)),
        "halo": int(np.sum(window & ~centre)),
        "edge": int(np.sum(window & tile_window(tile, border))),
        "beside 1": int(np.sum(window & tile_window(tile, neighbours(depth == 1)))),
        "beside NEAR": int(np.sum(window & tile_window(tile, neighbours(depth == near)))) if near else 0,
    }


def case_no_return(rng):
    size = 48
    hands = [((14, 14), 5.0, -0.3), ((36, 34), 4.5, 2.6), ((38, 8), 3.5, 0.8)]
    distance = np.min([hand_distance(size, size, *hand) for hand in hands], axis=0)
    previous = np.min([hand_distance(size, size, (x - 1.0, y + 1.5), *rest) for (x, y), *rest in hands], axis=0)
    frame = scene(rng, distance, previous, band_edges=(1, 299, 300, 650, 700, 900))
    inside = distance < 0
    missing = drop_returns(rng, frame[1], inside)
    beside = missing & neighbours(np.isin(frame[1], BESIDE_NO_RETURN))
    print(f"no_return: {missing.sum()} of {missing.size} frame pixels at depth 0, {beside.sum()} of them beside"
          f" depth {', '.join(str(value) for value in sorted(set(BESIDE_NO_RETURN)))}")

    # the bench leaves BAND at its reset value, NEAR 0 and FAR 0xffff, for the last tile
    plan = [
        ((1, 1), 0, 650, 3, 6),
        ((1, 0), 0, 0, 0, 4),
        ((2, 0), 1, 900, 3, 10),
        ((0, 1), 0, 700, 4, 12),
        ((2, 2), 300, 700, 2, 8),
        ((0, 0), 0, 0xFFFF, 4, 2),
    ]
    tiles = []
    for index, ((column, row), near, far, shift, k) in enumerate(plan):
        settings = hm.Settings(band=band(near, far), depth=shift, channels=channels(8, 8, 8), blend=k)
        tiles.append(Tile(0x70 + index, column, row, settings, frame))
    prepare(tiles)
    assert [tile.edges for tile in tiles] == [0, hm.NORTH, hm.NORTH | hm.EAST, hm.WEST, hm.SOUTH | hm.EAST,
                                             hm.NORTH | hm.WEST]

    for index, tile in enumerate(tiles):
        places = no_return_places(tile, missing, inside, frame[1])
        print(f"no_return tile {index} depth 0 at " + ", ".join(f"{name} {count}" for name, count in places.items()))
        assert places["hand"] >= 3 and places["background"] >= 3 and places["halo"] >= 5, f"no_return tile {index}"
        assert places["beside 1"] >= 2, f"no_return tile {index}: no depth 0 beside depth 1"
        assert places["edge"] >= 2 or not tile.edges, f"no_return tile {index}: no depth 0 at the frame edge"
        assert places["beside NEAR"] >= 1 or not tile.settings.near, f"no_return tile {index}: none beside NEAR"
    return tiles, random_network(rng, tiles, positive_bias=True)


CASES = {
    "full16": (case_full16, False),
    "edges8": (case_edges8, True),
    "seam": (case_seam, False),
    "mixed": (case_mixed, True),
    "no_return": (case_no_return, True),
    "pass_ends/mixed": (case_pass_ends, True),
}

# A case keeps its random stream when cases are added, so a new case takes the next number.
# pass_ends/mixed repeats mixed and adds a tile, so it takes the stream of mixed.
STREAMS = {"edges8": 0, "full16": 1, "mixed": 2, "seam": 3, "no_return": 4, "pass_ends/mixed": 2}


# output

def write_hex(path, case, values, digits):
    with open(path, "w") as handle:
        handle.write(f"// generated by model/gen_cases.py (case {case}); do not edit\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def summary(values):
    values = np.asarray(values)
    return f"{values.min():4d} {values.max():4d} {values.mean():7.2f}"


def report(case, index, tile):
    result = tile.result
    print(f"{case} tile {index} tag 0x{tile.tag:02x} edges {EDGE_NAMES[tile.edges]} counts {tile.settings.counts}"
          f" K {tile.settings.k}")
    for layer in range(3):
        count = tile.settings.counts[layer]
        inside = ~hm.outside_frame(layer + 1, result.layers[layer].shape[0], tile.edges)
        values = result.layers[layer][inside][:, :count]
        zero = 100.0 * np.mean(values == 0)
        top = 100.0 * np.mean(values == 127)
        print(f"  layer {layer + 1} min/max/mean {summary(values)}  zero {zero:5.1f}%  127 {top:5.1f}%")
    print(f"  layer 4 min/max/mean {summary(result.logits)}")
    print(f"  mask N  min/max/mean {summary(result.new)}  distinct {len(np.unique(result.new))}")
    print(f"  m       min/max/mean {summary(result.mask)}  distinct {len(np.unique(result.mask))}")


def check_spread(case, index, tile):
    result = tile.result
    if case == "seam" and index < 2:
        assert np.all(result.mask == 255), "seam: the entering pair must give 255 everywhere"
        return
    if case == "no_return" and tile.settings.far == 0:
        assert not result.inputs.any(), f"no_return tile {index}: an input in band with FAR 0"
        return
    for layer in range(3):
        count = tile.settings.counts[layer]
        inside = ~hm.outside_frame(layer + 1, result.layers[layer].shape[0], tile.edges)
        values = result.layers[layer][inside][:, :count]
        assert np.mean(values == 0) < 0.9 and np.mean(values == 127) < 0.5, f"{case} tile {index} layer {layer + 1}"
    assert result.new.max() - result.new.min() >= 100, f"{case} tile {index}: mask range too narrow"


def seam_figures(tiles):
    for west, east in ((tiles[0], tiles[1]), (tiles[2], tiles[3])):
        across = np.abs(west.result.mask[:, -1] - east.result.mask[:, 0])
        within = np.abs(np.diff(west.result.mask, axis=1)).max()
        print(f"  seam 0x{west.tag:02x}/0x{east.tag:02x}: step across the border max {across.max()}"
              f" mean {across.mean():.2f}, largest step inside 0x{west.tag:02x} {within}")


def release_1_1_outputs(words, tile):
    """N and m of a tile under the input conversion of release 1.1, which lets depth 0 in band when NEAR is 0."""
    network = hm.unpack_weights(words)
    settings = tile.settings
    luma, depth, last = hm.split_isp(tile.beats)
    inputs = hm.convert_input(luma, depth, last, settings)
    if settings.near == 0:
        passed = np.stack([luma >> 1, np.zeros_like(luma), last >> 1], axis=-1)
        inputs = np.where((depth == 0)[..., None], passed, inputs)
    _, layers = hm.run_network(network, inputs, settings.counts, tile.edges)
    old = last[hm.HALO:hm.HALO + hm.TILE, hm.HALO:hm.HALO + hm.TILE]
    new = hm.blend(hm.sigmoid(layers[3], network.table), old, settings.k)
    _, mask = hm.feather(hm.upsample(hm.extend(new, old, last, tile.edges)))
    return new, mask


def no_return_figures(words, tiles, pass_list, virt_list):
    """Every tile with NEAR at 0 must give other mask and comp beats under release 1.1, so that the case
    catches it."""
    for index, tile in enumerate(tiles):
        new, mask = release_1_1_outputs(words, tile)
        beats = hm.mask_beats(new)
        mask_beats = sum(a != b for a, b in zip(beats, tile.result.beats))
        comp = hm.composite(pass_list, virt_list, mask)
        comp_beats = sum(a != b for a, b in zip(comp, hm.composite(pass_list, virt_list, tile.result.mask)))
        print(f"  release 1.1 rule on tile {index} (near {tile.settings.near}): {mask_beats} of {hm.MASK_BEATS}"
              f" mask beats and {comp_beats} of {hm.PIXEL_BEATS} comp beats differ")
        if tile.settings.near == 0:
            assert mask_beats > 0 and comp_beats > 0, f"no_return tile {index}: release 1.1 gives the same output"
        else:
            assert mask_beats == 0 and comp_beats == 0, f"no_return tile {index}: the rules differ with NEAR above 0"


def generate(case, folder):
    rng = np.random.default_rng([SEED, STREAMS[case]])
    build, spare = CASES[case]
    tiles, network = build(rng)
    words = hm.pack_weights(network)
    assert hm.pack_weights(hm.unpack_weights(words)) == words
    if spare:
        words = add_spare_bits(words, rng)
        assert hm.pack_weights(hm.unpack_weights(words)) == hm.pack_weights(network)

    pass_list, virt_list = pixel_beats(rng)
    for index, tile in enumerate(tiles):
        s = tile.settings
        tile.result = hm.run_tile(words, tile.beats, tile.tag, tile.edges, s.band, s.depth, s.channels, s.blend)
        report(case, index, tile)
        check_spread(case, index, tile)
    if case == "seam":
        seam_figures(tiles)
    if case == "no_return":
        no_return_figures(words, tiles, pass_list, virt_list)

    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "weights.hex"), case, words, 16)
    settings_words = []
    for tile in tiles:
        s = tile.settings
        settings_words += [tile.tag, tile.edges, s.band, s.depth, s.channels, s.blend, 0, 0]
    write_hex(os.path.join(folder, "tiles.hex"), case, settings_words, 8)
    write_hex(os.path.join(folder, "isp.hex"), case, [beat for tile in tiles for beat in tile.beats], 8)
    write_hex(os.path.join(folder, "pass.hex"), case, pass_list, 16)
    write_hex(os.path.join(folder, "virt.hex"), case, virt_list, 20)
    write_hex(os.path.join(folder, "mask_expected.hex"), case, [b for tile in tiles for b in tile.result.beats], 8)
    composites = []
    for tile in tiles:
        composites += hm.composite(pass_list, virt_list, tile.result.mask)
    write_hex(os.path.join(folder, "comp_expected.hex"), case, composites, 16)
    write_hex(os.path.join(folder, "comp_zero.hex"), case, hm.composite(pass_list, virt_list), 16)

    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write("generated by model/gen_cases.py\n")
        for index, tile in enumerate(tiles):
            s = tile.settings
            handle.write(
                f"tile {index} tag 0x{tile.tag:02x} edges 0x{tile.edges:x} ({EDGE_NAMES[tile.edges]})"
                f" frame tile ({tile.column}, {tile.row}) band 0x{s.band:08x} (near {s.near} far {s.far})"
                f" depth 0x{s.depth:x} channels 0x{s.channels:06x} (counts {s.counts[0]} {s.counts[1]}"
                f" {s.counts[2]}) blend 0x{s.blend:x}\n"
            )


def main():
    parser = argparse.ArgumentParser(description="Writes the test cases of the reference model.")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        parser.error("unknown case " + ", ".join(sorted(unknown)))
    for case in arguments.cases or sorted(CASES):
        generate(case, os.path.join(arguments.out, case))


if __name__ == "__main__":
    main()
