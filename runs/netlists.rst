Netlist simulations
===================

These runs used the routed netlists of commit 56e3137 (the 7 mm2 die, the
partition's ``7_route`` and the top's ``8_antenna``) and the sky130 netlists
synthesized from the same RTL, with ``make netlists`` (4 minutes 42 seconds
on a machine that was also running sign-off). The simulator ran four-state
from X with the kits' zero-delay cell models.

Scan flush
----------

A marker of eight bits and then 0011 repeated were shifted into all 20 chains
at once at 25 MHz, with ``scan_en`` and ``test_mode`` high. Every chain gave
its pattern back after exactly the number of flops that the layout reported,
with no miss::

  flush: chain  expected  seen  misses  result
  flush:     0       784   784       0  pass
  flush:     3       782   782       0  pass
  flush:    16       420   420       0  pass
  flush:    19       424   424       0  pass
  flush: PASS, 20 chains

Chains 0 to 15 are the partitions' (784, 784, 784 and 782 flops in each), 16
to 18 the top's on ``sample_clk`` and 19 the top's on ``link_clk``. The same
check failed, as it must, on a partition netlist in which one flop's scan
input was tied to its own output (chain 2's marker never came out).

Reset from an unknown state
---------------------------

Both clocks ran for 30 ns with every register unknown, and both resets were
then held low for 80 ns, the specification's minimum. Every control output of
both levels was known from the second to fourth clock edge on, and stayed
known for the 64 cycles checked:

============================  ==============  =================
Output                        Value           Known from edge
============================  ==============  =================
``echo_valid``                0               2
``cfg_ready``                 1               2
``bist_done``, ``bist_fail``  0               2, 3
``fe_blank``                  1111            4
``fe_gain0`` to ``fe_gain3``  32              4
============================  ==============  =================

The partition's data outputs, read by the top only with ``result_valid``, and
``scan_out``, which stays unknown in functional mode because each chain ends
on a flop without a reset, were printed but not judged. The check failed, as
it must, when the reset was never asserted.

sky130 netlist against the IHP netlist
--------------------------------------

Each of the ten testbench runs ran on the RTL, on the routed IHP netlists and
on the synthesized sky130 netlists, and the echo beats of each run were
compared beat by beat with the IHP netlist's. All 30 runs passed the
testbench's own checks, and all ten comparisons were bit-identical (1,340 beats
in all, none of them from the reset sweep). A sky130 log with one flipped bit
made the comparison fail at that beat and bit.

Verilator was tried on the sky130 netlist first. It compiled the netlist, but
in the workload run no window ever started and the testbench's watchdog fired.
That was not diagnosed, and the four-state simulator was used instead.

Testbench at K = 4
------------------

The testbench was also built with the package at ``LANES = 4`` (``LANES=4
tb/run_bench.sh``) and all ten runs passed, with the same shots and records
checked as at K = 8. The workload gave 37.74 kHz, passes of 1,036 cycles
against the limit of 1,104, gaps of 14 cycles and an echo latency of 3,165
cycles, which is judged only at K = 8.
