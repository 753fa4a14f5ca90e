import math
from dataclasses import dataclass, field

import numpy as np

WORDS = 768
TILE = 16
HALO = 4
SIDE = TILE + 2 * HALO
ISP_BEATS = SIDE * SIDE
MASK_BEATS = 64
PIXELS = 128
PIXEL_BEATS = PIXELS * PIXELS // 2
CHANNELS = 16

WEST = 1
EAST = 2
NORTH = 4
SOUTH = 8

LAYER1_WORDS = 0
LAYER2_WORDS = 72
LAYER3_WORDS = 360
LAYER4_WORDS = 648
PARAMETER_WORDS = 666
LAYER4_PARAMETER = 714
TABLE_WORDS = 715

# top row, bottom row, left column, right column
RING_ORDER = (
    [(x, -1) for x in range(-1, 17)]
    + [(x, 16) for x in range(-1, 17)]
    + [(-1, y) for y in range(16)]
    + [(16, y) for y in range(16)]
)


def sigmoid_table(slope=16.0):
    return [int(math.floor(255.0 / (1.0 + math.exp(-(4 * e - 126) / slope)) + 0.5)) for e in range(64)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(values):
    return (np.asarray(values, dtype=np.int64) + (1 << 31)) % (1 << 32) - (1 << 31)


@dataclass
class Network:
    """Weights are indexed w[co][ci][ky][kx], and layer 4 has one output channel."""

    weights: list
    bias: list
    scale: list
    shift: list
    table: list

    @classmethod
    def empty(cls):
        return cls(
            weights=[
                np.zeros((CHANNELS, 3, 3, 3), dtype=np.int64),
                np.zeros((CHANNELS, CHANNELS, 3, 3), dtype=np.int64),
                np.zeros((CHANNELS, CHANNELS, 3, 3), dtype=np.int64),
                np.zeros((1, CHANNELS, 3, 3), dtype=np.int64),
            ],
            bias=[np.zeros(CHANNELS, dtype=np.int64) for _ in range(3)] + [np.zeros(1, dtype=np.int64)],
            scale=[np.zeros(CHANNELS, dtype=np.int64) for _ in range(3)] + [np.zeros(1, dtype=np.int64)],
            shift=[np.zeros(CHANNELS, dtype=np.int64) for _ in range(3)] + [np.zeros(1, dtype=np.int64)],
            table=sigmoid_table(),
        )


def parameter_word(bias, scale, shift):
    assert -(1 << 31) <= bias < (1 << 31)
    assert 0 <= scale < (1 << 16)
    assert 0 <= shift < 32
    return (int(bias) & 0xFFFFFFFF) | (int(scale) << 32) | (int(shift) << 48)


def pack_weights(network):
    words = [0] * WORDS

    def byte(value):
        assert -128 <= value <= 127
        return int(value) & 0xFF

    # layer 1, two output channels a word
    w = network.weights[0]
    for k in range(8):
        for tap in range(9):
            ky, kx = divmod(tap, 3)
            word = 0
            for r in range(3):
                word |= byte(w[2 * k][r][ky][kx]) << (8 * r)
                word |= byte(w[2 * k + 1][r][ky][kx]) << (8 * (r + 4))
            words[LAYER1_WORDS + 9 * k + tap] = word

    # layers 2 and 3
    for base, w in ((LAYER2_WORDS, network.weights[1]), (LAYER3_WORDS, network.weights[2])):
        for co in range(CHANNELS):
            for q in range(2):
                for tap in range(9):
                    ky, kx = divmod(tap, 3)
                    word = 0
                    for r in range(8):
                        word |= byte(w[co][8 * q + r][ky][kx]) << (8 * r)
                    words[base + 9 * (2 * co + q) + tap] = word

    # layer 4
    w = network.weights[3]
    for q in range(2):
        for tap in range(9):
            ky, kx = divmod(tap, 3)
            word = 0
            for r in range(8):
                word |= byte(w[0][8 * q + r][ky][kx]) << (8 * r)
            words[LAYER4_WORDS + 9 * q + tap] = word

    # parameters
    for layer in range(3):
        for co in range(CHANNELS):
            words[PARAMETER_WORDS + 16 * layer + co] = parameter_word(
                network.bias[layer][co], network.scale[layer][co], network.shift[layer][co]
            )
    words[LAYER4_PARAMETER] = parameter_word(network.bias[3][0], network.scale[3][0], network.shift[3][0])

    # sigmoid table
    assert len(network.table) == 64
    for e, value in enumerate(network.table):
        assert 0 <= value <= 255
        words[TABLE_WORDS + (e >> 3)] |= int(value) << (8 * (e % 8))

    return words


def unpack_weights(words):
    assert len(words) == WORDS
    network = Network.empty()

    def weight(word, r):
        return signed(word >> (8 * r), 8)

    w = network.weights[0]
    for k in range(8):
        for tap in range(9):
            ky, kx = divmod(tap, 3)
            word = words[LAYER1_WORDS + 9 * k + tap]
            for r in range(3):
                w[2 * k][r][ky][kx] = weight(word, r)
                w[2 * k + 1][r][ky][kx] = weight(word, r + 4)

    for base, w in ((LAYER2_WORDS, network.weights[1]), (LAYER3_WORDS, network.weights[2])):
        for co in range(CHANNELS):
            for q in range(2):
                for tap in range(9):
                    ky, kx = divmod(tap, 3)
                    word = words[base + 9 * (2 * co + q) + tap]
                    for r in range(8):
                        w[co][8 * q + r][ky][kx] = weight(word, r)

    w = network.weights[3]
    for q in range(2):
        for tap in range(9):
            ky, kx = divmod(tap, 3)
            word = words[LAYER4_WORDS + 9 * q + tap]
            for r in range(8):
                w[0][8 * q + r][ky][kx] = weight(word, r)

    addresses = [[PARAMETER_WORDS + 16 * layer + co for co in range(CHANNELS)] for layer in range(3)]
    addresses.append([LAYER4_PARAMETER])
    for layer, row in enumerate(addresses):
        for co, address in enumerate(row):
            word = words[address]
            network.bias[layer][co] = signed(word, 32)
            network.scale[layer][co] = (word >> 32) & 0xFFFF
            network.shift[layer][co] = (word >> 48) & 0x1F

    network.table = [(words[TABLE_WORDS + (e >> 3)] >> (8 * (e % 8))) & 0xFF for e in range(64)]
    return network


@dataclass
class Settings:
    """Raw register values as copied on a tile's first ISP beat."""

    band: int = 0xFFFF0000
    depth: int = 0
    channels: int = 0x101010
    blend: int = 8

    @property
    def near(self):
        return self.band & 0xFFFF

    @property
    def far(self):
        return (self.band >> 16) & 0xFFFF

    @property
    def depth_shift(self):
        return self.depth & 0xF

    @property
    def counts(self):
        counts = []
        for layer in range(3):
            value = (self.channels >> (8 * layer)) & 0x1F
            counts.append(CHANNELS if value == 0 or value > CHANNELS else value)
        return counts

    @property
    def k(self):
        return self.blend & 0xF


def isp_word(luma, depth, last):
    return (int(luma) & 0xFF) | ((int(depth) & 0xFFFF) << 8) | ((int(last) & 0xFF) << 24)


def split_isp(beats):
    """Returns luma, depth and last mask as 24 x 24 arrays indexed [y + 4][x + 4]."""
    assert len(beats) == ISP_BEATS
    words = np.array(beats, dtype=np.int64).reshape(SIDE, SIDE)
    return words & 0xFF, (words >> 8) & 0xFFFF, (words >> 24) & 0xFF


def convert_input(luma, depth, last, settings):
    # depth 0 is the ISP's mark of a pixel without a sensor return, never in band
    in_band = (depth != 0) & (depth >= settings.near) & (depth <= settings.far)
    channels = np.stack(
        [
            luma >> 1,
            np.minimum(127, np.maximum(depth - settings.near, 0) >> settings.depth_shift),
            last >> 1,
        ],
        axis=-1,
    )
    return np.where(in_band[..., None], channels, 0).astype(np.int64)


def convolve(activations, weights, bias):
    """Valid 3 x 3 convolution, activations [y][x][ci], result [y][x][co] wrapped to 32 bits."""
    height = activations.shape[0] - 2
    width = activations.shape[1] - 2
    inputs = weights.shape[1]
    accumulator = np.zeros((height, width, weights.shape[0]), dtype=np.int64)
    accumulator += np.asarray(bias, dtype=np.int64)
    for ky in range(3):
        for kx in range(3):
            window = activations[ky:ky + height, kx:kx + width, :inputs]
            accumulator += window @ weights[:, :, ky, kx].T
    return wrap32(accumulator)


def requantize(accumulator, scale, shift, relu):
    scale = np.asarray(scale, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    product = accumulator * scale
    half = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    rounded = (product + half) >> shift
    quantized = np.clip(rounded, -128, 127)
    if relu:
        quantized = np.maximum(quantized, 0)
    return quantized


def outside_frame(layer, size, edges):
    position = np.arange(size) - HALO + layer
    column = np.zeros(size, dtype=bool)
    row = np.zeros(size, dtype=bool)
    if edges & WEST:
        column |= position < 0
    if edges & EAST:
        column |= position > TILE - 1
    if edges & NORTH:
        row |= position < 0
    if edges & SOUTH:
        row |= position > TILE - 1
    return row[:, None] | column[None, :]


def run_network(network, inputs, counts, edges):
    """Returns the accumulators and outputs of layers 1 to 4, with outputs of layers 1 to 3 as [y][x][16]."""
    accumulators = []
    outputs = []
    activations = inputs
    for layer in range(1, 4):
        count = counts[layer - 1]
        weights = network.weights[layer - 1][:count]
        accumulator = convolve(activations, weights, network.bias[layer - 1][:count])
        quantized = requantize(
            accumulator, network.scale[layer - 1][:count], network.shift[layer - 1][:count], relu=True
        )
        output = np.zeros(quantized.shape[:2] + (CHANNELS,), dtype=np.int64)
        output[..., :count] = quantized
        output[outside_frame(layer, output.shape[0], edges)] = 0
        accumulators.append(accumulator)
        outputs.append(output)
        activations = output

    accumulator = convolve(activations, network.weights[3], network.bias[3])[..., 0]
    logits = requantize(accumulator, network.scale[3][0], network.shift[3][0], relu=False)
    accumulators.append(accumulator)
    outputs.append(logits)
    return accumulators, outputs


def sigmoid(logits, table):
    return np.asarray(table, dtype=np.int64)[(logits + 128) >> 2]


def blend(sig, old, k):
    return ((k + 1) * sig + (15 - k) * old + 8) >> 4


def extend(new, old, last, edges):
    """Extended mask E indexed [y + 1][x + 1] for x and y from -1 to 16, from the 24 x 24 last mask of the ISP."""
    extended = np.zeros((TILE + 2, TILE + 2), dtype=np.int64)
    extended[1:-1, 1:-1] = new
    for x, y in RING_ORDER:
        xc, yc = x, y
        if edges & WEST:
            xc = max(xc, 0)
        if edges & EAST:
            xc = min(xc, TILE - 1)
        if edges & NORTH:
            yc = max(yc, 0)
        if edges & SOUTH:
            yc = min(yc, TILE - 1)
        if 0 <= xc < TILE and 0 <= yc < TILE:
            extended[y + 1][x + 1] = new[yc][xc]
        else:
            cx = min(max(xc, 0), TILE - 1)
            cy = min(max(yc, 0), TILE - 1)
            ring = last[yc + HALO][xc + HALO]
            extended[y + 1][x + 1] = min(max(ring + new[cy][cx] - old[cy][cx], 0), 255)
    return extended


def ring_values(last):
    return [int(last[y + HALO][x + HALO]) for x, y in RING_ORDER]


def upsample(extended):
    """u for X and Y from -2 to 129, indexed [Y + 2][X + 2]."""
    position = 2 * np.arange(-2, PIXELS + 2) - 7
    cell = (position >> 4) + 1
    fraction = position & 15
    i0 = cell[None, :]
    i1 = cell[None, :] + 1
    j0 = cell[:, None]
    j1 = cell[:, None] + 1
    fx = fraction[None, :]
    fy = fraction[:, None]
    top = (16 - fx) * extended[j0, i0] + fx * extended[j0, i1]
    bottom = (16 - fx) * extended[j1, i0] + fx * extended[j1, i1]
    return ((16 - fy) * top + fy * bottom + 128) >> 8


def feather(upsampled):
    """Returns h (rows Y -2 to 129, columns 0 to 127) and m (128 x 128)."""
    u = upsampled
    h = (u[:, 0:-4] + 4 * u[:, 1:-3] + 6 * u[:, 2:-2] + 4 * u[:, 3:-1] + u[:, 4:] + 8) >> 4
    m = (h[0:-4] + 4 * h[1:-3] + 6 * h[2:-2] + 4 * h[3:-1] + h[4:] + 8) >> 4
    return h, m


def mask_beats(mask):
    flat = np.asarray(mask, dtype=np.int64).reshape(-1)
    return [int(sum(int(flat[4 * b + i]) << (8 * i) for i in range(4))) for b in range(MASK_BEATS)]


def split_pass(beats):
    """Returns red, green and blue as [beat][pixel], ignoring bits 31:30 and 63:62."""
    words = [[(beat >> (32 * p)) & 0x3FFFFFFF for p in range(2)] for beat in beats]
    words = np.array(words, dtype=np.int64)
    return (words >> 20) & 0x3FF, (words >> 10) & 0x3FF, words & 0x3FF


def split_virt(beats):
    """Returns red, green, blue, alpha as [beat][pixel]."""
    words = [[(beat >> (40 * p)) & 0xFFFFFFFFFF for p in range(2)] for beat in beats]
    words = np.array(words, dtype=np.int64)
    return (words >> 30) & 0x3FF, (words >> 20) & 0x3FF, (words >> 10) & 0x3FF, words & 0x3FF


def pass_word(red, green, blue):
    return ((int(red) & 0x3FF) << 20) | ((int(green) & 0x3FF) << 10) | (int(blue) & 0x3FF)


def virt_word(red, green, blue, alpha):
    return (
        ((int(red) & 0x3FF) << 30) | ((int(green) & 0x3FF) << 20) | ((int(blue) & 0x3FF) << 10) | (int(alpha) & 0x3FF)
    )


def composite_pixels(passthrough, virtual, alpha, mask):
    g = (255 - mask) + ((255 - mask) >> 7)
    alpha_scaled = (alpha * g + 128) >> 8
    colour_scaled = (virtual * g + 128) >> 8
    t = (1023 - alpha_scaled) + ((1023 - alpha_scaled) >> 9)
    return np.minimum(1023, colour_scaled + ((passthrough * t + 512) >> 10))


def composite(pass_beats, virt_beats, mask=None):
    """Composites one pixel tile with m[Y][X] (128 x 128), or with a zero mask when mask is None."""
    assert len(pass_beats) == PIXEL_BEATS and len(virt_beats) == PIXEL_BEATS
    if mask is None:
        mask = np.zeros((PIXELS, PIXELS), dtype=np.int64)
    per_beat = np.asarray(mask, dtype=np.int64).reshape(PIXEL_BEATS, 2)

    pass_colours = split_pass(pass_beats)
    virt_red, virt_green, virt_blue, alpha = split_virt(virt_beats)
    red, green, blue = (
        composite_pixels(passthrough, virtual, alpha, per_beat)
        for passthrough, virtual in zip(pass_colours, (virt_red, virt_green, virt_blue))
    )

    words = (red << 20) | (green << 10) | blue
    return [int(words[b][0]) | (int(words[b][1]) << 32) for b in range(PIXEL_BEATS)]


@dataclass
class TileResult:
    tag: int
    edges: int
    settings: Settings
    inputs: np.ndarray
    accumulators: list
    layers: list
    logits: np.ndarray
    sigmoid: np.ndarray
    old: np.ndarray
    ring: list
    new: np.ndarray
    extended: np.ndarray
    upsampled: np.ndarray
    horizontal: np.ndarray
    mask: np.ndarray
    beats: list = field(default_factory=list)


def run_tile(words, beats, tag, edges, band, depth, channels, blend_value):
    network = words if isinstance(words, Network) else unpack_weights(words)
    settings = Settings(band=band, depth=depth, channels=channels, blend=blend_value)

    luma, depth_mm, last = split_isp(beats)
    inputs = convert_input(luma, depth_mm, last, settings)
    accumulators, layers = run_network(network, inputs, settings.counts, edges)
    logits = layers[3]

    sig = sigmoid(logits, network.table)
    old = last[HALO:HALO + TILE, HALO:HALO + TILE]
    new = blend(sig, old, settings.k)
    extended = extend(new, old, last, edges)
    upsampled = upsample(extended)
    horizontal, mask = feather(upsampled)

    return TileResult(
        tag=tag,
        edges=edges,
        settings=settings,
        inputs=inputs,
        accumulators=accumulators,
        layers=layers,
        logits=logits,
        sigmoid=sig,
        old=old,
        ring=ring_values(last),
        new=new,
        extended=extended,
        upsampled=upsampled,
        horizontal=horizontal,
        mask=mask,
        beats=mask_beats(new),
    )


# tile cycle counts, at 8 columns
PIXEL_WIDTHS = (22, 20, 18, 16)
PASS_FLOOR = 28
LAST_PASS_TO_MASK = 22 + 7 + 5


def core_cycles(counts):
    """Cycles from the core taking a tile to its first mask beat."""
    inputs = [3] + list(counts)
    outputs = list(counts) + [1]
    total = 0
    for layer in range(4):
        slots = 9 * math.ceil(inputs[layer] / 8)
        for base in range(0, outputs[layer], 8):
            load = min(8, outputs[layer] - base) * (slots + 1)
            overhead = load + 2
            if total:
                overhead = max(overhead, PASS_FLOOR)
            total += overhead + PIXEL_WIDTHS[layer] ** 2 * slots
    return total + LAST_PASS_TO_MASK


def fetch_words(edges):
    """Word reads and skipped ring words that fetch E rows -1 and 0 before a tile's display starts."""
    reads = 2 + (not edges & WEST) + (not edges & EAST)
    skips = bool(edges & WEST) + bool(edges & EAST)
    if edges & NORTH:
        return 2 * reads, 2 * skips
    return reads + 3, skips


def display_cycles(edges):
    """Cycles from a tile's first mask beat to its last comp beat."""
    reads, skips = fetch_words(edges)
    fetch = 3 * reads + skips + 4
    return fetch + 1 + 64 + 16 + (PIXEL_BEATS - 1) - 5


def tile_cycles(edges, settings):
    """Cycles from the core taking a tile to its last comp beat."""
    return core_cycles(settings.counts) + display_cycles(edges)
