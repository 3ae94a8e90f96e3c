diff -ruN base/doc/interface.rst new/doc/interface.rst
--- base/doc/interface.rst
+++ new/doc/interface.rst
@@ -437,14 +437,42 @@
      - read, write
      - 0
      - bits 15:0 flag words dropped
+   * - 0x34
+     - ``LAST_TOTALS``
+     - read
+     - 0
+     - bits 8:0 occupied sites, bits 24:16 erasure sites, of the last
+       completed image
 
 A write of out-of-range ``grid_x``, ``grid_y``, ``pixel_shift`` or
 ``hist_shift`` gets ERROR and leaves the register as it was. Reads of
-``HIST_CLEAR`` and writes of ``ID`` and ``STATUS`` get ERROR. The four
+``HIST_CLEAR`` and writes of ``ID``, ``STATUS`` and ``LAST_TOTALS`` get
+ERROR. The four
 counters stop at 0xFFFF, and any write sets a counter to zero. ``GRID``
 and ``PIXEL`` are read by the camera path at ``cam_sof`` (see Camera
 stream), and the other registers act at once.
 
+Image totals
+^^^^^^^^^^^^
+
+``LAST_TOTALS`` counts two flags over the 256 sites of the last completed
+image: the sites whose nibble has bit 0 (occupied) set, in bits 8:0, and
+those with bit 1 (erasure) set, in bits 24:16. Each count runs from 0 to
+256. The nibbles are counted as they are decided, so a flag word that is
+dropped at a full buffer still counts. Both fields change together, on the
+``clk_core`` edge after the one that adds the image to ``IMAGE_COUNT``, once
+the image's last site row has been decided. A read therefore returns the
+pair of one image and never a mixture of two. A closed image and a camera reset leave
+the register as it was, and a core reset sets it to zero.
+
+The window in which a read sees a new pair is given at the ports, from the
+beat that carries the grid's last pixel of a completed image (later beats
+of the image are ignored). A read whose address phase is taken before that
+beat returns the previous pair. A read whose address phase is taken 40
+``clk_core`` rising edges or more after the beat (44 at three lanes),
+counted as for the word of row 15 (see Flag words), returns the new pair.
+A read in between returns either pair.
+
 Where requests meet
 ^^^^^^^^^^^^^^^^^^^
 
@@ -473,6 +501,9 @@
      - The clear wins: updates queued or arriving during it are lost.
    * - AHB write of a counter, and a count in the same cycle
      - The write wins, and the count is lost.
+   * - AHB read of ``LAST_TOTALS``, and the last site row of an image
+     - The read returns the pair before or after the image, never a
+       mixture (see Image totals).
    * - AHB write of ``GRID`` or ``PIXEL`` during an image
      - The image keeps the value it latched as it started. The next image
        uses the new value if its ``cam_sof`` comes 1 us or more after the
