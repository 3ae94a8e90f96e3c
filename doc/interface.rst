Himalia-SCL interface
=====================

Himalia-SCL takes camera images of a 16 x 16 atom array, scores every site,
and sends one 64-bit word of flags per site row to the rearrangement
controller. Tables and histograms are reached over AHB-Lite. This page gives
everything that is seen at the ports and in the registers. How the block does
it is in the design plan.

Ports
-----

All inputs are sampled on the rising edge of their clock, and all outputs
leave from registers. Resets are active low.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 
     - core clock, 83.3 MHz (12.0 ns)
   * - ``rst_core_n``
     - in
     - async
     - core reset
   * - ``clk_cam``
     - in
     - 
     - camera clock, 62.5 MHz (16.0 ns)
   * - ``rst_cam_n``
     - in
     - async
     - camera-side reset
   * - ``cam_valid``
     - in
     - clk_cam
     - a beat is offered
   * - ``cam_ready``
     - out
     - clk_cam
     - the block takes the beat; high whenever no reset is in progress
   * - ``cam_data[63:0]``
     - in
     - clk_cam
     - four 16-bit pixels, leftmost in bits 15:0
   * - ``cam_sof``
     - in
     - clk_cam
     - first beat of an image
   * - ``cam_eol``
     - in
     - clk_cam
     - last beat of a row
   * - ``cam_image``
     - in
     - clk_cam
     - with ``cam_sof``: 0 for a shot's first image, 1 for its second
   * - ``flag_valid``
     - out
     - clk_core
     - a flag word is offered
   * - ``flag_ready``
     - in
     - clk_core
     - the controller takes the word
   * - ``flag_data[63:0]``
     - out
     - clk_core
     - the row's 16 site nibbles, site column c in bits 4c+3:4c
   * - ``flag_row[3:0]``
     - out
     - clk_core
     - site row of the word
   * - ``flag_image``
     - out
     - clk_core
     - ``cam_image`` of the image that the word belongs to
   * - ``hclk``
     - in
     - 
     - AHB clock, 50 MHz (20.0 ns)
   * - ``hresetn``
     - in
     - async
     - AHB reset
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     - hclk
     - AHB-Lite slave, 32-bit data, 16-bit address (below)
   * - ``scan_en``
     - in
     - 
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 
     - test mode: opens every clock gate; 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 
     - eight scan chains, stitched in the layout (``scan_out`` is 0 in the RTL)

The three clocks are asynchronous to each other. ``scan_en`` and
``scan_mode`` must be low in functional operation.

Camera stream
-------------

A beat is transferred on a ``clk_cam`` rising edge where ``cam_valid`` and
``cam_ready`` are both high. ``cam_data``, ``cam_sof``, ``cam_eol`` and
``cam_image`` are read only in such a cycle. The camera may send one beat in
every cycle. ``cam_ready`` stays high in normal operation, so the block never
applies back-pressure. It is low only around a reset (see Resets).

An image is a sequence of rows, each a multiple of four pixels wide, at most
96 x 96 pixels. The first beat of an image carries ``cam_sof`` and
``cam_image``, and the last beat of every row carries ``cam_eol``. The width
is taken from the beat count of the first row, and every row of an image
must have that width. The block does not need gaps between rows or images.

Each pixel ``p`` becomes an 8-bit value before it is stored::

    q = min(255, max(0, p - dark_offset) >> pixel_shift)

``dark_offset`` and ``pixel_shift`` come from the ``PIXEL`` register. An
image whose ``cam_sof`` arrives 1 us or more after a write's OKAY response
uses the new value. An image that starts earlier may use either value, but
never a mixture, and keeps it to its end.

Grid and sites
^^^^^^^^^^^^^^

