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


Mutants 9 and 97, and the bench time
------------------------------------

Mutant 9 inverts bit 0 of ``guard_count`` in the traceback's comparison with 3. A guard that starts
with the count at 0 then ends after three cycles, and one that starts at 3 ends after four. Only the
first guard after a core reset or ``DEC_RESTART`` starts at 0, and it follows a step that puts out no
bit, so the decoder takes every later symbol one ``core_clk`` cycle early and decodes the same bits.
The difference is one of timing at the bus, so the mutant is not equivalent and needed a test of the
decoder's pace.

The plan describes every step short of the traceback depth as the same work: two symbols taken, a turn
of the metric ring for the butterflies, a turn for the best state and two survivor writes, with no
traceback. Such steps must therefore take the same time wherever they fall after ``DEC_RESTART``. The
``dec`` run now measures this before its first report. With ``DEC_ENABLE`` at 0 it writes eight
symbols into the injection FIFO, then sets ``DEC_ENABLE`` and writes six more. An ``INJECT`` write to
a full FIFO is answered when the decoder takes a symbol, so the answers, counted in ``axi_clk``
cycles from the ``CONTROL`` write, show the pace. This is done for the first seven steps after
``DEC_RESTART`` and again for the next seven, and the two sets of answers must be equal. The step
between the third and fifth answers must also take at least two turns and less than the plan's 400
cycles for a branch. On the design both sets are 5, 10, 71, 76, 140 and 145 cycles, a step of 69
``axi_clk`` cycles, and the check adds 2,928 core cycles to the run.

The mutation was applied by hand to a copy of the RTL, with the comparison made against 2. The run
failed from the third answer on, and the first failing line was::

   BENCH FAIL dec: first step after DEC_RESTART: INJECT write 2 answered, in axi_clk cycles after DEC_ENABLE expected 0x00000047, actual 0x00000046, at 110387.6 ns

The sign-off mutants check then caught mutant 9 in the same run with the same line.

Mutant 97 holds bit 17 of the ``DECODED_BITS`` counter at 0. The counter starts from 0 at every reset
and ``DEC_RESTART`` and counts one for each decoded bit, so the bit first rises at the 131,072nd bit.
At the smallest depth of 35 the decoder puts out a bit every 176 ``core_clk`` cycles, which is 88
``axi_clk`` cycles between answers when symbols are injected without a break. Any test of the bit
therefore needs at least 23.1 million core cycles. The bench simulates an idle design at 4 to 6 us
of processor time a core cycle (300,000 cycles took 1.2 to 1.7 s), so such a run takes at least 90 s,
over twice the 40 s allowed for all runs together. No short test reaches the bit, and since the
mutant is not equivalent no proof was sought. It stays a survivor within the control bar, and the
``bits`` run of ``make bench-long`` still kills it.

Bench time
~~~~~~~~~~

The ``select`` run took 1.5 million of the bench's 3.76 million core cycles, since each of its 19
pairs needs two epochs of live samples. Its core reset moved one cycle a pair from 11 to 28 cycles
after channel 1's epoch, and mutant 93 failed at 12 to 27. In those cycles the dump only waits for
the selector's next bit-serial pass, so most of the pairs repeated one state. The sweep now takes 11,
12, 13, 20, 27 and 28, which puts the reset before the dump, on it, once while it waits, at the take
and after it. Every check of a pair is kept. On a copy of the RTL with the flag taken out of the reset
branch the run failed at 12, 13, 20 and 27 and passed at 11 and 28, as the full sweep did, and the
first failing line was::

   BENCH FAIL select: core reset 12 cycles after the epoch: FLIPS after the first sum that the selector takes expected 0x00000000, actual 0x00000001, at 3041424.2 ns

The other runs were read and left as they are. Their cycles are the work that they check: a 4,092
sample capture and whole searches in ``link`` and ``workload``, 64 reports to fill the queue, and the
2,000-symbol flip interval in ``dec``. Polling costs about a quarter more a cycle than a plain wait,
and the long waits of ``link`` already sit out the least time the specification allows before they
poll. The sign-off check builds the bench with its own options, so no build option of the bench
makefile changes its figure, and none was changed.

