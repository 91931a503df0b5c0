Integration notes
=================

numbat-ibe is delivered as the hardened top ``ibe_top``, which holds four
copies of the hardened partition ``ibe_channel``. You place it as one macro
with its front-end pins on the west edge and its link, test and BIST pins on
the east edge. The ports, registers and record format are in the interface
description, and the function in the specification.

Views
-----

``make`` builds every view from the repository. The build folder is
``build/``, and nothing in it is committed.

===================  ===========================================================
View                 Where it is built
===================  ===========================================================
RTL                  ``rtl/common`` with the wrappers of ``rtl/ihp`` or
                     ``rtl/sky130``
Netlists             ``build/synth/<kit>/<level>/synth.v`` after synthesis, and
                     ``build/pnr/<level>/`` for each layout stage
Constraints          ``constraints/``, one file per level with the mode chosen
                     by ``IBE_MODE`` (``func``, ``shift``, ``bist``) and the kit
                     by ``IBE_KIT`` (``ihp``, ``sky130``)
Partition abstract   ``build/pnr/ibe_channel/ibe_channel.lef`` and one Liberty
                     view per corner
Layout               ``build/pnr/<level>/``, DEF and database of each stage
===================  ===========================================================

Clocks and resets
-----------------

Drive ``sample_clk`` at 125 MHz from the west and ``link_clk`` at 100 MHz from
the east. The two clocks need no phase relation. In scan shift both clock
ports run at 25 MHz.

Both resets are active low and may be asserted at any time. Hold each one low
for at least 80 ns. A reset of one domain alone also clears the crossings into
the other domain, so you can reset the link alone without losing the
receiver's configuration, but the FIFO is emptied and the shot being written
is counted as dropped.

Configuration
-------------

After reset, write the registers and the code table through ``cfg_data``, and
then set ``CTRL.RUN``. Write the code of every shot number that will be used
before the shot starts, or write all 256 entries once. A register write
reaches the sample domain within a few link cycles, and takes effect at the
next window or shot, as the interface description says.

Test
----

``test_mode`` is static and high only on the tester. In scan shift, hold
``scan_en`` high and ``bist_mode`` low, and shift ``scan_in`` to ``scan_out``
at 25 MHz. The 20 chains are listed in the specification's Test section.

For memory BIST, raise ``bist_mode``, give ``bist_start`` a rising edge, and
wait for ``bist_done``. ``bist_fail`` is then valid. The functional logic is
held in reset while ``bist_mode`` is high, so the shot in progress is lost, and
after ``bist_mode`` falls the design restarts as after a reset.

Power
-----

The top's supply pins are its TopMetal2 straps. Feed them at their west and
east ends. The static IR budget of 3% per rail is shared equally by the top
and the partitions, so the chip's own grid must stay within its own share at
the feed points.
