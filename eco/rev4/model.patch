--- a/model/poa_model.py
+++ b/model/poa_model.py
@@ -892,7 +892,7 @@
 
 # Output stall flag
 
-BLOCK_ID = 0x504f4103
+BLOCK_ID = 0x504f4104
 
 # clk edges from W of a CLEAR_STALLED write to the edge at which the command acts
 CLEAR_DELAY = 2
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -633,9 +633,9 @@
 HELD_BACK = (True, False)
 
 
-def test_id_is_revision_3():
-    assert model.BLOCK_ID == 0x504f4103
-    assert model.BLOCK_ID & 0xFF == 3
+def test_id_is_revision_4():
+    assert model.BLOCK_ID == 0x504f4104
+    assert model.BLOCK_ID & 0xFF == 4
 
 
 def test_stall_sets_and_holds():
