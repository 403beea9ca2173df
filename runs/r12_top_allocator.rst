r12: request allocator at global route
======================================

Run r09 left the top at -92.8 ps of setup slack after global routing, although
placement had shown +47.2 ps. ``make top-route-estimate THREADS=3`` at commit
6eb866b, from the slice and its views of r09, gave the same figures again:

::

   global_place: WNS -355.0 ps, TNS -93768.3 ps (slow corner, ideal clocks), 14344 slew and 0 capacitance violations
   placed: WNS 47.2 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   global_route: WNS -92.8 ps, TNS -9189.0 ps (slow corner, ideal clocks), 445 slew and 0 capacitance violations

Cause
-----

Every one of the 50 worst endpoints at global route is in ``u_xbar_alloc``,
either the arbiters' order bits or the match registers. The worst path starts
at a slice's opcode and runs through the ``PORT_MAP`` lookup of its input
stage, both arbiter phases and the order update:

::

   Fanout    Cap   Slew  Delay   Time   Description
        1    8.6   36.1   58.4   58.4 v u_slice2/tl_req_data[73] (crf_slice)
        1   32.8   14.0   33.6   92.1 v place16961/Y (BUFx12f_ASAP7_75t_SL)
        2   46.4   27.4  126.6  218.7 v place16960/Y (BUFx12f_ASAP7_75t_SL)
        2   21.9   39.1  209.1  427.8 v place16959/Y (BUFx12f_ASAP7_75t_SL)
   ...
        1    0.7   17.2   37.0 1145.0 ^ _81828_/Y (AO21x1_ASAP7_75t_R)
                   17.2    0.1 1145.0 ^ u_xbar_alloc.g_destination[1].u_arbiter.ahead[1]$_SDFFE_PN1P_/D (SDFHx1_ASAP7_75t_L)
                                    -92.8   slack (VIOLATED)

About 440 ps of the path are wire and buffers between the slice pin and the
lookup, and another 80 ps between the lookup and the allocator. The placement shows why.
The registers of the crossbar stand far from the places that the floorplan
plans for them, crowded toward the west area:

================== ==================== ===========================
module             centre of its flops  planned place
================== ==================== ===========================
``u_xbar_in2``     x = 275 um           above slice 2, x = 304-394
``u_xbar_in3``     x = 211 um           above slice 3, x = 404-494
``u_xbar_alloc``   x = 153 um           between slices 1 and 2, x = 299
``u_xbar_out3``    x = 205 um           under port 3's pins, x = 404-494
================== ==================== ===========================

Slice 2's opcode pins are at x = 317 to 382 um, so the opcode crossed about
200 um to reach its lookup and the allocator. The lookup has 32 inputs from
``PORT_MAP`` in ``u_regs``, in the west area, against four opcode wires from
the slice, which likely pulls it west. Repair at placement buffered those wires, and the global
route, with its detours and layer choice, made them about 140 ps slower than
the placement estimate.

The logic of the allocator adds to the wire. The order bits of each
source's arbiter were written from the grant of the destination arbiters, so
the source arbiter, the destination arbiter, the OR of the grants and the
order update all sat behind the request in one cycle.

Fix
---

The allocator now updates each arbiter's order from the registered match at
the start of the next cycle, and no longer from the grants of the cycle. The
match holds every winner, because a source's order moves only when its choice
was granted and a destination's whenever it grants. The request path then ends
at the match registers, and the OR of the grants and the order update are off
it. The arbiters are written out in ``crf_xbar_alloc``, because the response
allocator still uses ``crf_arbiter`` as it stands. The behaviour at the pins is the same
cycle for cycle. A simulation of the old and the new allocator side by side on
400,000 cycles of random requests, credits, atomic takes and resets found no
difference at any output, and the bench passes unchanged (below). Latency and
the round-robin order of rule 5 are untouched.

Placement fences were tried as well, and are not kept. In both trials each
guide was an exclusive region with a group of the module's registers, found by
instance name, since the flattened netlist keeps names only on registers and
clock gates. The slices' halo blockages had to go first, because the global
placer subtracted them from every fence's area and diverged (GPL-0304). The
rows are already cut around the slices, so the blockages added nothing.

#. Every stage in its planned place (input stage N and the response registers
   toward slice N above slice N, output stage P and response stage P under
   their pins, both allocators at the middle). The response match then crossed
   the strip twice in one cycle, from a port's capture register to the middle
   and on to the far slice: -829.5 ps at global placement, worst at
   ``u_rsp_alloc.g_output[3].id_out[2]`` from ``u_rsp_in0.capture_tag[7]``.
   The run was stopped there.
