--- a/rtl/txbf_seq.sv
+++ b/rtl/txbf_seq.sv
@@ -56,10 +56,19 @@
     -11'sd985, -11'sd1012
   };
 
+  // Report group of a tone: the place of its four-tone group on the list of subcarriers for which an
+  // HE160 report at Ng = 4 carries a matrix (IEEE Std 802.11ax-2021, HE Compressed Beamforming Report
+  // field): -1012:4:-516, -508:4:-12, 12:4:508 and 516:4:1012 are groups 0 to 499. Neither 80 MHz
+  // segment has a group at its centre, so tones -512 to -509 join the group of -516 and tones 512 to
+  // 515 that of 508.
   function automatic int report_group(int tone);
-    if (tone < 0)
+    if (tone < -512)
       return (tone + 1012) >>> 2;
-    return 251 + ((tone - 12) >>> 2);
+    if (tone < 0)
+      return ((tone + 1012) >>> 2) - 1;
+    if (tone < 512)
+      return 250 + ((tone - 12) >>> 2);
+    return 249 + ((tone - 12) >>> 2);
   endfunction
 
   logic core_rst;
@@ -117,7 +126,7 @@
   end
 
   // STAGE 1: RU SEARCH AND GROUP OFFSET
-  // The offset of a tone within its RU is at most 9 groups, so only its low four bits are kept.
+  // The offset of a tone within its RU is at most 7 groups, so only its low four bits are kept.
   // Tones below the band have no RU and read an arbitrary entry, which Nss = 0 masks.
   logic [RU_COUNT-1:0] at_or_above;
   logic [RU_COUNT-1:0] ru_hit;
