diff --git a/tests/gate/gate_sim.py b/tests/gate/gate_sim.py
index 782b77f..4981c8a 100755
--- a/tests/gate/gate_sim.py
+++ b/tests/gate/gate_sim.py
@@ -27,6 +27,7 @@ KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "a
 INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
 MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
 SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
+SPARE_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+\\?spare_\d+_flop\s*\((.*?)\);", re.M | re.S)
 
 MIN_CHECKED_BITS = 512
 MAX_IMBALANCE = 0.01
@@ -205,9 +206,13 @@ def best_delay(scan_in, scan_out, limit):
 def scan_check(args):
     netlist = read_netlist(args.netlist)
     masters = netlist[1]
-    # Spare flops are scan flops outside every chain.
-    spares = sum(1 for master, name in INSTANCE.findall(netlist[0])
-                 if SCAN_FLOP.fullmatch(master) and name.lstrip("\\").startswith("spare_"))
+    # Spare flops whose scan enable is still tied stand outside every chain.
+    # A spare that revision 2 uses joins a chain.
+    spares = 0
+    for block in SPARE_FLOP.finditer(netlist[0]):
+        enable = re.search(r"\.SCE\(\s*(\S+?)\s*\)", block.group(1))
+        if enable and "tielo" in enable.group(1):
+            spares += 1
     scan_flops = sum(count for master, count in masters.items() if SCAN_FLOP.fullmatch(master)) - spares
     latches = masters.get("sg13g2_dllrq_1", 0)
     if scan_flops == 0:
