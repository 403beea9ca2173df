r13: copies of PORT_MAP in the input stages
===========================================

Run r12 left the top at -176.7 ps of setup slack after global routing. The
worst path ran from slice 2's opcode pins through the ``PORT_MAP`` lookup of
``u_xbar_in2`` to the match registers of ``u_xbar_alloc``, and about 560 ps of
it were wire and buffers.

Cause
-----

The lookup (``port_map[2 * tl_req_data[75:72] +: 2]``) had 32 inputs on the
``PORT_MAP`` bus from ``u_regs`` in the west area and only four from the
slice's opcode pins. The same bus fed all four input stages, so the placer
drew every lookup, and the input stages and the allocator with it, toward the
register slave and away from slices 2 and 3.

Fix
---

Each input stage now looks the port up in its own copy of ``PORT_MAP``, 32
flops that load the value of ``crf_regs`` in every cycle. The copy is a cycle
behind a write, which the interface allows, because ``PORT_MAP`` may change
only while every slice is quiesced and idle. The copies carry a keep attribute,
since synthesis otherwise merges the four banks into one. The specification's
crossbar section describes the copies.

``make top-route-estimate THREADS=3`` at commit 1c25d35 rebuilt the slice
first, because its RTL had changed since r12. The new slice is 92.93 x 147.69
um against 90.18 x 143.10 um, and the top's core grew to 504.85 x 202.23 um.
The figures of r12 are therefore not a strict comparison, since the slice's
views changed as well as the crossbar.

::

   global_place: WNS -188.3 ps, TNS -51697.3 ps (slow corner, ideal clocks), 14866 slew and 0 capacitance violations
   repair: WNS 59.3 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   placed: WNS 73.2 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   global_route: WNS -164.5 ps, TNS -7636.3 ps (slow corner, ideal clocks), 412 slew and 0 capacitance violations
   Strip: 1405 wires across the centre of a 51.30 um strip on 3201 tracks (44%)

The copies did not stay with their lookups. The placer put all four banks
beside the register slave, and the lookups stayed about where they were. The
centres of the registers of each module after global routing were as follows.

================== ==================== =============================
module             centre of its flops  its slice, opcode pins
================== ==================== =============================
``u_regs``         x = 42 um            west area
``PORT_MAP`` copy  x = 49 to 58 um      (all four banks)
``u_xbar_in0``     x = 147 um           102 to 195 um, 173 to 182 um
``u_xbar_in1``     x = 194 um           206 to 299 um, 277 to 286 um
``u_xbar_in2``     x = 262 um           309 to 402 um, 380 to 390 um
``u_xbar_in3``     x = 230 um           413 to 506 um, 484 to 493 um
``u_xbar_alloc``   x = 164 um           centre of the strip at 304 um
================== ==================== =============================

The copy is as much on the timed path to the match as the opcode is, so the
placer had no reason to move it toward the slice. The worst path is again
slice 2's opcode to a match register, and the opcode still crosses about
120 um to reach the lookup:

::

        1   42.9  107.7  -24.5  -24.5 v u_slice2/tl_req_data[72] (crf_slice)
        3   49.6   36.4  153.7  129.2 v place17110/Y (BUFx6f_ASAP7_75t_SL)
        2   20.4   55.8  248.0  377.2 v place17109/Y (BUFx6f_ASAP7_75t_SL)
        1    1.3   42.4   59.2  436.4 ^ _66588_/Y (INVx1_ASAP7_75t_R)
   ...
        1    0.9   26.8   65.5 1202.5 ^ _81576_/Y (AND5x1_ASAP7_75t_R)
                  26.8    0.1 1202.6 ^ u_xbar_alloc.match[19]$_SDFF_PN0_/D (SDFHx2_ASAP7_75t_R)
                                   -164.5   slack (VIOLATED)

The six buffer stages of this path, with the wires that they drive, take
577 ps of its 1,227 ps. The 50 worst endpoints all fail. 24 of them are
match registers and the others queue state of ``u_xbar_in2`` (two of
``u_xbar_in1``). All
five reported paths start at slice 2.

Guide trial
-----------

Commit 89572f7 held each bank of copies in a fence of 26 x 4 um right above
its slice's opcode pins, and the allocator's 142 registers in a fence of 16 x
10 um at the middle of the strip, between slices 1 and 2. Nothing else was
fenced. The slices' halo blockages were left out, as in the fence trials of
r12, because the global placer subtracts them from every fence's area.

