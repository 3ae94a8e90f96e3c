Sign-off with the targeted tests
================================

``make signoff`` at commit f0df724 ran on the layout of r06, since nothing that the layout reads had
changed (``make final`` redid no stage). What changed is the testbench: new tests aimed at the r06
survivors, and the directed test of review finding R2-5. The whole run, with the project's own checks,
took 31 minutes, and the DRC deck finished last.

::

    PASS  bench        17 of 17 items passed, 301 s
    PASS  coverage     3 of 3 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 551 s
    OPEN  mutants      1 of 2 items passed, 758 s
    PASS  drc          3 of 3 items passed, 1760 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN himalia_scl (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passed with the r06 figures: setup +0.569 ns, hold +0.048 ns, 39,001 placed cells,
static drop 0.36%, power 124 mW, no DRC marker, LVS clean.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r08
   * - mutants caught, all modules (26 of 30 needed)
     - 21
     - 25
   * - mutants caught, control logic (14 of 20 needed)
     - 15
     - 15
   * - line coverage
     - 98.4%
     - 99.1%
   * - branch coverage
     - 97.7%
     - 98.6%
   * - bench, twelve runs
     - 12.0 s
     - 16.2 s

The new tests and the mutant each was aimed at:

- ``+test=valley``: the case valley_peaks puts every upper peak in bin 5 with the threshold in bin 2,
  so the search must write V = 2. With the upper peak's bit 3 stuck at 1 it writes bin 6 (caught).
  The run then lands clear, base and shift writes inside a search pass (R2-5).
- ``+test=ahb_map``: the case threshold_edge sets each site's threshold one unit either side of its
  exact score, or at T plus or minus G, with the west leak at 128, so a west raw score off by 2 moves
  a score by one unit and flips a nibble (``b_raw[1]`` inverted, caught).
- ``+test=closed_images``: 140 one-row closed images and an exact ``CLOSED_COUNT`` (bit 7 of the
  increment stuck at 0, caught), ``DROP_COUNT`` driven to its stop at 0xFFFF over 4,100 closes with
  ``flag_ready`` low, and 24 closes swept over consecutive beats.
- ``+test=reset_cam``: a camera reset of minimum length between a first and a second image, with
  ``PIXEL`` written around it, checks that ``STATUS.first_valid`` clears and that the next image is
  counted without a first.

In this run the proof of the weight-store mutant at scl_weight_store.sv:440 finished (equivalent) and
the mutant was redrawn, which gave 25. In two of three earlier runs of the mutant check alone, on a busy
machine, the same proof did not finish, and the score was 24.

Survivors
---------

Five mutants over all modules survive, one more than the bar allows. Each was tried with a test of
its own and traced over all twelve runs. None changes what the ports show within the specification.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no port shows it
   * - scl_sync.sv:13, the core's view of the camera domain's internal reset stuck inactive
     - the core leaves its flush when it sees ``rst_cam_n`` rise, about 80 ns before the camera
       domain's reset ends
     - the camera side is still stopped then and both FIFO pointers are at zero. Only the register
       copy starts earlier, so ``cam_ready`` rises about 80 ns sooner, inside the 1 us allowed
   * - scl_weight_store, a read tag of one bank not cleared at an image start
     - a stale word can be marked received just after a flush or an image start
     - the lane's received bits are cleared at the same time, and the fetch of the first site
       writes every word again before any column reads it
   * - scl_line_buffer.sv:365, a lane waiting for its weights not counted as busy
     - a closed image could end while a lane waits with a full window
     - a trace over all runs found no wait that outlasts the five-cycle in-flight window, so the
       image never ends early. Weights are fetched ahead of every site.
   * - scl_weight_store.sv:102, one lane's readiness taken from the neighbouring lane
     - the lane issues when the other lane has its words
     - the neighbour's words never arrive before the lane's own in any traced cycle, so the lane is
       only delayed. The row-15 latency goes from 23 to 24 edges (limit 40)
   * - scl_valley_search.sv:230, the "bins changed during the reads" flag forgotten after the second read
     - a site's four bin words may be read across a histogram update
     - a single update leaves a snapshot that existed. Only a halving between the first two reads of
       the same site would mix two states, which takes 255 updates of one bin and exact timing

In control logic the five survivors are the two clock-gate enable terms of the histogram (they change
only when work is done), and three stall paths of the line buffer, of which the waiting-weights term
is the one above.

The mutant target stays open in signoff/pending. Three attempts have missed it: the bench written
from the specification (21), tests aimed at each survivor (24 to 25), and traces of each survivor's
trigger over all runs, which found that none of the five can occur in a way the ports show.

Weaknesses of the bench found on the way: the valley search's re-read after a racing update and an
AHB write to the site in progress are never exercised; the R2-5 test accepts an old-base threshold for
the site in progress; the bench's own model counts ``NOFIRST_COUNT`` only when a site of the image was
decided, while the specification counts it at the image start; the rise of ``cam_ready`` and the flag
latency are held only to the specification's upper limits; the stops of ``IMAGE_COUNT``,
``CLOSED_COUNT`` and ``NOFIRST_COUNT`` at 0xFFFF are not tested.

The project's own checks on the same layout passed: scan shift, four-state reset, clock tree,
floorplan, correlation (endpoints within 0.23 ns, wire capacitance -0.1%, stages within their
margins as in r07) and the hand-off views.
