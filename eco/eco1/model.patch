diff -ru a/model/dds_model.py b/model/dds_model.py
--- a/model/dds_model.py
+++ b/model/dds_model.py
@@ -179,7 +179,9 @@
     """Accumulator state of each cycle from a list of (cycle, kind, *args) events.
 
     Kinds: ("commit", index, Profile), ("arm", index or None), ("trigger",),
-    ("sync",), ("mute", bool), ("enable", bool). An event acts on the cycle it
+    ("sync",), ("mute", bool), ("enable", bool), ("mute_on_error", bool),
+    ("error", bool). An error event gives the state of STATUS.BSN_ERROR or
+    FRAME_ERROR from that cycle on. An event acts on the cycle it
     names: a trigger starts the armed profile in that cycle, and a sync makes
     it a phase-reset cycle. A commit or arm in cycle c is seen by switches
     from cycle c + 1 on, so a switch in the same cycle takes the previous
@@ -193,6 +195,8 @@
     armed = None
     ctrl_mute = False
     enable = True
+    mute_on_error = False
+    error = False
 
     running = None
     work = None
@@ -242,7 +246,11 @@
                 ctrl_mute = event[1]
             elif event[0] == "enable":
                 enable = event[1]
-        mute = running is None or ctrl_mute or not enable
+            elif event[0] == "mute_on_error":
+                mute_on_error = event[1]
+            elif event[0] == "error":
+                error = event[1]
+        mute = running is None or ctrl_mute or not enable or (mute_on_error and error)
         amplitude = 0 if running is None else work.amplitude & 0xFFFF
 
         state = CycleState(phase, freq, rate, amplitude, mute, phase_reset,