::

   Guide u_xbar_in0     32 cells,  11.7 um2 in (163.94, 154.17) to (189.97, 158.22), 11% full
   Guide u_xbar_alloc  142 cells,  51.8 um2 in (295.54, 173.07) to (311.58, 183.06), 32% full
   global_place: WNS -381.2 ps, TNS -150165.8 ps (slow corner, ideal clocks), 14720 slew and 0 capacitance violations
   repair: WNS 19.2 ps, TNS 0.0 ps (slow corner, ideal clocks), 5 slew and 0 capacitance violations
   placed: WNS 31.8 ps, TNS 0.0 ps (slow corner, ideal clocks), 5 slew and 0 capacitance violations
   global_route: WNS -200.8 ps, TNS -2375.3 ps (slow corner, ideal clocks), 553 slew and 1 capacitance violations
   Strip: 1427 wires across the centre of a 51.30 um strip on 3201 tracks (45%)

With the guides the request side nearly closes. The worst match register is at
-31.9 ps (``u_xbar_alloc.match[22]``) and the worst queue flag of
``u_xbar_in2`` at -18.0 ps. The worst paths are now elsewhere. A single buffer
drives ``cfg_quiesce`` of slice 3 from ``u_regs`` over the whole row, with a
slew of 2,718 ps at the pin:

::

        3    7.4   84.1   92.1   92.1 v u_regs.control[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        1    4.4   46.2   41.8  133.9 ^ _80064_/Y (INVx3_ASAP7_75t_R)
        1  112.8  102.4   80.3  214.2 ^ place15285/Y (BUFx5_ASAP7_75t_R)
                2717.5  909.9 1124.1 ^ u_slice3/cfg_quiesce (crf_slice)
                                    -200.8   slack (VIOLATED)

24 of the 39 failing endpoints are ``scan_out`` ports (-194.0 ps at worst)
and the rest are the request allocator, the atomic unit's issue stage, a
counter of ``u_regs``, the response side and this ``cfg_quiesce``. Repair left
5 slew violations after placement, against none without the guides, which
likely include these long nets. The cause was not found in the time of this run.
Both the halo blockages and the fences are candidates, because the
``cfg_quiesce`` and scan pins sit on the slices' west edges, next to the halo.
The guides were taken out again (commit d2ad16b), since the worst slack at
global route is 36 ps worse with them.

With the guides the copies stand at their fences, but the stages' other
registers moved further west (``u_xbar_in3`` at x = 166 um,
``u_xbar_in2`` at x = 236 um). The allocator stands at x = 301 um.

Results
-------

================================ ============== ============== ==============
figure                           r12            copies         copies, guides
================================ ============== ============== ==============
commit                           8079efb        1c25d35        89572f7
slice views                      r12's slice    rebuilt        rebuilt
top's own cells, synthesized     50,717         50,680         50,680
top's own flops, synthesized     14,560         14,688         14,688
global placement WNS             -240.2 ps      -188.3 ps      -381.2 ps
global placement TNS             -68,278 ps     -51,697 ps     -150,166 ps
placed WNS at SS, ideal clocks   +71.0 ps       +73.2 ps       +31.8 ps
slew violations after placement  0              0              5
global-route WNS                 -176.7 ps      -164.5 ps      -200.8 ps
global-route TNS                 -11,739 ps     -7,636 ps      -2,375 ps
worst request-side endpoint      -176.7 ps      -164.5 ps      -31.9 ps
wire and buffers, worst path     about 560 ps   577 ps         not measured
slew violations at global route  490            412            553
overflow                         0              0              0
wires across the strip's centre  1,300 (41%)    1,405 (44%)    1,427 (45%)
================================ ============== ============== ==============

The top's own cell count fell by 37 to 50,680 although 128 flops were added,
because the mapping of the lookups changed. It stays under the 51,000 of
sign-off's size check. The figure of 50,717 was synthesized again at commit
0dcb173 in this run.

``signoff run signoff/crf_top.toml --only design,bench --out build/bench -j 3``
at commit 1c25d35:

::

   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        13 of 13 items passed, 105 s

All ten runs print BENCH PASS, and the workload gives 3.6004 requests/ns, as
before.

Open
----

* The top still misses setup at global route by 164.5 ps, on the same path
  as in r12. The copies alone gained 12 ps of WNS and 4,100 ps of TNS, part of
  which may come from the rebuilt slice.
* The guides fix the request side (-31.9 ps), but the long nets from the west
  area to the slices and the scan outputs then fail at global route. A run
  with the guides and the halo blockages kept, or with repair of those nets,
  was not made.
* The copies stand beside the register slave unless they are fenced, because
  their path to the match is timed like the opcode's. A timing exception on
  the copies, which change only while every slice is idle, would free them,
  but it belongs to the constraints, needs its own proof and was not tried.
* Only placement and global route were run. Timing with a clock tree, hold,
  the reset X check with the unreset copies and sign-off's own timing were
  not run, and the lock check was left out of the bench run.
* ``runs/README.rst`` has no rows for r12 and r13 yet.
