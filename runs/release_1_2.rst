Release 1.2
===========

.. image:: pnr_1_2_top.png
   :width: 600

Release 1.2 is a new layout of both levels from a flow that times with
sign-off's parasitics. The restart ECO of release 1.1 is folded into ``rtl/``
and ``tb/`` unchanged, with the sky130 run list of 13 runs, and no other RTL
change went in. The flow, the clock balance across the levels and the
block's new views are described in runs/correlation_1_2.rst,
runs/handoff.rst and the specification's sections Clocks and Timing closure.

Runs
----

``make signoff`` ran through as one command, exit 0, in a clean clone of
commit 77f1a19 with an empty build folder, in 65 minutes 49 seconds, beside a CI run of the
same commit. It synthesized and laid out both levels, whose final DEFs had
the same SHA-256 as those of the working build that the sign-off record
(``runs/signoff.csv``) was taken from, signed off both levels with
``signoff/ibe_channel.toml`` and ``signoff/ibe_top.toml``, ran the project's
own checks, the correlation with sign-off and the hand-off views with their
checks, and ended with the release runs::

  gate: ibe_channel 7_route PASS
  gate: ibe_top 8_antenna PASS
  SIGNOFF PASS ibe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ibe_top: 31 passed; not applicable: frozen, rebuilt, faults
  ir levels: PASS (VDD 0.2287%, VSS 0.2618% summed over the levels)
  FLAT TIMING PASS (func slow setup +0.2312 ns, func fast hold +0.0835 ns)
  flush: PASS, 4 chains
  flush: PASS, 20 chains
  reset: PASS, every control output known after reset      (both levels)
  13 passed, 0 failed (echo output SAME in ihp, sky130, rtl)
  correlation ibe_channel: PASS, every figure within 10 ps of sign-off
  correlation ibe_top: PASS, every figure within 10 ps of sign-off
  HANDOFF CHECK PASS
  HANDOFF TOP CHECK PENDING: the LEF and scan table pass, the Liberty models' miss is listed in signoff/pending
  SIGNOFF PASS ibe_channel (--release): 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ibe_top (--release): 31 passed; not applicable: frozen, rebuilt, faults

Every bad case of the project's checks failed as it must: the summed drop,
flat timing (a tightened clock, a missing SPEF and a partition clocked
early), the scan chain and reset, the sky130 comparison, the correlation, the
hand-off views (an SDC without derates) and the block's views (a moved pin,
a changed arc and a broken chain). The manifest begins with ``# numbat-ibe
release 1.2, commit 77f1a19``.

A clean clone of the same commit ran ``.ci/run`` with an empty HOME to exit 0
in 1,647 seconds, beside the run above.

Against release 1.1
-------------------

=============================================  =====================  =====================
Figure                                         Release 1.1            Release 1.2
=============================================  =====================  =====================
Partition setup, slow                          +0.628 ns              +0.232 ns
Partition hold, fast                           +0.101 ns              +0.084 ns
Partition scan shift, worst                    +9.96 ns               +10.23 ns
Top setup, slow                                +0.867 ns              +0.377 ns
Top hold, fast                                 +0.077 ns              +0.118 ns
Top scan shift, worst                          +14.64 ns              +14.50 ns
Flat setup, slow, and hold, fast               +0.615 / +0.074 ns     +0.231 / +0.084 ns
Flow against sign-off, worst slack             up to 144 ps           0.1 ps or less
Partitions against the spine, slow             -0.170 ns (flat)       -0.039 ns
Partitions against the spine, fast             -0.059 ns (flat)       +0.044 ns
Static drop, partition                         0.038%                 0.030%
Static drop, top, VDD and VSS                  0.206%, 0.233%         0.199%, 0.234%
Static drop, both levels, VDD and VSS          0.244%, 0.270%         0.229%, 0.262%
Partition utilization, routed                  62.2%                  62.6%
Top utilization, routed                        43.1%                  43.4%
Partition outline                              1,605.60 x 900.00 um   1,607.04 x 900.00 um
Die                                            3,292.32 x 2,058.00    3,295.20 x 2,059.68
Cells as placed, both levels                   132,981                132,981
Power, typical                                 36.7 / 159.1 mW        37.2 / 161.9 mW
Coverage, lines and branches, partition        98.9%, 97.9%           98.9%, 97.9%
Coverage, lines and branches, top              99.1%, 98.1%           99.1%, 98.1%
Mutants, all and control, partition            93.3%, 75.0%           93.3%, 75.0%
Mutants, all and control, top                  93.3%, 85.0%           93.3%, 85.0%
sky130 echo output against IHP                 13 of 13 identical     13 of 13 identical
Scan flush                                     4 and 20 chains        4 and 20 chains
Hand-off views against sign-off                within 0.6 ps          within 0.4 ps
=============================================  =====================  =====================

Why figures moved:

- Setup at both levels fell by 0.3 to 0.5 ns and stays positive. Release
  1.1's flow timed with the kit's newer cell Liberty, which reads partition
  paths up to 0.27 ns slower than the revision that sign-off reads, and with
  lower via resistances, so its repair left that much more in hand at
  sign-off. The flow now repairs on sign-off's figures, to a 0.25 ns margin
  before routing. The partition's worst path runs from the correlator into
  the peak unit's ``candidate_clear`` (+0.232 ns), and the top's from the
  BIST collar's ``expect_delay[1]`` to its ``fail`` flag (+0.377 ns), which
  the top's ECO stage repaired on the routed wires from -0.474 ns.
- Partition hold at the fast corner fell by 17 ps, for the same reason, and
  the top's rose by 41 ps. Both stay positive with the 50 ps uncertainty.
- The partition's outline is 1.44 um wider, three sites, because its area is
  sized from the netlist of the folded RTL. The die follows it.
- The top's power rose 2.8 mW, of which the four partitions' own 0.57 mW
  each make 2.3 mW.

Not done
--------

The top's Liberty models miss their own check at 182 of 5,964 port checks
(runs/handoff.rst), and the top's utilization stays at 43.4% against 62%.
Both are in ``signoff/pending``. No spare cells, no metal fill and no density
check, as before.
