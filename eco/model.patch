--- a/model/hoc_model.py
+++ b/model/hoc_model.py
@@ -521,3 +521,39 @@
 def tile_cycles(edges, settings):
     """Cycles from the core taking a tile to its last comp beat."""
     return core_cycles(settings.counts) + display_cycles(edges)
+
+
+# registers
+ID = 0x484F4303
+MISMATCH_MAX = 0xFFFF
+
+
+def clear_edges(response_edge):
+    """The two clk edges at which a write to MISMATCH clears it: the one at which axil_bvalid rises and the one
+    before, which end the cfg_clk cycle in which the write is decoded."""
+    return response_edge - 1, response_edge
+
+
+def mismatch_next(count, counted=False, cleared=False, reset=False):
+    """MISMATCH after one clk edge. A core reset or a write's clear gives 0, also when the pairing rule counts an
+    event at the same edge, and a count stops at 0xFFFF."""
+    if reset or cleared:
+        return 0
+    return min(count + int(counted), MISMATCH_MAX)
+
+
+def mismatch_after(count, events=(), responses=(), resets=(), end=None):
+    """MISMATCH at clk edge end, from count before the first edge given: events are the edges at which the pairing
+    rule counts, responses the response edges of writes to MISMATCH and resets the edges at which the blender is
+    in core reset. A configuration reset does not reach it."""
+    events = set(events)
+    clears = {edge for response in responses for edge in clear_edges(response)}
+    resets = set(resets)
+    edges = events | clears | resets
+    if not edges:
+        return count
+    if end is None:
+        end = max(edges)
+    for edge in range(min(edges), end + 1):
+        count = mismatch_next(count, edge in events, edge in clears, edge in resets)
+    return count
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -237,6 +237,35 @@
     assert hm.fetch_words(hm.NORTH | hm.WEST) == (6, 2)
 
 
+def test_mismatch_counts_and_saturates():
+    assert hm.mismatch_after(0, events=range(10)) == 10
+    assert hm.mismatch_after(0, events=range(hm.MISMATCH_MAX)) == 0xFFFF
+    assert hm.mismatch_after(0xFFFE, events=range(100, 105)) == 0xFFFF
+    assert hm.mismatch_after(0xFFFF, responses=[50]) == 0
+    assert hm.mismatch_after(0xFFFF, events=[60], responses=[50]) == 1
+
+
+def test_mismatch_clear_wins():
+    # the write's response edge is 100, so its clear lands on edges 99 and 100
+    assert hm.clear_edges(100) == (99, 100)
+    outcome = {offset: hm.mismatch_after(7, events=[100 + offset], responses=[100], end=110) for offset in range(-4, 5)}
+    assert outcome == {-4: 0, -3: 0, -2: 0, -1: 0, 0: 0, 1: 1, 2: 1, 3: 1, 4: 1}
+    assert hm.mismatch_after(3, events=[99, 100], responses=[100]) == 0
+    assert hm.mismatch_after(3, events=[98, 101, 102], responses=[100]) == 2
+
+
+def test_mismatch_core_reset():
+    assert hm.mismatch_after(12, resets=range(40, 48)) == 0
+    assert hm.mismatch_after(12, events=[44, 48], resets=range(40, 48)) == 1
+    # a write during the core reset changes nothing after it
+    assert hm.mismatch_after(12, events=[50], responses=[44], resets=range(40, 48)) == 1
+    assert hm.mismatch_after(12, events=[48], responses=[48], resets=range(40, 48)) == 0
+
+
+def test_id_revision():
+    assert hm.ID >> 8 == 0x484F43 and hm.ID & 0xFF == 0x03
+
+
 if __name__ == "__main__":
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     for test in tests:
