Mutants
=======

The sign-off mutant check ran at both levels on the RTL of commit b35a46a,
through the top-level testbench. The first runs showed survivors at both
levels, and the partition missed the bar over all modules. Directed shots were
then added to the testbench's edges and reset runs, and the checks were run
again.

=====================  ==================  ==================  ===========
Level, sample          First run           After the tests     Bar
=====================  ==================  ==================  ===========
Top, all modules       26 of 30            28 of 30            85%
Top, control logic     17 of 20            17 of 20            70%
Partition, all         24 of 30 (80%)      28 of 30 (93%)      85%
Partition, control     14 of 20            14 of 20            70%
=====================  ==================  ==================  ===========

Tests added
-----------

- Edges shot 9, an odd shot whose third pass still reads bank 1 when the next
  window starts, with a late echo near the end of the window. It catches an
  inverted bit of the code held with bank 1.
- Edges shot 10, echoes whose peak keeps exactly 10 clean chips, and shot 11,
  echoes with exactly 17. They catch wrong entries of the reciprocal table.
- Edges shot 11 also carries a strong off-code pattern away from any echo,
  which catches a wrong constant in the residual correction.
- The reset runs check that ``fe_blank`` is all ones from the first edge after
  ``sample_rst_n`` falls, which catches a lost reset of the blanking register.

Each test was checked by making its mutation by hand in a scratch copy of the
RTL and seeing the testbench fail.

Survivors that no legal input shows
-----------------------------------

These were read in the RTL and reasoned about. No test was found for them,
and each stays listed here as a weakness of the testbench.

=================================  ==========================================
Mutant                             Why no port shows it
=================================  ==========================================
Sequencer ``read_delay`` not       The synchronized reset holds for two edges
reset                              after the pin, which clear it, and
                                   ``shot_start`` is held meanwhile
Mask bank read enable stuck on     Write data reaches the macro's output, but
writes                             the collar captures only in the cycle after
                                   a read, and the next read overwrites it
Collar BIST capture stuck at 1,    The macro output changes only on a read,
and not reset                      and every read is captured. The capture
                                   flop loads 0 in the first reset edge
Pass control ``pending_bank`` and  Used only when a window ends while passes
``busy`` terms                     still run, which the 2,048-cycle shot
                                   period never allows at K = 8
Code register clock gate test      The code only changes during a pass when a
enable inverted                    shot of the same bank starts, which the
                                   real design also forbids
=================================  ==========================================

The remaining control survivors of the partition (the correlator's tap-last
compare, a sample bank enable term, and two detector terms) were not worked
on. The control bar is met.
