diff --git a/doc/slice.rst b/doc/slice.rst
index 7e3e443..33eb21e 100644
--- a/doc/slice.rst
+++ b/doc/slice.rst
@@ -63,7 +63,8 @@ Cycle Stage     What happens
                 is taken from the free list and the descriptor is written into it.
 2     read      SRAM data arrives and the forwarding select picks the newest copy
                 of both words. ``elapsed = now - last`` and ``refill = elapsed *
-                rate`` are formed, and the charge (the length) is taken.
+                rate`` are formed, and the charge ``length + OVERHEAD[select]``
+                is formed.
 3     loop      ``capped = min(level + refill, burst)``, the sign test, the pass
                 decision and ``level = capped - charge``. The bearer word is
                 updated in the same cycle.
@@ -246,9 +247,14 @@ Bearer read of every ingress operation
 
 Every enqueue reads its session word and its bearer word in the issue cycle
 (design review, case S-4). The bearer word reaches the read stage, ahead of
-the loop, with the select in bits 62:61. The late change forms ``length +
-overhead[select]`` there, beside the refill multiplier, and the loop takes
-the sum as its charge. In the frozen design the charge is the length.
+the loop, with the select in bits 62:61. The charge ``length +
+OVERHEAD[select]`` is formed there, beside the refill multiplier, and
+registered. The select arrives late with the bearer word, so the four sums
+``length + OVERHEAD[k]`` are formed from the length and the select picks one.
+When a bearer write of the same bearer is one stage ahead, the select is
+taken from that write (design review, case E-4). The loop stage forms
+``burst - charge`` from the registered burst and charge, beside its own sum
+and compare, and the bucket and the deficit both take the registered charge.
 
 Timing wheel
 ------------
diff --git a/doc/specification.rst b/doc/specification.rst
index 5ae080d..5a7efae 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -137,11 +137,13 @@ One bucket operation on a session at tick ``now`` does the following:
 #. A descriptor that does not pass is queued. Its operation does not write
    the session word, which saves a port cycle of the session SRAM.
 
-The charge is the descriptor's length. After the late change it is the
-length plus the overhead selected by the bearer (section The late change).
+The charge is the descriptor's length plus the encapsulation overhead that
+its bearer selects, ``length + OVERHEAD[select]`` (section Encapsulation
+overhead). Its largest value is 16,383 + 255 = 16,638 bytes, which fits in
+15 bits.
 
 A passing descriptor can take the level below 0 by at most one charge. This
-debt is at most 16,383 bytes, or 16,638 bytes after the late change, and it
+debt is at most 16,638 bytes, the largest charge, and it
 is repaid by the refill before the session passes again. The 21-bit level
 holds the full burst range and this debt.
 
@@ -168,24 +170,29 @@ AMBR conformance
 
 For any run of bucket operations of one session, from one at tick t1 to one
 at tick t2, with rate R and burst B, the bytes charged are at most
-B + R (t2 - t1) + 16,383. The first operation's capped level is at most B,
+B + R (t2 - t1) + 16,638. The first operation's capped level is at most B,
 the refill between t1 and t2 adds at most R (t2 - t1), every charge is taken
 at a level of at least 0, and the last charge leaves the level no lower than
--16,383.
+-16,638.
 
 The reference model checks this bound at the port where it sees the
 releases, where the charge itself cannot be seen. For every session, and for
-any two of its descriptors released at ticks t1 <= t2, the bytes of that
-session released from the first through the second must be at most
+any two of its descriptors released at ticks t1 <= t2, the charges of that
+session's descriptors released from the first through the second must add
+up to at most
 
-   B + R (t2 - t1 + E) + L
+   B + R (t2 - t1 + E) + C
 
-where L is the length of the second descriptor, and R and B are the highest
+where C is the charge of the second descriptor, and R and B are the highest
 rate and burst written to the session since reset. The tick of a release is
 the port's tick count when the descriptor leaves the port, which is TICKS at
 the top. E is the largest number of ticks between a descriptor's charge and
 its release, so the first descriptor of the window was charged at tick
-t1 - E or later.
+t1 - E or later. A descriptor that is in flight while you write its
+overhead or its bearer's select can be charged with the old or the new value
+(interface specification, section Where requests meet). The model then keeps
+both values, adds the lower one to the sum and allows the difference when it
+compares a level read back.
 
 E follows from two figures. D is the longest time, in cycles, from the read
 stage, where the slice takes ``now`` for the refill, to the transfer at the
