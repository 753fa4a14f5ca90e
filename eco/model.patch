--- a/model/hoc_model.py
+++ b/model/hoc_model.py
@@ -229,7 +229,8 @@
 
 
 def convert_input(luma, depth, last, settings):
-    in_band = (depth >= settings.near) & (depth <= settings.far)
+    # depth 0 is the ISP's mark of a pixel without a sensor return, never in band
+    in_band = (depth != 0) & (depth >= settings.near) & (depth <= settings.far)
     channels = np.stack(
         [
             luma >> 1,
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -382,13 +382,117 @@
     return tiles, network
 
 
+def neighbours(mask):
+    """Pixels with a 4-neighbour in mask."""
+    padded = np.pad(mask, 1)
+    return padded[:-2, 1:-1] | padded[2:, 1:-1] | padded[1:-1, :-2] | padded[1:-1, 2:]
+
+
+BESIDE_NO_RETURN = (1, 1, 2, 299, 300)
+
+
+def drop_returns(rng, depth, inside):
+    """Depth 0 on scattered pixels, on small patches in the hand and the background, and along the frame edges."""
+    height, width = depth.shape
+    yy, xx = np.mgrid[0:height, 0:width]
+    missing = rng.random(depth.shape) < 0.04
+    border = (xx == 0) | (yy == 0) | (xx == width - 1) | (yy == height - 1)
+    missing |= border & (rng.random(depth.shape) < 0.25)
+    for area in (inside, ~inside):
+        ys, xs = np.nonzero(area)
+        for pick in rng.choice(len(ys), 6, replace=False):
+            missing |= np.hypot(xx - xs[pick], yy - ys[pick]) <= rng.uniform(0.8, 2.2)
+    depth[missing] = 0
+
+    # depth 1, which weighs twice, and depths at and next to NEAR beside some of them
+    for y, x in zip(*np.nonzero(missing)):
+        dy, dx = ((0, 1), (1, 0), (0, -1), (-1, 0))[rng.integers(4)]
+        if rng.random() < 0.3 and 0 <= y + dy < height and 0 <= x + dx < width and not missing[y + dy, x + dx]:
+            depth[y + dy, x + dx] = rng.choice(np.array(BESIDE_NO_RETURN))
+    return missing
+
+
+def tile_window(tile, array):
+    """The tile's 24 x 24 window of a frame array, False or 0 outside the frame."""
+    height, width = array.shape
+    yy, xx = np.mgrid[0:hm.SIDE, 0:hm.SIDE] - hm.HALO
+    y = tile.row * hm.TILE + yy
+    x = tile.column * hm.TILE + xx
+    in_frame = (x >= 0) & (x < width) & (y >= 0) & (y < height)
+    values = array[np.clip(y, 0, height - 1), np.clip(x, 0, width - 1)]
+    return np.where(in_frame, values, 0).astype(array.dtype)
+
+
+def no_return_places(tile, missing, inside, depth):
+    """Pixels without a return in the tile's window, counted by where they lie."""
+    height, width = missing.shape
+    yy, xx = np.mgrid[0:height, 0:width]
+    border = (xx == 0) | (yy == 0) | (xx == width - 1) | (yy == height - 1)
+    window = tile_window(tile, missing)
+    centre = np.zeros((hm.SIDE, hm.SIDE), dtype=bool)
+    centre[hm.HALO:hm.HALO + hm.TILE, hm.HALO:hm.HALO + hm.TILE] = True
+    hand = tile_window(tile, inside)
+    near = tile.settings.near
+    return {
+        "hand": int(np.sum(window & centre & hand)),
+        "background": int(np.sum(window & centre & ~hand)),
+        "halo": int(np.sum(window & ~centre)),
+        "edge": int(np.sum(window & tile_window(tile, border))),
+        "beside 1": int(np.sum(window & tile_window(tile, neighbours(depth == 1)))),
+        "beside NEAR": int(np.sum(window & tile_window(tile, neighbours(depth == near)))) if near else 0,
+    }
+
+
+def case_no_return(rng):
+    size = 48
+    hands = [((14, 14), 5.0, -0.3), ((36, 34), 4.5, 2.6), ((38, 8), 3.5, 0.8)]
+    distance = np.min([hand_distance(size, size, *hand) for hand in hands], axis=0)
+    previous = np.min([hand_distance(size, size, (x - 1.0, y + 1.5), *rest) for (x, y), *rest in hands], axis=0)
+    frame = scene(rng, distance, previous, band_edges=(1, 299, 300, 650, 700, 900))
+    inside = distance < 0
+    missing = drop_returns(rng, frame[1], inside)
+    beside = missing & neighbours(np.isin(frame[1], BESIDE_NO_RETURN))
+    print(f"no_return: {missing.sum()} of {missing.size} frame pixels at depth 0, {beside.sum()} of them beside"
+          f" depth {', '.join(str(value) for value in sorted(set(BESIDE_NO_RETURN)))}")
+
+    # the bench leaves BAND at its reset value, NEAR 0 and FAR 0xffff, for the last tile
+    plan = [
+        ((1, 1), 0, 650, 3, 6),
+        ((1, 0), 0, 0, 0, 4),
+        ((2, 0), 1, 900, 3, 10),
+        ((0, 1), 0, 700, 4, 12),
+        ((2, 2), 300, 700, 2, 8),
+        ((0, 0), 0, 0xFFFF, 4, 2),
+    ]
+    tiles = []
+    for index, ((column, row), near, far, shift, k) in enumerate(plan):
+        settings = hm.Settings(band=band(near, far), depth=shift, channels=channels(8, 8, 8), blend=k)
+        tiles.append(Tile(0x70 + index, column, row, settings, frame))
+    prepare(tiles)
+    assert [tile.edges for tile in tiles] == [0, hm.NORTH, hm.NORTH | hm.EAST, hm.WEST, hm.SOUTH | hm.EAST,
+                                             hm.NORTH | hm.WEST]
+
+    for index, tile in enumerate(tiles):
+        places = no_return_places(tile, missing, inside, frame[1])
+        print(f"no_return tile {index} depth 0 at " + ", ".join(f"{name} {count}" for name, count in places.items()))
+        assert places["hand"] >= 3 and places["background"] >= 3 and places["halo"] >= 5, f"no_return tile {index}"
+        assert places["beside 1"] >= 2, f"no_return tile {index}: no depth 0 beside depth 1"
+        assert places["edge"] >= 2 or not tile.edges, f"no_return tile {index}: no depth 0 at the frame edge"
+        assert places["beside NEAR"] >= 1 or not tile.settings.near, f"no_return tile {index}: none beside NEAR"
+    return tiles, random_network(rng, tiles, positive_bias=True)
+
+
 CASES = {
     "full16": (case_full16, False),
     "edges8": (case_edges8, True),
     "seam": (case_seam, False),
     "mixed": (case_mixed, True),
+    "no_return": (case_no_return, True),
 }
 
+# A case keeps its random stream when cases are added, so a new case takes the next number.
+STREAMS = {"edges8": 0, "full16": 1, "mixed": 2, "seam": 3, "no_return": 4}
+
 
 # output
 
@@ -425,6 +529,9 @@
     if case == "seam" and index < 2:
         assert np.all(result.mask == 255), "seam: the entering pair must give 255 everywhere"
         return
+    if case == "no_return" and tile.settings.far == 0:
+        assert not result.inputs.any(), f"no_return tile {index}: an input in band with FAR 0"
+        return
     for layer in range(3):
         count = tile.settings.counts[layer]
         inside = ~hm.outside_frame(layer + 1, result.layers[layer].shape[0], tile.edges)
@@ -441,8 +548,41 @@
               f" mean {across.mean():.2f}, largest step inside 0x{west.tag:02x} {within}")
 
 
+def release_1_1_outputs(words, tile):
+    """N and m of a tile under the input conversion of release 1.1, which lets depth 0 in band when NEAR is 0."""
+    network = hm.unpack_weights(words)
+    settings = tile.settings
+    luma, depth, last = hm.split_isp(tile.beats)
+    inputs = hm.convert_input(luma, depth, last, settings)
+    if settings.near == 0:
+        passed = np.stack([luma >> 1, np.zeros_like(luma), last >> 1], axis=-1)
+        inputs = np.where((depth == 0)[..., None], passed, inputs)
+    _, layers = hm.run_network(network, inputs, settings.counts, tile.edges)
+    old = last[hm.HALO:hm.HALO + hm.TILE, hm.HALO:hm.HALO + hm.TILE]
+    new = hm.blend(hm.sigmoid(layers[3], network.table), old, settings.k)
+    _, mask = hm.feather(hm.upsample(hm.extend(new, old, last, tile.edges)))
+    return new, mask
+
+
+def no_return_figures(words, tiles, pass_list, virt_list):
+    """Every tile with NEAR at 0 must give other mask and comp beats under release 1.1, so that the case
+    catches it."""
+    for index, tile in enumerate(tiles):
+        new, mask = release_1_1_outputs(words, tile)
+        beats = hm.mask_beats(new)
+        mask_beats = sum(a != b for a, b in zip(beats, tile.result.beats))
+        comp = hm.composite(pass_list, virt_list, mask)
+        comp_beats = sum(a != b for a, b in zip(comp, hm.composite(pass_list, virt_list, tile.result.mask)))
+        print(f"  release 1.1 rule on tile {index} (near {tile.settings.near}): {mask_beats} of {hm.MASK_BEATS}"
+              f" mask beats and {comp_beats} of {hm.PIXEL_BEATS} comp beats differ")
+        if tile.settings.near == 0:
+            assert mask_beats > 0 and comp_beats > 0, f"no_return tile {index}: release 1.1 gives the same output"
+        else:
+            assert mask_beats == 0 and comp_beats == 0, f"no_return tile {index}: the rules differ with NEAR above 0"
+
+
 def generate(case, folder):
-    rng = np.random.default_rng([SEED, sorted(CASES).index(case)])
+    rng = np.random.default_rng([SEED, STREAMS[case]])
     build, spare = CASES[case]
     tiles, network = build(rng)
     words = hm.pack_weights(network)
@@ -459,6 +599,8 @@
         check_spread(case, index, tile)
     if case == "seam":
         seam_figures(tiles)
+    if case == "no_return":
+        no_return_figures(words, tiles, pass_list, virt_list)
 
     os.makedirs(folder, exist_ok=True)
     write_hex(os.path.join(folder, "weights.hex"), case, words, 16)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -110,6 +110,20 @@
         assert np.array_equal(layers[3], loop_network(network, inputs, counts, edges))
 
 
+def test_no_return_out_of_band():
+    depth = np.array([[0, 1, 2, 299, 300, 700, 0xFFFF]], dtype=np.int64)
+    luma = np.full(depth.shape, 201, dtype=np.int64)
+    last = np.full(depth.shape, 77, dtype=np.int64)
+    bands = [(0, 0), (0, 1), (0, 0xFFFF), (1, 0xFFFF), (300, 700)]
+    settings = [hm.Settings()] + [hm.Settings(band=(far << 16) | near) for near, far in bands]
+    for setting in settings:
+        inputs = hm.convert_input(luma, depth, last, setting)
+        for x, value in enumerate(depth[0]):
+            in_band = value != 0 and setting.near <= value <= setting.far
+            expected = [100, min(127, value - setting.near), 38] if in_band else [0, 0, 0]
+            assert inputs[0][x].tolist() == expected, (setting.near, setting.far, value)
+
+
 def test_zero_mask_passes_virtual():
     rng = np.random.default_rng(3)
     pass_beats, virt_beats = random_pixels(rng)
