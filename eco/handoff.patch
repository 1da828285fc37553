Release 1.1: the hand-off's source check takes the path under which a
level's sign-off run read its database from HANDOFF_SIGNOFF_DB, since the
slice ECO's run reads the ECO database at its own place. Applied by
eco/release_tree.sh to the release tree's copy of flow/.

--- a/flow/handoff/sources.py
+++ b/flow/handoff/sources.py
@@ -4,8 +4,15 @@
 # ============================================================================
 # usage: sources.py FLOW_ROOT SIGNOFF_ROOT LEVEL...
 #        sources.py bad SCRATCH_DIR FLOW_ROOT
+#
+# Release 1.1 (eco/handoff.patch): HANDOFF_SIGNOFF_DB="LEVEL=PATH ..." gives
+# the path under which a level's sign-off run read its database, where that
+# run is not the level's own configuration (the slice ECO's reads
+# build/eco/flow/.../eco/6_final.odb). The digest is still the present
+# database's.
 import hashlib
 import json
+import os
 import shutil
 import sys
 from pathlib import Path
@@ -104,9 +111,17 @@
     flow_root = Path(sys.argv[1])
     signoff_root = Path(sys.argv[2])
     failures = 0
+    names = {}
+    for pair in os.environ.get("HANDOFF_SIGNOFF_DB", "").split():
+        level, separator, path = pair.partition("=")
+        if not separator or not level or not path:
+            print(f"FAIL HANDOFF_SIGNOFF_DB: {pair!r} is not LEVEL=PATH")
+            sys.exit(1)
+        names[level] = path
     for level in sys.argv[3:]:
-        # The sign-off names the database by its place in build/flow
-        name = f"build/flow/{level}/results/asap7/{level}/base/6_final.odb"
+        # The sign-off names the database by its place in build/flow, or
+        # where HANDOFF_SIGNOFF_DB says
+        name = names.get(level, f"build/flow/{level}/results/asap7/{level}/base/6_final.odb")
         database = flow_root / level / "results/asap7" / level / "base/6_final.odb"
         report = signoff_root / level / "report.json"
         if not database.is_file() or not report.is_file():
@@ -135,8 +150,8 @@
             print(f"FAIL {level}: {error}")
             failures += 1
             continue
-        print(f"PASS {level}: {database} is the database of {report} ({run.get('verdict')}), "
-              f"run {stamp['run']} by its stamp")
+        print(f"PASS {level}: {database} is the database of {report} ({run.get('verdict')}, "
+              f"read as {name}), run {stamp['run']} by its stamp")
     sys.exit(1 if failures else 0)
 
 