#. The request side only, with ``PORT_MAP`` moved to the allocator: -327.5 ps
   at global placement, +10.1 ps after repair and +27.1 ps placed, with 13
   slew violations. The worst endpoints moved to the AHB read of ``PORT_MAP``,
   the atomic unit's take data and port 3's data bus. Global routing then ran
   20 of its 30 overflow iterations and was stopped by the flow's 15-minute
   limit, so the fenced layout was not routable as it stood. The layout
   picture of this trial shows why: the fenced registers line the edges of
   their bands nearest the crossbar's logic and leave the bands' middles
   empty, while that logic, which no fence holds, still crowds the strip
   above slices 0 to 2. The strip above slice 3 held little more than its
   band.

Results
-------

``make top-route-estimate THREADS=3`` at commit 8079efb, without fences:

::

   global_place: WNS -240.2 ps, TNS -68277.5 ps (slow corner, ideal clocks), 14355 slew and 0 capacitance violations
   repair: WNS 46.2 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   placed: WNS 71.0 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   global_route: WNS -176.7 ps, TNS -11738.6 ps (slow corner, ideal clocks), 490 slew and 1 capacitance violations
   Strip: 1300 wires across the centre of a 51.30 um strip on 3200 tracks (41%)

================================ ============== ============== ==============
figure                           r09, rerun     fences (2)     r12
================================ ============== ============== ==============
top's own cells, synthesized     50,705         50,717         50,717
global placement WNS             -355.0 ps      -327.5 ps      -240.2 ps
global placement TNS             -93,768 ps     -224,472 ps    -68,278 ps
placed WNS at SS, ideal clocks   +47.2 ps       +27.1 ps       +71.0 ps
placed TNS                       0              0              0
global-route WNS                 -92.8 ps       not finished   -176.7 ps
global-route TNS                 -9,189 ps      not finished   -11,739 ps
slew violations at global route  445            not finished   490
overflow                         0              not finished   0
wires across the strip's centre  1,435 (45%)    not measured   1,300 (41%)
================================ ============== ============== ==============

The change in the allocator does what it should at placement: the arbiters'
order bits have left the list of worst endpoints, global placement is 115 ps
better and placement 24 ps better. Global routing is worse all the same, at
-176.7 ps. The worst path is again slice 2's opcode, now to the match
registers and to the queue flags of ``u_xbar_in2``:

::

        1   15.9   62.2   86.0   86.0 ^ u_slice2/tl_req_data[74] (crf_slice)
        1   27.1   79.1   63.2  149.2 ^ place16751/Y (BUFx6f_ASAP7_75t_R)
       11   37.2   61.3   99.5  248.7 ^ place16750/Y (BUFx6f_ASAP7_75t_SL)
        2   20.0   64.8  155.8  404.5 ^ place16749/Y (BUFx6f_ASAP7_75t_R)
   ...
        1   11.1   28.3   27.2  605.2 v _66883_/Y (AND2x4_ASAP7_75t_SL)
        3   40.3   15.4   40.5  645.7 v place14515/Y (BUFx12f_ASAP7_75t_SL)
        3    2.2   30.9  202.9  848.6 v place14514/Y (BUFx6f_ASAP7_75t_SL)
   ...
                   20.7    0.1 1233.4 v u_xbar_alloc.match[16]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                   -176.7   slack (VIOLATED)

About 560 ps of this path are wire and buffers, against 520 ps in r09, and
only about 385 ps are the allocator's logic after the last long wire. The placer crowded
the crossbar toward the west area again, a little further than in r09:
``u_xbar_in2`` stands at x = 252 um (slice 2's opcode pins at 317 to 382 um)
and ``u_xbar_alloc`` at x = 170 um. The change of logic moved the placement
enough to lengthen this one path, so the figure at global route mostly shows
where the placer put the lookup, not the depth of the allocator.

``signoff run signoff/crf_top.toml --only design,bench --out build/bench -j 3``
at commit fcdd79f, with the same logic as 8079efb:

::

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        13 of 13 items passed, 91 s

All ten runs print BENCH PASS, and the workload gives 3.6004 requests/ns, as
before.

Open
----

* The top still misses setup at global route, by 176.7 ps, and the cause is
  the wire between a slice's opcode pins and the crossbar's logic. It needs
  the input stages, with their lookups, above their slices and the allocator
  near them. Fences that hold only registers did not achieve that (see the
  picture of trial 2) and did not route. Fences would need the logic as well,
  found through the netlist's connections since the flattened netlist has no
  names on it, or synthesis would need to keep the crossbar's hierarchy.
* Response stages under their pins do not close with the response match as it
  is (trial 1). Either the floorplan's plan for them or the response pipeline
  has to change.
* The top's own cell count grew by 12 cells to 50,717, still under the 51,000
  of sign-off's size check. Nothing shrank it in this run.
* The allocator no longer uses ``crf_arbiter``. The response allocator still
  does, with the order update in the same cycle as the grant.
* Only placement and global route were run. Timing with a clock tree, hold
  and sign-off's own timing were not run, and the lock check was left out of
  the bench run, as it fails outside the main checkout.
* ``runs/README.rst`` has no row for this run yet.
