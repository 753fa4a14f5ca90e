import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hoc_model as hm


def random_network(rng, spread=30):
    network = hm.Network.empty()
    for layer in range(4):
        shape = network.weights[layer].shape
        network.weights[layer][...] = np.clip(np.rint(rng.normal(0, spread, shape)), -128, 127).astype(np.int64)
        count = network.bias[layer].shape[0]
        network.bias[layer][:] = rng.integers(-3000, 3000, count)
        network.scale[layer][:] = rng.integers(1, 1 << 16, count)
        network.shift[layer][:] = rng.integers(16, 25, count)
    return network


def random_beats(rng, near=300, far=700):
    luma = rng.integers(0, 256, hm.ISP_BEATS)
    depth = rng.integers(near - 100, far + 100, hm.ISP_BEATS)
    last = rng.integers(0, 256, hm.ISP_BEATS)
    return [hm.isp_word(*values) for values in zip(luma, depth, last)]


def random_pixels(rng):
    pass_beats = []
    virt_beats = []
    for _ in range(hm.PIXEL_BEATS):
        pass_beat = 0
        virt_beat = 0
        for p in range(2):
            alpha = int(rng.integers(0, 1024))
            colours = rng.integers(0, alpha + 1, 3)
            pass_beat |= hm.pass_word(*rng.integers(0, 1024, 3)) << (32 * p)
            virt_beat |= hm.virt_word(*colours, alpha) << (40 * p)
        pass_beats.append(pass_beat)
        virt_beats.append(virt_beat)
    return pass_beats, virt_beats


def loop_network(network, inputs, counts, edges):
    activations = inputs.tolist()
    for layer in range(1, 5):
        size = len(activations) - 2
        inputs_used = 3 if layer == 1 else hm.CHANNELS
        outputs = 1 if layer == 4 else counts[layer - 1]
        weights = network.weights[layer - 1]
        result = [[[0] * (1 if layer == 4 else hm.CHANNELS) for _ in range(size)] for _ in range(size)]
        for y in range(size):
            for x in range(size):
                tile_x = x - 4 + layer
                tile_y = y - 4 + layer
                outside = (
                    (edges & hm.WEST and tile_x < 0)
                    or (edges & hm.EAST and tile_x > 15)
                    or (edges & hm.NORTH and tile_y < 0)
                    or (edges & hm.SOUTH and tile_y > 15)
                )
                for co in range(outputs):
                    total = int(network.bias[layer - 1][co])
                    for ci in range(inputs_used):
                        for ky in range(3):
                            for kx in range(3):
                                total += int(weights[co][ci][ky][kx]) * activations[y + ky][x + kx][ci]
                    total = (total + (1 << 31)) % (1 << 32) - (1 << 31)
                    shift = int(network.shift[layer - 1][co])
                    product = total * int(network.scale[layer - 1][co])
                    rounded = (product + (1 << (shift - 1))) >> shift if shift > 0 else product
                    value = min(max(rounded, -128), 127)
                    if layer < 4:
                        value = 0 if outside else max(value, 0)
                    result[y][x][co] = value
        activations = result
    return np.array([[row[0] for row in line] for line in activations], dtype=np.int64)


def test_pack_round_trip():
    rng = np.random.default_rng(1)
    network = random_network(rng)
    words = hm.pack_weights(network)
    again = hm.unpack_weights(words)
    assert hm.pack_weights(again) == words
    for layer in range(4):
        assert np.array_equal(again.weights[layer], network.weights[layer])
        assert np.array_equal(again.bias[layer], network.bias[layer])
        assert np.array_equal(again.scale[layer], network.scale[layer])
        assert np.array_equal(again.shift[layer], network.shift[layer])
    assert all(word == 0 for word in words[723:])


def test_table_monotonic():
    table = hm.sigmoid_table()
    assert table[0] == 0 and table[63] == 255
    assert all(a <= b for a, b in zip(table, table[1:]))


def test_loop_network_matches():
    rng = np.random.default_rng(2)
    network = random_network(rng)
    settings = hm.Settings(band=(700 << 16) | 300, depth=2)
    luma, depth, last = hm.split_isp(random_beats(rng))
    inputs = hm.convert_input(luma, depth, last, settings)
    for counts, edges in (([1, 1, 1], 0), ([3, 2, 5], hm.WEST | hm.SOUTH)):
        _, layers = hm.run_network(network, inputs, counts, edges)
        assert np.array_equal(layers[3], loop_network(network, inputs, counts, edges))


def test_no_return_out_of_band():
    depth = np.array([[0, 1, 2, 299, 300, 700, 0xFFFF]], dtype=np.int64)
    luma = np.full(depth.shape, 201, dtype=np.int64)
    last = np.full(depth.shape, 77, dtype=np.int64)
    bands = [(0, 0), (0, 1), (0, 0xFFFF), (1, 0xFFFF), (300, 700)]
    settings = [hm.Settings()] + [hm.Settings(band=(far << 16) | near) for near, far in bands]
    for setting in settings:
        inputs = hm.convert_input(luma, depth, last, setting)
        for x, value in enumerate(depth[0]):
            in_band = value != 0 and setting.near <= value <= setting.far
            expected = [100, min(127, value - setting.near), 38] if in_band else [0, 0, 0]
            assert inputs[0][x].tolist() == expected, (setting.near, setting.far, value)


