Surviving mutants
=================

The mutants check of ``signoff-1`` caught 29 of 30 mutants in one group and 18 of 20 in the other,
against bars of 85% and 70%, and left mutants 9, 93 and 97 alive. Each was read, and a test was
sought from the specification.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 9
     - the traceback's first guard counts to 2 instead of 3
     - survives; only the guard after reset or ``DEC_RESTART`` is shortened, and it follows a step
       that puts out no bit, so the decoder takes one symbol a cycle earlier with the same results,
       and the decoder's pace is given only as bounds
   * - 93
     - a symbol selector flag left out of the core reset
     - killed by bench run ``test=select``, which sweeps a core reset across a channel dump that
       waits for the selector
   * - 97
     - ``DECODED_BITS`` bit 17 stuck
     - survives the sign-off check; killed by the ``bits`` run of ``make bench-long``, which is kept
       out of CI because it takes over four minutes

The tracking run now also moves ``DEC_CHANNEL`` from an idle channel to channel 0 between that
channel's first two dumps and expects no symbol (``FLIPS`` 0 with ``FLIP_SYMBOLS`` set), since the
selector's first sum after reset has no partner. A build with the selector's flag forced to 1 through
reset failed it (``FLIPS`` expected 0, actual 1). It does not kill mutant 93, whose flag is cleared
before the check can see it. The bench comments give each survivor's reason in a sentence.

After the change the check gave 29 of 30 caught with 3 proved equivalent, and 18 of 20, coverage
99.38% of lines and 99.02% of branches, and 9 of 9 bench runs in 35.8 s.

Mutant 93
---------

A core reset stops every engine and returns every core register to its reset value, so the selector
holds no sum afterwards, and the first sum that it takes after the reset can pair with nothing. A
dump that is still waiting for the selector when core logic enters reset must therefore be lost. The
mutant keeps the flag that marks such a dump, and the selector takes it once the reset is over, so
the next sum pairs with it.

The ``select`` run starts channels 0 and 1 at 1,024 samples an epoch and shows the selector channel 0
only from its second dump, which must give no symbol (``FLIPS`` 0 with ``FLIP_SYMBOLS`` at 1). It then
selects channel 1, stops ``FE_CLK`` after the last sample of that channel's second epoch, and asserts
``core_rst_n`` a number of ``core_clk`` cycles later. The number moves from 11 to 28, one a repetition,
so that core logic enters reset from just before the dump to just after the selector has taken it.
After each reset ``FLIPS``, ``DECODED_BITS``, ``STATUS``, ``EVENTS`` and both ``CH_EPOCHS`` must read
zero, and the channels are started again for the next repetition. A last pair without a reset must
give one symbol, from channel 1's second sum paired with channel 0's.

The mutation was applied by hand to a copy of the RTL, with the flag taken out of the reset branch.
The run failed at offsets 12 to 27 and passed at 11 and 28, where the reset falls before the dump and
after the selector has taken it. The first failing line was::

   BENCH FAIL select: core reset 12 cycles after the epoch: FLIPS after the first sum that the selector takes expected 0x00000000, actual 0x00000001, at 3041424.2 ns

The run passes on the design's RTL with 432 checks in 1,503,989 core cycles and takes 21 s alone.
Each repetition needs two epochs of live samples after its reset, which is where the time goes.

Mutant 97
---------

With flipping off and ``TRACEBACK_DEPTH`` at 35, every two symbols make a trellis step and every step
from the 35th puts out a bit, so ``DECODED_BITS`` is exactly the number of steps less 35. The ``bits``
run injects symbols back to back until ``DECODED_BITS`` reads 0x1FFFF, then 64 more steps, and expects
0x2003F and ``FLIPS`` 0. The decoder sets the pace at about 176 cycles a bit, and the run takes
23,085,737 core cycles and 256 s on the design's RTL.

The mutation was applied by hand to a copy of the RTL, with bit 17 masked at the register's output.
The run failed with::

   BENCH FAIL bits: DECODED_BITS past 2^17 expected 0x0002003f, actual 0x0000003f, at 296191518.2 ns

The run is not in the sign-off list. The bench check and the coverage check would each run it once,
and the mutants check runs it twice with no mutant on before it starts, and again for every mutant
that the shorter runs do not catch. That adds well over ten minutes to a CI run of about 17 minutes,
against an aim of 20. It stays in ``BENCH_LONG_RUNS`` of the bench makefile, and ``make bench-long``
runs it.

Figures
-------

The check was run with ``-j 4`` on the committed design and again with the ``select`` run added, both
from the ``signoff`` command. Other jobs shared the machine, with a load of about 5 in the first run
and 13 in the second, so the times of the checks are not a clean comparison. The processor time of
the bench runs is the firmer figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed bench
     - With ``select``
   * - mutants caught, all modules
     - 29 of 30, 3 proved equivalent
     - 29 of 30, 3 proved equivalent
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - survivors
     - 9, 93, 97
     - 9, 97
   * - coverage, lines and branches
     - 99.38%, 99.02%
     - 99.38%, 99.02%
   * - bench runs, processor time
     - 9 runs, 26.5 s
     - 10 runs, 56.5 s
   * - bench, coverage and mutants checks
     - 103 s, 111 s, 692 s
     - 140 s, 128 s, 878 s

The ``select`` run took 22.6 s of processor time in the mutants check, and six mutants reached it.
The check now notes that the runs take over 40 s in all, which slows the mutants check and will slow
gatesim, which runs every run on two netlists. CI was not run with the new run in place, since it
takes the whole machine. From the last CI run's figures (bench 40 s, coverage 46 s, mutants 261 s),
the run is expected to add about two minutes, which leaves CI under 20 minutes with little margin.

