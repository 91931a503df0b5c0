Run-bit restart
===============

The design review's row R3-1 had no test. The interface description asked for
``CTRL.RUN`` to stay clear for one shot period before it is set again, and the
testbench only restarted after longer pauses. The config run now clears
``CTRL.RUN`` at the first link edge after the window of shot 10 starts (an even
shot, so its passes use bank 0, with late echoes that need a third pass on
every channel) and sets it again at the earliest moment the interface
description allows. Every record of shot 10 and of the first shots after the
restart is checked against the model.

At one shot period the test failed at both K::

  K = 8: RUN cleared 0.8 cycles after the window of shot 10 started,
         set 2,048.75 cycles later, shot 0 of the restart 2,062 cycles after shot 10
         shot 10's 16 records came out with SHOT = 0; on channels 0 and 1 its
         lag-4000 echo was lost and a false echo at lag 4024 appeared
  K = 4: set 3,312.50 cycles later, restart 3,325 cycles after shot 10;
         shot 10's records again tagged shot 0

A scratch sweep at K = 8, with ``CTRL.RUN`` set well inside the rule, showed
that the hazard depends on when the restart comes after the last shot's start,
not on how long the bit stayed clear: restarts 2,049 to 2,063 cycles after
shot 10 gave wrong lags or scores, 2,073 to 2,083 only the wrong shot number,
and 2,088 or later every record exact. The restart's first shot start writes
bank 0's code and shot number while the last shot's third pass still reads
them.

The RTL is frozen, so the interface description now asks for two shot
periods, and the test restarts exactly there. Shot 0 of the restart followed
4,110 cycles after shot 10 at K = 8 and 6,638 cycles at K = 4, and every run
passed at both K. The fix that the design review gives, a bank chosen by a
toggle of its own, would remove the rule and is not made. The sweep at K = 4
was not run.