Each run was timed on the old and the new bench in turn, built with the sign-off check's options, on
one machine at a load of about 12.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles before
     - Core cycles after
     - Processor time before
     - Processor time after
   * - ``acq``
     - 153,033
     - 153,033
     - 0.98 s
     - 0.98 s
   * - ``fe``
     - 182,005
     - 182,005
     - 1.10 s
     - 1.16 s
   * - ``trk``
     - 95,861
     - 95,861
     - 0.60 s
     - 0.61 s
   * - ``dec``
     - 493,787
     - 496,715
     - 2.36 s
     - 2.27 s
   * - ``reset``
     - 114,451
     - 114,451
     - 0.53 s
     - 0.57 s
   * - ``axi``
     - 5,001
     - 5,001
     - 0.04 s
     - 0.04 s
   * - ``queue``
     - 561,595
     - 561,595
     - 2.64 s
     - 2.58 s
   * - ``workload``
     - 284,667
     - 284,667
     - 2.24 s
     - 2.29 s
   * - ``link``
     - 369,431
     - 369,431
     - 2.42 s
     - 2.57 s
   * - ``select``
     - 1,503,989
     - 554,459
     - 9.43 s
     - 3.57 s
   * - all runs
     - 3,763,820
     - 2,817,218
     - 22.3 s
     - 16.6 s

A second pass at the same load gave 24.6 s and 17.9 s in all.

Sign-off figures
~~~~~~~~~~~~~~~~

Both sign-off runs used ``-j 2``. Another job shared the machine, and its load rose from about 1 to
14 during the final run, so the times of the two runs are not a clean comparison. The final run, with
lock, design, bench, mutants and coverage, gave SIGNOFF PARTIAL with all five checks passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all modules
     - 29 of 30, 3 proved equivalent
     - 30 of 30, 3 proved equivalent
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - survivors
     - 9, 97
     - 97
   * - coverage, lines and branches
     - 99.38%, 99.02%
     - 99.38%, 99.02%
   * - bench runs, processor time in the bench check
     - 29.7 s
     - 18.0 s
   * - mutants check
     - 767 s
     - 807 s

Mutant 97 survives, as above. The ``bits`` run was not run again, since neither the decoder nor that
run changed. Gate-level simulation, which repeats every run on two netlists, was not run.

Release 1.5
-----------

The clock gates of release 1.5 changed the RTL, so the check drew a new set of mutants. With the
testbench locked, a survivor that the bench cannot catch stays in signoff/pending with its cause. The
check on the merged RTL of release 1.5 (``signoff run signoff/columbine_dcr.toml --only
lock,design,bench,mutants,coverage``, at the merge of the gate branches) caught 30 of 30 mutants,
with 3 proved equivalent, and 18 of 20 in control logic. Coverage was 99.33% of lines and 98.94% of
branches, and the bench runs took 44 s in all, over the check's 40 s note.

The tracking channels and the loop filter then went back to release 1.4's clocking, since their
gates set the clock tree's balance target (runs/clock_tree_release_1_5.rst). The same command on that
RTL (commit 5f81ae2) caught 30 of 30 mutants, with 3 proved equivalent, and 19 of 20 in control logic,
with 99.33% of lines and 98.94% of branches covered and the bench runs at 42 s. Its one survivor is
the acquisition's, numbered 98 in this draw; mutant 91 of the first draw was on a channel register
condition that is release 1.4's again.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 91 (first draw)
     - the ``!channel_start`` condition on a channel's early, prompt and late registers held true
     - survived the first draw; the registers then take the ring's contents at a channel start instead
       of keeping the last dump, and no bench run reads them between a start and the channel's first
       epoch end. Release 1.4's condition (``epoch_end && !channel_start``), which the channel has
       again, has the same gap, which no draw on that condition has picked.
   * - 99 (first draw), 98 (second)
     - ``state == FINISH`` inverted in the acquisition's pass timing
     - survives; every pass of the bench lasts 4,095 cycles, so the final pass never sets
       ``ACQ_PASS_CYCLES`` by itself. Release 1.4 had the same gap, but the check did not draw it.

Mutant 97 is not in the new draw. The unreachable branches that cost coverage are the default arm
of the acquisition's shadow state case, which the shadow gate keeps from running, and the traceback's
idle branch without a step offered, which its gate keeps closed.
