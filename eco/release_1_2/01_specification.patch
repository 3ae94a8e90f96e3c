diff -ruN -x __pycache__ base/doc/interface.rst new/doc/interface.rst
--- base/doc/interface.rst
+++ new/doc/interface.rst
@@ -316,7 +316,7 @@
      - region
      - access
      - contents
-   * - 0x0000 to 0x0033
+   * - 0x0000 to 0x0037
      - registers
      - see below
      - 
@@ -375,8 +375,9 @@
    * - 0x00
      - ``ID``
      - read
-     - 0x53434C01
-     - block identifier
+     - 0x53434C12
+     - bits 31:8 block code 0x53434C, bits 7:4 major and bits 3:0 minor
+       revision (see Revisions)
    * - 0x04
      - ``CTRL``
      - read, write
@@ -416,7 +417,7 @@
      - ``STATUS``
      - read
      - 0
-     - bit 0 ``hist_busy``, bit 1 ``first_valid``
+     - bit 0 ``hist_busy``, bit 1 ``first_valid``, bit 2 ``valley_busy``
    * - 0x24
      - ``IMAGE_COUNT``
      - read, write
@@ -452,6 +453,56 @@
 and ``PIXEL`` are read by the camera path at ``cam_sof`` (see Camera
 stream), and the other registers act at once.
 
+Revisions
+^^^^^^^^^
+
+``ID`` tells software which release of the block it drives.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 15 20 65
+
+   * - release
+     - ``ID``
+     - change
+   * - 1.0
+     - 0x53434C01
+     - first release
+   * - 1.1
+     - 0x53434C01
+     - ``LAST_TOTALS``
+   * - 1.2
+     - 0x53434C12
+     - revision in ``ID``, ``STATUS.valley_busy``
+
+Release 1.1 left ``ID`` as it was, so software tells 1.1 from 1.0 only by
+reading ``LAST_TOTALS``, which gets OKAY from 1.1 on and ERROR before.
+
+Valley search status
+^^^^^^^^^^^^^^^^^^^^
+
+``STATUS.valley_busy`` is 1 while ``CTRL.valley_enable`` is set, and after
+it is cleared until the search has stopped. It is 0 once the search is off
+and idle. A read whose address phase comes after the OKAY of a write that
+sets ``valley_enable`` returns 1 for as long as the bit stays set, even
+between two sites and while a clear holds the search.
+
+To stop the search, software clears ``valley_enable`` and polls ``STATUS``
+until ``valley_busy`` reads 0. From that read on the site table is final:
+no write of the search lands after it. The search finishes the site that
+it has started, without writing it unless its write was already decided,
+so the bit stays 1 for a while after the OKAY of the clear. A read whose
+address phase is taken 5,000 ``clk_core`` cycles (60 us) or more after that
+OKAY returns 0, with images and histogram reads running at any rate that
+this specification allows. An earlier read returns either value, and once
+a read has returned 0 every later read returns 0 until ``valley_enable`` is
+set again. The search's histogram reads have the lowest priority, so the
+bound comes from the histogram unit's own work: an image brings at most
+256 updates and, once in 128 images at most, the halving of each site.
+
+A core reset clears ``valley_enable`` and stops the search, so the first
+read after it returns 0.
+
 Image totals
 ^^^^^^^^^^^^
 
@@ -465,6 +516,11 @@
 pair of one image and never a mixture of two. A closed image and a camera reset leave
 the register as it was, and a core reset sets it to zero.
 
+``LAST_TOTALS`` takes every completed image, whatever ``IMAGE_COUNT``
+holds. A saturated count (0xFFFF) and a write of ``IMAGE_COUNT`` on the
+image's count edge, which loses that count, both leave the update of
+``LAST_TOTALS`` as it is.
+
 The window in which a read sees a new pair is given at the ports, from the
 beat that carries the grid's last pixel of a completed image (later beats
 of the image are ignored). A read whose address phase is taken before that
@@ -501,6 +557,10 @@
      - The clear wins: updates queued or arriving during it are lost.
    * - AHB write of a counter, and a count in the same cycle
      - The write wins, and the count is lost.
+   * - AHB write of ``IMAGE_COUNT``, and the count and totals of an image
+     - The write wins over the count, as for every counter, so
+       ``IMAGE_COUNT`` reads 0 or 1 afterwards. ``LAST_TOTALS`` takes the
+       image's totals either way (see Image totals).
    * - AHB read of ``LAST_TOTALS``, and the last site row of an image
      - The read returns the pair before or after the image, never a
        mixture (see Image totals).
@@ -510,7 +570,9 @@
        OKAY, else either value.
    * - AHB write of ``CTRL`` clearing ``valley_enable``
      - A site-table write of the search that is already under way may
-       still land, within 64 ``clk_core`` cycles of the OKAY.
+       still land, within 64 ``clk_core`` cycles of the OKAY. None lands
+       after a read of ``STATUS`` that returns ``valley_busy`` 0 (see
+       Valley search status).
    * - Flag word arriving at a full buffer
      - The word is dropped and counted. Words already buffered leave in
        order.
