Flat timing across the levels
=============================

``make flat-timing`` read the final netlists and SPEF files of both sign-off
runs of commit 56e3137, linked ``ibe_top`` with the four partitions as their
netlists, each with its own SPEF, and timed every mode at the slow and fast
corners with 5% OCV, one corner per session. The same sessions with the
partition's Liberty views in place of its netlist give the view-based figures
that sign-off reads at the top. The cell Liberty is the flow platform's, as
sign-off reads it. The twelve sessions took 80 seconds in all.

=====  ======  =====  ==========  ==========
Mode   Corner  Check  Flat (ns)   Views (ns)
=====  ======  =====  ==========  ==========
func   slow    setup  +0.638      +0.551
func   slow    hold   +0.212      +0.212
func   fast    hold   +0.058      +0.058
shift  slow    setup  +15.084     +15.084
shift  fast    hold   +0.058      +0.058
bist   slow    setup  +0.638      +0.551
=====  ======  =====  ==========  ==========

No flat path fails. Paths inside the partitions give setup +0.638 ns and hold
+0.113 ns at the fast corner flat, against +0.652 ns and +0.113 ns in the
partition's own run. The view-based setup of +0.551 ns is a port path
(``scan_in[0]`` into ``u_channel0``). Flat, the same group gives +0.804 ns.

Where flat and view timing differ
---------------------------------

The partition pins whose slack differs by more than 20 ps between the two
models were listed, and read:

- Registered boundary pins differ by 25 to 90 ps at the slow corner. The
  views are characterized on the flow's nominal extraction, while sign-off's
  SPEF scales the capacitance by 1.12 at the slow corner and 0.88 at the fast.
  Retimed with the partition's typical SPEF, two such pins matched their view
  within 2 ps.
- Inputs that one buffer drives into all four partitions (``shot_code``, the
  BIST bus, ``cfg_address``, ``rst_n``) differ by 15 to 35 ps even at nominal
  RC. They arrive with 0.4 to 0.67 ns of slew, near the edge of the view's
  tables. That this causes the difference was not proven.
- The scan ports' budgets differ by up to 0.4 ns, because the port budget is
  taken from the mean clock arrival at the registers, and flat that mean
  includes the partitions' registers (2.25 ns) as well as the top's (2.47 ns).
- In shift mode, ``rst_n`` reaches every partition flop through the reset
  bypass, which the views, written with ``test_mode`` at 0, do not carry. Flat
  slack is +29.26 ns there.

Clock latency
-------------

The latency at every register and SRAM clock pin, flat, at the slow corner:

==========================  =======  ===============  =============
Sinks                       Count    Latency (ns)     Skew (ns)
==========================  =======  ===============  =============
Spine registers               1,260  2.397 to 2.613   0.216
Each partition's registers    3,134  2.199 to 2.345   0.135
All registers                13,796  2.199 to 2.613   0.415
Partition SRAMs                  16  1.748 to 1.784
Spine SRAMs                       2  1.976 to 2.072
``link_clk``                    424  0.744 to 0.788   0.044
==========================  =======  ===============  =============

The partitions' clock pins are reached at 1.23 ns and their registers 1.02 ns
later, so the partitions' registers are clocked about 0.22 ns before the
spine's on average. The specification has them clocked together. The top's tree
allows for the insertion delay that the slow view gives, which is taken from
nominal extraction. Every flat path meets timing with this offset, so it is
listed in the README and not repaired. At the fast corner the offset is
0.05 ns.

The flow itself times with the kit's own cell Liberty, a newer revision than
the platform's that sign-off reads. With it, an earlier layout read a spine
path 0.16 ns slower than with the platform's, and paths inside the partitions
0.27 ns slower. Sign-off's figures are those of the platform's Liberty.

The check fails, as it must, on an SDC case that sets the sample clock to
6 ns (setup -2.10 ns) and on a top run without its SPEF.