@@ -250,16 +257,16 @@ passing descriptors leave ``out_data`` in the order of their acceptance. The
 model charges a passing descriptor when it is accepted, which can be before
 the slice charges it. A passing descriptor of the session that has been
 accepted and not yet released was therefore charged after the dequeue, and
-the model adds its length back. The check fails when that level, refilled to
+the model adds its charge back. The check fails when that level, refilled to
 the tick of the release, is below -E R. The model refills the level to the
 release tick, up to E ticks after the slice refilled it, and a cap at the
 burst in between can leave the model's level up to E R below the slice's.
 
 The model also checks the scheduler's shares. Each dequeued packet counts
-as its length divided by its bearer's effective quantum. Between two bearers
+as its charge divided by its bearer's effective quantum. Between two bearers
 a and b of a session that are both backlogged, the count of a may exceed the
-count of b by at most 2 + La / Qa + 16,383 / Qb, where Qa and Qb are the
-effective quanta and La is the longest packet served on a.
+count of b by at most 2 + Ca / Qa + 16,638 / Qb, where Qa and Qb are the
+effective quanta and Ca is the largest charge served on a.
 
 Timing wheel
 ------------
@@ -465,7 +472,7 @@ Bits    Field              Width   Unit
 27:18   count              10      descriptors, 0 to 512
 44:28   deficit            17      bytes
 60:45   quantum            16      bytes, 0 to 65,535, set by BEARER_CONFIG
-62:61   overhead select    2       reserved for the late change
+62:61   overhead select    2       picks OVERHEAD[0] to [3], set by BEARER_CONFIG
 63      visit open         1       set while a visit to the bearer is open
 ======= ================== ======= =====================================
 
@@ -743,28 +750,32 @@ LVT only, and SLVT is left to timing repair in layout. A synthesis trial of
 the slice with SLVT allowed put 6.9% of the cells in SLVT for 6 ps of slack
 (run record Trial synthesis and the wheel size).
 
-The late change
----------------
-
-After closure, the bucket and the deficit will both charge ``length +
-overhead[select]``, with four overheads set by software and a 2-bit select
-per bearer. The frozen design reserves the following:
-
-* the select in bits 62:61 of the bearer word, written and read back as
-  BEARER_CONFIG[17:16],
-* the four overhead words OVERHEAD[0] to OVERHEAD[3] in each slice window,
-* the bearer word of every ingress operation, read in the same cycle as the
-  session word and carried to the stage ahead of the loop, so the select is
-  there for a passing packet,
-* slack in the stage ahead of the loop, where the adder goes beside the
-  refill multiplier,
-* a low-density region around that stage and the scheduler's charge logic,
-* an effective quantum and a level range that already cover the largest
-  overhead of 255 bytes.
-
-The change keeps the slice outline, pins and SRAM placement, and moves or
-resizes at most 5% of the slice's standard cells. It is made as an ECO
-(integration notes, section The late change).
+Encapsulation overhead
+----------------------
+
+Both the bucket and the deficit charge ``length + OVERHEAD[select]``. Each
+slice holds four 8-bit overheads, OVERHEAD[0] to OVERHEAD[3], from 0 to
+255 bytes, and each bearer word holds a 2-bit select. An overhead of 0 gives
+the charge of the length alone. The interface specification, section Slice
+registers, gives their addresses.
+
+The charge is formed once per operation, in the stage ahead of the loop,
+beside the refill multiplier. The select comes from the bearer word that the
+operation reads with its session word, or from a bearer write one stage
+ahead, so a select write applies to every operation behind it in the
+pipeline. An overhead write applies to every charge formed in the cycle of
+the slice's answer or later. The bucket's charge and the deficit's charge of
+one packet are the same value, so a write never splits a packet between
+the old and the new overhead. A queued descriptor is charged when it is
+dequeued, with the select and overhead of that time.
+
+The largest charge of 16,638 bytes fits in the 15-bit charge, the 21-bit
+level and the 17-bit deficit. The effective quantum of 16,638 bytes covers
+it, so every visit to a backlogged bearer still dequeues a packet.
+
+The change was made after closure as an ECO. It keeps the slice outline,
+pins and SRAM placement, and moves or resizes at most 5% of the slice's
+standard cells (integration notes, section The late change).
 
 Targets
 -------
@@ -833,6 +844,6 @@ Targets
    * - reset
      - no unknown control output after reset
      - four-state simulation
-   * - late change
+   * - encapsulation overhead, made as an ECO
      - at most 5% of the slice's standard cells moved or resized, same outline, pins and SRAM places
      - the ECO's sign-off, with its frozen table
