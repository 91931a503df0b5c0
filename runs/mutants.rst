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

Control survivors of release 1.1
--------------------------------

The sign-off run of release 1.1's partition (``make signoff`` of commit
d134a7f) left the same six control survivors, the two above and four others.
The four were read in the patched RTL and judged against the interface and
the testbench, without simulation. Three cannot be shown at the ports:

=================================  ==========================================
Mutant                             Why no port shows it
=================================  ==========================================
Correlator ``tap_last`` compare    ``flush`` comes only after word 511 of a
stuck at 1                         pass, when ``fill_count`` has long
                                   saturated, and no pass starts in that
                                   cycle, so the compare is always 1 there
                                   and the mutant is equivalent
Bank 0 sample enable stuck on      The extra accesses are reads, which change
                                   only the macro's output register. The
                                   collar captures it only after a real read,
                                   which reloads it. A read and a write of one
                                   bank never meet, since a bank is written
                                   again two shot periods after its shot
                                   started, long after its passes end
Detector ``level_valid`` not       The detector's clock gate stays open while
reset                              it is 1, so the first edge in reset loads
                                   0, and every reset holds the partition for
                                   three edges. Its readers are in reset then
=================================  ==========================================

The fourth, the detector's ``rise`` register loaded in every cycle but a
window's first instead of only in the first, can be shown. It makes a
RISE_MIN write made during a window act within that window, where the
interface says that it acts from the next one.
``test=config`` now gives shot 0 a ramp that only RISE_MIN 20 flags, and
writes RISE_MIN 28 during that window. A scratch copy of the RTL with the
mutant's change failed the run with PASSES 3 in place of 2 in all 16 of shot
0's records, and the sign-off run of commit ea97ae4 caught the mutant with
``test=config``. The partition's control sample went from 14 to 15 of 20
(75.0%). The top's figures stayed at 93.3% and 85.0%.

Survivors of release 1.5
------------------------

The RTL of release 1.5 (clock gates and the March C- test) changes the
sampled mutants. The sign-off runs of both levels at release 1.5 (``make
function`` and the whole runs, the figures in runs/release_1_5.rst) caught
29 of 30 and 14 of 20 at the partition (96.7% and 70.0%) and 26 of 30 and 16
of 20 at the top (86.7% and 80.0%, one more proved equivalent). The testbench
is locked for this release, so no test was added. Each survivor was read in
the RTL and judged without simulation; two are weaknesses of the testbench
and stay listed misses.

- Partition 11, ``busy <= 1'b0`` stuck at 0: equivalent, since the value is
  0 already.
- Partition 94, ``mask_valid`` inverted in the window writer's gate enable:
  listed miss (design review R8-10), shown only by a foreign pulse in the
  window's last 32 cycles that a later pass depends on, which no run has.
- Partition 96, 97, 100 and 104, and top 102: the correlator's ``tap_last``
  compare, the bank 0 sample enable, the detector's ``level_valid`` reset and
  ``pending_bank``, read as above for earlier releases.
- Partition 103, ``busy`` inverted at a pass 1 start: ``busy`` is only read
  when a window ends while passes still run, which the 2,048-cycle shot
  period never allows at K = 8.
- Top 14 and 96, the ``!rst_n`` term of the shot sequencer's gate enable
  stuck either way: equivalent, since the shot registers have an asynchronous
  reset, so the term only clocks them in reset, where they are already held.
- Top 20, the code table's read capture also after BIST writes: the compare
  reads the register only in the cycle after a read, which reloads it.
- Top 24, ``drop_count`` bit 3 inverted in the saturated branch of the drop
  counter: listed miss, shown only when 63 shots in a row are dropped, and no
  run drops more than a few.
- Top 26, the mask bank's read enable stuck on writes, and top 94, the
  collar's narrow BIST capture stuck at 1: read as above for earlier
  releases.
- Top 108, the collar's ``bist_wide`` pin stuck at 1: listed miss. The narrow
  phase then tests the sample banks again instead of the mask banks, which
  only a faulty mask SRAM would show, and the bench has none.
