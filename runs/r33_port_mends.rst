r33: release 1.6.1, the port mends
==================================

Two faults of release 1.6's RTL, which releases 1.0 to 1.5 share, showed at
the ports. After a core or an AHB reset that met a transfer, the AHB port
could answer every later transfer with the result of the one before it. And
an image that followed short closed images could be lost with no count. We
mended both in one RTL patch on 1.5's RTL
(``base_lp/patches/02_port_mends.patch``, commit d35f889), wrote a bench of
the cases (``tests/port_cases_tb.sv``, commit 34729f0) and laid the block
out again with ``make base-lp``.

Causes
------

*AHB port one transfer behind.* The slave flipped its request toggle in
CHECK without looking at its view of the core's reset, and then ended the
transfer with ERROR because the view was high. The core had already left
reset, took the request and flipped its acknowledge, which reached ``hclk``
after the view had dropped. The slave adopts the acknowledge only while it
sees a reset, so the late flip ended the next transfer in its first WAIT
cycle with the old ``rsp_rdata``. An AHB reset that cut a waiting histogram
read did the same from the other side, since the core carried the read to
its end and then acknowledged it. The ``PIXEL`` copy had a handshake of the
same kind: during a camera reset the core adopted the camera side's
acknowledge while the camera side adopted the core's toggle, so after the
reset the toggle could stand one flip away from the acknowledge with no
fresh copy behind it.

*Images lost.* The line buffer kept four images, and a ``cam_sof`` that found
the list full was ignored up to the next one. A closed image kept its entry
until the pipeline went idle and 17 cycles more, to let its remaining rows
leave one by one, so images shorter than about 16 beats arrived faster than
the list emptied. A start that reached the decision while a closed image's
rows were still leaving would have lost them too, which the 17-cycle gap
had been hiding.

Mends
-----

* The slave refuses a transfer in CHECK while it sees the core in reset.
  The core gives no acknowledge, and leaves ``rsp_rdata`` as it was, for a
  request during which it saw the AHB side in reset. A plain echo of the
  toggle would not do, since the first request after an AHB reset carries
  the same toggle value as the one that the reset cut.
* The core holds its ``PIXEL`` copy toggle during a camera reset instead of
  adopting the acknowledge, so the toggle only flips with fresh data.
* An image closed before any grid word of grid row 4 was written cannot
  score a site. It leaves the list with one event that starts and closes it
  (``event_start`` runs through the correction beside ``event_close``).
* The list holds 32 images. The next image waits out the close gap only
  while at most one image stands behind it, and otherwise starts at once.
* At a start, the decision sends every row of a closed image still to go in
  that cycle. The flag buffer stores up to four words a cycle in its free
  places and counts the rest in ``DROP_COUNT``, so ``stat_drop`` is five
  bits wide.

The list depth follows from the row-15 bound: a head image leaves the list
within 40 ``clk_core`` edges of its last beat, and at most 30 one-beat images
arrive in that time at one beat per 16.0 ns, so 32 entries leave room. An
assertion (``image_list_room``) reports a full list in every simulation. The
most entries seen in use were 8, behind a complete 96 x 96 image with the
grid at its far corner followed by 200 one-beat images.

The bench
---------

``make port-cases-test`` runs ``tests/port_cases_tb.sv`` on 1.6.1's RTL and
``make port-cases-test-bad`` on the RTL before the mend (1.5's), where each
case must fail on its own check. Each takes about 2 s.

.. list-table::
   :header-rows: 1

   * - case
     - before the mend
     - after
   * - core_reset
     - 104 resets, wrong after 19 (``VALLEY_MIN`` reads 0, ``ID`` 0x5A)
     - 0 wrong, writes in 5 to 6 wait states
   * - ahb_reset
     - 120 resets, 3 first transfers and 75 later reads wrong
     - 0 wrong
   * - image_bursts
     - 9 of 11 runs wrong (five 4 x 1 images: ``CLOSED_COUNT`` +5,
       ``IMAGE_COUNT`` +0)
     - every run right, words and drops 16 an image

After the mend many words of the bursts are counted drops (41 in the run of
five 4 x 1 images), because 16 words an image cannot leave at one word a
cycle when images arrive every 16 ns. The four-state reset check
(``tools/xcheck.sh`` on the mended RTL) passed.

Layout
------

``make base-lp`` at d35f889 rebuilt the block from synthesis to GDS in 2
minutes 22 seconds at 8 threads. Synthesis gave 34,805 cells and 9,970
registers, against 33,226 and 9,768 before the mend (the 28 new list
entries, the second row word and the event bit). The flow's own figures
after extraction:

========== ========= =========
scene      setup ns  hold ns
========== ========= =========
func_ss    +1.051    +0.557
func_ff    +2.632    +0.105
shift_ss   +9.453    +0.557
shift_ff   +11.182   +0.105
========== ========= =========

The closing run r34 is on this layout.

Other cases
-----------

We also worked cases through the mended RTL in simulations outside the
project's benches, and none showed a fault within the specification:

* the flag buffer alone against a queue model, 20,000 cycles in each of four
  ``flag_ready`` modes (random, low, high, high one cycle in ten) with 0 to
  15 extra words a cycle: contents, order and drops per cycle all equal,
  and the outputs never changed while stalled or idle;
* a full image followed by 60 and 150 one-beat images and another full image
  (list at most 8 entries, 16 words an image as transfers or drops);
* 0 to 3 closed second images between full images (``NOFIRST_COUNT``, the
  valid bit, the second image's words and ``LAST_TOTALS`` as specified);
* closed images with decided rows followed by one-beat images, with
  ``flag_ready`` high and toggling (decided rows first, the rest leave
  together at the next start);
* ``DROP_COUNT`` set to 0xFFF3 and 16 drops in one cycle (it stops at
  0xFFFF, and a write clears it);
* 120 rounds of core and AHB resets together at staggered offsets during
  table writes and histogram reads, which also pass on the RTL before the
  mend;
* 90 ``PIXEL`` writes swept from 300 ns before to 400 ns after a camera
  reset, a core reset or both (no image 1 us after the OKAY used an old
  value, and ``cam_ready`` never rose on an old copy).

One case outside the specification fails: an ``hresetn`` pulse of 8 ns,
which only ``clk_core`` samples, hung a read in 5 of 60 positions (4 of 60
before the mend). It is PM4 in the review table and stays open.

What failed or went unchecked
-----------------------------

A first sign-off run of the lock, design, bench, mutant and coverage checks
on a copy of the mended sources (``-D blp_dir`` set to the copy) read the RTL
from ``build/base_lp/src`` instead, since the design description names its
files there, and that folder still held 1.5's RTL when the run started. Its
results (bench 17 of 17, mutants 26 of 30) are therefore 1.5's and were set
aside. The closing run r34 ran those checks on 1.6.1's RTL.