The grid is 65 x 65 pixels with its origin at image pixel (``grid_y``,
``grid_x``), from the ``GRID`` register. Its value is latched for each image
as it starts, with the same 1 us rule as ``PIXEL``. Grid
pixel (y, x) is image pixel (``grid_y`` + y, ``grid_x`` + x). Site (r, c),
with r and c from 0 to 15, covers grid rows 4r to 4r+4 and grid columns 4c
to 4c+4, so neighbouring sites share an edge row or column. The site number
is s = 16r + c.

An image contains the grid when ``grid_x`` + 65 is at most its width and
``grid_y`` + 65 at most its height. The grid's last pixel is grid pixel
(64, 64).

Scores
^^^^^^

Each site has 25 point-spread weights ``w[0..24]`` and four leakage
coefficients (north, east, south, west), all unsigned bytes, from the weight
table. The weights are in column order: ``w[5j + i]`` weighs grid pixel
(4r + i, 4c + j). The raw score is::

    raw(r, c) = sum over i, j in 0..4 of w[5j + i] * q(4r + i, 4c + j)

It is at most 25 x 255 x 255 and fits in 21 bits. The corrected score
subtracts the light that leaks in from the four neighbours, with a missing
neighbour at the array edge taken as zero::

    leak = (lk_n * raw(r-1, c) + lk_e * raw(r, c+1)
          + lk_s * raw(r+1, c) + lk_w * raw(r, c-1)) >> 8
    score(r, c) = max(0, raw(r, c) - leak)

The coefficients are those of site (r, c) itself.

Flags
^^^^^

Each site's nibble comes from its score and its site-table word (threshold
``T``, guard half-width ``G`` = 512 x ``guard``):

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - bit
     - name
     - set when
   * - 0
     - occupied
     - score >= T
   * - 1
     - erasure
     - T - G <= score < T + G, or as listed below
   * - 2
     - state
     - second image only: occupied here and in the shot's first image
   * - 3
     - loaded
     - second image only: occupied in the shot's first image

A first image has bits 2 and 3 at zero. The block keeps every site's
occupied bit of the last first image and a first-image valid bit. The valid
bit is cleared by a core or camera reset, by the ``cam_sof`` of every first
image, and by every closed image. It is set when a first image's last site
has been decided. A second image that starts while the valid bit is clear
reports bits 2 and 3 as zero and erasure on every site, keeps bit 0, and
adds one to ``NOFIRST_COUNT`` as it starts, even if it is closed later. The valid bit and the stored bits
act in image order: every site of an image is decided before the next
image's ``cam_sof`` acts, however short the gap between them.

Flag words
^^^^^^^^^^

Rows leave in order, 0 to 15, one word for each site row of every image. A
word is transferred on a ``clk_core`` edge where ``flag_valid`` and
``flag_ready`` are both high, and ``flag_data``, ``flag_row`` and
``flag_image`` hold while ``flag_valid`` is high and ``flag_ready`` low.
They also hold while ``flag_valid`` is low, so the three outputs change only
at a transfer, at the edge where ``flag_valid`` rises, and at a core reset.
The block buffers four words. A word that finds the buffer full is dropped and
counted in ``DROP_COUNT``, and later words are not held back by it.

With ``flag_ready`` held high, the word of row 15 is transferred within 40
``clk_core`` rising edges of the beat that carries the grid's last pixel
(at four lanes; 44 at three). The edge count starts at the first
``clk_core`` edge after the ``clk_cam`` edge that took the beat.

Closed images
^^^^^^^^^^^^^

An image is closed when a ``cam_sof`` arrives before its grid's last pixel,
or when its first row is narrower than ``grid_x`` + 65. The close acts in
image order behind the last beat before it. Each site whose score and all
four neighbours' raw scores came from beats before the close is decided
normally and updates its histogram. Every other site leaves with the
nibble 0b0010 (erasure alone) and updates no histogram. Every site row not
yet sent then leaves, so a closed image still gives 16 words. A closed image
never serves as a shot's first image, clears the first-image valid bit and
adds one to ``CLOSED_COUNT``. Beats after a close are ignored up to the next
``cam_sof``, and so are beats after the grid's last pixel.

