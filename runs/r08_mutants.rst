r08: first mutant run
=====================

With every bench run passing (run r07), sign-off's mutant check ran on the top
level at commit a4541ac (``signoff run signoff/crf_top.toml --only mutants -j
12``, 491 s)::

   PASS  mutants      2 of 2 items passed, 491 s

It draws 30 mutants over all modules and 20 more in control logic, and the
bench caught enough of both draws to pass their bars (26 of 30, 14 of 20).
Eight mutants survived. Each needs a better test, and none has one yet:

========= =============================================== ==============================================
mutant    place                                           change
========= =============================================== ==============================================
0         ``crf_entry_pool.sv:244``, ``release_held``     successor release condition stuck at 1
4         ``crf_arbiter.sv:45``, request allocator        one grant bit stuck at 1
18        ``crf_crc32.sv:40``, key hash                   bit 9 of one mask inverted
29        ``crf_age_order.sv:37``, response stage order   one age bit stuck at 0
94        ``crf_order_table.sv:227``, ``write_way0``      ``!s2_hit`` stuck at 1
100       ``crf_order_table.sv:211``, ``s2_wins``         overflow tail match stuck at 0
103       ``crf_order_table.sv:230``, ``s2_stall``        first live-way term stuck at 0
106       ``crf_ready_queue.sv:199``, ``slotted_hit``     slot-grant match stuck at 0
========= =============================================== ==============================================

Mutant 18 changes the hash of some keys, which only adds or removes
collisions; a test that compares the hash through the set it selects would
catch it. Mutants 94, 100 and 103 lie in the key table's decision and the
same-cycle rule for overflow chains, which the release-race and key-table runs
reach without the exact alignment each one needs. The landing checks run the
mutant check from this commit on.
