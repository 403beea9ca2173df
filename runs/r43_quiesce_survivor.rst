r43: a bench test for every CONTROL quiesce bit
================================================

The top's mutant check on main (34e829d) left a new survivor:

::

   note: survivor 18 (all): rtl/top/crf_top.sv:246: u_regs.quiesce[3] stuck at 0 in 'quiesce | credit_hold', in the logic of slice_quiesce (Yosys's $or, pin A, bit 3 of 4)

With the mutant in, ``CONTROL`` bit 3 no longer stops slice 3's request
credits, and only the allocator's hold still does. ``+test=registers``
quiesced slice 1 alone, so no run wrote bit 3. The RTL was not changed.

Test
----

``+test=registers`` now quiesces slices 0 to 3 in turn while every cluster
sends one request per cycle and the coprocessors answer in 10 cycles. The
bench takes the data phase of each ``CONTROL`` write from the AHB pins and
records every pulse of ``clN_req_credit``. For a setting write in cycle w and
a clearing write in cycle w', the register map of the interface gives the
checks of each round:

* no pulse on link n from w + 2 to w' + 1,
* the credits that the slice owes (8 minus those that the cluster holds),
  one per cycle from w' + 2 and none after them,
* ``STATUS`` bit n reads 1 after the cluster has stopped for 40 cycles,
* on the other three links, a credit in at least 146 of the first 150 cycles
  from w + 2. They get one in all 150.

::

   registers: CONTROL 8 written in cycle 1435, link credits in cycles 1437 to 1586: 150 150 150 0
   registers: slice 3 returned 0 credits while quiesced, then 8 of 8 owed from cycle 1633

Both bounds are exact. A copy of the bench that counts the quiesced pulses
from w + 1 and the owed ones from w' + 1 fails every round, because link n
still pulses in cycle w + 1, as the interface allows. The copy moved only the
counted ranges, so its messages print the committed ones:

::

   BENCH ERROR cycle 1651: cl3_req_credit pulsed 1 times in cycles 1437 to 1632 with CONTROL bit 3 set
   BENCH ERROR cycle 1651: slice 3 returned 7 credits in cycles 1633 to 1640 and 8 in all after the clear, it owed 8

The run grows from 2,689 to 3,243 cycles, 4.3 s on the -O0 build of
``tests/bench/build.sh`` and 1.3 s in the sign-off bench.

Hand-written mutants
--------------------

``tests/cases/quiesce_bit_stuck.py`` writes a copy of ``crf_top.sv`` with one
bit of ``quiesce`` held at 0 in that OR, and ``tests/bench/build.sh`` builds
the bench with it in place of the committed file.

================================ ====================== ======================
RTL                              bench of 34e829d       bench of c2683f3
================================ ====================== ======================
main                             pass                   pass
``quiesce[0]`` held at 0         not run                FAIL, link 0
``quiesce[2]`` held at 0         not run                FAIL, link 2
``quiesce[3]`` held at 0         pass                   FAIL, link 3
================================ ====================== ======================

::

   BENCH ERROR cycle 1643: cl3_req_credit pulsed 154 times in cycles 1437 to 1632 with CONTROL bit 3 set

``make case-bench-quiesce`` builds the bit 3 copy and requires this failure.
It passes on c2683f3 and fails on the bench of 34e829d.

Mutant check
------------

``signoff run signoff/crf_top.toml --only lock,design,bench,mutants -j 2`` at
c2683f3 took 20.0 minutes:

::

   PASS  bench        15 of 15 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 1197 s
           note: survivor 14 (all): rtl/top/crf_arbiter.sv:45: 'grant[i] || grant[j]' stuck at 0, in the logic of u_rsp_alloc.g_port[2].u_arbiter.ahead
           note: survivor 19 (all): rtl/lib/crf_crc32.sv:40: bit 9 of a constant inverted in '^(data & MASKS[j*DATA_BITS +: DATA_BITS])', in the logic of u_slice3.u_order_table.u_hash.crc (Yosys's $reduce_xor, pin A, bit 9 of 48)

Mutant 18 is caught by ``test=registers`` with the error above. The draw over
all modules catches 28 of 30 and the control draw 20 of 20. Mutant 20
(``crf_atomic.sv:120``) was proved to change no output. The two survivors are
the ones argued in r19, where they are numbered 14 and 18.

Not run
-------

The check was run on the top only. The lock check had nothing to compare from
this checkout. Coverage, gate-level runs and the slice's mutant check were not
run. The bench of 34e829d was not run on bits 0 and 2.
