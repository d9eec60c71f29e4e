Metal-only ECO 2: the reference model, against model/ as eco/eco1_model.patch leaves it.

model/srad_model.py
  REVISION reads 0x02. The model holds no interrupt registers (Config.register_read() refuses IRQ_STATUS and
  IRQ_ENABLE), so ACCESS_ERROR and its enable have nothing to change here.
No model output changes: run from the doubly patched copy (python3 build/eco2/src/model/gen_cases.py), it writes
every case of ECO 1 unchanged, and its register map check reads 0x02 at 0x018.

diff -ruN a/model/srad_model.py b/model/srad_model.py
--- a/model/srad_model.py	2026-12-22 17:05:13.035890619 +0000
+++ b/model/srad_model.py	2026-12-22 17:05:18.500204650 +0000
@@ -47,7 +47,7 @@
 ID_ADDRESS = 0x000
 ID_VALUE = 0x53524144
 REVISION_ADDRESS = 0x018
-REVISION = 0x01
+REVISION = 0x02
 
 
 # arithmetic