For example, in a 96 x 56 image with ``grid_y`` 0 the next ``cam_sof``
comes after grid row 55. Rows 0 to 11 of the sites depend only on grid rows
up to 52 and are decided normally. Site row 12 is not final, because its
south neighbours are never scored, so rows 12 to 15 leave as erasure words.

Histograms and thresholds
^^^^^^^^^^^^^^^^^^^^^^^^^

Each site has 16 bins of 8 bits. Every decided site whose site-table enable
bit is set adds one to bin::

    b = 0                                       if score < hist_base
    b = min(15, (score - hist_base) >> hist_shift)   otherwise

An update that finds its bin at 255 leaves it at 255, and the site's 16
bins are then all halved (shifted right by one) before the site's next
update. An update that takes a bin from 254 to 255 halves nothing.

A clear sets every bin of every site to zero in 512 ``clk_core`` cycles,
with ``STATUS.hist_busy`` high meanwhile. It starts on a write of
``HIST_CLEAR``, ``HIST_BASE`` or ``HIST_SHIFT``. Updates that are queued
when a clear starts, or that arrive during it, are discarded. A clear that
starts while one runs starts again from the beginning.

The valley search is off after reset and runs while ``CTRL.valley_enable``
is set and no clear is in progress. It visits sites 0 to 255 in turn. For
each it reads the site-table word and the 16 bins, then:

1. takes ``t``, the bin of the site's threshold T by the rule above;
2. takes the lower peak L, the highest bin below ``t``, and the upper peak
   U, the highest bin from ``t`` up (the lowest index among equal counts);
3. leaves the site unchanged if ``t`` is 0, if either peak holds less than
   ``valley_min``, or if no bin lies between L and U;
4. otherwise takes V, the lowest bin strictly between L and U (again the
   lowest index among equal counts), and writes
   T = min(0xFFFFFF, ``hist_base`` + (V << ``hist_shift``)) into bytes 0 to
   2 of the site-table word, leaving byte 3.

A site whose bins the histogram unit changed during the reads is read
again. A site that was written over AHB after the search read its word is
left as AHB wrote it. A clear or a write of ``HIST_BASE`` or ``HIST_SHIFT``
abandons the site in progress, and the search restarts at the following
site after the clear. For example, with ``hist_base`` 0, ``hist_shift`` 15,
T = 131072 (``t`` = 4) and bins 2: 90, 3 to 5: 0, 6: 30, 7: 120, 8: 115,
9: 30 and ``valley_min`` 32, L is 2, U is 7, V is 3, and T becomes 98304.

AHB-Lite port
-------------

The slave takes 32-bit transfers (``ahb_hsize`` = 2) at word-aligned
addresses. A transfer starts with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY get a zero-wait OKAY. Every
other transfer inserts wait states with ``ahb_hreadyout`` low while it is
carried to the core clock and back, then ends with OKAY, or ends with a
two-cycle ERROR (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both
high). A transfer that ends with ERROR changes nothing, except as noted
under Resets.

``ahb_hrdata`` carries the read data in the last cycle of an OKAY read. It
changes only at the ``hclk`` edge that ends a transfer with OKAY, read or
write, and holds its value at every other edge, through ERROR responses and
resets. Its value after a write is undefined.

A transfer gets ERROR when:

* ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not zero;
* the address is not in the map below, or the access is not allowed there;
* a write gives a field a value outside its range;
* the core is in reset (see Resets).

Address map
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 50

   * - address
     - region
     - access
     - contents
   * - 0x0000 to 0x0033
     - registers
     - see below
     - 
   * - 0x2000 + 32s + 4k
     - weights
     - read, write
     - site s, word k (0 to 7)
   * - 0x4000 + 4s
     - site table
     - read, write
     - site s
   * - 0x8000 + 16s + 4k
     - histograms
     - read
     - site s, bins 4k to 4k+3