def test_zero_mask_passes_virtual():
    rng = np.random.default_rng(3)
    pass_beats, virt_beats = random_pixels(rng)
    out = hm.composite(pass_beats, virt_beats)
    pass_colours = hm.split_pass(pass_beats)
    virt_red, virt_green, virt_blue, alpha = hm.split_virt(virt_beats)
    t = (1023 - alpha) + ((1023 - alpha) >> 9)
    for shift, passthrough, virtual in zip((20, 10, 0), pass_colours, (virt_red, virt_green, virt_blue)):
        expected = np.minimum(1023, virtual + ((passthrough * t + 512) >> 10))
        got = np.array([[(beat >> (32 * p + shift)) & 0x3FF for p in range(2)] for beat in out])
        assert np.array_equal(got, expected)


def test_full_mask_shows_passthrough():
    rng = np.random.default_rng(4)
    pass_beats, virt_beats = random_pixels(rng)
    full = np.full((hm.PIXELS, hm.PIXELS), 255, dtype=np.int64)
    out = hm.composite(pass_beats, virt_beats, full)
    assert out == [beat & 0x3FFFFFFF3FFFFFFF for beat in pass_beats]


def test_k15_takes_new_mask():
    sig = np.arange(256, dtype=np.int64).reshape(16, 16)
    old = sig[::-1, ::-1].copy()
    assert np.array_equal(hm.blend(sig, old, 15), sig)
    assert np.array_equal(hm.blend(sig, old, 0), (sig + 15 * old + 8) >> 4)


def test_uniform_extended_mask():
    for value in (0, 1, 77, 254, 255):
        extended = np.full((18, 18), value, dtype=np.int64)
        upsampled = hm.upsample(extended)
        _, mask = hm.feather(upsampled)
        assert np.all(upsampled == value)
        assert np.all(mask == value)


def test_upsample_and_feather_loop():
    rng = np.random.default_rng(5)
    extended = rng.integers(0, 256, (18, 18))
    upsampled = hm.upsample(extended)
    _, mask = hm.feather(upsampled)

    def value(x, y):
        tx, ty = 2 * x - 7, 2 * y - 7
        i, fx = tx // 16, tx % 16
        j, fy = ty // 16, ty % 16
        top = (16 - fx) * extended[j + 1][i + 1] + fx * extended[j + 1][i + 2]
        bottom = (16 - fx) * extended[j + 2][i + 1] + fx * extended[j + 2][i + 2]
        return ((16 - fy) * top + fy * bottom + 128) >> 8

    u = {(x, y): value(x, y) for x in range(-2, 130) for y in range(-2, 130)}
    taps = (1, 4, 6, 4, 1)
    h = {}
    for y in range(-2, 130):
        for x in range(128):
            h[x, y] = (sum(w * u[x + d - 2, y] for d, w in enumerate(taps)) + 8) >> 4
    for y in range(0, 128, 7):
        for x in range(128):
            assert upsampled[y + 2][x + 2] == u[x, y]
            assert mask[y][x] == (sum(w * h[x, y + d - 2] for d, w in enumerate(taps)) + 8) >> 4


def test_seam_is_flat():
    network = hm.Network.empty()
    network.bias[3][0] = 1000
    network.scale[3][0] = 1
    words = hm.pack_weights(network)
    beats = [hm.isp_word(200, 500, 0)] * hm.ISP_BEATS
    settings = dict(band=(700 << 16) | 300, depth=2, channels=0x101010, blend_value=15)
    west = hm.run_tile(words, beats, 0x40, 0, **settings)
    east = hm.run_tile(words, beats, 0x41, 0, **settings)
    for tile in (west, east):
        assert np.all(tile.new == 255)
        assert np.all(tile.extended == 255)
        assert np.all(tile.mask == 255)
    assert all(beat == 0xFFFFFFFF for beat in west.beats)


def test_ring_update_and_replication():
    network = hm.Network.empty()
    network.bias[3][0] = 1000
    network.scale[3][0] = 1
    words = hm.pack_weights(network)
    last = np.full((hm.SIDE, hm.SIDE), 100, dtype=np.int64)
    last[4:20, 4:20] = 40
    beats = [hm.isp_word(200, 500, value) for value in last.reshape(-1)]
    tile = hm.run_tile(words, beats, 0, hm.WEST | hm.NORTH, (700 << 16) | 300, 2, 0x101010, 8)
    new = (9 * 255 + 7 * 40 + 8) >> 4
    moved = 100 + new - 40
    assert np.all(tile.new == new)
    assert tile.extended[0][0] == new and tile.extended[0][5] == new and tile.extended[5][0] == new
    assert tile.extended[0][17] == moved and tile.extended[17][0] == moved
    assert tile.extended[5][17] == moved and tile.extended[17][17] == moved


def test_tile_cycles():
    # measured in the bench runs +test=edges and +test=mixed, and +test=workload for 16 channels
    display = {0: 8292, hm.WEST: 8290, hm.EAST: 8290, hm.NORTH: 8295, hm.SOUTH: 8292, hm.NORTH | hm.WEST: 8291,
               hm.NORTH | hm.EAST: 8291, hm.SOUTH | hm.WEST: 8290, hm.SOUTH | hm.EAST: 8290}
    for edges, cycles in display.items():
        assert hm.display_cycles(edges) == cycles
    core = {(8, 8, 8): 13484, (16, 16, 16): 40226, (5, 11, 16): 28364, (16, 3, 9): 26747, (1, 16, 2): 19970}
    for counts, cycles in core.items():
        assert hm.core_cycles(counts) == cycles

    # back to back, the core takes a tile 10 cycles before the first mask beat of the one before
    assert hm.core_cycles((16, 16, 16)) - 10 == 40216
    assert hm.tile_cycles(0, hm.Settings()) == 40226 + 8292
    assert hm.tile_cycles(hm.NORTH | hm.EAST, hm.Settings(channels=0x1F0010)) == 40226 + 8291
    assert hm.fetch_words(hm.NORTH | hm.WEST) == (6, 2)


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass", test.__name__)
    print(len(tests), "checks passed")
