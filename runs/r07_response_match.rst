r07: two-phase response match
=============================

Run r06 left ``test=atomic`` failing: clusters 1 to 3 waited 52 cycles for
request credits while a hot atomic address ran on cluster 0, and the fabric
took about 0.68 responses a cycle on each of ports 1 to 3 against 0.88 offered.

A cycle-by-cycle trace of the response allocator showed the cause. Each port
proposed one slice, round robin, and each slice chose among the ports that
proposed it. A port that lost kept proposing the same slice, so ports 1 to 3,
which held responses for all three of slices 1 to 3 in most cycles, often
collided on one slice while another sat idle: only two of the three slices
were matched. The atomic responses of clusters 1 to 3 on port 0 broke the
otherwise collision-free rotation, which is why the run passed without them.
The rule that holds a response entry until its atomic release is accepted
played no part.

``crf_rsp_alloc`` now builds the match in two phases: every port asks for every
slice it holds a response for, each slice grants one port and each port
accepts one grant (round robin, a slice's priority moving only on an accepted
grant), and the slices and ports left over are then paired. The response
latency is unchanged.

``signoff run signoff/crf_top.toml --only design,bench`` at commit 3a4a69e:

=================================== ========= =========
figure                              r06       r07
=================================== ========= =========
test=atomic                         fail      pass
other clusters beside the hot       2.4392    2.5311
address, requests/ns
random destinations, requests/ns    0.8922    0.9404
workload, requests/ns               3.6004    3.6004
top's own cells (Yosys, slices as   61,037    61,120
black boxes, ICG cells counted)
=================================== ========= =========

All ten runs pass. The allocator is about two levels of 4-input priority
logic deeper; its timing has not been placed yet.