Weight words: word k holds bytes 4k to 4k+3 of the site's 32 bytes, byte
4k in bits 7:0. Bytes 0 to 24 are ``w[0..24]``, bytes 25 to 28 the north,
east, south and west coefficients, and bytes 29 to 31 are unused.

Site-table word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - ``threshold``
     - T, in score units
   * - 30:24
     - ``guard``
     - guard half-width G in units of 512
   * - 31
     - ``enable``
     - the site updates its histogram

Histogram word k of site s holds bins 4k to 4k+3, bin 4k in bits 7:0.

Registers
^^^^^^^^^

Reserved bits read as zero and are ignored on writes. Values are those after
a core reset.

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 11 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0x53434C01
     - block identifier
   * - 0x04
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``valley_enable``
   * - 0x08
     - ``GRID``
     - read, write
     - 0
     - bits 4:0 ``grid_x`` (0 to 28, a multiple of 4), bits 12:8 ``grid_y`` (0 to 31)
   * - 0x0C
     - ``PIXEL``
     - read, write
     - 0
     - bits 15:0 ``dark_offset``, bits 19:16 ``pixel_shift`` (0 to 8)
   * - 0x10
     - ``HIST_BASE``
     - read, write
     - 0
     - bits 20:0 ``hist_base``; a write starts a clear
   * - 0x14
     - ``HIST_SHIFT``
     - read, write
     - 0
     - bits 4:0 ``hist_shift`` (0 to 16); a write starts a clear
   * - 0x18
     - ``HIST_CLEAR``
     - write
     - 
     - any write starts a clear
   * - 0x1C
     - ``VALLEY_MIN``
     - read, write
     - 0
     - bits 7:0 ``valley_min``
   * - 0x20
     - ``STATUS``
     - read
     - 0
     - bit 0 ``hist_busy``, bit 1 ``first_valid``
   * - 0x24
     - ``IMAGE_COUNT``
     - read, write
     - 0
     - bits 15:0 images completed (not closed)
   * - 0x28
     - ``CLOSED_COUNT``
     - read, write
     - 0
     - bits 15:0 closed images
   * - 0x2C
     - ``NOFIRST_COUNT``
     - read, write
     - 0
     - bits 15:0 second images without a valid first image
   * - 0x30
     - ``DROP_COUNT``
     - read, write
     - 0
     - bits 15:0 flag words dropped

A write of out-of-range ``grid_x``, ``grid_y``, ``pixel_shift`` or
``hist_shift`` gets ERROR and leaves the register as it was. Reads of
``HIST_CLEAR`` and writes of ``ID`` and ``STATUS`` get ERROR. The four
counters stop at 0xFFFF, and any write sets a counter to zero. ``GRID``
and ``PIXEL`` are read by the camera path at ``cam_sof`` (see Camera
stream), and the other registers act at once.

Where requests meet
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - AHB write of a weight word, and the lanes reading it
     - A write that ends before an image's ``cam_sof`` is transferred is
       used for the whole image. During an image, either word may be used
       for a site.
   * - AHB write of a site-table word, and the decision reading it
     - A write that ends before ``cam_sof`` is used for the whole image.
       During an image, either word may be used.
   * - AHB write and valley-search write of one site-table word
     - The AHB write stands (see Histograms and thresholds).
   * - Valley-search write, and the decision reading the word
     - Either threshold may be used for that site in that image. The read
       never returns a mixture.
   * - AHB read of a histogram word, and an update, halving or clear of it
     - The read returns the word before or after the change. It never
       returns a mixture.
   * - Histogram update, and a clear
     - The clear wins: updates queued or arriving during it are lost.
   * - AHB write of a counter, and a count in the same cycle
     - The write wins, and the count is lost.
   * - AHB write of ``GRID`` or ``PIXEL`` during an image
     - The image keeps the value it latched as it started. The next image
       uses the new value if its ``cam_sof`` comes 1 us or more after the
       OKAY, else either value.
   * - AHB write of ``CTRL`` clearing ``valley_enable``
     - A site-table write of the search that is already under way may
       still land, within 64 ``clk_core`` cycles of the OKAY.
   * - Flag word arriving at a full buffer
     - The word is dropped and counted. Words already buffered leave in
       order.

