Release 1.0
===========

.. image:: pnr_spine_203_channel.png
   :width: 400

Release 1.0 is the layout of commit ab055e3, signed off from a clean clone
of commit b85ca50, whose later commits change documents and records only.
Both levels pass the whole sign-off run and its release bars, and one target
of the specification, the top's utilization, stays open.

Runs
----

``make signoff`` ran on a clean clone of commit b85ca50 with an empty build
folder. It synthesized both levels, laid them out to GDS, ran the whole
sign-off of the partition and then of the top, and then the project's own
checks across the levels and the hand-off views with their check. It took
52 minutes and ended with exit 0::

  SIGNOFF PASS ibe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ibe_top: 31 passed; not applicable: frozen, rebuilt, faults
  ir levels: PASS
  FLAT TIMING PASS
  flush: PASS, 20 chains
  reset: PASS, every control output known after reset
  HANDOFF CHECK PASS

``signoff run --release`` then ran on the same build at both levels, the
partition first::

  SIGNOFF PASS ibe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ibe_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs took 11 and 20 minutes. They gave the same figures as the
runs of ``make signoff``.

==========================================  ====================  ====================
Figure                                      Partition             Top
==========================================  ====================  ====================
Setup slack, slow corner                    +0.628 ns             +0.865 ns
Hold slack, fast corner                     +0.101 ns             +0.077 ns
Static IR drop, worst rail                  0.038%                0.233%
Power of the workload, typical corner       36.7 mW               159.0 mW
Lines and branches covered                  98.9%, 97.9%          99.1%, 98.1%
Mutants caught, all and control             93.3%, 70.0%          93.3%, 85.0%
Outline                                     1,605.60 x 900.00 um  3,292.32 x 2,058.00 um
==========================================  ====================  ====================

What differed from the closure runs
-----------------------------------

The release runs left out the kit's extra DRC rules, which the sign-off
command skips at a release of over 10,000 cells. The runs of ``make
signoff`` had run them and found no marker. Every other check and figure was
the same.

Open at the release
-------------------

- The top's utilization is 43.1% against 62%. The spine, 203.40 um, is set by
  routing at the front-end port registers and beside the code table, and the
  floorplan allows at most about 52% (record Spine height).
- The top's equivalence proof with the control rule does not run, because the
  checker counts scan inputs on synchronizer first stages as readers that the
  RTL lacks.
- Flat timing shows the partitions' registers 0.17 ns before the spine's at
  the slow corner. Every flat path meets timing.
