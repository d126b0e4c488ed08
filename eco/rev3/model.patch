diff --git a/model/poa_model.py b/model/poa_model.py
index 2872f77..a01d5e4 100644
--- a/model/poa_model.py
+++ b/model/poa_model.py
@@ -890,6 +890,62 @@ def hold_split(packets, hold_at):
     return taken, []
 
 
+# Output stall flag
+
+BLOCK_ID = 0x504f4103
+
+# clk edges from W of a CLEAR_STALLED write to the edge at which the command acts
+CLEAR_DELAY = 2
+
+
+class OutputStall:
+    """STATUS.STALLED, one clk edge at a time."""
+
+    def __init__(self):
+        self.stalled = False
+
+    def edge(self, tvalid, tready, clear=False):
+        # a stalled beat at the edge of the clear command wins
+        if tvalid and not tready:
+            self.stalled = True
+        elif clear:
+            self.stalled = False
+        return self.stalled
+
+    def reset_core(self):
+        self.stalled = False
+
+    def reset_csr(self):
+        # rst_csr_n keeps the flag
+        pass
+
+
+def stalled_trace(stream, clears=(), core_reset=()):
+    """STALLED after each clk edge. stream[e] is (cn_tvalid, cn_tready) at the ports at clk
+    edge e, clears holds the edges W of CLEAR_STALLED writes and core_reset the clk edges at
+    which rst_n is low. A clear acts at W+2, unless rst_n is low at W-1, W or W+1, since
+    its pulse then falls in the clk domain's reset."""
+    acting = set()
+    for w in clears:
+        if not any(e in core_reset for e in (w - 1, w, w + 1)):
+            acting.add(w + CLEAR_DELAY)
+    flag = OutputStall()
+    trace = []
+    for e, (tvalid, tready) in enumerate(stream):
+        if e in core_reset:
+            flag.reset_core()
+        else:
+            flag.edge(tvalid, tready, e in acting)
+        trace.append(flag.stalled)
+    return trace
+
+
+def status_stalled(trace, read_edge):
+    """STALLED as a STATUS read returns it when its address is taken at clk_csr edge
+    read_edge: the value in the last clk cycle before that edge."""
+    return trace[read_edge - 1] if read_edge > 0 else False
+
+
 # Case files
 
 def packets_from_records(records):
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 9b6a879..63b5594 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -625,6 +625,92 @@ def test_hold_across_resets():
     assert not stream.held and stream.takes()
 
 
+# Output stall flag
+# clk_csr rises at the even clk edges in these traces.
+
+IDLE = (False, False)
+TAKEN = (True, True)
+HELD_BACK = (True, False)
+
+
+def test_id_is_revision_3():
+    assert model.BLOCK_ID == 0x504f4103
+    assert model.BLOCK_ID & 0xFF == 3
+
+
+def test_stall_sets_and_holds():
+    flag = model.OutputStall()
+    for tvalid, tready in [IDLE, (False, True), TAKEN, TAKEN]:
+        assert not flag.edge(tvalid, tready)
+    assert flag.edge(*HELD_BACK)
+    for beat in [TAKEN, IDLE, (False, True)] * 3:
+        assert flag.edge(*beat)
+
+
+def test_first_read_that_shows_a_stall():
+    # a stall at an odd edge shows at the next clk_csr edge, one at an even edge two later
+    for stall_edge, first_read in [(5, 6), (6, 8)]:
+        stream = [IDLE] * 20
+        stream[stall_edge] = HELD_BACK
+        trace = model.stalled_trace(stream)
+        assert not trace[stall_edge - 1] and trace[stall_edge]
+        reads = [edge for edge in range(0, 20, 2) if model.status_stalled(trace, edge)]
+        assert reads[0] == first_read
+
+
+def test_clear_acts_two_edges_after_w():
+    stream = [IDLE] * 20
+    stream[3] = HELD_BACK
+    w = 10
+    trace = model.stalled_trace(stream, clears=[w])
+    assert trace[w + 1] and not trace[w + 2]
+    assert model.status_stalled(trace, w + 2)
+    assert not model.status_stalled(trace, w + 4)
+
+
+def test_set_and_clear_at_one_edge_the_set_wins():
+    flag = model.OutputStall()
+    flag.edge(*HELD_BACK)
+    assert flag.edge(*HELD_BACK, clear=True)
+    assert not flag.edge(*TAKEN, clear=True)
+    w = 10
+    cases = [([w + 2], True), ([w + 1], False), ([w], False), ([w + 1, w + 2], True), ([w + 3], True)]
+    for stall_edges, after in cases:
+        stream = [IDLE] * 20
+        stream[2] = HELD_BACK
+        stream[3] = TAKEN
+        for edge in stall_edges:
+            stream[edge] = HELD_BACK
+        stream[stall_edges[-1] + 1] = TAKEN
+        trace = model.stalled_trace(stream, clears=[w])
+        assert trace[w + 3] == after
+
+
+def test_rst_n_clears_and_rst_csr_n_keeps():
+    flag = model.OutputStall()
+    flag.edge(*HELD_BACK)
+    flag.reset_csr()
+    assert flag.stalled
+    flag.reset_core()
+    assert not flag.stalled
+    stream = [IDLE] * 20
+    stream[3] = HELD_BACK
+    trace = model.stalled_trace(stream, core_reset=[8, 9, 10, 11])
+    assert trace[7] and not any(trace[8:])
+
+
+def test_clear_pulse_in_rst_n_is_lost():
+    # The clear acts only when rst_n is high at W-1, W and W+1. The stall right after the
+    # reset edge shows whether it acted; at the ports cn_tvalid is still low there.
+    w = 10
+    for low, acts in [(w - 2, True), (w - 1, False), (w, False)]:
+        stream = [IDLE] * 20
+        stream[low + 1] = HELD_BACK
+        trace = model.stalled_trace(stream, clears=[w], core_reset=[low])
+        assert trace[w + 1]
+        assert trace[w + 2] == (not acts)
+
+
 # Case files
 
 def test_case_files_are_up_to_date():
