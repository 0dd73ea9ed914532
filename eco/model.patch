# -----------------------------------------------------------------------------
# model.patch  Model and its test at the release 2.1 ID
# -----------------------------------------------------------------------------

--- a/model/difrx_model.py
+++ b/model/difrx_model.py
@@ -65,7 +65,7 @@
     "COEF":          0x100,
 }
 
-BLOCK_ID        = 0xD1F0_0200
+BLOCK_ID        = 0xD1F0_0201
 DELAY_MIN       = 1
 DELAY_MAX       = 204
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -197,7 +197,7 @@
 # Register port
 # -----------------------------------------------------------------------------
 
-def test_register_id(full_layer_revision=2, metal_revision=0):
+def test_register_id(full_layer_revision=2, metal_revision=1):
     assert Registers().read("ID") == 0xD1F0_0000 | full_layer_revision << 8 | metal_revision
 
 
