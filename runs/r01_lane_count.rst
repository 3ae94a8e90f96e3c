Lane count from the first synthesis
===================================

We synthesized the RTL of commit e2a9980 at the slow corner with each
accepted lane count, with the flow's own synthesis script and only
``NUM_LANES`` changed, to pick the count that comes nearest the planned
38,000 placed cells.

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - cells
     - registers
     - area (um2, macros included)
   * - 3
     - 32,565
     - 9,237
     - 2,702,561
   * - 4
     - 30,493
     - 9,662
     - 2,703,750
   * - 5
     - 38,011
     - 10,508
     - 2,773,885
   * - 6
     - 40,397
     - 11,305
     - 2,810,858

Four lanes are the smallest, because lane k then reads bank k alone and
the weight store needs no crossbar. Three, five and six lanes pay for the
crossbar and its arbiters (about 4,000 cells).

At four lanes the placed design of the same netlist had 33,572 cells
without taps (r03), 1.10 times the synthesized count. The same ratio
gives about 41,900 at five lanes, before the clock tree and hold repair
add more. Four lanes (about 34,600 with the tree and repair, 3,400
short) come nearer the plan than five (about 42,800, 4,800 over), so
``NUM_LANES`` stays at 4. The plan's estimate of 28,000 at four lanes was
low. The correction unit is the largest block (its 16-entry row table
holds the site-table words read on arrival).

The design is neither padded nor cut to reach 38,000. The final placed
count is recorded with the routed runs.
