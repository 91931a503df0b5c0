Die size
========

.. image:: pnr_size.png
   :width: 512

The placed die was 3,483.36 x 2,177.28 um (7.58 mm2) with the current netlist,
against the specification's 7 mm2. Two figures set it: the partition core,
sized for 20% of growth over the scan netlist, and the spine, which is what the
1.6:1 aspect leaves between the partition rows. Both were judged at placement
and at global routing, on 6 threads with the 20:42 UTC netlist.

Partition
---------

The partition grew 5% from its scan netlist in placement (516,739 to
545,066 um2). The clock tree and hold repair add about 2% more, so the core is
now sized for 10% of growth. Placed, it fills 60.2% of its core, and 61.0%
after the tree, routing and repair, under the 62% target.

Global routing of the placed partition needs no track beyond the real
capacity at either size. With the adjustments of 0.65, 0.5 and 0.15, 36 gcell
edges went over the adjusted capacity at 56.8% and 58 at 60.3%, all with free
tracks, around the correlator lanes in the middle of the core.

Spine
-----

At the top, global routing failed at every spine height until two faults of
the floorplan were removed:

- The channel between the partition columns had rows, and 1,146 cells were
  placed there, reaching the spine through 30 um alone. The channel is now
  blocked outside the spine, since it holds routing and supply only.
- The placement guides act as fences, because the placer keeps other cells out
  of them. The centre guide took in half of the code table and the space in
  front of its pins, and the link guide the space above the FIFO, so cells
  piled up at their edges. Only the front-end guide at the west edge is kept.

The spine's height is then set by the wires that pass the code table, about
550 across each cut through the spine's middle. Beside the table only Metal5
and TopMetal2 are free over its 119 um.

======================  ==============  ==================================
Spine (um)              Die (mm2)       Global route of the top
======================  ==============  ==================================
240, old outline        7.58            75,113 tracks over, guides kept
174                     6.97            16,320 tracks over, 4% of the die
207                     7.10            3,976 tracks over 115% of the
                                        adjusted capacity, none over the
                                        real one, and the router foresees
                                        no closure
241                     7.23            routes: 468 edges over the adjusted
                                        capacity, none over the real one
358                     7.66            2% of the die over, with the guides
                                        still in place
======================  ==============  ==================================

The outline is now 3,399.84 x 2,125.20 um (7.23 mm2, 1.6:1) with partitions of
1,659.36 x 915.00 um, a spine of 241.44 um and 29.76 um between the columns.
The die is 3% over the specification's 7 mm2. A 7 mm2 die leaves the spine
174 um, which does not route with this top. The TopMetal1 grid of the top puts
one strap of each net in the channel between the columns, because those are the
only straps that join the TopMetal2 over each partition row to the spine.

==========================  ====================  ====================
Figure                      Before                After
==========================  ====================  ====================
Die (um)                    3,483.36 x 2,177.28   3,399.84 x 2,125.20
Partition (um)              1,701.12 x 942.00     1,659.36 x 915.00
Partition utilization       56.8% placed          60.2% placed, 61.0%
                                                  routed
Top worst slack, placed     +0.292 ns             +0.772 ns
Top global route            not run (fails)       no overflow
==========================  ====================  ====================

What failed or was not checked
------------------------------

- Without the guides the configuration decoder sits at the centre of the
  spine (x = 1,645 to 1,744 um), next to the registers that it writes, and
  not at the east end. Guiding it there made the crossing paths to those
  registers miss by 0.08 ns at global routing.
- The code table stands where the spine carries most wires. Another place
  west of the centre was not tried.
- Static drop was estimated at placement only, from vectorless power. It
  was 1.25% and 1.09% in the partition, and 1.33% and 1.32% at the top.
