diff --git a/model/poa_model.py b/model/poa_model.py
index cac02ff..2872f77 100644
--- a/model/poa_model.py
+++ b/model/poa_model.py
@@ -837,6 +837,59 @@ def run(packets, keep_detail=False):
     return engine.result
 
 
+# Input hold
+
+class InputHold:
+    """The subread input as INPUT.HOLD sees it: the windows begun and not yet
+    sent, and whether the next header would begin a window."""
+
+    def __init__(self):
+        self.hold = False
+        self.boundary = True
+        self.open = 0
+
+    @property
+    def held(self):
+        return self.hold and self.open == 0
+
+    def takes(self):
+        return not (self.hold and self.boundary)
+
+    def take(self, packet):
+        if not self.takes():
+            raise ModelError("header taken at a held window boundary")
+        if self.boundary:
+            self.open += 1
+        self.boundary = packet.last
+
+    def sent(self):
+        if self.open == 0:
+            raise ModelError("consensus packet of no window begun")
+        self.open -= 1
+
+    def reset_core(self):
+        self.boundary = True
+        self.open = 0
+
+    def reset_csr(self):
+        self.hold = False
+
+
+def hold_split(packets, hold_at):
+    """The packets taken and those left waiting when HOLD is set before packet
+    hold_at is offered. The window in progress there is still taken whole."""
+    stream = InputHold()
+    taken = []
+    for i, packet in enumerate(packets):
+        if i == hold_at:
+            stream.hold = True
+        if not stream.takes():
+            return taken, list(packets[i:])
+        stream.take(packet)
+        taken.append(packet)
+    return taken, []
+
+
 # Case files
 
 def packets_from_records(records):
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index c5cf16c..9b6a879 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -551,6 +551,80 @@ def test_consensus_packet_layout():
     assert len(beats) == 3
 
 
+# Input hold
+
+def case_packets(name):
+    return model.packets_from_records(model.read_records(os.path.join(ROOT, "tests", "cases", name + ".in.hex")))
+
+
+def test_hold_inside_a_window_takes_the_window_whole():
+    packets = case_packets("small")
+    assert [p.last for p in packets] == [False, False, False, True] * 2
+    for hold_at, count in [(0, 0), (1, 4), (3, 4), (4, 4), (5, 8), (8, 8)]:
+        taken, waiting = model.hold_split(packets, hold_at)
+        assert taken == packets[:count] and waiting == packets[count:]
+
+
+def test_hold_only_delays():
+    for name in ("small", "lengths"):
+        packets = case_packets(name)
+        whole = model.run(packets)
+        for hold_at in range(len(packets) + 1):
+            taken, waiting = model.hold_split(packets, hold_at)
+            first = model.run(taken)
+            second = model.run(waiting)
+            assert [p.beats() for p in first.packets + second.packets] == [p.beats() for p in whole.packets]
+            assert first.total_rows + second.total_rows == whole.total_rows
+
+
+def test_dropped_packets_close_a_held_window():
+    rng = __import__("random").Random(15)
+    template = random_bases(rng, 20)
+    closing = [model.Packet(0, 1, True),
+               model.Packet(257, 1, True, random_bases(rng, 257)),
+               model.Packet(40, 1, True, beats=[0]),
+               model.Packet(5, 1, True, beats=[0, 0])]
+    for last in closing:
+        packets = [packet(template, tag=1), last, packet(template, True, tag=2)]
+        taken, waiting = model.hold_split(packets, 1)
+        assert taken == packets[:2] and waiting == packets[2:]
+        result = model.run(taken)
+        assert len(result.packets) == 1
+        assert result.packets[0].status == 1 << model.STATUS_LENGTH_DROP
+
+
+def test_held_waits_for_every_window_begun():
+    packets = case_packets("small")
+    stream = model.InputHold()
+    for p in packets[:5]:
+        stream.take(p)
+    # window 1's first subread waits in a read buffer behind window 0's packet
+    stream.hold = True
+    assert stream.open == 2 and stream.takes() and not stream.held
+    stream.sent()
+    assert not stream.held
+    for p in packets[5:]:
+        stream.take(p)
+    assert not stream.takes() and not stream.held
+    stream.sent()
+    assert stream.held
+    with pytest.raises(model.ModelError):
+        stream.take(packets[0])
+
+
+def test_hold_across_resets():
+    stream = model.InputHold()
+    stream.hold = True
+    assert stream.held and not stream.takes()
+    stream.hold = False
+    stream.take(model.Packet(3, 1, False, [A, C, G]))
+    stream.hold = True
+    stream.reset_core()
+    assert stream.held and not stream.takes()
+    stream.reset_csr()
+    assert not stream.held and stream.takes()
+
+
 # Case files
 
 def test_case_files_are_up_to_date():