No two AHB transfers overlap, because the slave holds each one with wait
states until it has finished in the core.

Resets
------

Each reset pin is sampled by its own clock through a synchronizer, and acts
inside the block a fixed number of that clock's cycles after the pin
changes, in both directions. The delay gives the neighbouring clock domains
time to stop their ports before the logic behind them is reset, and every
flip-flop that drives a macro is reset synchronously. Each domain sees the
other domains' resets through synchronizers of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - pin
     - minimum low
     - acts after
     - notes
   * - ``rst_core_n``
     - 200 ns
     - 9 ``clk_core`` edges
     - the slowest neighbour is ``hclk``
   * - ``rst_cam_n``
     - 150 ns
     - 5 ``clk_cam`` edges
     - the neighbour is ``clk_core``
   * - ``hresetn``
     - 150 ns
     - 4 ``hclk`` edges
     - the neighbour is ``clk_core``

Each minimum covers the delay in its own domain, plus three cycles of the
slowest neighbouring clock to see both the pin and the internal reset. A
shorter pulse may have no effect, or a partial one. All three clocks must
run during a reset.

A beat taken after a reset pin falls, but before ``cam_ready`` drops, is
part of the image in progress, so an image whose ``cam_sof`` is taken then
is dropped with it.

Core reset alone
^^^^^^^^^^^^^^^^

``rst_core_n`` clears every register to its reset value, clears the
first-image valid bit, empties the flag buffer (``flag_valid`` low,
``flag_row`` and ``flag_image`` zero, ``flag_data`` unchanged) and
abandons any clear or valley search in progress. A clear cut short leaves
the histograms partly cleared, so software must issue it again. The
crossing FIFO is emptied on both sides, the image in progress is dropped
without flag words, and ``cam_ready`` is low from at most four ``clk_cam``
edges after ``rst_core_n`` falls until the core is out of reset and the
camera path has its registers again, within 1 us of the rise. From the
fourth ``hclk`` edge after ``rst_core_n`` falls, every AHB transfer gets
ERROR, including one that was waiting. A transfer that starts 400 ns or
more after the rise is served normally. A write that ends with ERROR this
way may or may not have taken effect. Tables in the macros keep their
contents.

After the reset, images are taken again from the first ``cam_sof`` after
``cam_ready`` rises, with the registers' reset values (``dark_offset`` 0,
``pixel_shift`` 0, ``grid_x`` and ``grid_y`` 0).

Camera reset alone
^^^^^^^^^^^^^^^^^^

``rst_cam_n`` holds ``cam_ready`` low from at most four ``clk_cam`` edges
after it falls until the camera path has its registers again, within 1 us
of the rise. The
crossing FIFO is emptied on both sides and the image in progress is dropped:
the core sends no further words of it, apart from those already in the flag
buffer, and it updates no histogram except for updates that were already
queued. The first-image valid bit is cleared. The registers and the AHB port
are not affected. Images are taken again from the first ``cam_sof`` after
``cam_ready`` rises.

AHB reset alone
^^^^^^^^^^^^^^^

``hresetn`` resets the AHB slave. ``ahb_hreadyout`` is high and
``ahb_hresp`` low while it is reset. A transfer in flight is finished or
discarded by the core, so a write cut short may or may not take effect.
The camera path and the flags are not affected. A master may start a
transfer from the fifth ``hclk`` rising edge after ``hresetn`` rises.

Toggles and handshakes
^^^^^^^^^^^^^^^^^^^^^^

Requests cross between clocks as toggles. Whenever either side of a
handshake leaves reset, the receiving side takes the synchronized sender's
toggle as its own, so no request is replayed and no old value is copied.
