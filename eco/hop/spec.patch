--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -309,9 +309,9 @@
      - 0x30
      - NUM_CLASSES, one per class
      - 128 bits
-   * - source address
+   * - source address, hop limit
      - 0x31
-     - 1
+     - 2 (index 0 and 1)
      - 128 bits
 
 NUM_CLASSES is 4 in this revision. Table words are zero after reset.
@@ -392,8 +392,13 @@
 A hash length above 32 for IPv4 or 64 for IPv6 acts as 32 or 64. Read-back
 returns the 7-bit values as written.
 
-The source address register holds the IPv6 source address of encapsulated
-packets, bit 127 first on the wire. Its reset value is 0.
+The source address register (0x31, index 0) holds the IPv6 source address of
+encapsulated packets, bit 127 first on the wire. Its reset value is 0.
+
+The hop limit word (0x31, index 1) holds the hop limit of the IPv6 header of
+every encapsulated packet in bits 7:0. Bits 127:8 read as 0 and are ignored
+on a write. Its reset value is 64, so a slice that never writes it
+encapsulates as the base revision does.
 
 Hashes
 ~~~~~~
@@ -456,7 +461,7 @@
    * - IPv6
      - 40
      - version 6, traffic class 0, flow label 0, payload length, next
-       header, hop limit 64, source address register, destination SID 0
+       header, hop limit word, source address register, destination SID 0
    * - SRH, for n of 2 or 3
      - 8 + 16n
      - next header, header extension length 2n, routing type 4, segments
@@ -532,7 +537,7 @@
    * - 15
      - target code (see Tables)
    * - 16
-     - word index: table address 0 to 255, class number for 0x30, 0 for 0x31
+     - word index: table address 0 to 255, class number for 0x30, 0 or 1 for 0x31
    * - 17
      - reserved, ignored
    * - 18 to 33
@@ -554,7 +559,7 @@
 ``config_response`` and ``config_error``, when the opcode is neither 0x01 nor
 0x02, the target code is not in the table above, the prefix bank number is
 2 x NUM_CLASSES or more, the class number is NUM_CLASSES or more, or the
-index of the source address is not 0.
+index of 0x31 is 2 or more.
 
 Order
 ~~~~~
@@ -564,7 +569,7 @@
 
 - A packet behind a write sees the write, and a packet ahead of it does not.
   This holds for the VNI map and prefix banks, the class registers, the SID
-  lists and the source address.
+  lists, the source address and the hop limit word.
 - A read returns the value after every earlier write and before every later
   one, also when the packets are back to back.
 - A class register write changes the hash of every later packet at once.
@@ -585,7 +590,8 @@
 
 - ``s_axis_tready`` and ``m_axis_tvalid`` are 0;
 - every packet inside the slice, whole or partial, is dropped;
-- the class registers and the source address return to their reset values.
+- the class registers, the source address and the hop limit word return to
+  their reset values.
 
 After reset the slice writes 0 to every word of every table, one address of
 all fourteen banks on each cycle, in 256 cycles. ``s_axis_tready`` rises at
